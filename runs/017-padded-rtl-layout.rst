Layout of the padded RTL
========================

The RTL change that pads the lane reads added 61 cells (38,560 after synthesis) and started the
outline freeze. The floorplan at the frozen core gave 46.10% starting utilization. The first
layout routed clean, but sign-off's electrical check failed and setup fell from +0.769 to
+0.276 ns.

::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The placed DEF showed the rst_n port net driving ``rebuffer10606`` and the pclk domain's reset
synchronizer directly. ``buffer_ports`` had given the port its buffer, and timing-driven global
placement rebuffered the net and took it out again, before the scan stitching set the port
buffers dont_touch. The old netlist had kept its buffer by chance.

Setup moved between the stages far more than before. The worst paths are the crossbar's select
paths, from ``u_map_ctrl.sel_stored`` to ``u_crossbar.x_data``, where weak gates (``nand4_1``,
``nor4_1``, ``o21ai_1``) drive wires of 0.04 to 0.1 pF with slews of 1.0 to 1.2 ns:

::

     1    0.040    1.103    1.110    7.097 ^ _43390_/Y (sg13g2_nor4_1)
     1    0.095    1.016    1.224    8.321 v _43437_/Y (sg13g2_o21ai_1)
                                     0.008   slack (MET)

Fix
---

- The port buffers of every port but the scan ports are set dont_touch right after
  ``buffer_ports``. The scan ports are kept after stitching, as before.
- The ECO stage repairs setup on the extracted parasitics of the routed layout to a margin of
  0.3 ns, legalizes only new and resized cells, and routes the touched nets again (1850 nets,
  about two minutes).

==========================================  ==============  ==============  ==============
Figure                                      First layout    Buffers kept    With ECO setup
                                                                            margin
==========================================  ==============  ==============  ==============
Setup, global route, flow (ns)              -0.256          +0.484          +0.484
Setup, detailed route, extracted (ns)       +0.219          +0.008          +0.008
Setup, after the ECO stage, flow (ns)       +0.219          +0.008          +0.315
Hold, after the ECO stage, flow (ns)        +0.056          +0.048          +0.092
Setup, slow, sign-off (ns)                  +0.276          not run         +0.338
Hold, fast, sign-off (ns)                   +0.057          not run         +0.089
rst_n port buffer                           missing         present         present
Router markers, antenna violations          0, 0            0, 0            0, 0
==========================================  ==============  ==============  ==============

A whole sign-off run on the last layout passed every layout check, electrical included.
Two runs of the same netlist at the same thread counts gave the same figures at every stage.
Why global routing read the crossbar paths 0.48 ns better than the extracted layout in the
second run, and 0.48 ns worse in the first, was not traced further; the ECO margin covers both.
