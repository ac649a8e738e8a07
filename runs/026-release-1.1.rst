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
h      layer resistance from the kit on global      763,077     1,344      see     see     see
       routes                                                              below   below   below
k      wire resistance from the kit in placement    756,276     1,243      see     see     see
       and the tree as well (release 1.1)                                  below   below   below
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
  is 0.84 ohm/um on Metal1 and 0.52 on Metal2 to Metal5; with it the same path read 0.44 ns.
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
