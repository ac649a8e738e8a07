Where release 1.0 spends power and area
=======================================

We took the release 1.0 layout apart before changing the flow. It was rebuilt from commit
``9ba8f35`` (the final DEF equal to run 018's byte for byte), timed one corner per session with
the extracted parasitics, and its sign-off power table was summed by group
(``scripts/power_groups.py``). The cell classes come from ``scripts/cell_classes.py`` on the final
DEF. Everything below is a reading of that layout; nothing in it was changed.

Hold cells
----------

The flow added 2,276 hold cells (19,256 um2), 994 of them after global routing and 951 in the ECO
stage.

==================================  =====  =========  =========
Class (by the end pins they serve)  Cells  Area um2   Endpoints
==================================  =====  =========  =========
Scan hop between different leaves   366    2,656      297
RAM input                           275    3,620      213
From an input port                  132    1,662      108
To an output port                   123    902        88
Functional, flop to flop            1,380  10,417     1,239
==================================  =====  =========  =========

No scan hop between two flops of one leaf got a cell. 1,332 of the functional cells sit on the
fill-bank to hold-bank transfers of the slot store, whose two banks hang on different gates. The
cause is the flow's session with both corners loaded: the fast corner took the slow corner's
latency up to each clock gate. On the fill stage's extracted parasitics, timed at the fast corner
alone, only four endpoints other than RAM inputs were below 0.05 ns, where the ECO stage had
added 951 cells for 917 endpoints. Sign-off's own RAM-input hold slack was 0.105 ns at least,
and the flow's figure for each RAM pin came within -0.015 to +0.010 ns of it, so the 0.05 ns of
extra RAM margin was more than twice what was needed.

Clock tree
----------

The tree had 1,887 cells (21,686 um2), 833 of them inverters. Paths ran 24 to 29 cells deep: the
first 18 levels were a trunk of repeaters every 160 um, and 665 inverters sat below the 142
gates as finer delay steps for balancing. Leaves drove 6.1 sinks on average.

=======  ============  ===========  ==========  ========
Corner   Mean (ns)     Least (ns)   Most (ns)   Skew
=======  ============  ===========  ==========  ========
slow     2.401         2.255        2.654       0.399
fast     0.973         0.914        1.053       0.139
=======  ============  ===========  ==========  ========

The tree took 9.29 mW of the 44.04 mW, the flops 23.16 mW, the gates 0.39 mW.

We rebuilt the tree on the placed database with other settings, each once (clock tree stage
alone, the same placement):

==========================  ======  =========  ===============  ===========
Settings                    Cells   Depth      Insertion slow   Hold cells
==========================  ======  =========  ===============  ===========
160 um, inverters allowed   1,866   25 to 30   2.29 to 2.42     316
160 um, buffers only        1,656   23 to 27   3.36 to 3.50     838
400 um, inverters allowed   1,328   10 to 13   1.52 to 1.68     300
400 um, buffers only        1,084   10 to 12   1.68 to 1.82     365
600 um, inverters allowed   1,271   9 to 12    1.40 to 1.54     332
600 um, buffers only        1,088   8 to 9     1.55 to 1.70     311
1,000 um, buffers only      1,020   7 to 9     1.50 to 1.66     344
==========================  ======  =========  ===============  ===========

The span between trunk buffers sets the depth, and beyond 600 um it gains little. Buffers alone
cost 15% fewer cells than buffers and inverters at 600 um. We took 600 um and buffers only.

Data buffers, slews and the setup loss
--------------------------------------

Of 7,796 data buffers, the scan-enable tree took 1,170 (16,983 um2). Its leaves drove only five or
six pins, because the tree split its pins at the median until a group fitted, which for 5,860
pins gives 1,024 groups. The reset tree took 1,106, the select fan-out into the crossbar 1,818
and the hold bank's fan-out into the selectors 1,322. The last two are set by the fanout limit of
8 on nets of 25 and 12 loads.

The 20 worst paths after detailed routing all ran from ``u_map_ctrl.sel_stored`` to
``u_crossbar.x_data``. On the same pins, slack fell by 1.14 ns on average from global to detailed
routing, 1.07 ns of it in cell delay. The worst stages were single-strength gates whose load
grew from 36 to 95 fF and slew from 0.43 to 1.02 ns on a 359 um net, 296 um of it on Metal5.
The nets took no detours (routed over Manhattan length 1.06 at the median). The estimate was
light: fitted over 18,462 routed nets, the extracted capacitance per micron was

=======  ===========  ============  =====
Layer    Fit fF/um    Platform      Ratio
=======  ===========  ============  =====
Metal1   0.089        0             --
Metal2   0.100        0.169         0.59
Metal3   0.154        0.183         0.84
Metal4   0.158        0.166         0.95
Metal5   0.139        0.086         1.62
=======  ===========  ============  =====

At the slow corner 747 data nets were above 0.8 ns of transition (464 up to 1.0 ns, 267 up to
1.5 ns, 16 up to 1.8 ns), about 430 of them in the crossbar's select and data logic.

The ECO stage repaired setup to 0.3 ns and ended at +0.315 ns, and sign-off read +0.338 ns on the
same layout.

Flow trial on the release 1.0 netlist
-------------------------------------

From these causes the flow changed: hold repair in sessions of one corner, fast then slow, after
the tree and after global routing, and the ECO in a slow pass and a fast pass; 0.02 ns of extra
RAM hold margin; a clock tree of buffers with 600 um spans; the scan-enable tree's groups filled
to eight with buf_2 leaves; the fitted layer capacitances in the estimate; a 0.8 ns transition
limit on data nets; 0.1 ns of ECO setup margin. We ran the changed flow on release 1.0's netlist
in its own build folder and timed and powered it with sign-off
(``signoff run signoff/xc.toml --only timing,power -D build=flow10``):

=========================  ============  ==================
Figure                     Release 1.0   Flow on its netlist
=========================  ============  ==================
Setup, slow (ns)           +0.338        +0.689
Hold, fast (ns)            +0.089        +0.031
Power (mW)                 44.04         43.05
Clock tree power (mW)      9.29          8.16
Clock tree cells           1,887         1,081
Hold cells                 2,276         832
Scan-enable tree buffers   1,170         811
Cell area (um2)            764,768       756,474
=========================  ============  ==================

Slack fell from +0.751 ns to -0.085 ns within the global route stage, where the incremental
reroute of the repaired nets lengthened them, and came back to +0.399 ns after detailed routing,
so the loss between the two routers was gone. The flow alone saved only 1 mW: the power sat in
flops clocked every cycle, which only the RTL can change.

What did not help: the 0.8 ns limit at placement, where the estimate reads these nets 1.5 to 2.4
times too fast, found 232 slew violations instead of 21 and bought about 260 buffers and many
larger cells for nets whose real slew it could not see. The limit was later moved to global
routing on (run 026).
