Metal5 straps in the core
=========================

The first grid had horizontal Metal5 straps over the whole core (2.0 um wide, 100.8 um pitch)
beside the Metal1 rails and the upright TopMetal1 straps. Metal5 runs parallel to the rails, so
each Metal5 strap cut the Metal1 to TopMetal1 via stacks of the rails beneath it, and pdngen
stopped.

::

    [WARNING PDN-0178] Remaining channel (10.0800, 22.4600) - (1390.0800, 38.0200) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Fix
---

Metal5 straps run only over the RAMs, where they cross the RAMs' upright Metal4 supply pins
(VDD!, VDDARRAY!, VSS!) at a 15 um pitch and meet the TopMetal1 straps. The rails reach
TopMetal1 directly.

================================  ===========  ===========
Figure                            Before       After
================================  ===========  ===========
Metal1 channels without a via     24           0
check_power_grid VDD, VSS         not run      pass
================================  ===========  ===========

Static IR drop was not analysed.
