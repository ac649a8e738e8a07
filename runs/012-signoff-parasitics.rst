Parasitics as sign-off reads them
=================================

The first routed layout met setup by 0.509 ns at the slow corner in the flow, and by 0.061 ns
in sign-off's slack check. The worst path was the same kind in both, from the map RAM's output
registers (u_map_ctrl.sel_stored) into the crossbar's data registers, with weak gates driving
long wires.

::

    figures: period_ns=7.3486 setup_slack_ns=0.061044 hold_slack_ns=0.045142
         1   81.9783    1.6426    1.2261    8.8782 ^ _42999_/Y (sg13g2_a221oi_1)

Sign-off extracts with the same rules file as the flow, but it sets the kit's cut resistances
(20 ohm on Via1 to Via4, 4 on TopVia1) where the platform's RC set-up gives 2 ohm, and it scales
the capacitance by 1.12 at the slow corner and by 0.88 at the fast one. The flow's estimates
and its extraction had neither.

Fix
---

Every stage with timing sets the kit's cut resistances in the database and scales the
platform's wire capacitance by corner for its estimates. The routed stages extract once, write
the SPEF and read it back at each corner with the capacitance unit scaled as sign-off does.

=====================================  ==============  ==============
Setup at the slow corner (ns)          Before          After
=====================================  ==============  ==============
Global route, after repair             +0.586          +0.328
Detailed route, extracted              +0.509          +0.072
Sign-off slack check                   +0.061          see run 014
=====================================  ==============  ==============

The routed figures of the two columns come from two runs of the whole flow, since the estimates
change every stage. Global route still reads about 0.26 ns better than extraction. A setup margin
of 0.2 ns on the repair at global route made it worse (extracted -0.039 ns): repair strung
five buf_1 on a select net of the crossbar, which the detailed routes then made slow. The repair
runs without a margin.
