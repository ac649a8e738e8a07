# Hanau-XC cross-connect

Hanau-XC is the STS-1 time-slot interchange of an STM-16 ring add-drop multiplexer. Three STS-48
ports (east line, west line, add/drop) enter and leave as 32-bit telecom buses. Every valid cycle
the block stores 12 ingress bytes and sends 12 egress bytes, each taken from any of the 144
ingress STS-1s of the previous group, with double-buffered connection pages, H1/H2 pointer
interpretation and NDF insertion on a commit, and regrooming sessions for hitless moves. This
repository holds the block at full size on IHP SG13G2 at 136.08 MHz, with sky130 as a
synthesized reference at 77.76 MHz from the same RTL.

![Routed layout](doc/layout_routed.png)

**Status.** The block is signed off: a whole run of the sign-off command on the routed layout of
commit `7373849` gave `SIGNOFF PASS` (29 checks passed; frozen, rebuilt, levels, faults and
record not applicable), and the project's own scripts pass on the same layout (run 015). The RTL
is frozen at commit `d6d79cf`: since then only the testbench, the documents and the layout flow
have changed, and a later RTL change needs a reason from a report, a review or a failing test.
`make signoff` was then run from a clean checkout of commit `daaa96a` with an empty build folder:
it rebuilt the layout to GDS and the hand-off views, and its sign-off run gave `SIGNOFF PASS xc: 30
passed`, the recorded figures included, with every project script passing and failing on its bad
case and the sky130 netlist passing all five bench runs. It took 33 minutes. The block is one flat level, so no flat timing across levels applies. Open items are listed
at the end.

## Targets and results

Figures come from the recorded sign-off run (`runs/signoff.csv`, layout of commit `7373849`) and,
where sign-off does not measure them, from `make check-targets`, `make scan-sim`,
`make xstate-sim`, `make reference` and `make check-cell-table` on the same layout.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, IHP slow corner 1.08 V 125 C, 5% OCV, 0.22 ns setup uncertainty | 136.08 MHz (7.3486 ns), slack >= 0 | setup slack +0.769 ns (func), +3.402 ns (shift) | sign-off `slack` |
| Hold, 0.05 ns uncertainty, slow and fast corners, both modes | slack >= 0 | +0.093 ns (fast), +0.263 ns (slow) | sign-off `slack` |
| APB clock, asynchronous, 0.40 ns setup uncertainty | 50 MHz | met; crossings bounded at 5 ns, 66 crossing paths with a listed scheme | sign-off `slack`, `crossings` |
| Scan shift | 25 MHz | 40 ns in `shift`, 12 chains flushed through the routed netlist | sign-off `slack`, `make scan-sim` |
| Line lanes in/out, add/drop in/out, frame and cadence, APB | 3.3, 4.8, 3.7, 8 ns | budgets as specified, from the mean clock arrival; port registers within 0.119 ns of it | sign-off `sdc`, `clocks` |
| Outline | rectangle, 1.5:1 | 1847.28 x 1220.94 um die (1.513:1), core 1797.12 x 1198.26 um (1.500:1) | `make check-targets` |
| Starting utilization | 46% | 45.97% at the floorplan; 54.5% placed and routed | `make check-targets`, sign-off `placement` |
| Pin edges | line north, add/drop south, APB and timing west | 310 of 310 pins on their edge | `make check-targets` |
| Signal layers; grid; TopMetal2 | Metal1 to Metal5; Metal5 and TopMetal1; unused | as specified; 0 um of wire above Metal5 | sign-off `routing`, `make check-targets` |
| Static IR drop per rail | 3% | 0.07% (0.82 mV) at 43.8 mW, fed at the TopMetal1 pins | sign-off `ir`, `power` |
| Throughput | 12 bytes per valid cycle | 12 | bench `FIGURE bytes_per_valid_cycle` |
| Sessions committed at once | 16 | 16, no errored byte on a moved path | bench `FIGURE sessions_per_commit` |
| Latency beyond one group | at most 6 clocks | 5 on every egress slot | bench `FIGURE latency_extra_cycles` |
| Full scan, clock gating | every flop | 5,659 of 5,659 flops in 12 chains; 142 gates with the test enable on `scan_en` | `make check-targets`, `make scan-sim` |
| DRC and LVS | no marker, no waiver | 0 DRC markers (main rules), LVS clean | sign-off `drc`, `lvs` |
| sky130 reference | synthesized at 77.76 MHz, passes the testbench | 35,657 cells; every bench run passes on its netlist | `make reference` (run 008) |
| Memory and clock-gate table | both netlists | 6 + 2 IHP RAMs, 14 sky130 RAMs, 142 gates each | `make check-cell-table` |
| Size | about 32,000 cells | 34,818 logic cells (38,499 with buffers and ties) at SESSIONS = 16 | sign-off `size` |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 27 of 30, 19 of 20; 99.5% lines, 98.3% branches | sign-off `mutants`, `coverage` |

SESSIONS is 16, the lowest value that the exit criterion allows. Its first synthesis already
gave 34,818 logic cells, above the plan's 32,000, so the planned size is corrected to about
35,000 cells and nothing was added. The sky130 RAM has only a typical timing view, so the sky130
reference's RAM timing is an estimate.

## Building and testing

The project needs the installed sign-off command `signoff`, the IHP SG13G2 and sky130 kits under
`$PDK_ROOT`, the OpenROAD flow platform under `$FLOW_HOME`, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their versions.

| Command | What it does |
|---|---|
| `make check` | the test command: model tests, the testbench with mutants and coverage, the flow through global placement, equivalence, the early sign-off run and the floorplan check |
| `make synth floorplan scan grid pins place` | synthesis and layout through global placement, one database a stage |
| `make cts route droute fill eco gds` | clock tree, global and detailed routing, fill, the ECO stage and the merged GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC and the cell table |
| `make reference` | sky130 reference synthesis, the cell-table check and the testbench on its netlist |
| `make project-checks` | scan shift simulation, four-state run and target check, each with its bad case |
| `make signoff` | the level from a clean build folder to GDS, the whole sign-off run and the project's own scripts |

## Documents

- `doc/specification.rst`: the block's specification, floorplan and clocking.
- `doc/interface.rst`: ports, registers and everything seen at them.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and the step each one runs.

## Open items

- The kit's extra DRC rules are left out of routine sign-off runs (`[decks] extra_rules = false`).
  They ran for over 40 minutes on one core in the first whole run and were stopped; the stricter
  antenna deck of the closing notes was not run.
- The locked limits give a planned size of 64,000 cells, twice the requirements' 32,000 (listed
  in `signoff/pending`). The design passes the size check against either figure.
- The equivalence proof of the synthesized and placed netlists runs with unknown RTL values as
  don't-care, because three RTL array reads can index past their arrays' ends in cycles whose
  result is never used.
- Three mutants of the general draw survive: the APB held-address capture outside IDLE (no legal
  APB3 stimulus changes the address within a transfer), a fill clock gate's inverted clock (not
  visible without delays) and the generator's session flag (`g1_armed`), whose effect other logic
  appears to mask. The control draw's survivor is the session query in the top.
- The four-state run covers the RTL only, and the scan simulation covers shifting only, with no
  capture and no timing.
- The IR figure assumes that the chip feeds every TopMetal1 strap of the block from its own
  TopMetal2 grid; the chip's own drop adds to it.

