Hold after routing and the ECO stage
====================================

With a hold margin of 0.03 ns in the repair, the routed layout met hold in the flow by 0.012 ns
at the fast corner, and by 0.2 ps in sign-off, on a scan input port.

::

    Startpoint: scan_in[7] (input port clocked by clk)
    Endpoint: u_slot_store.g_lane[9].g_slot[3].fill[4]$_DFF_PP0_
                                            0.0002   slack (MET)

Fix
---

The hold margin of the repair is now 0.05 ns everywhere, and 0.1 ns at the RAM inputs (an extra
0.05 ns of clock uncertainty on the RAMs' clock pins that only the repair sees). Detailed routing
still left one hold miss of 2 ps on a scan path between two slot store registers, where the
tree's skew grew once routed. The ECO stage, on the routed and filled layout with its extracted
parasitics, repairs hold to the same margin, legalizes only new and resized cells, routes the
nets it touched again (1697 of them) and puts the fill cells back. The repair reported 7
endpoints in violation and put in 958 hold cells, most of them on endpoints that met hold but not
the margin once the wires were extracted. Which paths lost their margin in detailed routing was
not examined.

=====================================  ==============  ==============  ==============
Figure                                 Margin 0.03     Margin 0.05,    After ECO
                                                       routed
=====================================  ==============  ==============  ==============
Hold, fast, flow (ns)                  +0.012          -0.002          +0.103
Setup, slow, flow (ns)                 +0.072          +0.121          +0.117
Hold, sign-off (ns)                    +0.0002         not run         +0.102
Setup, sign-off (ns)                   +0.157          not run         +0.184
Router markers                         0               0               0
Hold cells in the layout               not counted     1349            2307
Hold cells on RAM inputs               not counted     309             400
=====================================  ==============  ==============  ==============

The ECO stage was also run once on a layout that met everything, with ECO_SETUP_MARGIN=0.7: it
took setup from 0.509 to 0.709 ns, routed 1844 nets again in 22 s and left no router marker or
antenna violation.
