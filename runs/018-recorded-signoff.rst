Recorded whole sign-off at the frozen outline
=============================================

A whole run of the sign-off command with ``--record``, on the layout built from the padded RTL
with the port buffers kept and the ECO setup margin (run 017), with the die-area goal, the
planted faults and the extra bench in the configuration:

::

    signoff run signoff/xc.toml --record -j 8 --out build/signoff/xc

    PASS  faults       16 of 16 items passed, 606 s
    PASS  goals        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xc: 30 passed; not applicable: frozen, rebuilt, levels, record

The GDS had the SHA-256 ``64d36ee8c796e471...``, the same as in the extra-rule run (run 019).
The equivalence check and the project's proofs (``make equiv-synth``, ``make equiv-place``) ran
with unknown reference values free. ``runs/signoff.csv`` holds the run's figures. The main ones against the first recorded run (run 015,
layout of commit ``7373849``):

=====================================  ==============  ==============
Figure                                 Run 015         Run 018
=====================================  ==============  ==============
Setup, func, slow (ns)                 +0.769          +0.338
Hold, fast (ns)                        +0.093          +0.089
Power at the workload (mW)             43.8            44.0
Wire length (m)                        3.64            3.53
Synthesized cells                      38,499          38,552
Die area (um2)                         2,255,418       2,255,418
Mutants, all and control               27/30, 19/20    29/30, 20/20
Planted faults caught                  none listed     16 of 16
=====================================  ==============  ==============

Worst paths
-----------

The three worst setup paths in func mode at the slow corner all run from a select register of
the map controller (``u_map_ctrl.sel_stored``, clocked behind the gate ``u_sel_gate``) through
the 144:1 selector of one crossbar bit into its output register (``u_crossbar.x_data``).

=====  ===========================  ===========================  ==========  ==================
Rank   Start                        End                          Slack (ns)  Largest stages
=====  ===========================  ===========================  ==========  ==================
1      ``sel_stored[27]``           ``x_data[25]``               +0.339      nor4_1 1.09 ns,
                                                                             a221oi_1 1.08 ns
2      ``sel_stored[41]``           ``x_data[41]``               +0.362      o21ai_1 1.22 ns,
                                                                             nor4_1 1.12 ns
3      ``sel_stored[33]``           ``x_data[33]``               +0.370      nor2b_1 1.11 ns,
                                                                             nor4_1 0.99 ns
=====  ===========================  ===========================  ==========  ==================

::

     5  136.2241    0.4503    0.6986    3.2716 ^ u_map_ctrl.sel_stored[27]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
     1   35.4340    1.0023    1.0858    6.6369 ^ _39852_/Y (sg13g2_nor4_1)
     1   66.8916    1.3580    1.0803    8.3381 ^ remap14946/Y (sg13g2_a221oi_1)
                    0.3166    0.0002    8.7572 v u_crossbar.x_data[25]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                        0.3385   slack (MET)

Each select register drives 0.14 to 0.18 pF across the crossbar (0.70 to 0.78 ns at its Q), and
then single-strength gates of the selector tree drive 35 to 67 fF of wire with 1.0 to 1.4 ns
slews. What limits setup is the crossbar's depth together with its wires: nine levels of
logic, of which two or three weak gates on long nets take half the path. The RAM read paths and
the port budgets have more room.

The worst hold path at the fast corner is a port path in func mode, from ``scan_in[11]`` through
its port buffer to the scan data pin of ``u_apb.req_addr[4]``, the first flop of chain 11:

::

    Startpoint: scan_in[11] (input port clocked by pclk)
    Endpoint: u_apb.req_addr[4]$_DFFE_PP0P_
                              0.0000    0.3401 v input external delay
                    0.0204    0.0008    0.4236 v u_apb.req_addr[4]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
                                        0.0889   slack (MET)

The scan input's minimum budget is 0 ns from the mean pclk arrival, and the capturing flop's
clock arrives 0.038 ns after that mean, so the port budget and the 0.05 ns of hold uncertainty
set this slack. Internal hold paths have at least 0.093 ns at the fast corner.
