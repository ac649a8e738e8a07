Port register strips
====================

With the pins placed by bit plane but the placer free, the line and add/drop input registers
stayed near their pins, while the output registers followed the crossbar's output logic into the
array. The add/drop budget leaves 2.33 ns inside the block, and the clock tree has to hold these
registers near the mean arrival, so they must stay at the edge.

================  =========  =========  =========
Output register   median     farthest   target
================  =========  =========  =========
ln_e_tx           430 um     1087 um    near pins
ln_w_tx           370 um     1145 um    near pins
ad_tx             607 um     1073 um    150 um
================  =========  =========  =========

A single strip along each edge (50 um deep) kept the registers at the edge but not over their
pins (median 223 to 416 um, farthest 856 um).

Fix
---

The placement stage finds the flops behind each line, add/drop and frame timing port through
the port buffers, and puts them in groups with an inclusive region: a 50 um strip along their
edge, cut by bit plane to the stretch of the edge that holds the plane's pins (20 um of margin
on each side). The floorplan check now holds every such register within 150 um of its pin.

=================================  ===========  ===========  ===========
Figure                             Free         Edge strip   Plane strips
=================================  ===========  ===========  ===========
Output registers, median (um)      370 to 607   223 to 416   53 to 64
Output registers, farthest (um)    1145         856          105
Input registers, farthest (um)     450          228          89
Worst setup slack (ns)             +0.890       +0.735       +0.839
=================================  ===========  ===========  ===========

The plane strips also pull each plane's crossbar logic under its pins: the spread of the port
registers' x within a plane fell from up to 326 um to at most 50 um.
