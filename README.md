# Hanau-XC cross-connect

Hanau-XC is the STS-1 time-slot interchange of an STM-16 ring add-drop multiplexer. Three STS-48
ports (east line, west line, add/drop) enter and leave as 32-bit telecom buses. Every valid cycle
the block stores 12 ingress bytes and sends 12 egress bytes, each taken from any of the 144
ingress STS-1s of the previous group, with double-buffered connection pages, H1/H2 pointer
interpretation and NDF insertion on a commit, and regrooming sessions for hitless moves. This
repository holds the block at full size on IHP SG13G2 at 136.08 MHz, with sky130 as a
synthesized reference at 77.76 MHz from the same RTL.

![Routed layout](doc/layout_routed.png)

**Status.** Release 1.1, at commit `f2070bf`. It keeps release 1.0's function, ports,
outline, limits and hand-off views, and gates the clocks of the regrooming sessions, the pointer
engine and the map controller's register port (58 more gates, 200 in all). A whole run of the
sign-off command with `--record` on the layout that this commit builds gave `SIGNOFF PASS`
(30 checks passed; frozen, rebuilt, levels and record not applicable), with the die-area goal
and release 1.1's power and cell-area goals in, and 16 of 16 planted faults caught (run 026).
The release run (`signoff run --release`) and `make signoff` from a clean clone with an empty
home both passed on commit `ed06603`, whose design, constraints and flow equal those of `f2070bf`,
and rebuilt the same layout byte for byte (run 026). `make signoff` passed again from a clean
clone of commit `9ee9fc1`, which adds the random start bench to the project's checks (run 027).

| Release | Commit | Power (mW) | Cell area (um2) | Setup / hold (ns) | Clock tree | Hold cells |
|---|---|---|---|---|---|---|
| 1.0 | `7fb611a` | 44.0 | 764,768 | +0.338 / +0.089 | 1,887 cells, 2.375 ns at slow, 9.3 mW | 2,276 |
| 1.1 | `f2070bf` | 25.8 | 756,276 | +0.653 / +0.050 | 1,313 cells, 1.794 ns at slow, 4.5 mW | 1,243 |

Release 1.0 builds from its own commit with `make signoff`. Release 1.1's gains, by group of
cells, are in run 026: the sessions' flops went from 9.8 to 0.1 mW and the pointer engine's from
4.6 to 0.7 mW behind their new gates, and the clock tree from 9.3 to 4.5 mW, built of buffers
with 600 um trunk spans and balanced with the kit's wire resistance. Hold is repaired one corner
at a time, since with both corners loaded the flow gave the fast corner the slow latency up to
each clock gate, and the scan chains are ordered by clock leaf after the tree (run 025).

Setup is limited by the crossbar's select paths, from the map controller's select registers
through the 144:1 selectors (run 026); hold by `sys_valid`'s port budget at the fast corner. The
block is one flat level, so no flat timing across levels applies.

The RTL was frozen at commit `d6d79cf`. One change followed, at commit `89ae4aa`: the equivalence
reference reported three array reads in the map controller and the pointer engine that could
index past their 12-lane arrays, so each now reads a view padded to 16 lanes. Release 1.1 changed
the RTL again after the freeze, for the power at the workload that release 1.0 spent in flops
clocked every cycle: the clock gates of commits `2a96ab1`, `0133d26` and `8854727`, opened until
the clock after reset at commit `de9591e` (review finding C6). The frozen RTL of release 1.1 is
that of commit `de9591e`. The outline was frozen at the size that 46% starting utilization at
1.5:1 gave, and the floorplan sets it as fixed figures.

## Targets and results

Figures come from the recorded sign-off run of release 1.1 (`runs/signoff.csv`, run 026), and,
where sign-off does not measure them, from `make check-targets`, `make check-views`,
`make scan-sim`, `make xstate-sim-netlist`, `make reference` and `make check-cell-table` on the
same layout.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, IHP slow corner 1.08 V 125 C, 5% OCV, 0.22 ns setup uncertainty | 136.08 MHz (7.3486 ns), slack >= 0 | setup slack +0.653 ns (func), +3.202 ns (shift) | sign-off `slack` |
| Hold, 0.05 ns uncertainty, slow and fast corners, both modes | slack >= 0 | +0.050 ns (fast), +0.206 ns (slow) | sign-off `slack` |
| APB clock, asynchronous, 0.40 ns setup uncertainty | 50 MHz | met; crossings bounded at 5 ns, 66 crossing paths with a listed scheme | sign-off `slack`, `crossings` |
| Scan shift | 25 MHz | 40 ns in `shift`, 12 chains flushed through the routed netlist | sign-off `slack`, `make scan-sim` |
| Line lanes in/out, add/drop in/out, frame and cadence, APB | 3.3, 4.8, 3.7, 8 ns | budgets as specified, from the mean clock arrival; port registers within 0.129 ns of it | sign-off `sdc`, `clocks` |
| Outline (specification's die-area goal) | rectangle, 1.5:1; at most 2,256,000 um2 | 1847.28 x 1220.94 um die = 2,255,418 um2 (1.513:1), core 1797.12 x 1198.26 um (1.500:1), frozen | sign-off `goals`, `make check-targets` |
| Starting utilization | 46% | 46.08% at the floorplan; 53.8% placed and routed | `make check-targets`, sign-off `placement` |
| Pin edges | line north, add/drop south, APB and timing west | 310 of 310 pins on their edge | `make check-targets`, `make check-views` |
| Signal layers; grid; TopMetal2 | Metal1 to Metal5; Metal5 and TopMetal1; unused | as specified; 0 um of wire above Metal5 | sign-off `routing`, `make check-targets` |
| Static IR drop per rail | 3% | 0.07% (0.87 mV) at 25.8 mW, fed at the TopMetal1 pins | sign-off `ir`, `power` |
| Power at the workload (release 1.1 goal) | at most 38.0 mW (release 1.0: 44.0) | 25.8 mW at the typical corner | sign-off `power`, `goals` |
| Standard-cell area (release 1.1 goal) | at most 764,768 um2 (release 1.0's) | 756,276 um2 | sign-off `placement`, `goals` |
| Throughput | 12 bytes per valid cycle | 12 | bench `FIGURE bytes_per_valid_cycle` |
| Sessions committed at once | 16 | 16, no errored byte on a moved path | bench `FIGURE sessions_per_commit` |
| Latency beyond one group | at most 6 clocks | 5 on every egress slot | bench `FIGURE latency_extra_cycles` |
| Full scan, clock gating | every flop | 5,683 of 5,683 flops in 12 chains; 200 gates with the test enable on `scan_en` | `make check-targets`, `make scan-sim` |
| DRC and LVS | no marker, no waiver | 0 DRC markers with the main rules; LVS clean. The kit's extra rules and the stricter antenna deck found 0 markers on the same GDS (run 027) | sign-off `drc`, `lvs` |
| sky130 reference | synthesized at 77.76 MHz, passes the testbench | 5 of 5 bench runs pass on its netlist | `make reference` (run 026) |
| Memory and clock-gate table | both netlists | 6 + 2 IHP RAMs, 14 sky130 RAMs, 200 gates each | `make check-cell-table` |
| Size | about 32,000 cells (plan corrected to about 35,000); the size check's ceiling is the specification's 64,000 | 34,822 logic cells, 38,435 with buffers and ties, at SESSIONS = 16 | sign-off `size` |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 30 of 30, 20 of 20 (30 of 30 and 19 of 20 by the main bench alone, as a release counts); a second draw 29 of 30 and 19 of 20, both survivors shown by reading to reach no output (run 026); 99.7% lines, 98.8% branches | sign-off `mutants`, `coverage` |
| Planted faults | every one caught | 16 of 16 (14 design faults for R1 to R5 and S1 to S6, one crossing, one floorplan) | sign-off `faults` |
| Equivalence | synthesized and placed netlists | both proved with unknown reference values free | `make equiv-synth`, `make equiv-place` |
| Four-state run | no control output unknown after reset | 0 unknown outputs in the RTL and in the routed netlist, whose outputs equal the RTL's, through two commits with NDF and every egress byte checked against the active page | `make xstate-sim`, `make xstate-sim-netlist` |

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
| `make project-checks` | scan shift simulation, four-state runs of the RTL and the routed netlist, every bench run on the RTL from four random start states, target check and views check, each with its bad case |
| `make signoff` | the level from a clean build folder to GDS and the views, the whole sign-off run, the project's own scripts and the equivalence proofs |
| `python3 scripts/cell_classes.py build/xc/final.def` | a layout's hold cells by path class, data buffers by the nets they serve, and the clock tree's cells and leaves |
| `python3 scripts/power_groups.py build/signoff/xc/power/instances.tsv` | sign-off power by group of cells (flops by unit, clock tree, gates, RAMs, buffers, hold cells) |

A layout built in another folder under `build/` (`make BUILD_DIR=build/NAME gds`) is judged with
`signoff run signoff/xc.toml -D build=NAME`.

## Documents

- `doc/specification.rst`: the block's specification, floorplan and clocking.
- `doc/interface.rst`: ports, registers and everything seen at them.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and the step each one runs.

## Open items

- Hold cells fell from 2,276 to 1,243 (run 026), but hold repair on global routes still adds
  some 880 cells for endpoints that the tree stage had met, and the RAM inputs took 366 cells
  against 275 in release 1.0 although their margin fell from 0.05 to 0.02 ns. Their cause is not
  settled; padding with no margin on global routes took nearly as many (run 026).
- Data buffers other than the scan-enable tree rose from about 68,000 to 74,500 um2, mostly on
  long wires and other nets. A scratch layout with the library's 2.5 ns transition limit in place
  of the flow's 0.8 ns had 11,000 um2 fewer of them, 0.4 mW less power and 0.5 ns less setup
  slack (+0.124 ns), so release 1.1 keeps the limit (run 027). The scan-enable tree shrank from
  1,170 to 814 cells.
  The reset tree (about 1,100 buffers) and the select fan-out into the crossbar were not changed.
- Hold at the fast corner is +0.050 ns, against +0.089 in release 1.0, and the flow's hold figure
  for the same layout was +0.077 ns.
- The clock tree has 1,313 cells against 1,887 but takes about the same area (21,343 um2), since
  its cells are larger; its wire grew from 205 to 267 mm. Skew at the slow corner is 0.334 ns.
- The routing check of one release 1.1 layout found a Metal1 spacing marker that the flow's own
  check of the ECO stage did not show (run 026); the recorded layout has none.
- `make random-start` runs every bench run on the RTL from four random start states, with the
  reset low from time zero, which is how review finding C6 was found. It is a sample: the session
  gate of C6 without its opening in reset fails it at only one of seeds 0 to 16 (run 027).
- Early `sys_frame` cases run only at t = 1 and t = 3 of group 272. A cut later in the
  interpreter walk or during the generator walk is not run. From reading the RTL, not from a
  run: a walk that runs on across a cut at t = 1 and decides to take a commit may leave NDF ages
  that hold the next frame's commit back for up to three frames; the specification does not
  state the outcome.
- The scan simulation covers shifting only, with no capture and no timing, and the netlist
  four-state run has no timing either. The four-state run takes two commits but no
  justification, no session that becomes ready and no reset during a commit.
- The Liberty views carry no on-chip variation and model functional mode only; the chip applies
  its own derate (see the integration notes).
- The block has no metal or Activ fill, and the kit's density rules, which sign-off does not
  check, fail on it alone (run 027). The chip's fill must cover the block.
- The IR figure assumes that the chip feeds every TopMetal1 strap of the block from its own
  TopMetal2 grid; the chip's own drop adds to it.
- Synthesis warns about resets ANDed with the other domain's synchronized reset in the
  crossing logic; both inputs are released in the local clock, and the warning is left as is.
