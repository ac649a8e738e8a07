Metal-only trial: release 1.2's change on spare cells
======================================================

The trial makes release 1.2's change again, in metal and vias only, on a base of release 1.1's
function that has release 1.3's spare plan, flow and outline, to show that the plan carries a
real change (specification, section Release 1.3). ``make trial`` builds it from committed files:

- ``trial/base.patch`` turns the sources into release 1.1's function with version 0x0101, and
  ``trial/target.patch`` into release 1.2's with version 0x0102. Each is applied to a copy in
  ``build/trial-base/src`` and ``build/trial/src``.
- The base goes through every stage of the flow in ``build/trial-base``. The target is
  synthesized in ``build/trial`` and proved against its RTL.
- ``scripts/eco_spares.py`` derives the change from the base's routed netlist and the target's
  synthesis by the method of run 028, compares it with the target at every register, RAM and port
  input, maps it onto the base's spares and compares again.
- ``flow/eco_metal.tcl`` rewires the base's final database, destroys the wires of only the nets
  that gain or lose a pin, routes them by incremental global and detailed routing, checks
  antennas and extracts. It stops if any cell is added, removed, moved or resized. Each corner is
  then timed in a session of its own (``flow/eco_metal_timing.tcl``), which stops below the
  flow's margins.

Patch and mapping
-----------------

::

    patch: registers new in the target synthesis: u_regs.irq_enable[2]$_DFFE_PP0P_, u_regs.status_sticky[2]$_DFFE_PP0P_
    patch: 68 gates, 2 flops, 3 pins moved, 2 version bits; 7988 inputs compared over 2048 random states, 0 differ
    mapping: 70 spares in 2 rounds, 268 pins moved; 7988 inputs compared over 2048 random states, 0 differ
    mapping: spares used by kind: a21o 20, a22oi 16, buf 1, flop 2, mux2 1, nand2 18, nand4 9, nor2 1, nor3 1, nor4 1
    mapping: new flops on u_regs.irq_enable[2]$_DFFE_PP0P_ -> spare_regs1_flop_1, u_regs.status_sticky[2]$_DFFE_PP0P_ -> spare_regs0_flop_0
    mapping: version bits u_regs.g_version[0].u_bit._1_ -> spare_version0_tielo, u_regs.g_version[1].u_bit._1_ -> spare_version1_tiehi
    mapping: farthest spare spare_regs1_mux2_0 for eco_irq_enable_ready_next, 177 um from its point

Run 028's logic for the ready events, a NAND3 on both count D pins of each session, missed setup
at the status flop by 0.59 to 0.70 ns on this base, whose count D pins have only 1.32 to 2.15 ns
of slack. The patch takes each event instead as the count at 2 with bit 0's D pin high, one late
input a session, gathered by an A22OI for each pair of sessions, then NAND4, NOR2 and NAND2. The
proofs cover the change of form. The version moved from 0x0101 to 0x0102 by moving bits 0 and 1
to their spare ties, with no gate.

The comparison is random simulation. Its bad case, a target whose interrupt ignores
``IRQ_ENABLE[2]`` (fault e1), fails at ``u_regs.irq$_DFF_PP0_/D`` (``make trial-patch-bad``).
The target's synthesis and the trial's routed netlist are both proved against the target's RTL
(``make trial-synth trial-equiv``).

Spares left after the change, by region: the register block has no A21O left (8 A22OI, 5 NAND2,
4 NAND3 and 8 NAND4 remain), and the session clusters have no A21O, A22OI, MUX2, NOR3 or NOR4
left (14 NAND2 and 32 NAND3 remain). A second change of the same size in the register block
would take A21O from the grid clusters around it.

Metal stage
-----------

::

    ECO: 196 nets to route, 68 of them new
    ECO: 196 nets routed for the change, 0 more that the router marked, 31 untouched nets with other wires
    ECO: longest new net eco_ready_group_3_net, 303.4 um; most wire added to a changed net u_cdc_core.core_wdata\[2\], 659.2 um
    ECO: 0 routing violations, 0 antenna violations
    ECO timing: slow corner, setup 0.205 ns, hold 0.280 ns, 0 pins of changed nets over the library's limits, 7 over 0.8 ns of transition
    ECO timing: fast corner, setup 1.957 ns, hold 0.093 ns, 0 pins of changed nets over the library's limits, 0 over 0.8 ns of transition

===========================================  ===============  ===============
Endpoint (setup / hold, ns)                  Slow             Fast
===========================================  ===============  ===============
``STATUS[2]`` on ``spare_regs0_flop_0``      +0.205 / +1.275  +4.596 / +0.442
``IRQ_ENABLE[2]`` on ``spare_regs1_flop_1``  +2.857 / +0.948  +5.479 / +0.338
interrupt flop                               +5.328 / +0.949  +6.474 / +0.333
read data 2                                  +0.546 / +1.036  +4.655 / +0.363
read data 3                                  +0.998 / +1.063  +4.819 / +0.368
===========================================  ===============  ===============

No repair was needed. Seven pins of changed nets pass the flow's 0.8 ns transition aim at the
slow corner and none the library's limit; the stage fails only on the library's limit, since a
metal-only change cannot add a buffer other than a spare. No antenna violation came up, so the
spare diodes stayed unused. The stage's bad cases fail as they must: a patch that also adds a
cell (``make trial-layout-bad``) and a ``STATUS[2]`` on a spare flop in the far corner, which
missed setup by 0.561 ns (``make trial-timing-bad``).

Nets rerouted (finding M6)
--------------------------

The stage routes the 196 nets that gain or lose a pin (68 new and 128 existing) and lists them in
``build/trial/11_metal_nets.txt``. Detailed routing also moves the wires of untouched nets that
pass through the same gcells: 31 in this run by the stage's own check of wire boxes and lengths.
Sign-off counted 229, which leaves 2 nets whose wires moved without changing box or length. On the first build of this trial sign-off counted
233 nets rerouted against the stage's 194, 36 untouched nets whose wires the stage saw move, and
3 more whose wires moved within the same box and length, which a DEF-to-DEF comparison found and
the stage's own check of wire boxes missed. Sign-off's figure thus counts every net whose wires
differ, the router's moves of untouched nets included, and this explains run 028's 198 against
164 plus 7 in the same way.

First builds
------------

- On the spare plan before its review the trial still met its checks, but the session clusters
  stood 180 to 250 um from the count flops, and the register block's clusters ran out of gates.
- With the plan after the review, the base's global routing left 8 gcell edges at the mouth of
  the insert channel with more wires than tracks (usage 36 to 42 on 21 to 26 tracks), and 2 after
  hold repair. A second incremental round of global routing changed nothing, and soft placement
  blockages 40 um deep in front of the four channels left 6 edges on both this base and release
  1.3's layout and added some 400 hold cells, so neither was kept. Detailed routing cleared the 8
  edges with 0 violations. The trial's base may therefore hand detailed routing up to 10 such
  edges after hold repair (``ROUTE_OVERFLOW_EDGES`` in ``trial/trial.mk``), while release 1.3's
  layout keeps the rule of none. The build after the next change (tie nets below) had none.
- Sign-off's netlist reader leaves out a cell that no net reaches, so the base's open tie-high
  outputs were missing from the start and the 5 that the change used counted as added. The spare
  stage now gives every tie-high and every spare version tie a net with no load, and the
  ``[frozen]`` start is the base's final DEF itself.

Against run 028
---------------

====================================  ====================  ===================
Figure                                Run 028 (all layers)  Trial (metal only)
====================================  ====================  ===================
Cells added, removed, moved           66, 0, 0              0, 0, 0
Nets routed by the stage              164                   196
Untouched nets whose wires moved      7                     31
Setup at the new status flop, slow    +0.675 ns             +0.205 ns
Masks changed                         all                   metal and via only
====================================  ====================  ===================

Sign-off
--------

The whole run of ``signoff/xc-trial.toml`` with ``--record``, on the layout that ``make trial``
built from committed files, passed. Its ``[frozen]`` table starts from the base's final DEF and
keeps ports, pins, pin order, outline, placement, base layers and clock tree; ``equiv`` compares
the layout with the target's synthesis and ``rtl`` with the target's RTL:

::

    PASS  frozen       7 of 7 items passed, 400 s
    PASS  equiv        6 of 6 items passed, 1140 s
    PASS  rtl          6 of 6 items passed, 1364 s
    SIGNOFF PASS xc-trial: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ===========
Figure                          Trial
==============================  ===========
cells_added, removed, resized   0, 0, 0
cells_moved                     0
nets_rerouted                   229
Setup, slow (ns)                +0.236
Hold, fast (ns)                 +0.103
Power at the workload (mW)      26.00
Standard-cell area (um2)        766,453
==============================  ===========

The run was the first of this configuration, so it wrote the figures that later runs compare
with, and its ``record`` check was not applicable.

Scan and kit decks
------------------

The base's 12 chains were flushed through the trial's routed netlist (``make trial-scan``): all
pass, with chains 0 to 10 at 514 flops and chain 11 at 70, each measured length equal to the
chain's count, so the two used spare flops still shift in their chains. The stricter antenna deck
found 0 markers on the trial's GDS (``make strict-antenna EXTRA_LAYOUT=build/trial``). The kit's extra DRC rules (``make extra-drc EXTRA_LAYOUT=build/trial``, 862
rules) found 0 markers on it, with the GDS equal to the database.
