# Hanau-XC cross-connect

Hanau-XC is the STS-1 time-slot interchange of an STM-16 ring add-drop multiplexer. Three STS-48
ports (east line, west line, add/drop) enter and leave as 32-bit telecom buses. Every valid cycle
the block stores 12 ingress bytes and sends 12 egress bytes, each taken from any of the 144
ingress STS-1s of the previous group, with double-buffered connection pages, H1/H2 pointer
interpretation and NDF insertion on a commit, and regrooming sessions for hitless moves. This
repository holds the block at full size on IHP SG13G2 at 136.08 MHz, with sky130 as a
synthesized reference at 77.76 MHz from the same RTL.

![Routed layout](doc/layout_routed.png)

**Status.** Both layouts are signed off: `SIGNOFF PASS` on each from a clean clone, with every
project check passing (run 037). No release is named on this commit. The RTL mends review
row N7 (commit `3e2202d`): the standby entries that software writes sit in map words that no walk
writes, a taken writing pass writes the page to be swapped in, and the H1/H2 insertion follows
the egress group (specification, sections Pointer interpreter and Generator and commit). All 16
cases of the frame cut bench pass in `make check` and in both sign-off configurations. Both
layouts are from the flow of commit `d04914c`, which clocks each RAM about 0.3 ns ahead of the
registers' mean at the fast corner from a buffer of its own, so that the RAM inputs, whose
Liberty asks for 0.36 to 0.41 ns of hold, need few delay cells (specification, section Clock
tree). The `xc` layout's cell area is 771,989 um2 against the 775,000 goal (779,109 with the flow
before), its hold cells 6,120 um2 against 13,158. `xc_compact` gave `SIGNOFF PASS` in its
recorded run. The `xc` recorded run passed every check but `goals`, which failed only on the
pending row of its cell area that the met goal had made void; the row was then removed (run
037). Every project check passed on both layouts with its bad cases, the compact layout's views
check included (flat run within 0.140 ns of sign-off at every register, against 0.147 ns), after
the `xc` layout's recorded pin loads were written again from its views. `make signoff` from a clean clone with an empty home at commit `786e12d` rebuilt both
final DEFs identical to the recorded runs' (SHA-256 `4fb49bd9f2af4a6b...` for `xc`,
`69b940213f5bcd74...` for `xc_compact`), gave `SIGNOFF PASS` on both with `--release`, which
allows no open row (31 checks each, the record included), and passed every project check of both
layouts, the sky130 reference, the cell-table check and both proofs with their bad cases (82
minutes; commits after it change documents and one flow comment only). The stricter
antenna deck gave 0 markers on both GDS files in the working build (run 037); the kit's extra DRC rules, through the sign-off command's deck check, passed on both (it notes that density was not checked). The metal-only
trial in `trial/` stays outside `make signoff` and CI; `make signoff` last ran it at commit
`dea4277`.

`xc` is the layout at the requirements' outline. `xc_compact` is a derivative for a smaller chip
whose floorplan gives the block at most 1,750,000 um2: a 1570.56 x 1047.06 um core (1.5:1, 60.6%
starting utilization) in a die of 1620.72 x 1069.74 um = 1,733,749 um2, with the two state RAMs
in a row at the foot of the core, the three other pairs in a column on it up to the core's top,
soft blockages over the RAM channels with the RAMs' pin cells moved in, a core reset tree, and a
cell at every input pin (specification, section Derivative: compact outline; runs 032, 034, 035
and 036).

Release 1.3 (commit `9bed427`) was a new base: release 1.2's function (the session-ready status
bits `STATUS[2]` and `STATUS[3]` and `IRQ_ENABLE[2]`) built as a fresh layout at release 1.1's
outline and pins, with spare cells in fixed clusters and an `ID` version field (0x0103) that comes
from one kept cell a bit, so that later changes can go in metal and vias only (specification,
section Release 1.3). Release 1.4 (commit `dea4277`) added the compact derivative and kept release
1.3's layout. Release 1.5 (commit `574cc0f`) mended review row N5 with new layouts of both
outlines. Neither release 1.5 nor this commit changes a register, and the `ID` still reads
0x5843_0103, so software cannot tell these parts from release 1.3 by `ID`.

| Layout | Die area (um2) | Utilization, start / routed | Power (mW) | Cell area (um2) | Spare area (um2) | Setup / hold (ns) | Clock tree | Hold cells |
|---|---|---|---|---|---|---|---|---|
| `xc` | 2,255,418 | 46.2% / 54.5% | 27.0 | 771,989 | 15,148 (1.96%) | +0.487 / +0.022 | 1,251 cells, 1.778 ns at slow, 5.8 mW | 727 |
| `xc_compact` | 1,733,749 | 60.6% / 70.8% | 25.6 | 762,349 | 12,374 (1.62%) | +0.268 / +0.065 | 1,111 cells, 1.692 ns at slow, 4.8 mW | 762 |

A trial showed that release 1.3's spare plan carries a real change: release 1.2's change was made
again, in metal only, on a base of release 1.1's function with the same spare plan, flow and
outline (`make trial`, runs 030 and 031). Its whole sign-off run gave `SIGNOFF PASS` with
`base_layers`, placement and the clock tree kept in the `[frozen]` table: 71 spare cells rewired
and two version bits moved to their spare ties, no cell added, removed, resized or moved, 193 nets
routed by the stage and 230 counted by sign-off, setup +0.224 ns and hold +0.106 ns (run 031).
The layouts of release 1.5 and of this commit are new, so they need no metal-only change. The
trial's scripts and patches stay in `trial/`, outside `make signoff` and CI; `make signoff` last
ran them at commit `dea4277`, and they were not run with the flow of either.

| Release | Commit | Power (mW) | Cell area (um2) | Spare area (um2) | Setup / hold (ns) | Clock tree | Hold cells |
|---|---|---|---|---|---|---|---|
| 1.0 | `7fb611a` | 44.0 | 764,768 | none | +0.338 / +0.089 | 1,887 cells, 2.375 ns at slow, 9.3 mW | 2,276 |
| 1.1 | `f2070bf` | 25.8 | 756,276 | none | +0.653 / +0.050 | 1,313 cells, 1.794 ns at slow, 4.5 mW | 1,243 |
| 1.2 | `2cf8620` | 25.8 | 757,015 | none | +0.653 / +0.050 | release 1.1's, 2 sinks added | release 1.1's |
| 1.3 | `9bed427` | 26.0 | 770,053 | 13,383 (1.74%) | +0.440 / +0.082 | 1,126 cells, 1.671 ns at slow, 5.0 mW | 820 |
| 1.4 `xc_compact` | `dea4277` | 25.2 | 762,701 | 11,870 (1.56%) | +0.266 / +0.029 | 1,177 cells, 1.548 ns at slow, 4.7 mW | 722 |
| 1.5 `xc` | `574cc0f` | 26.4 | 770,489 | 15,148 (1.97%) | +0.519 / +0.067 | 1,330 cells, 1.894 ns at slow, 5.2 mW | 870 |
| 1.5 `xc_compact` | `574cc0f` | 25.1 | 761,166 | 11,870 (1.56%) | +0.209 / +0.052 | 1,156 cells, 1.571 ns at slow, 4.7 mW | 721 |
| no release, `xc` | `8d76928` | 26.9 | 779,109 | 15,148 (1.94%) | +0.193 / +0.069 | 1,250 cells, 1.769 ns at slow, 5.6 mW | 1,223 |
| no release, `xc_compact` | `8d76928` | 25.1 | 764,204 | 12,374 (1.62%) | +0.308 / +0.070 | 1,111 cells, 1.664 ns at slow, 4.7 mW | 1,115 |

Release 1.4's `xc` row is release 1.3's layout, rebuilt with the same DEF. Each earlier release is
rebuilt and signed off from its own commit, from a clean clone:

- Release 1.0: `git checkout 7fb611a`, then `make signoff`.
- Release 1.1: `git checkout f2070bf`, then `make signoff` (or `make signoff-1.1` at `2cf8620`).
- Release 1.2: `git checkout 2cf8620`, then `make signoff`, which rebuilds release 1.1's layout,
  checks its final DEF against release 1.1's, and applies the all-layer ECO (run 028).
- Release 1.3: `git checkout 9bed427`, then `make signoff`; release 1.4's `make signoff` rebuilds
  the same layout.
- Release 1.4: `git checkout dea4277`, then `make signoff`, which also runs the metal-only trial.
- Release 1.5: `git checkout 574cc0f`, then `make signoff` (both DEFs rebuilt identical, run 035).

![The xc layout's spare cells, outlined in red](doc/layout_spares.png)

A later change is made in metal only as the trial was: synthesize the new RTL, derive the netlist
change against the routed netlist, map each new gate onto the nearest free spare of its function
and each new flop onto a spare flop of its clock, move used pins off their ties, route only the
nets that gain or lose a pin, time each corner, and sign off with `base_layers` in the `[frozen]`
table. In the trial this took 69 gates and 2 flops on 71 spares (20 A21O, 19 NAND2, 16 A22OI, 8
NAND4, 2 flops and 6 others), the farthest 177 um from its pins, against run 028's 66 cells added
in the base layers (run 031; run 030 on the base before the scan-enable root: 68 gates and 2
flops on 70 spares).

Release 1.0's gains and release 1.1's are in runs 025 and 026: release 1.1 gated the clocks of
the regrooming sessions, the pointer engine and the map controller's register port, which took
the workload's power from 44.0 to 25.8 mW, and built the clock tree of buffers with 600 um trunk
spans balanced with the kit's wire resistance. Hold is repaired one corner at a time, and the
scan chains are ordered by clock leaf after the tree.

Setup is limited by the crossbar's select paths, from the map controller's select registers
through the 144:1 selectors (runs 026, 029, 031, 035, 036 and 037); hold, in this commit's `xc`
layout, by the input port budgets of the scan inputs and the line data at the fast corner
(`scan_in[9]` into a fill register, +0.022 ns, run 037). The
block is one flat level, so no flat timing across levels applies.

The RTL was frozen at commit `d6d79cf`. One change followed, at commit `89ae4aa`: the equivalence
reference reported three array reads in the map controller and the pointer engine that could
index past their 12-lane arrays, so each now reads a view padded to 16 lanes. Release 1.1 changed
the RTL again after the freeze, for the power at the workload that release 1.0 spent in flops
clocked every cycle: the clock gates of commits `2a96ab1`, `0133d26` and `8854727`, opened until
the clock after reset at commit `de9591e` (review finding C6). The frozen RTL of release 1.1 is
that of commit `de9591e`. The outline was frozen at the size that 46% starting utilization at
1.5:1 gave, and the floorplan sets it as fixed figures.

Release 1.2 changed the RTL after the freeze once more, for the session-ready status that
software asked for so that it need not poll the 16 `SESSION[n]` registers, as a patch on release
1.1's frozen RTL applied by its ECO flow (commit `83a8333`). From release 1.3 on that function is
the RTL itself, with the version field behind `rtl/xc_revision_bit.sv`; the RTL of release 1.3
is that of its commit. Release 1.5 changed the pointer engine for review row N5 (commits
`5205653` and `1406181`), and commit `3e2202d` changed it and the map controller for review row
N7.

## Targets and results

Figures are those of the `xc` layout of commit `d04914c` and come from its recorded sign-off run
(`runs/signoff.csv` as committed at `3305c8a`, run 037), and, where sign-off does not measure
them, from `make project-checks` on the same layout in the working build (run 037). Rows that name an earlier run
were not run again on this layout. Release 1.3's figures are in run 031, release 1.2's in run 028 and
release 1.1's in run 026.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, IHP slow corner 1.08 V 125 C, 5% OCV, 0.22 ns setup uncertainty | 136.08 MHz (7.3486 ns), slack >= 0 | setup slack +0.487 ns (func), +3.476 ns (shift) | sign-off `slack` |
| Hold, 0.05 ns uncertainty, slow and fast corners, both modes | slack >= 0 | +0.022 ns (fast), +0.165 ns (slow) | sign-off `slack` |
| APB clock, asynchronous, 0.40 ns setup uncertainty | 50 MHz | met; 66 crossing paths with a listed scheme | sign-off `slack`, `crossings` |
| Scan shift | 25 MHz | 40 ns in `shift`, 12 chains flushed through the routed netlist (515 or 516 flops in `clk`, 70 in `pclk`, spare flops included) | sign-off `slack`, `make scan-sim` |
| Line lanes in/out, add/drop in/out, frame and cadence, APB | 3.3, 4.8, 3.7, 8 ns | budgets as specified, from the mean clock arrival; port registers within 0.122 ns of it | sign-off `sdc`, `clocks` |
| Outline (specification's die-area goal) | rectangle, 1.5:1; at most 2,256,000 um2 | 1847.28 x 1220.94 um die = 2,255,418 um2 (1.513:1), core 1797.12 x 1198.26 um (1.500:1), frozen | sign-off `goals`, `make check-targets` |
| Starting utilization | 46% | 46.2% at the floorplan; 54.5% placed and routed | `make check-targets`, sign-off `placement` |
| Pin edges | line north, add/drop south, APB and timing west | 310 of 310 pins on their edge | `make check-targets`, `make check-views` |
| Signal layers; grid; TopMetal2 | Metal1 to Metal5; Metal5 and TopMetal1; unused | as specified; 0 um of wire above Metal5 | sign-off `routing`, `make check-targets` |
| Static IR drop per rail | 3% | 0.10% (1.22 mV) at 27.0 mW, fed at the TopMetal1 pins | sign-off `ir`, `power` |
| Power at the workload (release 1.1 goal) | at most 38.0 mW (release 1.0: 44.0) | 27.0 mW at the typical corner (26.98; release 1.5: 26.36) | sign-off `power`, `goals` |
| Standard-cell area (release 1.3 goal) | at most 775,000 um2 (release 1.0's 764,768 plus the spares) | 771,989 um2, 15,148 of it spare cells (release 1.5: 770,489; run 036's layout: 779,109) | sign-off `placement`, `goals` |
| Spare cells | 1 to 2% of the cell area; a spare flop and every gate kind within about 200 um of every cell | 1.96% in 64 clusters; 187.4 um at worst to a `clk` spare flop and to each kind, 183.5 um from a `pclk` flop to a `pclk` spare flop | `make check-spares` |
| Throughput | 12 bytes per valid cycle | 12 | bench `FIGURE bytes_per_valid_cycle` |
| Sessions committed at once | 16 | 16, no errored byte on a moved path | bench `FIGURE sessions_per_commit` |
| Latency beyond one group | at most 6 clocks | 5 on every egress slot | bench `FIGURE latency_extra_cycles` |
| Full scan, clock gating | every flop | 5,721 of 5,721 flops in 12 chains (53 of them spare); 200 gates with the test enable on `scan_en` | `make check-targets`, `make scan-sim` |
| DRC and LVS | no marker, no waiver | 0 DRC markers with the main rules; LVS clean; the stricter antenna deck 0 markers (run 037); the kit's extra rules (862) passed (run 037) | sign-off `drc`, `lvs`, `make extra-drc strict-antenna` |
| sky130 reference | synthesized at 77.76 MHz, passes the testbench | 6 of 6 bench runs pass on the netlist of this commit's RTL, in the clean clone of run 037 | `make reference` |
| Memory and clock-gate table | both netlists | 6 + 2 IHP RAMs, 14 sky130 RAMs, 200 gates each | `make check-cell-table` |
| Size | about 32,000 cells (plan corrected to about 35,000); the size check's ceiling is the specification's 64,000 | 34,764 logic cells, 38,468 with buffers and ties in the synthesized netlist, at SESSIONS = 16 | sign-off `size` |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 100% of the drawn mutants and of the control mutants, 95% of the control mutants by the main bench alone (run 037); 99.8% lines, 98.8% branches | sign-off `mutants`, `coverage` |
| Planted faults | every one caught | 20 of 20: 17 design faults (R1 to R5, S1 to S6, E1, M2, M4), the crossing fault, the floorplan fault and the spare-cell fault | sign-off `faults` |
| Equivalence | synthesized and layout netlists | the synthesis and the placed netlist proved against the RTL with unknown reference values free | `make equiv-synth`, `make equiv-place` |
| Four-state run | no control output unknown after reset | 0 unknown outputs in the RTL and in the routed netlist, whose outputs equal the RTL's | `make xstate-sim xstate-sim-netlist` |

The compact derivative's figures where they differ, from its recorded sign-off run and the
project checks on its layout (run 037):

| Target | Limit | Measured `xc_compact` | Source |
|---|---|---|---|
| Setup and hold, both modes | slack >= 0 | setup +0.268 ns (func, slow), +3.600 ns (shift); hold +0.065 ns (fast), +0.261 ns (slow) | sign-off `slack` |
| Outline (locked die-area goal) | core 1.5:1 within 0.5%; at most 1,750,000 um2 | die 1620.72 x 1069.74 um = 1,733,749 um2, core 1570.56 x 1047.06 um (1.49997:1), frozen | sign-off `goals`, `make compact-check-targets compact-check-floorplan` |
| Starting utilization | 60% within 1 point | 60.6% at the floorplan; 70.8% placed and routed | `make compact-check-targets`, sign-off `placement` |
| Power and cell area (release 1.3's goals) | at most 38.0 mW; at most 775,000 um2 | 25.6 mW; 762,349 um2, 12,374 of it spare cells | sign-off `power`, `goals` |
| Static IR drop per rail | 3% | 0.11% (1.36 mV) | sign-off `ir` |
| Spare cells | as release 1.3 | 1.62% in 53 clusters to 180 um; every cell within 200 um of each kind (187.4 um at worst) and of a `clk` spare flop | `make compact-check-spares` |
| Input pin loads | 0.015 pF, 0.030 pF at the clocks | at most 0.0130 pF (`apb_enable`) | `make compact-check-views` |
| Scan | every flop | 5,736 flops in 12 chains flushed through the routed netlist | `make compact-scan-sim` |
| DRC, LVS, antennas | no marker | 0 DRC markers, LVS clean; the stricter antenna deck 0 markers (run 037); the kit's extra rules passed (run 037) | sign-off `drc`, `lvs`, `make compact-extra-drc compact-strict-antenna` |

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
| `make check` | the test command: model tests, the testbench with mutants and coverage, the frame cut bench and its two bad cases, the flow through global placement with the spare stage, equivalence of the placed netlist and its bad case, the early sign-off run, the floorplan check and the cell-table check with their bad cases |
| `make bench-frame-cut bench-frame-cut-bad bench-frame-cut-again-bad` | the bench of early `sys_frame` cuts with a commit pending (16 cases), and its two bad cases |
| `make synth floorplan scan grid pins place` | synthesis and layout through global placement with the spare cells, one database a stage |
| `make cts route droute fill eco gds` | clock tree, global and detailed routing, fill, the ECO stage and the merged GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at the slow and fast corners for the functional and the shift mode, netlist, SPEF, the chip's SDC for each mode and the cell table |
| `make check-views` | the views against each other, the design and the sign-off run of the same layout |
| `make reference` | sky130 reference synthesis, the cell-table check and the testbench on its netlist |
| `make project-checks` | scan shift simulation, four-state runs of the RTL and the routed netlist, every bench run on the RTL from four random start states, target check, views check and spare check, each with its bad case |
| `make check-spares` | the spare cells of the final layout against the plan in `flow/spare_plan.csv` |
| `make signoff` | the whole sign-off of both layouts from a clean build folder: the `xc` layout and the compact derivative's with their views, the release runs of `signoff/xc.toml` and `signoff/xc_compact.toml`, the project's own scripts on both layouts, the sky130 reference and the proofs |
| `make compact-TARGET` | any layout or check target above for the compact derivative, in `build/xc_compact` from the `xc` layout's synthesized netlist (`make compact-gds compact-views`, `make compact-project-checks`, `make compact-signoff-run`) |
| `make trial` | the metal-only trial from clean folders, last run at commit `dea4277` and not part of `make signoff`: base of release 1.1's function on the spare plan, target synthesis and its proof, the patch on spares with its bad case, the metal stage and its timing with their bad cases, GDS, sign-off run of `signoff/xc-trial.toml`, proof of the routed netlist and the scan shift |
| `make extra-drc strict-antenna EXTRA_LAYOUT=build/NAME` | the kit's extra DRC rules through the sign-off command, and the stricter copy of the kit's antenna deck, on a layout folder |
| `make eco-limits-leaf-bad` | the compact layout's last ECO pass with the split of a `sg13g2_buf_16` leaf turned off, which must stop |
| `make picture-routed picture-spares` | the pictures of the routed layout and of its spare clusters |
| `python3 scripts/cell_classes.py build/xc/final.def` | a layout's hold cells by path class, data buffers by the nets they serve, and the clock tree's cells and leaves |
| `python3 scripts/power_groups.py build/signoff/xc/power/instances.tsv` | sign-off power by group of cells (flops by unit, clock tree, gates, RAMs, buffers, hold cells) |
| `python3 scripts/spare_table.py` | the table of spare clusters in the integration notes, from the spare stage's list |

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

- A writing pass drops a commit that an earlier walk took for the same boundary, so a walk that
  ran on past a cut at t = 1 of group 272 and a cut in the next frame's writing pass leave the
  request pending (interface note, section Commit). No bench case makes these two cuts, so that
  rule is stated but not run.
- Releases 1.5 and this commit change the pointer engine but not the register set, so the `ID`
  reads 0x5843_0103 as releases 1.3 and 1.4 do, and software cannot tell from it whether the N5
  and N7 mends are present.
- The compact layout's array, outside the RAM channels, is about 94% filled with cells (run 034).
  It routed with no violation, but the plan's review (row D2) asked for a density bound with a
  check, and none was added. No equivalence proof of the compact layout's placed netlist runs in
  CI (row D4); sign-off proves its final netlist. The compact layout's cell area is 762,349 um2
  against the goal of 775,000.
- The last ECO pass splits a `sg13g2_buf_16` leaf over the clock-slew aim. It ran on a layout of
  the first form of the N5 mend (run 035) and on the first `xc` layout of the N7 mend, whose
  two leaves it split (run 036), and on this commit's `xc` layout, where it split one leaf into
  two groups of sinks 767 um apart (run 037); `make eco-limits-leaf-bad` tries its stop with the
  split turned off. The pass upsizes other
  leaves by one size only, and in the compact layout two leaves in the full port-register strip
  keep their size (0.138 and 0.137 ns at slow in the flow).
- The layout outcome moves a long way with small netlist changes: the first form of the N5 mend
  gave the xc layout 784,250 um2 of cells and a tree of 1,354 buffers, the second 770,489 um2 and
  1,330 (run 035), and five layouts of the N7 mend's netlist, from small flow changes, read 777,153
  to 779,520 um2 (run 036). Each layout is judged by its own sign-off run.
- The RAMs are clocked ahead of the registers by taps that the clock tree stage adds after the
  tree is built (run 037). The five RAM buffers on one upper net of the `xc` tree moved the
  registers below it: the port registers stood up to +0.086 ns from the mean at the slow corner
  after the tree (run 036's tree: -0.060 ns), and sign-off reads them within 0.122 ns. The tap
  takes the nearest arrival on the branch, so the pointer engine's capture and state RAMs lead by
  0.17 to 0.24 ns at the fast corner where 0.30 was asked, and a few hold cells remain on RAM
  inputs (40 on `xc`, 15 on `xc_compact`, by `scripts/cell_classes.py`).
- The `xc` layout's hold slack is +0.022 ns at the fast corner (run 036's layout: +0.069 ns), on
  input port paths (`scan_in[9]`, `scan_in[10]`, line data into I1). The flow's own figure after
  its last ECO pass was +0.062 ns, so on these paths it reads some 0.04 ns above sign-off, and of its
  0.05 ns hold margin 0.022 ns is left there; the difference was not traced further (run 037).
- On the xc layout, input pins other than `scan_en` keep their port buffers where the placer put
  them, so some pins carry a long wire: `sys_frame` 0.122 pF, `pclk` 0.059 pF and the scan inputs
  up to 0.067 pF in the slow views. The views check holds each to its figure, and the integration
  notes list them for the chip (run 037). The compact layout has a cell at every input pin.
- The spare plan was tried with one change, release 1.2's. After it the register block has no
  A21O left and the session clusters no A21O, A22OI, MUX2, NOR3 or NOR4, so a second change of
  that size would reach the grid clusters around them (runs 030 and 031). The plan has no XOR, OR2
  or AND2 (built from other kinds). Its reach of 200 um is met with 12.6 um to spare at worst on
  both layouts (clusters to 180 um).
- The metal-only trial (`make trial`) was not run with the flow of release 1.5 or of this commit;
  `make signoff` last ran it at commit `dea4277`. Its patch is derived from its own base, so a
  change to a later layout needs its own patch, and `scripts/eco_spares.py` maps only the kinds that the plan holds. Run 028's
  form of the ready events missed setup on the trial's base, so the trial takes another form,
  which the proofs cover (runs 030 and 031).
- The trial's base may hand detailed routing up to 10 gcell edges with more wires than tracks
  after hold repair, where release 1.3's layout allows none; one build of it left 2, which
  detailed routing cleared (run 030). The build of run 031 left none.
- The spare flops cost about 0.2 mW of clock power by an estimate from the kit's pin energy; the
  sign-off power run does not split it out.
- Only the 12 single-session events are timed so that one interrupt register more or fewer always
  moves `apb_irq` by a `pclk` cycle. The M3 outcomes for `STATUS` bits 0 and 1, and for a clear two
  clocks after an event, run in their own bench (`make bench-status-clear`, row N6) and pass.
- The bench still assumes that a read and a clear with the same bus timing are taken in the same
  core clock.
- The six bench runs take 42 to 53 s of CPU on a shared machine, against the 70 s that the design
  file now gives them; each run needs seven frames before its first commit, and run
  `ready_status` a frame for each session that becomes ready alone. Sign-off notes any total over
  40 s.
- The Liberty views carry the sign-off constraints' 5% derate in the inputs' setup and hold arcs
  but not in the clock-to-output arcs or the clock tree paths, as the timer writes them (run 031).
  The integration notes say which derate the chip applies; earlier notes said that the views
  carried none. The shift views leave `scan_en` free, so that it has arcs.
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
- The routing check of one release 1.1 layout found a Metal1 spacing marker that the flow's own
  check of the ECO stage did not show (run 026); the recorded layout has none.
- `make random-start` runs every bench run on the RTL from four random start states, with the
  reset low from time zero, which is how review finding C6 was found. It is a sample: the session
  gate of C6 without its opening in reset fails it at only one of seeds 0 to 16 (run 027).
- The scan simulation covers shifting only, with no capture and no timing, and the netlist
  four-state run has no timing either. The four-state run takes two commits but no
  justification, no session that becomes ready and no reset during a commit.
- The block has no metal or Activ fill, and the kit's density rules, which sign-off does not
  check, fail on it alone (run 027). The chip's fill must cover the block.
- The IR figure assumes that the chip feeds every TopMetal1 strap of the block from its own
  TopMetal2 grid; the chip's own drop adds to it.
- Synthesis warns about resets ANDed with the other domain's synchronized reset in the
  crossing logic; both inputs are released in the local clock, and the warning is left as is.
