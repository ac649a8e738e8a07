Global routing after repair
===========================

Repair on global routes is routed incrementally, and that update left a few crowded edges.

The incremental route of one repaired net left an overflow of 2, and 6 gcell edges with more
wires than free tracks. The router's log lines are kept with the tools notes
(``tools/logs/011-incremental-global-route.txt``).

A full global route of the repaired netlist ended with no such edge, but it took other ways for
nets that met before. The worst setup path gained a 0.36 pF net behind an inv_1, and clock nets
changed too: a scan path between two slot store registers saw 0.48 ns of skew at the fast
corner. A round of resizing and a third full route only moved the problem.

=====================================  ==============  ==============  ==============
Figure                                 Incremental     Full reroute    Resize, full
=====================================  ==============  ==============  ==============
Setup, slow (ns)                       -0.129          -1.626          -1.714
Hold, fast (ns)                        +0.060          -0.097          -0.190
Edges over free tracks                 6               0               0
=====================================  ==============  ==============  ==============

Fix
---

Only the first global route is made in full; repair and antenna diodes are routed
incrementally. The crowded edges went away once the channels had room for their nets
(run 010). The route stage fails if the router reports any edge over its free tracks.
