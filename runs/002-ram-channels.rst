RAM channel height
==================

The channels between the facing RAMs were first sized from the RAMs' input nets (379 that are
not tied), with two delay cells for each net. The byte enables of the 64x64 RAMs fan out to
eight pins each, and hold repair buffers pins, so the count was low against the roughly 800
inputs that need hold cells.

Fix
---

The floorplan now sizes each channel for one scan flop per input net and output pin, and two
delay cells (sg13g2_dlygate4sd3_1) per input pin that is not tied (701 pins), at half density.

==============================  ===========  ===========
Channel (um)                    Nets         Pins
==============================  ===========  ===========
insert pair                     37.8         52.9
map pair                        56.7         68.0
capture pair                    49.1         49.1
state pair                      49.1         49.1
worst setup slack (ns)          +0.621       +0.590
==============================  ===========  ===========

The RTL changed between the two runs, so the slack moved for that reason too. The channels are
checked again at the first global route, which was not run here.
