Early check of the constraints
==============================

The early sign-off run on the placed DEF failed its sdc check. The locked limits give port
budgets for the functional ports in func only. The scan ports in func, every port in shift, and
the driver and load of every port had no entry, so the budgets that the constraints set could not
be compared with anything.

::

    FAIL  sdc          13 of 21 items passed, 82 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[1] and 8 more: no [[timing.port]] gives input_ns
            fail driver/func: ad_rx_data[0], ad_rx_data[10], ad_rx_data[11] and 135 more: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver

Fix
---

The sign-off configuration needs entries for the scan ports in func (3.7 ns, and 8 ns for chain
11 against pclk), every port in shift (the func budgets, and 10 ns for the scan ports) and a
last entry for all ports with driver sg13g2_buf_4 and a load of 10 fF. With these entries in a
copy of the configuration the early run passed.

====================================  ===========  ===========
Check                                 Before       After
====================================  ===========  ===========
lock                                  pass         pass
constrained                           pass         pass
exceptions                            pass         pass
sdc                                   13 of 21     21 of 21
====================================  ===========  ===========

The entries are not yet in the project's configuration.
