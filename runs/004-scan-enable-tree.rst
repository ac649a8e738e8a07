Scan enable tree
================

The chains are stitched after the first global placement, and scan_en gets a tree of
sg13g2_buf_4 with at most eight loads on each net. The floorplan check then found that the
repair steps after stitching had rebuilt most of the tree out of inverters.

::

    FAIL scan_en reaches 1084 of 5659 scan flops through a buffer tree, 0 nets over fanout 8

Fix
---

The tree's buffers and nets are set dont_touch as soon as they are wired. Later steps (clock tree,
hold repair) keep them as built.

====================================  ===========  ===========
Figure                                Before       After
====================================  ===========  ===========
Scan flops behind the buffer tree     1084         5659
Worst setup slack (ns)                +0.622       +0.590
====================================  ===========  ===========
