# Hanau-XC cross-connect

Hanau-XC is the STS-1 time-slot interchange of an STM-16 ring add-drop multiplexer. Three STS-48
ports (east line, west line, add/drop) enter and leave as 32-bit telecom buses. Every valid cycle
the block stores 12 ingress bytes and sends 12 egress bytes, each taken from any of the 144
ingress STS-1s of the previous group, with double-buffered connection pages, H1/H2 pointer
interpretation and NDF insertion on a commit, and regrooming sessions for hitless moves. This
repository holds the block at full size on IHP SG13G2 at 136.08 MHz, with sky130 as a
synthesized reference at 77.76 MHz from the same RTL.

![Routed layout](doc/layout_routed.png)

**Status.** Release 1.0, at commit `7fb611a`. A whole run of the sign-off command with
`--record` on the layout that this commit builds gave `SIGNOFF PASS` (30 checks passed; frozen,
rebuilt, levels and record not applicable), with the die-area goal in, 16 of 16 planted faults
caught, and the equivalence proofs free of don't-care values (run 018). The release run,
`signoff run signoff/xc.toml --release`, gave `SIGNOFF PASS xc: 31 passed` with nothing open
(runs 023 and 024), and the kit's extra DRC rules found no marker on the same layout (run 019).

`make signoff` from a clean clone of `7fb611a` with an empty build folder passed end to end in
30 minutes (run 024). It rebuilt the layout and the views (the DEF equal to the recorded one
byte for byte), its sign-off run gave `SIGNOFF PASS` with the record, the scan, four-state,
target and views checks passed and failed on their bad cases, the sky130 reference netlist
passed all five bench runs, and the cell-table and equivalence checks passed and failed on their
bad cases. The RTL is that of run 018.

Setup is limited by the crossbar's select paths, from the map controller's select registers
through the 144:1 selectors, whose weak gates drive long wires (run 018); hold by a scan input's
port budget at the fast corner. The block is one flat level, so no flat timing across levels
applies.

The RTL was frozen at commit `d6d79cf`. One change followed, at commit `89ae4aa`: the equivalence
reference reported three array reads in the map controller and the pointer engine that could
index past their 12-lane arrays, so each now reads a view padded to 16 lanes. The outline was
then frozen at the size that 46% starting utilization at 1.5:1 gave, and the floorplan sets it
as fixed figures. Later commits changed the bench and stated in the specification and the
interface note what the RTL already did: when the APB slave takes a moved transfer's values
(run 021), and what an early `sys_frame` in group 272 does to the walk and the egress bytes
(run 022).

## Targets and results

Figures come from the recorded sign-off run (`runs/signoff.csv`, run 018), the bench's
coverage, mutant and reference figures from the release runs and clean builds of runs 023 and 024, and,
where sign-off does not measure them, from `make check-targets`, `make check-views`, `make scan-sim`,
`make xstate-sim-netlist`, `make reference` and `make check-cell-table` on the same layout.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, IHP slow corner 1.08 V 125 C, 5% OCV, 0.22 ns setup uncertainty | 136.08 MHz (7.3486 ns), slack >= 0 | setup slack +0.338 ns (func), +3.415 ns (shift) | sign-off `slack` |
| Hold, 0.05 ns uncertainty, slow and fast corners, both modes | slack >= 0 | +0.089 ns (fast), +0.210 ns (slow) | sign-off `slack` |
| APB clock, asynchronous, 0.40 ns setup uncertainty | 50 MHz | met; crossings bounded at 5 ns, 66 crossing paths with a listed scheme | sign-off `slack`, `crossings` |
| Scan shift | 25 MHz | 40 ns in `shift`, 12 chains flushed through the routed netlist | sign-off `slack`, `make scan-sim` |
| Line lanes in/out, add/drop in/out, frame and cadence, APB | 3.3, 4.8, 3.7, 8 ns | budgets as specified, from the mean clock arrival; port registers within 0.121 ns of it | sign-off `sdc`, `clocks` |
| Outline (specification's die-area goal) | rectangle, 1.5:1; at most 2,256,000 um2 | 1847.28 x 1220.94 um die = 2,255,418 um2 (1.513:1), core 1797.12 x 1198.26 um (1.500:1), frozen | sign-off `goals`, `make check-targets` |
| Starting utilization | 46% | 46.10% at the floorplan; 54.2% placed and routed | `make check-targets`, sign-off `placement` |
| Pin edges | line north, add/drop south, APB and timing west | 310 of 310 pins on their edge | `make check-targets`, `make check-views` |
| Signal layers; grid; TopMetal2 | Metal1 to Metal5; Metal5 and TopMetal1; unused | as specified; 0 um of wire above Metal5 | sign-off `routing`, `make check-targets` |
| Static IR drop per rail | 3% | 0.07% (0.81 mV) at 44.0 mW, fed at the TopMetal1 pins | sign-off `ir`, `power` |
| Throughput | 12 bytes per valid cycle | 12 | bench `FIGURE bytes_per_valid_cycle` |
| Sessions committed at once | 16 | 16, no errored byte on a moved path | bench `FIGURE sessions_per_commit` |
| Latency beyond one group | at most 6 clocks | 5 on every egress slot | bench `FIGURE latency_extra_cycles` |
| Full scan, clock gating | every flop | 5,659 of 5,659 flops in 12 chains; 142 gates with the test enable on `scan_en` | `make check-targets`, `make scan-sim` |
| DRC and LVS | no marker, no waiver | 0 DRC markers with the main rules in every run, and with the kit's extra rules once (run 019); LVS clean | sign-off `drc`, `lvs` |
| sky130 reference | synthesized at 77.76 MHz, passes the testbench | 5 of 5 bench runs pass on its netlist | `make reference` (runs 023 and 024) |
| Memory and clock-gate table | both netlists | 6 + 2 IHP RAMs, 14 sky130 RAMs, 142 gates each | `make check-cell-table` |
| Size | about 32,000 cells (plan corrected to about 35,000); the size check's ceiling is the specification's 64,000 | 34,978 logic cells, 38,552 with buffers and ties, at SESSIONS = 16 | sign-off `size` |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 20 of 20 (28 of 30 by the main bench alone, as a release counts); 99.7% lines, 98.7% branches | sign-off `mutants`, `coverage` (runs 022 and 023) |
| Planted faults | every one caught | 16 of 16 (14 design faults for R1 to R5 and S1 to S6, one crossing, one floorplan) | sign-off `faults` |
| Equivalence | synthesized and placed netlists | both proved with unknown reference values free | `make equiv-synth`, `make equiv-place` |
| Four-state run | no control output unknown after reset | 0 unknown outputs in the RTL and in the routed netlist, whose outputs equal the RTL's, through two commits with NDF and every egress byte checked against the active page | `make xstate-sim`, `make xstate-sim-netlist` (run 024) |

SESSIONS is 16, the lowest value that the exit criterion allows. Its first synthesis already
gave about 34,800 logic cells, above the plan's 32,000, so the planned size is corrected to
about 35,000 cells and nothing was added. The specification's limits give 64,000 cells as the
size check's ceiling, twice the estimate, because synthesis settings alone move the count by
half. The sky130 RAM has only a typical timing view, so the sky130 reference's RAM timing is an
estimate.

## Building and testing

The project needs the installed sign-off command `signoff`, the IHP SG13G2 and sky130 kits under
`$PDK_ROOT`, the OpenROAD flow platform under `$FLOW_HOME`, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their versions.

| Command | What it does |
|---|---|
| `make check` | the test command: model tests, the testbench with mutants and coverage, the flow through global placement, equivalence and its bad case, the early sign-off run and the floorplan check |
| `make synth floorplan scan grid pins place` | synthesis and layout through global placement, one database a stage |
| `make cts route droute fill eco gds` | clock tree, global and detailed routing, fill, the ECO stage and the merged GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, the chip's SDC for each mode and the cell table |
| `make check-views` | the views against each other, the design and the sign-off run of the same layout |
| `make reference` | sky130 reference synthesis, the cell-table check and the testbench on its netlist |
| `make project-checks` | scan shift simulation, four-state runs of the RTL and the routed netlist, target check and views check, each with its bad case |
| `make signoff` | the level from a clean build folder to GDS and the views, the whole sign-off run, the project's own scripts and the equivalence proofs |

## Documents

- `doc/specification.rst`: the block's specification, floorplan and clocking.
- `doc/interface.rst`: ports, registers and everything seen at them.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and the step each one runs.

## Open items

- The mutant of the generator's session flag (`g1_armed`) survives, and no input sequence can
  catch it: the flag loads at the end of one two-clock generator beat and is read only at the
  end of the next, so an inverted output inverts it twice. The analysis is by hand and stands in
  the review table after R13. The mutant check passes with it.
- The fill clock gate's inverted-clock mutant is caught only by the extra bench (`test=gates`),
  whose checker is bound to the kit's gate cell; a release counts the main bench alone, where it
  survives. The checker does not cover the sky130 gate cell.
- A second draw of the mutants (`--seed 2`) gives 29 of 30 and 20 of 20 (run 022). Its
  survivor forces bit 12 of the interpreter's decode register in its flush branch and reaches no
  output; the analysis stands in the review table after R13.
- Early `sys_frame` cases run only at t = 1 and t = 3 of group 272. A cut later in the
  interpreter walk or during the generator walk is not run. From reading the RTL, not from a
  run: a walk that runs on across a cut at t = 1 and decides to take a commit may leave NDF ages
  that hold the next frame's commit back for up to three frames; the specification does not
  state the outcome.
- The scan simulation covers shifting only, with no capture and no timing, and the netlist
  four-state run has no timing either. The four-state run takes two commits (run 024) but no
  justification, no session that becomes ready and no reset during a commit.
- The Liberty views carry no on-chip variation and model functional mode only; the chip applies
  its own derate (see the integration notes).
- The IR figure assumes that the chip feeds every TopMetal1 strap of the block from its own
  TopMetal2 grid; the chip's own drop adds to it.
- Synthesis warns about resets ANDed with the other domain's synchronized reset in the
  crossing logic; both inputs are released in the local clock, and the warning is left as is.
