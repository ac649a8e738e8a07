Run 032: first floorplan of the compact derivative
===================================================

The compact derivative ``xc_compact`` is laid out from release 1.3's synthesized netlist in
``build/xc_compact`` (``make compact-place``, commit ``aa8dd39``). Its core is 3,272 sites by
277 rows, 1570.56 x 1047.06 um (1.49997:1), which the netlist fills to 60.55% with the RAMs. The
die is 1620.72 x 1069.74 um, 1,733,749 um2, with release 1.3's margins and east corridor.

Macros
------

The four stacked pairs need about 1,073 um with release 1.3's channels and gaps, against a core
of 1,047 um. We took the two 256x32 state RAMs out of the column and stood them side by side at
the foot of the core, both MX with their pins up, the interpreter's RAM west of the generator's
and 10 um between them. Their channel is sized by release 1.3's rule over both RAMs' nets and
comes to 56.70 um, as before, since the mouth's tracks bound it. The insert, map and capture pairs
stand on that channel in release 1.3's order and orientations. The row reaches 59 um west of the
column, so the line and add/drop pins stop 40 um west of the row.

=========================  ======================  ======================
Figure                     Release 1.3             ``xc_compact``
=========================  ======================  ======================
Core                       1797.12 x 1198.26 um    1570.56 x 1047.06 um
Die area                   2,255,418 um2           1,733,749 um2
Starting utilization       46.2%                   60.6%
Map pair from core middle  +107.7 um               +47.2 um
Free core above the column none                    109.5 um
Placed worst setup slack   0.777 ns                0.873 ns
Spare cells                1,268 in 57 clusters    1,268 in 57 clusters
=========================  ======================  ======================

Every input that the design reads, except ``clk`` and ``pclk``, drives one cell, and placement
moves that cell to its pin before legalization (138 cells). The clock pins are not treated yet.
The floorplan check passes on the placed layout with the derivative's own constants, and fails
on release 1.3's placed layout, as it must.

Global route
------------

Global routing failed with congestion (GRT-0116): 11% of the die asked for more than detailed
routing can fill, up to 633% near (1108.8, 892.8) um, at the bottom edge of the upper insert RAM.
The router counted 1,350 nets that must leave the insert channel across 552 tracks. The
congestion report names slot store nets (``u_slot_store.g_plane[*].plane[*]``) and clock leaf
nets of the array in the channel, so the placer had filled the channels with array logic, which
release 1.3's lower density never did. The same happened in the free area above the column.

A second floorplan held the channels to half density with partial blockages. The spare placement
counted them as full blockages and found no room for the map cluster, and with that mended,
detailed placement failed to legalize (DPL-0033). That floorplan was dropped and nothing of it is
kept. The next step is to give the channel cells a region of their own, or to widen the channels
and move the free area above the column into them, and judge it again at global route.

Not run
-------

Clock tree, routing, ECO, views and every sign-off run of the derivative.
