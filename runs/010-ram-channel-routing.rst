Routing room at the RAM channels
================================

The first global route of the placed and clocked design ended with overflow, all of it at the
RAM column.

The router reported overflow on 4012 gcell edges, 150 of them with more wires than free tracks,
and its tightest area near (1094.4, 849.6) um at 140% of what detailed routing can fill. Its
log lines are kept with the tools notes (``tools/logs/010-ram-channel-routing.txt``).

The congestion report put two thirds of the overflow on horizontal edges at the west ends
(mouths) of the channels between facing RAMs, and most of the rest on vertical edges in the
10 um margin east of the column. The RAMs block Metal1 to Metal4, so every net between a
channel and the array crosses the mouth on Metal3 and Metal5, and a net between the channels of
two pairs can only go round the column: through the array or through the east margin. A count
on the DEF found 164 to 203 nets crossing each mouth and 239 nets joining two channels, mostly
the pointer engine's, whose logic the placer had spread into the capture, insert and state
channels. The channels had been sized for cells alone (run 002).

Tries
-----

- Metal3 adjustment 0.3 in place of 0.5: 3277 edges over by 7306 tracks, 126 over the free
  tracks. A setting alone does not reach the cause.
- Partial placement blockages (40%) over the channels: placed slack fell to -0.214 ns, and
  global routing reached 863% at the east end of the insert channel. Dropped.

Fix
---

The floorplan sizes each channel for routing as well as for its cells: the nets that the pair's
interface registers take to the array (input nets and output pins), half as many again for the
nets between channels, over the horizontal tracks per um that global routing leaves on Metal3
and Metal5. The die also gets a 30 um corridor east of the column, outside the core, for the
nets between channels.

=======================================  ===========  ==============  ==============  ===============
Figure (first global route)              Before       Nets x 1.0      Nets x 1.5      Nets x 2.0
=======================================  ===========  ==============  ==============  ===============
Channels, insert/map/capture/state (um)  53/68/49/49  60/87/76/49     91/129/113/57   121/170/151/76
Edges over adjusted capacity             4012         4916            877             column too tall
Edges over free tracks                   150          0               0
Setup before repair (ns)                 -1.132       -0.708          -0.078
Setup after repair (ns)                  not run      -0.129          +0.688
=======================================  ===========  ==============  ==============  ===============

The column takes 1068 um of the 1198 um core at 1.5. The slacks are from estimates at the slow
corner with the platform's wire values, before run 012 changed them.
