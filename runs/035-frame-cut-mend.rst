Run 035: the frame cut mend and new layouts of both outlines
=============================================================

Release 1.3's generator wrote an NDF age of 0 into the generator state RAM during its writing
pass, before the boundary that the walk decided for. A ``sys_frame`` cut in the writing pass
(group 322) stopped the walk with no swap and left the age at 0, and a walk that ran on past a
cut at t = 1 of group 272 wrote the same age before the new frame's walk decided again. Either
way the next walks found the moved slot with a new pointer not eligible. The frame cut bench
showed it on three of its seven cases::

    FAIL case=write: ... commit swapped into frame 17, expected 14
    FAIL case=write_timeout: ... frame 14: STATUS[1] set, a commit was taken at the timeout with slots left behind
    FAIL case=running: ... commit swapped into frame 17, expected 14

The bench now runs in ``make check`` and in both sign-off configurations. While it failed,
``signoff/pending`` listed it, and a coverage run read ``SIGNOFF OPEN`` (commit ``1ab2d46``).

The mend
--------

An age of 0 that a taken commit writes is held until the page swap that sends the NDF. The state
word keeps a hold flag in bit 20 and, in bit 21, the parity of the swap count after the commit;
the engine counts swaps in one flop. A walk that reads a held word before that swap reads 3,
since a slot that takes an NDF was eligible with an age of 3. The first form of the mend kept the
age without the NDF in bits 23:22 instead; it passed the same cases but gave the xc layout below.

With either form the ten cases pass: the seven above and three new ones. ``write_again`` and
``running_again`` move the NDF slot again in a second commit, which swaps exactly four frames
after the first. ``interpreter_stop`` reads ``POINTER`` of a slot that a stopped interpreter walk
passed and of one it had not reached; it replaced the old bad case's target, since after the
mend a walk that a cut fails to stop takes the commit for the same boundary and the commit frame
no longer shows the fault. ``make bench-frame-cut-again-bad`` (a sent NDF not counted) fails both
new commit cases. Sign-off's mutant check on the mended RTL drew every mutant caught by the
design's own bench (100%, control logic 95%).

The xc layout
-------------

The first form's netlist placed badly. Timing-driven global placement stalled near overflow 0.17
for some 250 iterations and then weighted a 0.161 pF net from a ``sg13g2_nor4_1`` that it read at
-3.4 ns, ending at iteration 686 (release 1.3: 332) with 7% more wire. The tree took 1,354 buffers
(release 1.3: 1,110) and 308,804 um of wire, 302 of its leaves ``sg13g2_buf_8`` (release 1.3:
72), and sign-off read 784,250 um2 of cells against the 775,000 goal. The spare check failed its
reach too: an output buffer at the north edge lay 205.8 um from a spare NOR2.

The second form's netlist placed at 1,130,969 um2 with the RAMs and routed to about 765,000 um2
of cells. Its spare check still failed, by less::

    FAIL reach: scan_out_3_buffer at (11.3, 281.6) lies 203.3 um from the nearest spare nor2
    FAIL reach: u_rst_apb.u_sync.stage[0]$_DFF_PN0_ at (68.9, 610.5) lies 200.5 um from the nearest spare pclk flop

The flow placed clusters until every cell was within 195 um of a cluster's centre, but the check
measures to each kind's own cell, which can stand 16 um from the centre, and cells move after the
spare stage (the scan output buffers are made only at stitching). Release 1.3's layout met the
check at 193 um. The xc layout now places clusters to 180 um: 64 clusters, 1,429 spare cells,
1.97% of 770,489 um2, and every cell within 200 um of each kind. That layout closed in the flow
with setup +0.469 ns at slow and hold +0.063 ns at fast.

The compact layout
------------------

With the first form, the last ECO pass found 758 clock pins over the 0.135 ns aim on 105 leaves,
two of them ``sg13g2_buf_16`` whose sinks lay 314 and 397 um apart, and stopped on them as it
must (review row N4). Such a leaf is now split at the widest gap of its sinks, with a buffer of
the same size for the far group. Upsizing the other leaves then pushed one neighbour 140.6 um
out of the port register strip at the top left, which is 99.7% full. Legalization in the compact
layout now frees only the cells within 40 to 80 um of an edit, and a leaf whose upsizing still
pushes a cell more than 50 um keeps its size (two leaves, 0.138 and 0.137 ns at slow). A tree
built 10 ps under the aim was tried first: detailed routing read -0.285 ns and the slow ECO pass
diverged to 31,606 routing markers, so it was dropped.

With the second form the compact layout failed setup in the crossbar's select paths, which lose
much more from global to detailed routing than in the xc layout:

=====================================  ===========  ==============  =============
Compact layout                         Global route Detailed route  Slow ECO pass
=====================================  ===========  ==============  =============
Run 034 (release 1.4)                  +0.587 ns    -0.003 ns       +0.141 ns
Spares to 180 um (57 clusters)         +0.664 ns    -0.143 ns       -0.364 ns
Spares to 195 um (51 clusters)         +0.459 ns    -0.499 ns       -0.338 ns
195 um, repair keeps 0.6 ns on routes  +0.591 ns    -0.355 ns       +0.130 ns
=====================================  ===========  ==============  =============

The worst path ran from ``u_map_ctrl.sel_stored[20]`` through eleven fanout buffers, most of them
``sg13g2_buf_1``, into ``u_crossbar.x_data[23]``. The compact layout keeps 195 um for its spares
and its repair on global routes keeps 0.6 ns in hand. It closed in the flow with setup +0.144 ns
at slow and hold +0.044 ns at fast.

The first sign-off run of that layout read setup -0.266 ns on the same select paths and 773,680
um2 of cells. Its build folder had been written by two flow runs at once: the spares-to-195 run
was still in its last stages when the run with the route margin started at global routing in the
same folder. The layout was built again from global routing alone (final DEF ``943f41af...``),
and its recorded run gave ``SIGNOFF PASS`` with setup +0.209 ns, hold +0.052 ns and 761,166 um2 of
cells. The xc layout's build had no such overlap.

Sign-off
--------

==================  ======================  ======================
Recorded run        ``xc``                  ``xc_compact``
==================  ======================  ======================
Verdict             SIGNOFF PASS            SIGNOFF PASS
Setup (func, slow)  +0.519 ns               +0.209 ns
Hold (fast / slow)  +0.067 / +0.208 ns      +0.052 / +0.180 ns
Power (typical)     26.36 mW                25.06 mW
Cell area           770,489 um2             761,166 um2
Spare area          1.97% (64 clusters)     1.56% (51 clusters)
Clock tree          1,330 cells, 1.894 ns   1,156 cells, 1.571 ns
Hold cells          870                     721
Static IR drop      0.10% (1.18 mV)         0.11% (1.28 mV)
==================  ======================  ======================

The kit's extra DRC rules and the strict antenna deck gave 0 markers on both GDS files.

Not done
--------

- The split of a ``sg13g2_buf_16`` leaf ran only on the first form's compact layout; the layouts
  that were signed off had no such leaf over the aim. ``make eco-limits-leaf-bad`` turns the split
  off and lowers the aim to 0.06 ns on the compact layout's fast pass, and the pass stops on the
  first such leaf.
- The metal-only trial (``make trial``) was not run with this flow. ``make signoff`` last ran it
  at commit ``dea4277``.

Clean-clone sign-off
--------------------

``make signoff`` from a clean clone with an empty home at commit ``574cc0f`` rebuilt both final
DEFs identical to the recorded runs' (``2599b82530d1d610...`` and ``943f41af32b2ce4e...``) and gave
``SIGNOFF PASS`` with ``--release`` for ``xc`` and ``xc_compact`` (31 checks each). Its project
checks, reference, cell table and proofs had not finished when this record was written, so they
are not reported from that run. ``make project-checks`` and ``make compact-project-checks`` in the
working build, on the same DEFs, passed every check and failed every bad case as they must. CI on
``574cc0f`` passed 16 of 16 steps in 8.9 minutes.
