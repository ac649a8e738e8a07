Release 1.3: a new base with spare cells
=========================================

Release 1.3 builds release 1.2's function as a new layout at release 1.1's outline and pins, with
spare clusters and a version field that later changes can use in metal only (specification,
section Release 1.3). Every layout below was built from committed files with ``make gds`` in
``build/xc``. Timing and power come from whole sign-off runs unless a line says the flow's own
figure.

Spare stage
-----------

The spare stage (``flow/spares.tcl``) runs in the placement stage after the first global
placement. Its first versions were judged at placement:

==========================================  ========  =====  =========  =======================
Version                                     Clusters  Grid   Area um2   Share at placement
==========================================  ========  =====  =========  =======================
square grid of 250 um, reach 190 um         61        40     14,060     1.97%
square grid of 280 um, reach 195 um         59        38     13,566     1.90%
hexagonal grid of 300 um, reach 195 um      54        33     12,332     1.73%
after the review (S1, S2, S5)               57        36     13,383     1.87% (1.75% routed)
==========================================  ========  =====  =========  =======================

On the square grids the stage added many clusters one by one at the cells that the grid left
beyond the reach, mostly along the core's edges and between the RAM pairs. The hexagonal grid,
every other row shifted by half a step, covers the same area with fewer points. The review of the
plan then found that only the APB cluster had ``pclk`` flops (33 of 68 ``pclk`` flops beyond
200 um of one), that the session clusters stood 169 to 460 um from the count flops that a change
to the ready logic taps, and that a metal-only change has no way to add an antenna diode. The APB
cluster now stands at the middle of the ``pclk`` flops, with two more ``pclk`` grid clusters, each
session cluster at its count flops, and every cluster has a spare diode.

Two faults were found on the way:

- Timing-driven global placement took out the 16 version buffers, whose input is a tie, as
  buffers of no use. They are kept (dont-touch) right after the tie cells are placed.
- The first whole sign-off run could not read the layout's netlist, since each tie net had its
  tie cell's name:

  ::

      ERROR: Cannot add cell `\spare_apb_tielo_0' because a signal with the same name was
      already created

  The tie nets are now named ``spare_CLUSTER_low_N``.

Layout
------

==========================  ===============  ===============  ===============
Figure                      Release 1.1      Release 1.2      Release 1.3
                            (run 026)        (run 028)
==========================  ===============  ===============  ===============
Standard-cell area (um2)    756,276          757,015          766,234
of it spare cells (um2)     --               --               13,383 (1.75%)
Power at the workload (mW)  25.81            25.84            25.91
Setup, slow (ns)            +0.653           +0.653           +0.511
Hold, fast (ns)             +0.050           +0.050           +0.102
Clock tree cells            1,313            1,313            1,156
Clock skew, slow (ns)       0.334            0.334            0.304
Hold cells                  1,243            1,243            1,341
Flops in the chains         5,685            5,687            5,731 (46 spare)
==========================  ===============  ===============  ===============

The flow's own figures on the recorded layout: placed slack +0.955 ns, after global routing
+0.655 ns and 53.8% utilization with no gcell edge over its tracks, detailed routing 0
violations and 0 antenna violations, and after the ECO stage setup +0.482 ns and hold +0.096 ns
(fast).

Setup is 0.14 ns lower than release 1.1's, and the layout differs from release 1.1's throughout,
since the spare clusters and the two new flops move every placement. An earlier build of the same
sources, before the tie-high outputs got their nets, gave +0.319 ns, so the figure moves by tenths
of a nanosecond with the placement; we did not try to win it back, since sign-off's limit is 0 and
the release's goals are power and area. The spare cells cost 13,383 um2, and the rest of the
block took 4,200 um2 less than release 1.2, mostly in the clock tree (1,156 cells against 1,313).

Sign-off
--------

The first whole run on this layout (before the bench gained the cases of findings M2 to M4)
passed every check but ``record``, which compares the figures with release 1.1's recorded run:

::

    PASS  faults       19 of 19 items passed, 907 s
    FAIL  record       18 of 21 items passed, 0 s
            fail setup_slack_ns: 0.31866, recorded as 0.65267 (within 0.147)
    SIGNOFF FAIL xc (not signed off): 30 passed; failed: record

The spare stage then gave each tie-high output a net (run 030), which moved the placement, and
the layout was built again. The recorded run (``--record``) on that layout, with the final bench
and its 20 planted faults, passed:

::

    PASS  faults       20 of 20 items passed, 902 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xc: 30 passed; not applicable: frozen, rebuilt, levels, record

Mutants scored 100% of the draw, and control mutants 100% by the main bench alone; coverage was
99.7% of lines and 98.8% of branches.

Project checks
--------------

- The sky130 reference of the 1.3 RTL passes all six bench runs on its netlist, and the cell
  table check passes on both netlists. The synthesis and the placed netlist are proved against
  the RTL, and the bad case of the proof fails as it must.
- The views check fails on one item of the slow shift view, listed in ``signoff/pending``:

  ::

      FAIL Liberty shift_slow_1p08V_125C scan_en arcs against the flat run with scan_en free, setup and hold at each clock, within clk 0.226 ns, pclk 0.117 ns: -0.058 to +0.193 ns; pclk min +0.139 ns

  The view gives ``scan_en`` a hold slack of 1.313 ns against ``pclk``, and the flat run 1.790 ns,
  which with the mean ``pclk`` arrival of 0.663 ns and the 0.05 ns uncertainty makes the view
  0.139 ns optimistic, beyond the 0.117 ns that the check allows. On release 1.2's layout the
  same item passed. The cause was not found. Every other item of the views check passes,
  the fast shift view's ``scan_en`` arcs among them.
- Scan shift through every chain of the routed netlist: chains 0 to 10 hold 514 or 515 flops and
  chain 11 holds 72, and all 12 pass.
- Four-state runs of the RTL and of the routed netlist pass, and so do their bad cases.
- The spare check (``make check-spares``) passes on the recorded layout, with the worst distance
  from a standard cell to a ``clk`` spare flop 193.4 um, to any gate kind 190.7 to 193.4 um, and
  from a ``pclk`` flop to a ``pclk`` spare flop 178.1 um. Its bad case fails on the removed NAND3
  and the cut tie, and the check failed too with the ``pclk`` clusters relabelled ``clk``.

Kit decks beyond sign-off
-------------------------

The stricter antenna deck (``make strict-antenna``) found 0 markers on the GDS of the build
before the tie nets, in 22 minutes, and 0 on the recorded layout's GDS. The kit's extra DRC rules
(``make extra-drc``, 862 rules with the main and well rules) found 0 markers on the recorded
layout's GDS, with the GDS equal to the database (0 shapes missing, 0 cells differing), in 48
minutes at 4 cores on a loaded machine:

::

    PASS  drc          3 of 3 items passed, 2871 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

The stricter antenna deck's first run ended without a report, since KLayout read the report path
from the GDS's folder, and the rule failed on the missing report as it must; it now passes
absolute paths. Its count of markers also failed on a report with one item and on one
with no items section. The trial's GDS is in run 030.
