Metal5 straps between the rails
===============================

The requirements ask for Metal5 straps in the core grid, which the grid had left out since the
straps cut the via stacks of the Metal1 rails (run 003). Metal5 runs parallel to the rails, so a
strap can lie in the middle of a row, between two rails, where no rail via stack lands. It joins
the TopMetal1 straps only.

The first try gave the straps an offset of half the free space between the rails, taking the
offset as the strap's lower edge. At 1.8 um the grid failed as before.

::

    [WARNING PDN-0178] Remaining channel (10.0800, 41.3600) - (1388.1600, 56.9200) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

The DEF of the narrower tries showed that pdngen takes the offset to the strap's centre, so every
strap lay 0.5 um below the middle of its row, and the 1.8 um strap reached over the rail stacks.

Fix
---

The core grid has Metal5 straps of 1.0 um at the TopMetal1 pitch (75.6 um, VDD and VSS 37.8 um
apart) with an offset of half a row height, so each lies centred between two rails. They carry no
rail current, so they are kept narrow to leave Metal5 to the signals. Where a RAM stands, pdngen
ends them at the macro, and the RAM grid's own straps take over.

=====================================  ==============  ==============  ==============
Core strap                             none (003)      1.8 um, low     1.0 um, centred
=====================================  ==============  ==============  ==============
Metal1 channels without a via          0               32              0
Core Metal5 straps                     0               none built      32
TopVia1 arrays on core straps          0               none built      650
check_power_grid VDD, VSS              pass            not run         pass
=====================================  ==============  ==============  ==============

Centred straps of 1.8 and 2.4 um were built without a missing via too. The floorplan check now
holds every core Metal5 strap to the middle of a row. Static IR drop was not analysed.
