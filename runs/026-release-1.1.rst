Release 1.1: clock gating, a leaner tree and hold at its cause
==============================================================

Release 1.1 gates the sessions, the pointer engine and the map controller's register port (58 new
gates, see Clock gating in the specification) and builds the layout with the flow changes that
run 025 derived from release 1.0. Each layout below was built from committed files with
``make gds`` in a build folder of its own and read with ``scripts/cell_classes.py`` and
``scripts/power_groups.py``. Power and timing come from sign-off runs
(``signoff run signoff/xc.toml --only timing,power -D build=FOLDER``) unless a line says the
flow's own figure.

Layouts
-------

=====  ===========================================  ==========  =========  ======  ======  ========
Run    Change                                       Cell area   Hold       Setup   Hold    Power
                                                    (um2)       cells      (ns)    (ns)    (mW)
=====  ===========================================  ==========  =========  ======  ======  ========
a      gated RTL with run 025's flow                778,285     1,212      +0.727  +0.070  25.57
b      spare slack given back at global route       751,891     1,179      flow    flow    --
c      scan chains ordered by clock leaf, the ECO   748,449     695        +0.843  +0.097  25.42
       repairing hold below its margin
d      gates opened in reset by ``rst_n``           overflow    --         --      --      --
e      gates opened in reset by a flop              760,176     1,657      flow    flow    --
h      layer resistance from the kit on global      763,080     1,344      +0.518  +0.091  25.65
       routes
k      wire resistance from the kit in placement    756,276     1,243      +0.653  +0.050  25.81
       and the tree as well (release 1.1)
=====  ===========================================  ==========  =========  ======  ======  ========

- a. The gated RTL alone took power from 44.0 to 25.6 mW, but cell area rose to 778,285 um2,
  above release 1.0's 764,768: hold cells on scan hops between gated leaves (443) and buffers
  that the repairs kept.
- b. At global route, every path with more than 0.3 ns of setup slack gave it back as smaller
  cells and fewer buffers (``repair_timing -recover_power 100 -setup_margin 0.3``), and the
  0.8 ns data-transition limit moved from placement to global routing on. Area fell to
  751,891 um2. Its whole sign-off run failed one item: the routing check found one Metal1
  spacing marker on ``u_slot_store.g_plane[6].plane[22]``, which the flow's own check of the ECO
  stage had not shown. No later layout had a marker.
- c. The chains were ordered by clock leaf after the tree (``flow/scan_order.tcl``): hops
  between leaves fell from 3,880 to 1,267, and their hold cells from 443 to 98. The fast ECO pass
  also repaired hold that stood below its margin, since the flow had left +0.029 ns.
- d and e. A comparison of the gated RTL with release 1.0 from random start values found that a
  gated flop is never reset in a simulation that starts in reset, because no clock reaches it
  (review finding C6). With ``rst_n`` in all 58 enables, the reset tree became a data net into
  the gates, global routing read -3.56 ns before repair and overflowed (d). A flop per unit that
  the reset clears took its place (e), but route-stage hold then read -0.79 ns at the map RAM's
  address and padded 1,657 cells, and setup fell to -2.4 ns after detailed routing before the
  ECO stage mended it.
- h. The cause of e was the estimate, not the design: a 2.5 mm net of the clock tree, on Metal2
  and Metal3 at the platform's 2.5 and 1.5 ohm/um, put 1.15 ns on the RAM's clock at the fast
  corner, where the placement estimate had 0.8 ns. The kit's sheet resistance over minimum width
  is 0.84 ohm/um on Metal1 and 0.52 on Metal2 to Metal5; with it the same path read 0.44 ns. Its
  whole sign-off run with ``--record`` passed (25.65 mW, 763,080 um2).
- k. The tree had still been balanced with the platform's wire resistance, and on global routes
  a RAM's clock arrived 0.35 ns after a gated launch flop, so hold repair there padded about 600
  endpoints. With the kit's resistance in the placement and tree estimate as well, the worst hold
  on global routes before repair was -0.06 ns instead of -0.39 ns. The layout is the same at 4
  and at 8 threads (final DEF SHA-256 ``97b7367e58f99845...``).

What did not help
-----------------

- The 0.8 ns transition limit at placement, where the estimate reads the crossbar's nets too
  fast, bought buffers without seeing the slews (run 025).
- Keeping the tree's hold cells out of the area recovery (``set_dont_touch`` on them): the
  route-stage hold of run e stayed the same, because the recovery had not removed them.
- Hold repair on global routes with no margin instead of 0.05 ns: 853 cells instead of 950 on the
  layout of run h, since the endpoints missed hold outright.

Release 1.1 against release 1.0
-------------------------------

Layout k was rebuilt in ``build/xc`` and judged by the whole sign-off run:

::

    signoff run signoff/xc.toml --record -j 8 --out build/signoff/xc

    PASS  goals        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       16 of 16 items passed
    figures: ... cell_area_um2=7.5628e+05 wire_length_um=3.9937e+06 power_mw=25.808
             setup_slack_ns=0.65267 hold_slack_ns=0.049581 ...
    SIGNOFF PASS xc: 30 passed; not applicable: frozen, rebuilt, levels, record

The release run and ``make signoff`` from a clean clone were run on commit ``ed06603``, whose
design, constraints and flow equal those of ``f2070bf``:

::

    signoff run signoff/xc.toml --release -j 6 --out build/signoff/xc-release11

    PASS  mutants      2 of 2 items passed, 1885 s
            note: survivor 108 (control): rtl/xc_session_copy.sv:81: u_session[4].u_unit.u_copy_a.normal stuck at 1
    PASS  faults       16 of 16 items passed, 685 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS xc: 31 passed; not applicable: frozen, rebuilt, levels

At a release the main bench alone counts: 30 of 30 mutants in the first draw (one proved
equivalent, eleven set aside by the command's rule and redrawn) and 19 of 20 control mutants.
The survivor, a copy's NORM flag stuck at 1, is the one that the extra bench
``tests/bench/xc_session_state_tb.sv`` catches (20 of 20 with it, in the recorded run). The kit's
extra DRC rules were left out, as in every release run of this size; they ran on the same GDS in
run 027.

``make signoff CHECK_THREADS=6 REF_THREADS=4 BACKEND_THREADS=6 PLACE_THREADS=6`` ran from a clean
clone with an empty home and passed end to end in about 60 minutes, beside the release run: the
layout to GDS and views, the whole sign-off run (``SIGNOFF PASS xc: 31 passed``, the same
figures as the recorded run), the scan shift simulation (12 chains, 510 or 511 flops in clk and
68 in pclk), both four-state runs, the target and views checks, each with its bad case, the sky130
reference (5 of 5 bench runs on its netlist), the cell table, and both equivalence proofs with
their bad case. The clone's final DEF equals that of the recorded run byte for byte (SHA-256
``97b7367e58f99845...``); its GDS differs only in header bytes, and KLayout's layout comparison
found the same 273 cells and the same shapes.

A second mutant draw (``signoff run signoff/xc.toml --only mutants --seed 2 -j 2``) on the RTL
of release 1.1 caught 29 of 30 and 19 of 20. The two survivors:

- bit 12 of the interpreter's decode register ``d_state`` stuck at 1, the survivor of release
  1.0's second draw (run 022), which reaches no output;
- ``acc_issued`` in the map controller never reset. From reading the RTL, not from a proof, no
  input sequence shows it. Without its reset the register still takes ``acc_go`` at each clock,
  which the reset holds at 0; if it is 1 when a core reset ends, ``acc_busy`` is high for the
  first clock after the release and ``acc_done`` pulses at the second. The register block is in
  IDLE then and takes ``acc_done`` only in its map and arm states, which it reaches only from
  ``core_req``; that comes at least five clocks after the release, since the request synchronizer
  is held by the same reset and the handshake then waits three clocks to confirm. ``acc_busy``
  gates only ``acc_accept``, which needs ``acc_req`` from those states. No test was added for it.

Power by group of cells, from sign-off's table of instances (``scripts/power_groups.py``):

=================================  ==============  ==============
Group                              1.0 (mW)        1.1 (mW)
=================================  ==============  ==============
Flops of the 16 sessions           9.78            0.11
Flops of the pointer engine        4.65            0.65
Flops of the map controller        1.09            0.89
Flops of ports, store, crossbar    7.65            7.56
and the rest
Clock tree                         9.29            4.48
Clock gates                        0.39            0.51
RAMs                               4.47            4.46
Other buffers and inverters        4.30            5.14
Logic                              2.22            1.79
Hold cells                         0.22            0.21
All                                44.04           25.81
=================================  ==============  ==============

==========================================  ================  ================
Figure                                      1.0               1.1
==========================================  ================  ================
Cell area (um2)                             764,768           756,276
Setup, func, slow (ns)                      +0.338            +0.653
Hold, fast / slow (ns)                      +0.089 / +0.210   +0.050 / +0.206
Mean clock arrival, slow / fast (ns)        2.375 / 0.965     1.794 / 0.735
Clock skew, sign-off (ns)                   0.394             0.334
Tree as built, slow (ns)                    2.289 to 2.417    1.701 to 1.858
Tree as built, fast (ns)                    0.941 to 1.024    0.650 to 0.757
Tree cells (inverters)                      1,887 (833)       1,313 (0)
Tree area (um2)                             21,686            21,343
Tree wire, as built (mm)                    205               267
Wire length (m)                             3.53              3.99
Synthesized cells, registers                38,552, 5,659     38,435, 5,683
==========================================  ================  ================

Hold cells by class (``scripts/cell_classes.py``):

=================================  =====  =====
Class                              1.0    1.1
=================================  =====  =====
Scan hop between different leaves  366    67
RAM input                          275    366
From an input port                 132    244
To an output port                  123    73
Functional, flop to flop           1,380  493
All                                2,276  1,243
=================================  =====  =====

Data buffers and inverters by the nets they serve, in um2:

=================================  ======  ======
Class                              1.0     1.1
=================================  ======  ======
Scan-enable tree                   16,983  7,945
Select fan-out into the crossbar   19,623  17,710
Hold bank to crossbar              9,671   11,846
Resets                             8,735   7,904
Ingress I2 to fill bank            6,909   7,726
Ports                              4,153   4,048
Long wires and other               18,866  24,953
=================================  ======  ======

Detailed routing lost 0.33 ns against global routing after repair (+0.896 to +0.571 ns), where
release 1.0 lost 0.48 ns; after the hold repair on global routes the setup was +0.741 ns. The
ECO stage started at +0.571 ns and its slow pass repaired 400 transition misses (224 nets routed
anew) and ended at +0.597 ns; sign-off read +0.653 ns. The first four of these figures are the
flow's own.

What stays open: the RAM inputs and the input ports took more hold cells than in release 1.0,
the repair on global routes still adds some 880 hold cells for endpoints that the tree stage had
met, and data buffers other than the scan-enable tree grew by about 6,300 um2, mostly on long
wires and other nets; the 0.8 ns transition limit is the likely cause, but it was not isolated. The routed layout picture is
``doc/layout_routed.png``.
