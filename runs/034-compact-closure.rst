Run 034: the compact derivative's second and third floorplans and its closure
============================================================================

The compact derivative ``xc_compact`` is laid out from release 1.3's synthesized netlist in
``build/xc_compact`` (``make compact-gds compact-views``), in the frozen outline of run 032: a core
of 1570.56 x 1047.06 um at 60.55% and a die of 1620.72 x 1069.74 um (1,733,749 um2). Run 032
holds floorplan 1, whose global route failed at the insert channel's mouth because the placer had
filled the channels with array logic.

Floorplan 2: channels kept free
-------------------------------

Each of the four RAM channels became a soft placement blockage, which global placement respects
and legalization ignores. After the first global placement every cell on a net of a RAM signal
pin (at most eight other cells on the net, and pins in one channel only) is moved into its
RAM's channel over the mean of its pins and held through spares, scan stitching and the
incremental placement: 2,081 cells, 1,297 of them tie cells. The target density went from 0.60
to 0.80, since the array then fills the rest of the free core at 78%.

Global routing no longer overflowed in the channels, but it failed at the core above the column::

    [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 217% near
    (806.4, 907.2) um. With 4783 tracks over 115% and 1687 gcell edges short of free tracks ...
    [WARNING GRT-1285] 1047 nets must cross the edge of the area from (799.2, 936.0) to
    (1620.7, 1069.7) um, but at these settings the router counts 514 tracks across it ...

The 109.5 um of core above the insert pair can be left only westward, since the RAMs block
Metal1 to Metal4 below it, and the placer had put more logic there than its 514 tracks could
carry. The congestion report's boxes sat in that strip, at the insert channel's mouth and in the
array's upper half next to it.

Floorplan 3: the column at the top
----------------------------------

The column now stands flush with the top of the core, and the 105.84 um of whole rows that it
frees widen the insert channel from 90.72 to 196.56 um. Global placement is routability-driven
as well as timing-driven. Global routing then left every gcell edge within its tracks, before
and after hold repair::

    [INFO GRT-9010] 6106 gcell edges exceed the adjusted capacity by 8275 tracks; all have free tracks.
    [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 132% near
    (417.6, 604.8) um. With 1071 tracks over 115% and 0 gcell edges short of free tracks ...

Release 1.3's route gives 1,381 edges over the adjusted capacity, also all within their tracks.
Detailed routing finished with 0 violations and 0 antenna violations. On the final layout the
cells outside the channels cover 736,610 um2 of about 785,700 um2 of free rows (94%), and the
channels hold 2,656 cells (26,091 um2) in 391,938 um2.

Closure
-------

Four faults showed on the way to the closed layout, each fixed at its cause:

- Clock slew. With the tree built to 0.15 ns, the last ECO pass found 835 clock pins over the
  derivative's 0.135 ns aim on 119 leaves, and its upsizing left hold at -0.074 ns at the fast
  corner, which stopped the pass as it must (review finding N3). The tree builder's slew bound
  now takes each layout's aim (0.135 ns here, 0.15 ns for release 1.3).
- Core reset. The worst setup paths were recovery checks from the core reset synchronizer to the
  far spare flops, through chains of up to 30 buffers that placement and repair had strung
  (-0.336 ns after detailed routing). The 899 buffers that placement had put on the reset are
  taken out after scan stitching, and its 5,646 pins hang on a fanout-8 tree of 809 buffers built
  by location. The same recovery paths now have 0.141 ns at the slow corner.
- Pin loads. In the first closed layout the views gave ``clk`` 0.041 pF, ``pclk`` 0.068 pF and the
  APB inputs up to 0.054 pF, since legalization had moved their cells up to 170 um from the pins.
  Each input cell is now set on a legal site at its pin and fixed, and each clock gets a buf_8
  root buffer there. The largest input pin capacitance is 0.0129 pF.
- Clock pins at sign-off. Sign-off then read 185.6 ps at ``u_session[7].u_unit.moved``'s clock pin
  at typical, on 30 pins. The last ECO pass had upsized that leaf from buf_2 to buf_4 with its
  neighbours locked, and legalization had found the nearest free site 430 um away. The compact
  layout's ECO stages now lock no cell, and each stage reports legalization's farthest move and
  stops beyond 50 um (37 um in the last pass).

Stage figures
-------------

Slow corner, func constraints; hold at fast unless noted. Release 1.3's figures are from the
rebuild of its final DEF (SHA-256 ``b9bbec393ff2af70...``) at this commit.

=======================  ============================  ============================
Stage                    Release 1.3                   ``xc_compact``
=======================  ============================  ============================
Placed setup             +0.777 ns                     +0.844 ns
Tree setup / hold        +0.765 / -0.515 ns            +0.962 / -0.333 ns
Hold cells after tree    280                           193
Global route setup       +0.432 ns                     +0.587 ns
Utilization at route     54.2%                         70.5%
Hold cells at route      264 fast, 51 slow             474 fast, 0 slow
Detailed route           +0.297 ns, 0 violations       -0.003 ns, 0 violations
ECO slow pass            +0.382 ns                     +0.141 ns
ECO fast pass hold       +0.066 ns                     +0.070 ns
Last pass                4 leaves, hold +0.066 ns      28 leaves, hold +0.028 ns
Final setup (flow)       +0.382 ns                     +0.171 ns
=======================  ============================  ============================

The worst setup path of the final layout is the core reset's recovery at a grid spare flop
(``spare_grid16_flop_0``, +0.141 ns in the ECO's slow pass). Sign-off's own figures are in its
recorded run (runs/signoff.csv).

Correlation with sign-off (review findings N2, L5 and D3)
---------------------------------------------------------

``make compact-correlation`` repeats run 033's method on the derivative's final DEF, with its own
sign-off configuration (generated by ``scripts/correlation_table.py``; the fast corner's
clock-pin table is left out here). The bound is run 033's: every one of the top ten clock pins
within 5% of sign-off at each corner. It is met, with the flow 0.7 to 3.7% slower than sign-off,
so the 0.135 ns aim keeps its margin: the flow reads at most 0.1427 ns at slow on pins that the
last pass had already upsized once, and sign-off reads at most 89 ps at typical against its
150 ps. ``make compact-correlation-bad`` fails as it must
(``correlation: build/xc_compact/correlation-bad/flow_typ.txt: no hold line``).

Worst slack in the functional mode (ns)

===============  =====  ========  ======  ===============
Corner           Check  Sign-off  Flow    Flow - sign-off
===============  =====  ========  ======  ===============
slow_1p08V_125C  setup  +0.266    +0.171  -0.095
slow_1p08V_125C  hold   +0.166    +0.249  +0.083
typ_1p20V_25C    setup  +1.571    +1.508  -0.063
typ_1p20V_25C    hold   +0.085    +0.088  +0.003
fast_1p32V_m40C  setup  +1.830    +1.785  -0.045
fast_1p32V_m40C  hold   +0.029    +0.028  -0.000
===============  =====  ========  ======  ===============

Clock-pin transition at slow_1p08V_125C, top 10 pins by sign-off's parasitics (ns)

==========================================================  ========  ======  ==========
Pin                                                         Sign-off  Flow    Difference
==========================================================  ========  ======  ==========
``u_session[2].u_unit.copy_a[0]$_DFFE_PP0P_/CLK``           0.1377    0.1427  +3.7%
``u_session[2].u_unit.copy_a[1]$_DFFE_PP0P_/CLK``           0.1377    0.1427  +3.7%
``u_session[2].u_unit.copy_a[2]$_DFFE_PP0P_/CLK``           0.1377    0.1427  +3.7%
``u_session[2].u_unit.copy_a[4]$_DFFE_PP0P_/CLK``           0.1377    0.1427  +3.7%
``u_session[2].u_unit.copy_a[3]$_DFFE_PP0P_/CLK``           0.1377    0.1427  +3.7%
``u_session[2].u_unit.copy_b[0]$_DFFE_PP0P_/CLK``           0.1377    0.1427  +3.7%
``u_session[2].u_unit.copy_b[1]$_DFFE_PP0P_/CLK``           0.1377    0.1427  +3.7%
``u_session[2].u_unit.copy_b[7]$_DFFE_PP0P_/CLK``           0.1377    0.1427  +3.7%
``u_slot_store.g_lane[4].g_slot[0].fill[5]$_DFF_PP0_/CLK``  0.1341    0.1376  +2.6%
``u_slot_store.g_lane[4].g_slot[0].fill[6]$_DFF_PP0_/CLK``  0.1341    0.1376  +2.6%
==========================================================  ========  ======  ==========

Clock-pin transition at typ_1p20V_25C, top 10 pins by sign-off's parasitics (ns)

==========================================================  ========  ======  ==========
Pin                                                         Sign-off  Flow    Difference
==========================================================  ========  ======  ==========
``u_slot_store.g_lane[4].g_slot[0].fill[5]$_DFF_PP0_/CLK``  0.0890    0.0911  +2.4%
``u_slot_store.g_lane[4].g_slot[0].fill[6]$_DFF_PP0_/CLK``  0.0889    0.0911  +2.5%
``u_slot_store.g_lane[4].g_slot[0].fill[7]$_DFF_PP0_/CLK``  0.0888    0.0911  +2.5%
``u_session[2].u_unit.copy_a[0]$_DFFE_PP0P_/CLK``           0.0887    0.0916  +3.3%
``u_session[2].u_unit.copy_a[1]$_DFFE_PP0P_/CLK``           0.0887    0.0916  +3.3%
``u_session[2].u_unit.copy_a[2]$_DFFE_PP0P_/CLK``           0.0887    0.0916  +3.3%
``u_session[2].u_unit.copy_a[4]$_DFFE_PP0P_/CLK``           0.0887    0.0916  +3.3%
``u_session[2].u_unit.copy_a[3]$_DFFE_PP0P_/CLK``           0.0887    0.0916  +3.3%
``u_session[2].u_unit.copy_b[0]$_DFFE_PP0P_/CLK``           0.0887    0.0916  +3.3%
``u_session[2].u_unit.copy_b[1]$_DFFE_PP0P_/CLK``           0.0887    0.0916  +3.3%
==========================================================  ========  ======  ==========

Net capacitance at typical, unscaled

========================================  ========  ======  =============
Nets                                      Sign-off  Flow    Difference
========================================  ========  ======  =============
100 largest nets, sum (pF)                19.045    19.068  +0.1%
100 largest nets, median ratio                              +0.0%
100 largest nets, lowest / highest ratio                    -1.9% / +2.0%
All 47285 nets, sum (pF)                  629.54    648.08  +2.9%
========================================  ========  ======  =============

Clock-pin transition bound 5.0%: met at every corner

The flow is pessimistic in setup at every corner (95 ps at slow, where release 1.3 read 59 ps)
and agrees on hold at fast, the binding check. It is 83 ps optimistic in hold at the slow corner,
where sign-off still reads +0.166 ns; the cause of that offset was not looked into.

Other checks
------------

On the final layout, ``make compact-extra-drc`` (the kit's extra rules through the sign-off
command's deck check) passed with 0 markers, and ``make compact-strict-antenna`` reported
``strict antenna deck: 0 markers``. The scan shift through the routed netlist, the four-state
netlist run, the target, spare and views checks, and the last pass's hold floor each passed and
failed on their bad cases (``make compact-project-checks`` targets, run in the build folder).

Release run
-----------

``make signoff`` from a clean clone of commit ``dea4277`` with an empty home took 89 minutes and
ended with exit 0. It rebuilt release 1.3's final DEF unchanged (SHA-256 ``b9bbec393ff2af70...``)
and the derivative's equal to the recorded run's (``2af169eb4319a6c1...``), and gave::

    SIGNOFF PASS xc: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS xc_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS xc-trial: 31 passed; not applicable: rebuilt, levels, faults

The first two are ``--release`` runs. Every project check of both layouts passed and failed on
its bad case, and the sky130 reference, the cell table and the proofs passed.

Not run
-------

No fourth floorplan and no outline larger than the frozen one were tried, since floorplan 3
closed. The D2 finding's density bound was not turned into a check.
