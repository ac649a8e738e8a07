Port buffers and tie cells
==========================

Sign-off's electrical check failed twice on the first routed layouts.

::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_n, scan_in[11]
    fail slew/func/slow_1p08V_125C: 11 pins over; worst u_ptr_engine.u_cap0.u_macro/A_BM[31]
         0.8557 ns (at most 0.5952)

Port buffers. The placement stage gives every switching port a buffer, and the scan stitching
gives each scan input one. Repair later took the scan_in[11] buffer out, and hung the pclk
domain's copy of the core reset synchronizer straight on the rst_n port net.

Tie cells. The RAMs' constant inputs (A_BM of the capture RAMs, A_DLY, the BIST pins) shared one
tie-high and one tie-low net. Timing-driven placement and repair drove them through buffers that
ran across the channels, such as a buf_2 with 0.19 pF on three RAM pins 430 um from one of its
loads. The flow's timer treats such a net as constant and reports no slew; sign-off times the
buffer's output slew against the RAM pins' limit of 0.595 ns.

Fix
---

- After scan stitching, the buffers on port nets and the port nets themselves are set dont_touch
  (the clock ports are left to the tree).
- Before global placement every constant pin gets a tie cell of its own (1279 in all), and the
  tie cells and their nets are set dont_touch, so that no repair merges or buffers them again.
  Ties behind a port buffer are left free, as the scan stitching removes the scan outputs'
  tie-offs.

=====================================  ==============  ==============
Sign-off electrical                    Before          After
=====================================  ==============  ==============
port_buffers                           2 ports         pass
slew, func and shift, slow             11 pins over    pass
slew, func and shift, typical          2 pins over     pass
Items passed                           15 of 19        19 of 19
=====================================  ==============  ==============

Placed setup slack fell from +0.831 to +0.544 ns with the ties in place, since the first global
placement now spreads 1279 more cells. The routed layout met it again after repair.
