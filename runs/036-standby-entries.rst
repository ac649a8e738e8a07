Run 036: standby entries of their own, insertion by the egress group, and new layouts
=====================================================================================

Release 1.5's writing pass made the write-backs of a taken commit into the standby page word by
word. A ``sys_frame`` cut in that pass, or a walk that ran on past a cut at t = 1 of group 272,
left them there, and the next walk judged them as if software had written them. Separately, the
insert RAMs were read while I1 held ingress groups 271 and 272, so a ``sys_frame`` at t = 0 of
either group in the NDF frame restarted the count before egress group 270 or 271 left. Six new
cases of the frame cut bench failed on release 1.5's RTL (commit ``55953cf``, where
``signoff/pending`` listed them)::

    standby_partial: frame 13: STATUS reads 00000705, STATUS[1] 0, expected 1
    standby_partial: MAP_STANDBY[48] read after the cut in frame 12 group 204: 12, expected 50 (as written)
    standby_eligible: frame 14: MAP_ACTIVE[60] reads 14 after the page swap, expected 90
    standby_lop: frame 14: MAP_ACTIVE[72] reads 255 after the page swap, expected 16
    insert_h1_cut: egress frame 12 group 270 slot 24: H1 62, expected 92 (NDF enabled, pointer 700)
    insert_h2_cut: egress frame 12 group 271 slot 24: H2 16, expected bc (pointer 700 prepared a frame earlier)

``standby_running`` gave the same ``STATUS`` and ``MAP_STANDBY`` errors as ``standby_partial``.

The mend
--------

The map RAMs keep the standby entries that software writes in words 32 to 43, which the deciding
pass reads and only the copy after a swap writes. A taken writing pass writes each decided word
whole (12 writes) into the page that the swap makes active, and a writing pass drops any commit
that an earlier walk took for the same boundary when it starts. The per-lane write-backs and
``wb_mask`` are gone. The insert RAMs are read for the egress group in X, whose number and frame
parity are taken when I1 holds slot 11 of each group. All 16 cases pass, and the main bench
passes unchanged. The reference models keep software's standby entries until the swap, and
``tests/test_model.py`` has a test of that. The main bench's files are locked, so its model was
left as it is; its tests read the standby page only outside the window between a taken walk and
its swap, and all pass on the mended RTL.

Probes of the pass ends over four cadences (the bench's ``after`` and ``write_timeout`` cases)::

    cadence   deciding pass   writing pass, no commit   writing pass, taken
    4 of 7    group 307       group 328                 group 331 (release 1.5: 328)
    3 of 7    group 298       group 314                 group 316 (314)
    5 of 7    group 319       group 349                 group 354 (349)
    6 of 7    group 329       group 365                 group 371 (365)

The 12 word writes of a taken pass cost two to six groups.

Layouts
-------

The mended netlist is 2,083 um2 smaller than release 1.5's (595,354 um2 of cells in synthesis),
and both layouts were built again from it. With release 1.5's flow the first sign-off runs
failed:

- ``xc``: 779,520 um2 of cells against the 775,000 goal, and the spare check's share, 15,905 um2
  in 67 clusters, 2.04% (at most 2%). At global routing the area recovery pass, with the worst
  path at 0.334 ns and a 0.3 ns margin, inserted 901 buffers and sized 667 cells up (release 1.5:
  none inserted, 172 sized down). Three more grid clusters than release 1.5's were placed by the
  step that puts one at the farthest uncovered cell, which stood at the core's edge.
- ``xc_compact``: the spare check's reach, with hold cells at the capture RAM ``u_cap0``'s pins
  and clock leaves added after the spare stage at 200.5 to 208.5 um from a spare flop, NOR3 and
  NOR4.

Each change below followed a read of those reports:

=============================================  ==========  ========  ======================
xc layout                                      Cell area   Clusters  Flow setup / hold (ns)
=============================================  ==========  ========  ======================
release 1.5 flow (signed off 779,520)          779,519     67        +0.534 / +0.062
recovery without buffers, clusters placed for  (scan order stopped: chain 2 did not reach
the most uncovered cells                       its output buffer)
and the chain walk 12 cells deep               777,470     64        +0.658 / +0.004
and hold margin 0.04 ns (dropped)              777,153     64        +0.633 / +0.020
and RAM input pins counted as cells (kept)     779,109     64        +0.158 / +0.067
=============================================  ==========  ========  ======================

The scan order walks a chain from flop to flop through the buffers that repair put on the way; on
the second layout six of them stood between ``u_ptr_engine.walk_slot[6]`` and the next flop,
past the walk's old depth of five. The hold margin trial saved 317 um2 for 20 ps of margin, so
it was not kept. The compact layout's reach went from 195 to 190 um (two cells at 200.6 and
201.6 um, both hold cells at ``u_cap0``'s pins) and then to 180 um like the xc layout's: 53
clusters, every kind within 187.4 um, 764,204 um2, and flow setup +0.238 ns after the last ECO
pass.

The xc layout stays over its area goal. Against release 1.5's layout, ``scripts/cell_classes.py``
counts 4,944 um2 more hold cells (RAM inputs 5,902 against 4,124 um2 on 354 endpoints against
237, since the map RAMs' write data now come from 96 entry register bits where 8 registered bits
fed every lane, and functional paths 5,117 against 2,243 um2) and 3,888 um2 more data buffers.
The five xc layouts of the mended netlist read 777,153 to 779,520 um2, so a layout of this
netlist at release 1.5's 770,489 um2 was not found. ``signoff/pending`` lists the goal.

Sign-off
--------

Both layouts were signed off from commit ``8d76928`` with ``--record``:

==================  =========================  ======================
Recorded run        ``xc``                     ``xc_compact``
==================  =========================  ======================
Verdict             SIGNOFF OPEN (goals)       SIGNOFF PASS
Setup (func, slow)  +0.193 ns                  +0.308 ns
Hold (fast / slow)  +0.069 / +0.265 ns         +0.070 / +0.256 ns
Power (typical)     26.87 mW                   25.13 mW
Cell area           779,109 um2 (goal 775,000) 764,204 um2
Spare area          1.94% (64 clusters)        1.62% (53 clusters)
Clock tree          1,250 cells, 1.769 ns      1,111 cells, 1.664 ns
Hold cells          1,223                      1,115
Static IR drop      0.06% (0.73 mV)            0.11% (1.28 mV)
==================  =========================  ======================

The xc layout's worst setup path runs from ``u_map_ctrl.sel_stored[49]`` through eight buffers
into ``u_crossbar.x_data[50]``, and its worst hold is at the ``sys_valid`` input. ``mutants``
drew every mutant caught (100%, control logic 95% by the design's own bench), ``coverage`` read
99.8% of lines and 98.8% of branches, and ``faults`` caught all 20 planted faults, S5 with its
patch moved to the copy's new address. Before the flow changes, the first sign-off runs on the
layouts of release 1.5's flow gave ``SIGNOFF FAIL`` on ``goals`` and ``faults`` (the spare check
failed without a fault: share 2.04% on ``xc``, reach on ``xc_compact``) and on ``record``.

Clean-clone sign-off
--------------------

``make signoff`` from a clean clone with an empty home at commit ``8d76928`` rebuilt both final
DEFs identical to the recorded runs' (``745a9295f06b28a5...`` and ``c0225df801aca632...``). With
``--release``, which allows no pending row, ``xc_compact`` gave ``SIGNOFF PASS`` (31 checks) and
``xc`` gave ``SIGNOFF FAIL`` on ``goals`` alone (30 passed, ``record`` within its bounds), so the
command stopped before its project checks. They were then run in the same clone with its build
(``make -k project-checks compact-project-checks eco-limits-leaf-bad reference check-cell-table
check-cell-table-bad equiv-synth equiv-place equiv-bad``): everything passed with its bad cases,
the sky130 reference's six bench runs and both proofs included, except the compact views item
below and ``equiv-bad``, whose bad-case file was mended after that commit (it passes at
``1c44632``, in the working build and in CI).

Project checks
--------------

``make project-checks`` and ``make compact-project-checks`` in the working build, on the recorded
DEFs, passed scan shift, four-state, random start, targets, spares and the last ECO pass's stop,
each with its bad case. The xc views check passed. The compact views check failed one item::

    FAIL netlist, parasitics and func.sdc timed flat at slow_1p08V_125C: worst setup 0.238 against
    0.308, ... beyond: u_session[6].u_unit.u_copy_b.j1[3]$_DFFE_PP0P_/D max -0.151 ns

against its 0.147 ns bound, and the same endpoint at -0.150 ns in the shift mode. It stands in
``signoff/pending``. CI's ``equiv-bad`` failed on its first run of this commit, since the bad
case's copy of the map controller still had the old generator port; it is now the current file
with only the padding of the capture read taken out.

Not done
--------

- The xc cell-area goal is not met and stands in ``signoff/pending``.
- The kit's extra DRC rules were not run on these GDS files. The strict antenna deck
  (``make strict-antenna compact-strict-antenna``) gave 0 markers on both.
- The metal-only trial was not run with this flow.
- No bench case runs a cut at t = 1 of group 272 followed by a cut in the next frame's writing
  pass, so the rule that a writing pass drops the earlier commit for the same boundary is not run.
