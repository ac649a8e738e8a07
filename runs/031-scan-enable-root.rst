Release 1.3 again: the scan-enable tree's root at its pin
=========================================================

Run 029 left one item of the views check open: the slow shift view gave ``scan_en`` 0.139 ns more
hold slack against ``pclk`` than the flat run of the netlist with ``scan_en`` free, where 0.117 ns
is allowed. This run finds the cause, moves the root of the scan-enable tree to the pin, and builds
and signs off release 1.3's layout and the metal-only trial again.

Cause
-----

The worst path of both runs ends at ``u_apb.apb_slverr`` (SCE). Three sessions of the router's
timer on run 029's layout, at the slow corner:

- The flat run, full path with clock: the reference register ``u_apb.req_wdata[8]`` arrives at
  0.632 ns, 0.031 ns before the stated mean of 0.663 ns. From the pin, the chip's driving cell
  (``sg13g2_buf_4``) takes 0.139 ns, and the four levels of the tree 1.499 ns. The capture side
  gives a required time of 0.430 ns from the clock source, without the uncertainty.
- The same with the derates set to 1.0 gave 1.943 ns of slack in place of 1.790 ns. A view
  written in one session with the derates and again without them differed in every constraint
  table (``scan_en`` against ``pclk``, hold, first entry -1.377 against -1.490 ns), and the
  shipped view equals the derated one. The view therefore carries the constraints' derates, and
  they are not the cause.
- The Liberty view read as the block of a wrapper, as the views check reads it: the hold
  constraint gives a required time of -1.058 ns from the clock source, against -1.069 ns from the
  flat run's path (0.430 less 1.499), so the arc itself agrees within 0.011 ns. The data arrives
  at 0.255 ns, not 0.139 ns: the same ``sg13g2_buf_4`` drives the view's pin capacitance of
  0.2555 pF as a lumped load, with a transition of 0.335 ns, while in the flat run it drives the
  same net with its resistance.

So 0.116 ns of the 0.139 ns is the driver's delay into a lumped load, and 0.031 ns the reference
register's offset from the mean (less 0.008 ns of rounding and slew). The port net ran from the
pin (x 0, y 600 um) to the top two buffers of the tree, at x 492 and 1,121 um, so the pin carried
0.26 pF of wire. A Liberty pin has only a capacitance, so no view of that net could give the chip
the driver's real delay. Every other input had 0.157 pF or less (``sys_frame``), and passed; on
the final layout ``sys_frame`` has 0.171 pF.

The two views written for the second item, with and without the derates, differ in 276 setup
and hold arcs and in the pulse-width and period limits, and agree in all 294 clock-to-output arcs
and in the clock tree paths: the timer writes the derate into the check arcs only. The
integration notes had said that the views carry no derate; they now say which arcs do.

Change
------

``flow/scan_stitch.tcl`` now drives the tree from one ``sg13g2_buf_4``, ``scan_en_tree_root``, at
the ``scan_en`` pin, kept in the region of the west pins' strip, and the root drives the top of the
tree. It is kept from repair like the rest of the tree. The spare stage runs before it, so the
spare clusters are the same as in run 029 (the spare list is identical).

First build
-----------

The layout was built again from the placement stage (``make gds views``, 4 minutes at 8 threads).
Stage figures against run 029's layout:

=========================================  ================  ================
Figure                                     Run 029           This run
=========================================  ================  ================
Placed setup (estimate)                    +0.955 ns         +0.777 ns
Detailed route, extracted setup / hold     +0.472 / +0.081   +0.297 / +0.044
ECO stage, slow setup after                +0.482 ns         +0.382 ns
ECO stage, fast hold after                 +0.096 ns         +0.066 ns
Hold cells (``scripts/cell_classes.py``)   1,341             820
Clock tree cells                           1,156             1,126
``scan_en`` pin capacitance (slow view)    0.2555 pF         0.0100 pF
=========================================  ================  ================

The placement differs everywhere, as one more cell and net change the placer's start; the lower
setup is that of another placement, not of the enable, which is constant in functional mode.

The whole run of ``signoff/xc.toml`` with ``--record`` on this layout passed:

::

    PASS  slack        39 of 39 items passed, 472 s
    PASS  faults       20 of 20 items passed, 892 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=7.7004e+05 wire_length_um=3.8927e+06 power_mw=26.026 period_ns=7.3486 setup_slack_ns=0.44035 hold_slack_ns=0.081753 ...
    SIGNOFF PASS xc: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup is +0.440 ns (run 029: +0.511), hold +0.082 ns (+0.102), power 26.03 mW at the typical
corner against the goal of 38.0 mW, and the cell area 770,037 um2 against the goal of 775,000 um2.
Mutants scored 100% of the draw and of the control draw; 95% of the control draw by the main bench
alone, since one (``xc_session_copy.sv`` line 81, a copy's ``normal`` stuck at 1) is caught only by
the session-state bench. Coverage was
99.7% of lines and 98.8% of branches. By ``scripts/power_groups.py`` the clock tree takes 4.50 mW
and the scan-enable tree none.

The release run (``signoff run --release``) on the same layout passed too: ``SIGNOFF PASS xc: 31
passed``, the record's 21 items among them.

``make check-views`` passes every item, ``check-views-bad`` fails as it must. The ``scan_en``
items:

::

    PASS Liberty shift_slow_1p08V_125C scan_en arcs against the flat run with scan_en free, setup and hold at each clock, within clk 0.218 ns, pclk 0.112 ns: +0.025 to +0.101 ns
    PASS Liberty shift_fast_1p32V_m40C scan_en arcs against the flat run with scan_en free, setup and hold at each clock, within clk 0.122 ns, pclk 0.077 ns: +0.006 to +0.043 ns

At the slow corner the hold against ``pclk`` is now +0.025 ns off (view 1.233 ns, flat 1.782 ns
with the mean arrival of 0.624 ns), and the largest item is the setup against ``clk``, +0.101 ns
within 0.218 ns. The views' hold against ``clk``, with no input delay at the pin, is -0.029 ns
at slow (run 029's view: +0.050 ns, with the driver's lumped delay in it) and -0.113 ns at fast,
so the chip must bring ``scan_en`` to the pin at least 0.113 ns after ``clk`` reaches its pin.
The chip constraints hold ``scan_en`` at 1 in shift, as sign-off does, and give it no budget; the
chip times the change between shift and capture from the shift views.

Project checks on this layout:

- Scan shift through all 12 chains of the routed netlist passes; its bad case fails.
- The four-state run of the routed netlist passes; its bad case fails.
- The spare check passes (9 items; area 1.74% of 770,037 um2 of standard cells, every cell within
  200 um of a ``clk`` spare flop and of each grid gate kind); its bad case fails.
- The target check passes; it fails on both its bad cases.

The trial's base uses the same flow, so it was built again in ``build/trial-base`` and the whole
trial redone from it (``make trial-base trial-synth trial-patch trial-patch-bad trial-layout
trial-layout-bad trial-timing-bad trial-gds``). The base's global routing left no gcell edge
over its tracks. The base has the same 52 clusters and 1,153 spare cells as in run 030.

::

    patch: 69 gates, 2 flops, 3 pins moved, 2 version bits; 7988 inputs compared over 2048 random states, 0 differ
    mapping: 71 spares in 3 rounds, 268 pins moved; 7988 inputs compared over 2048 random states, 0 differ
    mapping: spares used by kind: a21o 20, a22oi 16, buf 1, flop 2, inv 1, mux2 1, nand2 19, nand4 8, nor2 1, nor3 1, nor4 1
    mapping: farthest spare spare_regs1_mux2_0 for eco_irq_enable_ready_next, 177 um from its point
    ECO: 193 nets routed for the change, 0 more that the router marked, 35 untouched nets with other wires
    ECO: longest new net eco_ready_group_3_net, 304.9 um; most wire added to a changed net u_cdc_core.core_wdata\[2\], 643.6 um
    ECO: 0 routing violations, 0 antenna violations
    ECO timing: slow corner, setup 0.152 ns, hold 0.260 ns, 0 pins of changed nets over the library's limits, 13 over 0.8 ns of transition
    ECO timing: fast corner, setup 1.902 ns, hold 0.108 ns, 0 pins of changed nets over the library's limits, 0 over 0.8 ns of transition

===========================================  ===============  ===============
Endpoint (setup / hold, ns)                  Slow             Fast
===========================================  ===============  ===============
``STATUS[2]`` on ``spare_regs0_flop_0``      +0.152 / +1.315  +4.541 / +0.442
``IRQ_ENABLE[2]`` on ``spare_regs1_flop_1``  +2.845 / +0.927  +5.459 / +0.331
interrupt flop                               +5.150 / +0.788  +6.419 / +0.277
read data 2                                  +0.450 / +0.860  +4.614 / +0.299
read data 3                                  +0.947 / +1.003  +4.793 / +0.363
===========================================  ===============  ===============

One gate more than in run 030 (an inverter, and one NAND2 in place of a NAND4) comes from the
derivation on the new base's netlist. Left after the change: the register block has no A21O
(8 A22OI, 5 NAND2, 4 NAND3, 8 NAND4, 6 NOR2, 3 MUX2 remain), and the session clusters have no A21O,
A22OI, MUX2, NOR3 or NOR4 (14 NAND2, 32 NAND3, 8 NAND4, 15 NOR2 remain). The bad cases of the patch,
the stage and its timing fail as they must (timing: setup -0.569 ns with ``STATUS[2]`` on a spare
flop in the far corner).

First trial run, and a last ECO pass
------------------------------------

The whole run of ``signoff/xc-trial.toml`` on the first rebuild of the trial failed two items,
each by one pin:

::

    FAIL  electrical   17 of 19 items passed, 256 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew12017/X 307.8 fF (at most 300)
    FAIL  clocks       14 of 16 items passed, 444 s
            fail slew/func/typ_1p20V_25C: 150.8 ps (at most 150), u_slot_store.g_plane[0].plane[96]$_DFF_PP0_/CLK; 1 of 5724 pins over
    SIGNOFF FAIL xc-trial (not signed off): 28 passed; failed: clocks, electrical

``signoff run signoff/xc.toml -D build=trial-base --only electrical,clocks`` found both on the
base, before any metal change. Reading the stages:

- ``net12017`` (a ``sg13g2_buf_1`` repeater) had 2,557 characters of wiring in the DEF after the
  ECO's slow pass and 9,427 after its fast pass, which had routed it anew on a detour; the flow's
  own slow extraction then gives 310.7 fF. The fast pass loads only the fast corner, so nothing
  checked the slow corner's limits after it.
- The leaf net ``clknet_leaf_17__00985_`` drives four flops whose pins span 18 by 98 um, with
  128 fF of wire at the slow corner (the router's wire runs out to x = 1,019 um, 230 um west of
  every pin). The far pin reads 0.155 ns at the slow corner against the tree's aim of 0.15 ns.
  The same net was unchanged by the ECO passes.

The flow's typical-corner extraction reads that pin at 0.107 ns, against sign-off's 150.8 ps, so
no check at the typical corner with the flow's parasitics would have found it; the tree's aim at
the slow corner does. ``flow/eco_limits.tcl`` is now a last pass after the fast one, at the slow
corner: it counts pins over the library's limits and register clock pins over the tree's aim, and
writes the layout on unchanged if there are none. Otherwise it gives each leaf buffer over the aim
the next tree size (a ``sg13g2_buf_16`` has none and is left), runs ``repair_design`` if a limit
is broken, and routes only the nets that change. It stops if it leaves a violation.

=================================================  ====================  ====================
Last pass                                          Release 1.3           Trial's base
=================================================  ====================  ====================
Register clock pins over 0.15 ns, slow             25 on 4 leaves        18 on 4 leaves
Leaf buffers given the next size                   3 (1 is a buf_16)     3 (1 is a buf_16)
Pins over the library's limits, before / after     0 / 0                 1 / 0
Nets routed anew                                   6                     14
Setup at the slow corner after                     +0.382 ns             +0.197 ns
=================================================  ====================  ====================

The base's leaf ``clkbuf_leaf_17__00985_`` went from ``sg13g2_buf_8`` to ``sg13g2_buf_16``, which
takes the far pin from 0.155 to 0.110 ns at the slow corner by the flow's timer. The pass moved no
cell of the trial's patch, and the trial's stage gave the same figures on the new base.

Release 1.3 with the last pass
------------------------------

The pass on release 1.3's layout (``make gds views`` from the ECO stage) gave the final DEF with
SHA-256 ``b9bbec393ff2af70...``. The whole run with ``--record`` on it passed:

::

    PASS  electrical   19 of 19 items passed, 767 s
    PASS  slack        39 of 39 items passed, 772 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=7.7005e+05 wire_length_um=3.8928e+06 power_mw=26.03 period_ns=7.3486 setup_slack_ns=0.44031 hold_slack_ns=0.081676 ...
    SIGNOFF PASS xc: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup +0.440 ns (+3.316 ns in shift), hold +0.082 ns at fast and +0.251 ns at slow, 26.03 mW
(clock network 5.00 mW by sign-off's split), 770,053 um2 of standard cells, IR drop 0.11%
(1.28 mV). The clock pins' worst transition at typical is 125.05 ps, and the port registers lie
within 0.084 ns of the mean ``clk`` arrival of 1.671 ns. The clock skew over the 5,659 ``clk``
registers, by the router's timer on the views without derate, is 0.326 ns (run 029's layout:
0.302 ns the same way). Hold cells (820) and clock tree cells (1,126) are as in the first build.

The release run (``signoff run --release``) on the same layout, with nothing in
``signoff/pending``, passed: ``SIGNOFF PASS xc: 31 passed``, the record's items among them.

On this layout ``make check-views`` passes every item again with the same ``scan_en`` figures as
the first build (shift views' hold against ``clk`` at no input delay: -0.029 ns slow, -0.112 ns
fast), and its bad case fails. Scan shift (12 chains, 5,731 flops), the routed netlist's
four-state run, the spare check (area 1.74%; worst reach 193.4 um, 177.6 um for ``pclk``) and the
target check pass, each with its bad case failing.

``make signoff`` from a clean clone at commit ``9bed427`` (the flow of this run and the first
build's record), with an empty home, ended with exit 0 in 137 minutes on a loaded machine. It
rebuilt the same final DEF (SHA-256 ``b9bbec393ff2af70...``) and the same trial base and trial
DEFs as the working build, and gave ``SIGNOFF PASS xc: 31 passed`` with the record compared,
``SIGNOFF PASS xc-trial: 31 passed``, the trial's proof and scan shift, scan shift, the four-state
runs, every bench run from four random start states, the target, views and spare checks, each
with its bad case failing, the sky130 reference's six bench runs on its netlist, the cell-table
check and the proofs of the synthesized and the placed netlist.

Trial with the last pass
------------------------

The base was passed through the last pass (above), and the patch, its bad case, the metal stage,
its two bad cases and the GDS were made again from it. The patch and the stage gave the same
figures as on the first base. The whole run of ``signoff/xc-trial.toml`` with ``--record``:

::

    PASS  frozen       7 of 7 items passed, 686 s
    PASS  electrical   19 of 19 items passed, 387 s
    PASS  clocks       16 of 16 items passed, 962 s
    SIGNOFF PASS xc-trial: 30 passed; not applicable: rebuilt, levels, faults, record

Every ``[frozen]`` item reports 0 changes (ports, pins, pin order, outline, placement,
base_layers, clock_tree). Sign-off's figures: ``cells_added`` 0, ``cells_removed`` 0,
``cells_moved`` 0, ``nets_rerouted`` 230, setup +0.224 ns, hold +0.106 ns. The stage routed 193
nets (69 new) and saw 35 untouched nets' wires move, which leaves 2 nets whose wires moved within
the same box and length, as in run 030 (finding M6).

====================================  ====================  ===================
Figure                                Run 028 (all layers)  Trial (metal only)
====================================  ====================  ===================
Cells added, removed, moved           66, 0, 0              0, 0, 0
Nets routed by the stage              164                   193
Untouched nets whose wires moved      7                     35
Setup at the new status flop, slow    +0.675 ns             +0.152 ns
Masks changed                         all                   metal and via only
====================================  ====================  ===================

Kit decks beyond sign-off (finding M5)
--------------------------------------

On the final GDS of release 1.3 and on the trial's, the kit's extra DRC rules (``make extra-drc``,
862 rules, 0 shapes missing and 0 cells differing between GDS and database) passed, in 52 and 51
minutes at 4 cores on a loaded machine, and the stricter antenna deck (``make strict-antenna``)
found 0 markers on each, in 29 and 30 minutes.
