Correlation of the flow's timing with sign-off
==============================================

Run 031 read one clock pin of the trial's base at 0.107 ns at the typical corner with the flow's
parasitics, against 150.8 ps at sign-off. The compact derivative is closed with the same flow, so
we compared the flow's timer and extraction with sign-off's on release 1.3's final layout (final
DEF SHA-256 ``b9bbec393ff2af70...``, the layout of run 031), at the three corners that sign-off
times.

Method
------

``make correlation BUILD_DIR=build/xc`` runs sign-off's parasitics, slack and clocks checks on the
final layout (PARTIAL, all three pass), then the following sessions, one corner each:

- The router's timer reads the final database, the functional SDC and the flow's own extraction
  of the layout (the rules, cut resistances and capacitance scales of the flow, 1.0 at typical),
  as the last ECO pass reads them.
- The open timer, which sign-off runs, reads the final DEF, the same SDC and sign-off's SPEF of
  the corner. It gives sign-off's own worst typical clock pin to the picosecond
  (``u_ptr_engine.istate_access$_DFF_PP0_/CLK``, 125.05 ps), and the table takes its transitions
  for sign-off's side, since sign-off reports only the worst pin.

``scripts/correlation_table.py`` writes the table and stops on a missing report, figure, section or
line. ``make correlation-bad`` removes the hold line from the flow's typical session and fails as it
must (``correlation: build/xc/correlation-bad/flow_typ.txt: no hold line``).

Release 1.3
-----------

Slack is the worst of all endpoints in the functional mode; sign-off's is its figure of that
corner.

Worst slack in the functional mode (ns)

===============  =====  ========  ======  ===============
Corner           Check  Sign-off  Flow    Flow - sign-off
===============  =====  ========  ======  ===============
slow_1p08V_125C  setup  +0.440    +0.382  -0.059
slow_1p08V_125C  hold   +0.251    +0.194  -0.057
typ_1p20V_25C    setup  +1.758    +1.788  +0.031
typ_1p20V_25C    hold   +0.150    +0.123  -0.027
fast_1p32V_m40C  setup  +1.962    +1.979  +0.017
fast_1p32V_m40C  hold   +0.082    +0.066  -0.016
===============  =====  ========  ======  ===============

Clock-pin transition at slow_1p08V_125C, top 10 pins by sign-off's parasitics (ns)

============================================  ========  ======  ==========
Pin                                           Sign-off  Flow    Difference
============================================  ========  ======  ==========
``u_ptr_engine.istate_access$_DFF_PP0_/CLK``  0.1600    0.1628  +1.8%
``u_crossbar.x_data[36]$_DFFE_PP0P_/CLK``     0.1461    0.1494  +2.3%
``u_crossbar.x_data[28]$_DFFE_PP0P_/CLK``     0.1461    0.1494  +2.3%
``u_crossbar.x_data[27]$_DFFE_PP0P_/CLK``     0.1461    0.1494  +2.3%
``u_crossbar.x_data[39]$_DFFE_PP0P_/CLK``     0.1461    0.1493  +2.2%
``u_crossbar.x_data[76]$_DFFE_PP0P_/CLK``     0.1461    0.1494  +2.3%
``u_crossbar.x_data[56]$_DFFE_PP0P_/CLK``     0.1461    0.1493  +2.2%
``u_crossbar.x_data[86]$_DFFE_PP0P_/CLK``     0.1461    0.1493  +2.2%
``u_crossbar.x_data[75]$_DFFE_PP0P_/CLK``     0.1460    0.1493  +2.2%
``u_tx_e.e1_data[22]$_DFFE_PP0P_/CLK``        0.1455    0.1490  +2.4%
============================================  ========  ======  ==========

Clock-pin transition at typ_1p20V_25C, top 10 pins by sign-off's parasitics (ns)

=================================================  ========  ======  ==========
Pin                                                Sign-off  Flow    Difference
=================================================  ========  ======  ==========
``u_ptr_engine.istate_access$_DFF_PP0_/CLK``       0.1250    0.1274  +1.9%
``u_crossbar.x_data[36]$_DFFE_PP0P_/CLK``          0.0933    0.0956  +2.5%
``u_crossbar.x_data[28]$_DFFE_PP0P_/CLK``          0.0933    0.0956  +2.5%
``u_crossbar.x_data[27]$_DFFE_PP0P_/CLK``          0.0932    0.0955  +2.5%
``u_crossbar.x_data[76]$_DFFE_PP0P_/CLK``          0.0932    0.0955  +2.5%
``u_crossbar.x_data[39]$_DFFE_PP0P_/CLK``          0.0932    0.0955  +2.5%
``u_crossbar.x_data[56]$_DFFE_PP0P_/CLK``          0.0932    0.0955  +2.5%
``u_crossbar.x_data[86]$_DFFE_PP0P_/CLK``          0.0932    0.0955  +2.5%
``u_crossbar.x_data[75]$_DFFE_PP0P_/CLK``          0.0932    0.0955  +2.5%
``u_ptr_engine.entry_active[82]$_DFFE_PP0P_/CLK``  0.0931    0.0950  +2.0%
=================================================  ========  ======  ==========

Clock-pin transition at fast_1p32V_m40C, top 10 pins by sign-off's parasitics (ns)

===================================================  ========  ======  ==========
Pin                                                  Sign-off  Flow    Difference
===================================================  ========  ======  ==========
``u_ptr_engine.istate_access$_DFF_PP0_/CLK``         0.1017    0.1042  +2.4%
``u_slot_store.g_plane[0].plane[72]$_DFF_PP0_/CLK``  0.0695    0.0702  +0.9%
``u_slot_store.g_plane[5].plane[72]$_DFF_PP0_/CLK``  0.0637    0.0626  -1.7%
``u_slot_store.g_plane[5].plane[78]$_DFF_PP0_/CLK``  0.0637    0.0626  -1.7%
``u_ptr_engine.entry_active[82]$_DFFE_PP0P_/CLK``    0.0612    0.0623  +1.7%
``u_ptr_engine.entry_active[81]$_DFFE_PP0P_/CLK``    0.0612    0.0622  +1.7%
``u_ptr_engine.entry_active[91]$_DFFE_PP0P_/CLK``    0.0611    0.0622  +1.7%
``u_ptr_engine.entry_active[83]$_DFFE_PP0P_/CLK``    0.0611    0.0621  +1.7%
``u_ptr_engine.entry_active[92]$_DFFE_PP0P_/CLK``    0.0610    0.0621  +1.7%
``u_ptr_engine.entry_active[90]$_DFFE_PP0P_/CLK``    0.0610    0.0621  +1.8%
===================================================  ========  ======  ==========

Net capacitance at typical, unscaled

========================================  ========  ======  =============
Nets                                      Sign-off  Flow    Difference
========================================  ========  ======  =============
100 largest nets, sum (pF)                24.212    24.168  -0.2%
100 largest nets, median ratio                              -0.2%
100 largest nets, lowest / highest ratio                    -2.3% / +2.6%
All 48078 nets, sum (pF)                  663.71    676.94  +2.0%
========================================  ========  ======  =============

Cause
-----

The two extractions agree. The same rules file is read by both, and the flow sets the kit's cut
resistances that sign-off sets. Net by net the flow's capacitance is 2% higher in total (the router's extractor
keeps 59% of it as coupling, sign-off's 39%), and the resistance of the 1,126 clock nets agrees
within 2.1%. With the same SPEF the two timers read
every clock pin within 0.5% of each other, so the transition gap is neither the extraction nor
the timer. On this layout the flow reads every top clock pin 1 to 2.5% slower than sign-off at
every corner, and its setup at the slow corner and hold at the fast one, the binding checks, are
59 ps and 16 ps pessimistic. The flow is optimistic only in setup at typical (31 ps) and at fast
(17 ps), where more than 1.7 ns are left.

The 40% gap of run 031 does not show here. The trial's base of that run no longer exists, since
the last ECO pass resized its leaf, so that net could not be read again. Both extractions give the
same resistance at every corner and scale the capacitance alone, so the flow's typical reading of
a pin cannot lie much below its slow one divided by the library's slow-to-typical ratio (1.28 for
the worst pin here), and a pin that reads 150.8 ps at typical at sign-off would read about
0.17 ns or more at slow with the same parasitics, not 0.155 ns. That pin's net, with its wire out to
230 um west of every pin, was therefore most likely extracted differently by the flow (the last
pass reads the extraction that the ECO's fast pass wrote) than by sign-off from the final DEF.
This is not proved.

The flow has no typical corner; it holds the clock pins to 0.15 ns at the slow corner, which here
is at most 115 ps at sign-off's typical (the highest ratio of sign-off's typical to the flow's
slow transition over all 5,731 pins is 0.77). On the trial's base that ratio was 0.97.

Correction
----------

``flow/correlation.tcl`` (sourced at the end of ``flow/settings.tcl``) sets the last ECO pass's
clock-pin aim at the slow corner:

=============================  ==============  =====================================
Layout                         Aim (slow)      Sign-off typical at a ratio of 0.97
=============================  ==============  =====================================
``xc`` (release 1.3, default)  0.150 ns        0.146 ns
``LAYOUT_NAME=xc_compact``      0.135 ns        0.131 ns, 10% within 150 ps
=============================  ==============  =====================================

``CLOCK_SLEW_AIM`` overrides either. With the default, the last pass run again on release 1.3's
ECO stage rebuilt the same final DEF (SHA-256 ``b9bbec393ff2af70...``). On release 1.3's layout an
aim of 0.135 ns puts 379 register clock pins over it by the flow's slow reading (1 at 0.15 ns), so
the compact layout's last pass can resize more leaves; no pin under 0.135 ns reads more than
88 ps at sign-off's typical here.

With the flow's parasitics and timer on this layout, every top clock pin is within 5% of
sign-off at each corner (+2.5% at most), and slack is within 60 ps, pessimistic at the binding
corners.

Not done
--------

- The correction was not run on the compact layout, which does not exist yet. Its table is made
  by the same target with its own build folder and configuration (``CORRELATION_CONFIG``).
- The trial's base was not rebuilt, so the cause of run 031's 40% is not confirmed.
- Clock-pin transition at slow and fast is judged by the open timer on sign-off's SPEF, since
  sign-off checks it at typical only.
- The shift mode was not compared.
