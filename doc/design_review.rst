Design review
=============

The findings below come from two reviews of the plan made before design work, each from the
requirements and the plan alone, by working concrete cases through it. The table keeps each
failing case, the fix that the specification now carries, and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``), and run records are in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Loading the hold bank on the next group's first write made egress trail ingress by a group
       and six clocks, with egress valid and frame one clock early.
     - The hold bank loads on the t = 11 write and takes slot 11 from I2. Latency is a group and
       five clocks; egress valid is ``sys_valid`` delayed by five.
     - every bench run measures each egress slot's delay (``FIGURE latency_extra_cycles``)
   * - R2
     - serious
     - A commit request or standby write after the generator walk swapped pages with no NDF
       prepared.
     - A request locks the standby page until the commit is taken, and only a walk that saw the
       request can take it.
     - ``test=commit_rules`` (late request, standby write and second request while pending)
   * - R3
     - serious
     - NDF was sent with an unaccepted pointer after a core reset or onto a source in AIS or LOP.
     - NDF only onto NORM; AIS passes; LOP becomes path AIS; no commit before four walks.
     - ``test=commit_rules`` (AIS, LOP, disconnect), ``test=sessions`` (commit right after a core
       reset, taken after four walks)
   * - R4
     - serious
     - A toggle handshake with one reset per side replayed, lost or misreported a transfer.
     - Return-to-zero handshake, each reset held on both sides, bounded wait with an error.
     - ``test=sessions`` (core reset during a map write, access in the first cycle after release),
       ``test=model`` (APB reset with a commit pending and during a waiting map write),
       ``test=workload`` (core reset in full traffic)
   * - R5
     - serious
     - Shifting through the reset synchronizers reset the domain.
     - The reset synchronizers pass the pin through in ``test_mode``.
     - scan shift simulation through every chain of the routed netlist (``make scan-sim``)
   * - R6
     - moderate
     - The map RAMs were never initialized, so unprovisioned slots carried random sources.
     - The reset sweep writes code 255 into both pages.
     - ``test=sessions`` (partial provisioning after reset); sign-off gatesim runs every bench run
       on both netlists from random and all-ones starts
   * - R7
     - moderate
     - Insert enables stayed set in their half and sent a stale NDF two frames later.
     - Every walk writes the enables of all 144 egress slots.
     - ``test=commit_rules`` (commits at frames 7 and 11, no NDF on unmoved slots)
   * - R8
     - moderate
     - About 800 RAM inputs miss hold and need delay cells that nobody had counted.
     - Delay cells counted and room left in the channels.
     - routed hold at both corners (runs 014 and 015); the ECO stage counts hold cells on RAM
       inputs (39 in the final xc layout of run 037, whose RAMs are clocked ahead of the
       registers: specification, section Clock tree)
   * - R9
     - moderate
     - The planned cell area could not hold the units.
     - Core derived again from kit areas; the first synthesis sets it.
     - first synthesis and the placed utilization (runs/)
   * - R10
     - moderate
     - An early clock branch to the pin strips would break the port-register skew bound.
     - Balanced tree, port registers near the mean arrival.
     - sign-off ``clocks`` and ``slack`` at both corners (run 015)
   * - R11
     - minor
     - With a pointer below about 13 a frame counted on the last frame's pointer.
     - A frame counts only if its capture used the pointer of that frame's walk.
     - ``test=regroom`` (sessions at pointers 0 and 4)
   * - R12
     - minor
     - The select path is 1.8 mm long, not 800 um.
     - Figure corrected.
     - placed timing report of the select path (runs/)
   * - R13
     - minor
     - Sessions with mismatched or equal copies became ready at once, and one stuck session held
       back the rest.
     - Copies come from the page entries and must differ; at the timeout the ready sessions move.
     - ``test=regroom`` (16 sessions, invalid and equal copies), ``test=sessions`` (timeout with a
       copy in AIS), ``test=commit_rules`` (every session armed with copies on both sides of
       code 144)

R13's hold-back rule reaches the generator through its copy of the session flag (``g1_armed`` in
``xc_ptr_engine``), and one mutant of that flag cannot be caught by any input sequence. The flag
loads in the clock that ends a generator beat and is read only in the clock that ends the next
beat. A beat always takes exactly two clocks, because ``phase`` alternates while the step is
``GEN_SLOTS`` and nothing else loads the flag. A mutant that inverts the flag's output, the hold
path of its own register included, inverts the stored value once in the clock between and once
more at the read, so every decision sees the value that was loaded. We keep it as a listed miss
of the mutant check.

A mutant that forces bit 12 of the interpreter's decode register (``d_state`` in
``xc_ptr_interp``) to 1 in its flush branch cannot be caught either. The flush acts in every clock
outside the interpreter walk and clears ``d_valid`` in the same branch. The first advance of a walk
loads ``d_state`` from the state RAM and passes the forced value on to ``out_state`` with
``out_valid`` low, and the next advance replaces it. In between, the value reaches only the state
RAM's write-data pins, in clocks in which the RAM is not enabled. The RAM write and the walk
broadcast to the sessions both wait for ``out_valid``. This mutant stays a listed miss as well.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - The new source justifies in the NDF frame, so the NDF with the prepared pointer misaligns
       the downstream.
     - Moves between equal pointers send no NDF, so every session move stays hitless. For other
       moves the egress in that frame is stated in the interface note; no second NDF follows.
     - ``test=model`` (unequal moves whose new source justifies in the NDF frame, and an equal
       move with a justification in that frame)
   * - S2
     - serious
     - A timed-out commit swapped the page for every slot, so an unready slot moved anyway.
     - Before the swap the block writes the active entry of each slot that will not move back into
       the standby page; readiness is evaluated once a frame, so it cannot change between the walk
       and the boundary.
     - ``test=sessions`` (timeout with three sessions left behind)
   * - S3
     - serious
     - With small pointers J1 passed before the walk, so a session never became ready.
     - J1 is captured at the last latched pointer, and the frame counts when the walk confirms it.
     - ``test=regroom`` (pointers 0 and 4)
   * - S4
     - serious
     - An APB reset while a map write waited let the core write a cleared address or data.
     - The core registers address and data when it first sees the request and acts only if the
       request and the synchronized ``presetn`` still hold three clocks later.
     - ``test=model`` (APB reset while a map write waits for an idle cycle)
   * - S5
     - moderate
     - After a swap the standby page held the map of two commits ago, so writing only the moves
       dropped the other connections.
     - After each swap the active page is copied into the standby page.
     - ``test=commit_rules`` (the second commit writes only its moves)
   * - S6
     - moderate
     - A standby write after arming made a session approve a source it never compared.
     - Such a write reloads copy B and clears the session's count.
     - ``test=regroom``, ``test=sessions`` (re-arm by a standby write)

Clock gating review
-------------------

Release 1.1 adds 58 clock gates (see Clock gating in the specification). The changed plan was
reviewed from the requirements and that plan alone, in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - moderate
     - If the interpreter walk ended with its last read, slot 143's state write and walk
       broadcast would load two or three clocks after the step, behind a closed gate, and a
       session armed on slot 143 would latch the previous frame's walk.
     - None needed in the design: both walks drain inside their own step (two beats past slot 143
       and past lane 11), and every register of the walk groups loads only while the step holds.
       The plan now says so. The flag for the clock after the step clears the valid bits.
     - every bench run on the gated RTL, early ``sys_frame`` at t = 1 and t = 3 of group 272
       (``test=commit_rules``)
   * - C2
     - moderate
     - If "pending" meant only the held-request flag, the clock that first sees a request would be
       gated, and a second map write would repeat the first one's lane, slot and data.
     - None needed: the address and data are registered at that clock in the crossing unit, which
       stays on the free clock. The map port loads them when it accepts the request, which is in
       the enable. The plan's wording is corrected.
     - every bench run: bring-up writes the standby entries of all provisioned slots back to
       back, and the egress then carries them
   * - C3
     - minor
     - The plan's "commit done set" read as a held flag, which would clock 464 session flops every
       cycle until software cleared it.
     - ``commit_done`` is a one-clock pulse after the page swap. The plan's wording is corrected.
     - ``test=sessions`` (commit of 16 sessions)
   * - C4
     - minor
     - The only IHP gate cell reaches 150 ps of output slew at about 35 fF, so a gate driving its
       flops directly breaks the clock-pin slew.
     - None in the RTL: the tree builder puts a subtree behind every gate with the tree's fanout
       and slew bounds, as for the 142 gates of release 1.0. Sign-off's clock-pin slew check
       covers it.
     - sign-off ``electrical`` on the release 1.1 layout
   * - C5
     - minor
     - "200 in all, for 2,466 flops" counted only the new gates' flops.
     - Reworded: the 58 new gates serve 2,466 flops, all 200 serve 4,866 of 5,683.
     - none needed
   * - C6
     - moderate
     - Found after the review, by comparing the gated RTL with release 1.0 in a simulation from
       random flop values: with ``rst_n`` low from time zero there is no falling edge, so a gated
       flop is reset only by a clock, which its closed gate withholds. Sessions came up armed and
       the egress was all ones; the workload, regroom and model runs failed. Hardware and the
       netlists are not affected, since the reset is level-sensitive there.
     - Every new gate also stays open until the clock after the reset is released, from a flop
       that the reset clears, as the select gate of release 1.0 opens in reset. The first fix
       put ``rst_n`` itself into the enables, which hung the reset tree on 58 gates: global
       routing then read -3.56 ns before repair and overflowed, so the flop took its place.
     - a scratch comparison from random start values (every port equal to release 1.0's at every
       clock edge in the workload, regroom, sessions and commit_rules runs, and the model run
       passing); ``make random-start``, every bench run on the RTL from four random start
       states, whose bad case is a session without the opening; sign-off ``gatesim`` from
       random and all-ones starts

Session-ready status review
---------------------------

Release 1.2 adds ``STATUS[2]``, ``STATUS[3]`` and ``IRQ_ENABLE[2]`` as an ECO on release 1.1's
layout (see Release 1.2 in the specification). The changed plan was reviewed from the requirements,
the specification and the interface note alone, in the same way. The ``make eco-*`` targets that
the table names are those of release 1.2's commit, 2cf8620.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - "The nearest leaf with room" and "a reset buffer of its neighbours" did not name the domain.
       On a leaf under a session's gate, ``STATUS[2]`` would catch the event but miss the clear,
       and ``apb_irq`` would stay high; on a ``pclk`` leaf or the APB reset the bit would cross
       domains unsynchronized.
     - Each new flop takes a leaf and a reset net that already serve register-block flops, which
       are all on the free ``clk`` tree and the core reset, and the ECO stage fails if none has
       room.
     - ``make eco-layout`` (chosen leaves and resets in its log); sign-off ``clocks`` and
       ``crossings`` on the ECO layout; the clears of ``STATUS[2]`` in bench run ``ready_status``
   * - E2
     - serious
     - The event had no armed term, so a disarmed session that kept counting would set
       ``STATUS[2]`` three frames after a commit with nothing armed.
     - None needed: a frame counts only while the session is armed, so a disarmed session's count
       stays 0. The interface note and the specification now say so. The enable term was also
       redundant, since a closed gate leaves D equal to Q, and the layout drops it.
     - equivalence of the ECO layout with the 1.2 synthesis; the commit of frame 16 in bench run
       ``ready_status``, and the full ``STATUS`` reads after commits in runs ``regroom``,
       ``sessions`` and ``model``
   * - E3
     - moderate
     - ``STATUS[3]`` was said to tell whether a commit would move every armed session, but an
       NDF that repeats the pointer keeps a session ready while its slot is not eligible.
     - The note now says only that every armed session is ready, and that eligibility can still
       hold a slot back.
     - none needed (wording)
   * - E4
     - moderate
     - The chain figures disagreed (about 500 a chain), and two new flops on one leaf or a leaf in
       a 511 chain would give a chain of 512.
     - The Test section gives 510 or 511 in chains 0 to 10 and 68 in chain 11. The ECO inserts
       each flop in a ``clk`` chain of the shortest length, reading the lengths again after each.
     - ``make eco-layout`` (chain lengths before and after), ``make scan-sim`` on the ECO layout
   * - E5
     - moderate
     - Nearly every scan-enable leaf drives 8 pins, so "its neighbours' scan-enable net" would
       break the fanout limit, and no other tapped net was checked.
     - The new flops take the scan-enable net with room nearest to them, at any level of the
       tree, and the patch fails if a tapped net would pass 8 loads.
     - ``make eco-patch``; sign-off fanout check on the ECO layout
   * - E6
     - moderate
     - A new cell on fill sites can sit under an existing Metal1 wire that keeps its route.
     - Detailed routing checks the whole block and reroutes every net in conflict, which the stage
       lists. DRC and the routing check run on the result.
     - sign-off ``routing`` and ``drc`` on the ECO layout
   * - E7
     - moderate
     - Repair on a touched net could resize its existing driver, which the frozen placement
       forbids.
     - Repair may only size new cells or add cells in free sites. None was needed.
     - sign-off ``frozen`` (placement) on the ECO layout
   * - E8
     - minor
     - A leaf that gains a sink delays its other sinks, whose paths no repair looks at.
     - The whole block is timed at both corners after the ECO.
     - sign-off ``slack`` on the ECO layout
   * - E9
     - minor
     - The note's "three or four ``pclk`` cycles" for ``apb_irq`` does not follow from a ``clk``
       register and two ``pclk`` stages.
     - The note gives one ``clk`` cycle and two ``pclk`` edges, 27 to 48 ns.
     - interrupt delays measured in bench run ``ready_status``
   * - E10
     - minor
     - Read-data bit 2 needs two new terms (``STATUS`` and ``IRQ_ENABLE``), not one.
     - The plan lists four read terms.
     - ``IRQ_ENABLE`` read-back in bench run ``ready_status``, ``ID`` write in the model tests
   * - E11
     - minor
     - No antenna check was planned on the rerouted nets.
     - The ECO stage checks antennas and repairs them before fill.
     - ``make eco-layout``; sign-off ``antenna``
   * - E12
     - minor
     - ``[frozen]`` does not keep untouched wires, and the fresh 1.2 netlist was not said to be
       proved against its RTL.
     - The stage lists the nets it reroutes. The 1.2 synthesis is proved against the 1.2 RTL.
     - ``make eco-equiv-synth``; sign-off ``frozen`` figure ``nets_rerouted``
   * - E13
     - minor
     - Three figures of the existing plan were off: 44% (43.4%), 92 nets (93) and 380 ohm (312).
     - Corrected.
     - none needed

The review also found seven points that the interface note left open, all now stated there: a
read or clear near an event, the count of a disarmed session, copies that are equal, ``apb_irq``
during each reset, "set once", the order within a commit, and writes to the read-only bits of
``STATUS``.

Release 1.3
-----------

Release 1.3 makes release 1.2's function the sources and adds spare cells and a
metal-programmable version. Its findings come from two readings: one of release 1.2 as released
(M1 to M8), and one of the spare plan by a reviewer with no part in it, from the requirements and
the plan alone (S1 to S6). Rows N1 to N3, N5 and N6 come from a later reading of release 1.3
as released, and N7 from a reading of release 1.5. N5 and N7 share the frame cut bench and N6 has
a bench of its own, both outside the main testbench, and N4 concerns the compact layout's clock
tree.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - serious
     - Release 1.2's change took 66 cells in the base layers of release 1.1's layout, a new mask
       set for two status bits, and the block had no spare cells, so every later change would too.
     - Release 1.3 is a new base with spare clusters and a metal-programmable version (the
       specification, section Release 1.3).
     - the metal-only trial's sign-off, with ``base_layers`` kept and no cell added or moved
       (``make trial``, runs 030 and 031)
   * - M2
     - serious
     - The interface note gave no clock for the set of ``STATUS[2]`` against the ingress pins, so
       the bench bounded the interrupt's delay within a window some 23 clocks wide, and one more
       ``clk`` register in the interrupt path passed.
     - The note gives the edge that sets ``STATUS[2]`` (the second rising ``clk`` edge after the
       one that samples group 270) and ``apb_irq`` at the second ``pclk`` edge after the interrupt
       register. The bench checks the rise to that ``pclk`` edge, with events timed half a clock
       from it.
     - planted fault ``m2_irq_extra_register``, caught by bench run ``ready_status``
   * - M3
     - moderate
     - A clear one clock after an event gives a one-clock pulse on the interrupt level, which
       ``apb_irq`` may pass as a one-cycle pulse with ``STATUS`` reading 0 afterwards, or miss.
       This holds for bits 0 and 1 too, and the note did not say it.
     - The note states both outcomes and when each occurs. The RTL is unchanged.
     - bench run ``ready_status``: a clear one clock after an event with a pulse (session 4) and
       one without (frame 13). Bits 0 and 1 and a clear two clocks late are stated, not run.
   * - M4
     - moderate
     - Run ``ready_status`` made only sessions 0, 1, 2, 9, 12 and 15 ready alone, and never
       checked ``STATUS[3]`` with an armed session whose copies are invalid.
     - Every session becomes ready alone in its own frame (frames 11 to 32), and sessions 9 and
       15 stay armed on invalid copies through frame 32, with ``STATUS[3]`` at 0.
     - planted fault ``m4_lost_ready_event`` (session 6), caught by run ``ready_status``; a model
       test with equal copies
   * - M5
     - moderate
     - The kit's extra DRC rules and the stricter antenna deck ran on release 1.1's GDS, not on
       release 1.2's, whose ECO rerouted the ``scan_en`` port net.
     - Both run on release 1.3's GDS and on the trial's (``make extra-drc strict-antenna``).
     - runs 029, 030 and 031
   * - M6
     - minor
     - Sign-off counted 198 nets rerouted against the ECO stage's 164 changed and 7 moved nets.
     - The trial lists the nets its stage routes and accounts for sign-off's figure.
     - runs 030 and 031
   * - M7
     - minor
     - The bench runs took about 58 s on a loaded machine against the design file's 40 s.
     - The design file gives 70 s. Each run needs seven frames before its first commit and run
       ``ready_status`` a frame for each session ready alone, and the runs are the design's own
       evaluation, so they were not shortened.
     - sign-off ``bench`` (42 to 53 s in four runs on a shared machine)
   * - M8
     - minor
     - The Liberty views modelled functional mode only, so the chip could not time its scan shift
       through the block.
     - Shift-mode views at both corners, each written in a session of its own, with ``scan_en``
       free so that it keeps its arcs.
     - ``make check-views`` and its bad case (shift view without ``scan_en`` against ``pclk``)
   * - S1
     - moderate
     - Only the APB cluster had ``pclk`` spare flops, and 33 of the 68 ``pclk`` flops lay more
       than 200 um from them (395 um at worst). A ``clk`` spare flop cannot serve them without a
       new leaf. The stage and the check counted any spare flop as reach.
     - The APB cluster stands at the middle of the ``pclk`` flops, and a grid cluster with a
       ``pclk`` flop goes to any ``pclk`` flop still out of reach. Reach is measured by clock.
     - ``make check-spares`` (178 um at worst to a ``pclk`` spare flop); seen to fail with the
       ``pclk`` clusters relabelled ``clk``
   * - S2
     - moderate
     - Session clusters stood at the middle of each session's named cells, 169 to 460 um from
       the count flops that release 1.2's change taps, so its 32 event gates would land 89 to
       288 um from their flops.
     - Each session cluster stands at the middle of its count flops.
     - the metal-only trial (run 030): distance from each mapped gate to its pins
   * - S3
     - moderate
     - "Closer in the register block and the control units" was not measured, and the timing
       generator's and map control's flops spread over the whole core, so a cluster at their
       middle is no closer than the grid.
     - The plan names what is closer: two control clusters among the register block's cells and
       one at each session's count flops. Units that spread over the core rely on the grid.
     - ``make check-spares`` (reach by kind)
   * - S4
     - minor
     - The plan counted about 33 spare flops and some tens of microwatts, where its own clusters
       give 43 and the kit's clock-pin energy about 0.2 mW.
     - Count (46 after S1) and cost corrected, the cost marked as an estimate.
     - sign-off ``power`` of release 1.3 (runs 029 and 031)
   * - S5
     - minor
     - A metal-only change cannot add antenna diodes, and a new wire of some 240 um of Metal2 into
       a spare gate can pass the kit's ratio.
     - Each cluster has a spare antenna diode with its pin open.
     - the trial's antenna check (runs 030 and 031)
   * - S6
     - minor
     - The plan's list of release 1.2's cells summed to 62 gates, against run 028's 64.
     - The list now follows run 028's table.
     - none needed
   * - N5
     - moderate
     - In release 1.3, a ``sys_frame`` cut in the generator's writing pass (group 322), after its
       deciding pass took a commit, left an NDF age of 0 on the moved slot with a new pointer
       although no NDF was sent. The next walk found that slot not eligible, so the commit swapped
       three frames late, and with ``COMMIT_TIMEOUT`` at 0 it was taken at the timeout with the
       slot left behind. A cut at t = 1 of group 272, in the clock after t = 0, did the same
       through the walk that runs on into the new frame.
     - An NDF age of 0 written for a taken commit is held in the generator state word until the
       page swap that sends the NDF, and a walk that reads the word before that swap reads the
       age of 3 that the slot had (specification, section Generator and commit).
     - ``make bench-frame-cut``, in ``make check`` and an extra bench of both sign-off
       configurations: all ten cases pass, ``write_again`` and ``running_again`` with a second
       move of the NDF slot four frames later. ``make bench-frame-cut-bad`` (the interpreter walk
       not stopped, seen by ``POINTER``), ``make bench-frame-cut-again-bad`` (a sent NDF not
       counted)
   * - N7
     - moderate
     - In release 1.5, the writing pass made a taken commit's write-backs into the standby page
       word by word. A cut in that pass, or a walk that ran on past a cut at t = 1 of group 272,
       left them there, so the next walk judged a slot unchanged or changed to code 255: with
       ``COMMIT_TIMEOUT`` at 0, ``STATUS[1]`` stayed clear for a slot left behind, a slot that
       had become eligible kept its source, and one whose LOP source had turned NORM with an
       event went to path AIS. Separately, the insert RAMs were read by the ingress group count,
       so a ``sys_frame`` at t = 0 of ingress group 271 or 272 of the NDF frame lost the H1 or H2
       insertion of egress group 270 or 271.
     - The standby entries that software writes sit in words of their own, which no walk
       writes, and a taken writing pass writes each decided word whole into the page that the
       swap makes active. A writing pass drops any commit taken earlier for the same boundary.
       The insertion follows the egress group in X, taken at slot 11 of each ingress group
       (specification, sections Pointer interpreter and Generator and commit).
     - ``make bench-frame-cut``: cases ``standby_partial``, ``standby_running``,
       ``standby_eligible``, ``standby_lop``, ``insert_h1_cut`` and ``insert_h2_cut`` failed on
       release 1.5 and pass after the mend, with the ten earlier cases
   * - N6
     - minor
     - M3 stated, but did not run, clears of ``STATUS[0]`` and ``STATUS[1]`` one clock after
       their event, and clears of any bit two clocks after it.
     - None needed: every outcome that the interface note states was seen. The note gives the
       clock of each commit event (section Commit), and the bench sees ``STATUS[0]`` set at the
       third clock edge after the edge that samples slot 11 of group 0, as the note says. A pulse is missed only when the request's
       ``pclk`` edge comes within about 1.2 ns before a ``clk`` edge.
     - ``make bench-status-clear``: bits 0 and 1 cleared one clock late with and without an
       ``apb_irq`` pulse and two clocks late, bit 2 two clocks late. ``make bench-status-clear-bad``
       (``STATUS[0]`` set again a clock after its event)
   * - N1
     - serious
     - Read inputs other than ``scan_en`` keep long port wires in release 1.3 (``sys_frame``
       0.171 pF, ``scan_in[11]`` 0.076 pF, ``clk`` 0.069 pF). A Liberty pin gives them as a lumped
       load, so the chip's driver delay into the wire is lost and hold at the pin reads
       optimistic, as it did for ``scan_en`` by 0.12 ns.
     - The views check bounds each input pin by layout. Release 1.3 is held to its run 031 figure
       plus 0.0005 pF (the table in the integration notes), and the chip times its driver into
       these wires. The compact layout is held to 0.015 pF, 0.030 pF at the clock pins, with one
       cell at each pin. Its input cells are moved to their pins at placement; its clock pins
       are not yet treated.
     - ``make check-views`` with the layout's bound; ``make check-views-bad`` with ``sys_frame``
       at 0.2 pF, which fails both bounds. The compact views do not exist yet.
   * - N2
     - serious
     - The flow's timing read a clock pin of the trial's base at 0.107 ns at typical where
       sign-off read 150.8 ps, and the cause was not known.
     - On release 1.3's final DEF the flow's extraction and timer read every top clock pin within
       +2.5% of sign-off at each corner, and the flow is the higher. The flow does not model the
       typical corner. The compact layout's last ECO pass aims at 0.135 ns at the slow corner,
       10% under 150 ps at typical at the worst ratio seen; release 1.3 keeps 0.15 ns.
     - ``make correlation`` on release 1.3 (run 033), ``make correlation-bad``. The table on the
       compact layout's final DEF is not made yet.
   * - N3
     - moderate
     - The last ECO pass resizes clock leaf buffers on the finished layout and never times hold
       again, so a hold miss at either corner would reach the final DEF unseen.
     - After the pass, hold is timed at the slow corner and then at the fast one in a session of
       its own, both read-only, and a miss stops the pass. Release 1.3's final DEF is unchanged.
     - ECO rebuild of release 1.3 (hold 0.194 ns slow, 0.066 ns fast); ``make eco-limits-bad``
       with a 1 ns floor stops on both corners.
   * - N4
     - minor
     - A leaf already at ``sg13g2_buf_16`` stays over the slow aim (0.163 ns) in release 1.3, since
       the last ECO pass has no larger buffer to give it.
     - The compact layout's tree is built to its own aim of 0.135 ns (the tree builder's slew
       bound). The last pass splits a leaf that is the largest buffer and still over the aim,
       and in the compact layout stops on one that it cannot split.
     - Run 035: with the first form of the N5 mend the compact layout's fast pass left two such
       leaves, and the split cleared them; the signed-off layouts had none. ``make
       eco-limits-leaf-bad`` (split off, aim 0.06 ns) stops on the first such leaf

Compact derivative
------------------

Rows L1 to L5 come from one reading of the compact derivative's targets. Rows D1 to D10 come from
one reviewer with no part in the plan, who read the specification's section "Derivative: compact
outline" against the requirements, release 1.3's records and the locked limits, and stopped at
five serious faults. The reading was made after floorplans 1 and 2 had been tried, and before
the derivative's closure.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - serious
     - A die-area goal missed after three floorplans and listed as pending makes ``--release``
       fail, so no release could be named with it open. The same holds for a listed bench miss.
     - A missed goal stops the derivative at SIGNOFF OPEN with that row alone, and no release is
       named while a row stands. The frame cut bench (N5) runs in CI and in both sign-off
       configurations, and ``signoff/pending`` lists its miss while a case fails.
     - The derivative's third floorplan met the goal; its recorded run and ``--release`` on both
       layouts (runs/signoff.csv)
   * - L2
     - serious
     - A pin bound near one cell's input fails release 1.3's unchanged layout (``sys_frame``
       0.171 pF), and one that release 1.3 meets accepts long port wires on the derivative.
     - Bounds by layout: release 1.3 held to its run 031 figures, the derivative to 0.015 pF
       (0.030 pF at the clock pins) with one cell or root buffer at each input pin.
     - ``make check-views``, ``make compact-check-views`` and ``check-views-bad``
   * - L3
     - serious
     - The derivative's outline had no tolerances, and the checks, faults and CI were wired to
       release 1.3's constants and build folder, so a wider floorplan or a check of the wrong
       layout would pass.
     - Core 1.5:1 within 0.5%, 60% within a point, die frozen; the floorplan and target checks
       take ``--layout``; the derivative's faults are planted in ``build/xc_compact``.
     - ``make compact-check-floorplan``, ``check-floorplan-compact-bad``,
       ``check-floorplan-compact-first-bad``, ``make compact-check-targets`` and its bad cases;
       the faults of ``signoff/xc_compact.toml``
   * - L4
     - serious
     - The lock's pending row ``*`` also takes rows under ``xc`` and ``xc-trial``, so either could
       end SIGNOFF OPEN with exit 0 and pass.
     - ``signoff/pending`` stays empty, and each run counts by its verdict line.
     - ``SIGNOFF PASS`` lines for ``xc``, ``xc-trial`` and ``xc_compact``; ``--release`` on ``xc``
       and ``xc_compact``
   * - L5
     - serious
     - Correcting the flow's extraction or aim for run 031's gap changes release 1.3's repair
       and DEF, and a table taken at 46% says little about 60%.
     - The 0.135 ns aim is a setting of the derivative alone; release 1.3 keeps 0.15 ns. The
       table is repeated on the derivative's final DEF.
     - Release 1.3's rebuilt DEF hash; ``make correlation`` and ``make compact-correlation``
       (runs 033 and 034)
   * - D1
     - serious
     - The floorplan check held each channel only to 20 um and counted four soft blockages, so
       run 032's first floorplan (insert channel 90.72 um, 109.5 um of free core above the
       column), which failed global routing, would pass with soft blockages added.
     - The check holds each channel to its planned width, the column's top to the core's top
       row, and each soft blockage to its channel's box.
     - ``make compact-check-floorplan``; ``check-floorplan-compact-first-bad`` (the derivative with
       its first insert pair) fails on the channel and the column top
   * - D2
     - serious
     - Release 1.3 gained about 95,000 um2 of cells after placement. On the array's 78% at
       placement that gives about 90%, and legalization, which ignores soft blockages, would put
       the overflow into the channels, while the check's 75% bound over the whole core passes.
     - Judged at global and detailed routing rather than by a new bound. The array's density and
       the cells in the channels on the final layout are in run 034.
     - ``make compact-route`` (no gcell edge over its tracks after hold repair) and
       ``make compact-droute`` (0 violations). No density check with a bad case was added.
   * - D3
     - serious
     - The 0.135 ns aim rests on ratios seen only at 46%, and the plan had no table on the
       derivative's final DEF, so a pin the flow reads at 0.134 ns could read 150 ps at sign-off.
     - The table is repeated on the derivative's final DEF with its own configuration, with the
       bound of run 033 (clock pins within 5%).
     - ``make compact-correlation`` (run 034) and ``correlation-bad``
   * - D4
     - serious
     - CI places the derivative but proves nothing about its netlist, and its placement rebuilds
       the core reset tree, which the plan did not state. A reset pin left off the tree would pass
       CI.
     - The plan states the reset tree. Sign-off's ``structure``, ``equiv`` and recovery slack
       judge the derivative's final netlist.
     - The derivative's whole sign-off run. CI's early run judges the placed layout's structure
       and constraints; no equivalence proof of the derivative's placed netlist was added to CI.
   * - D5
     - serious
     - The fallback reports the smallest outline that closed, but the outline is frozen in the
       floorplan and its check, and "three floorplans" named no attempts; the plan cited a run
       record that did not yet exist.
     - The plan names the three floorplans (run 032's and run 034's two). The third closed at the
       frozen outline, so no fallback outline was built.
     - Runs 032 and 034; ``make compact-check-floorplan``
   * - D6
     - moderate
     - ``clk`` and ``pclk`` had no cell at the pin, yet were held to 0.030 pF. The first closed
       layout gave 0.041 and 0.068 pF, and the APB inputs up to 0.054 pF, since legalization moved
       their cells up to 170 um from the pins.
     - A buf_8 root buffer at each clock pin, and every input cell set on a legal site at its pin
       and fixed there.
     - ``make compact-check-views`` and ``check-views-bad``
   * - D7
     - moderate
     - The last pass stops on a ``sg13g2_buf_16`` leaf over 0.135 ns, and no earlier step prevents
       one; release 1.3's layout has 379 clock pins over 0.135 ns (run 033).
     - The tree is built to the 0.135 ns aim. The last pass splits such a leaf at the widest gap
       between its sinks, and the stop stays for a leaf that cannot be split.
     - ``make compact-gds`` (two such leaves split with the first form of the N5 mend, none in
       the signed-off layout, run 035); ``make eco-limits-leaf-bad``
   * - D8
     - moderate
     - The plan named no hand-off for the derivative and did not require ``SIGNOFF PASS``.
     - The integration notes give the derivative's views, pin loads, clock arrivals and outline;
       its runs count by the verdict line (L4).
     - ``make compact-views compact-check-views``; the recorded run and ``--release``
   * - D9
     - minor
     - The spare rule as worded asked for a ``pclk`` spare flop near every standard cell, and grid
       clusters may sit in the channels.
     - The plan cites release 1.3's rule. Clusters may stand in the channels, which legalization
       fills with RAM pin cells only.
     - ``make compact-check-spares`` and ``check-spares-bad``
   * - D10
     - minor
     - The 0.5% tolerance covers the core only, since the die is 1.515:1, and no check holds the
       pin order.
     - The plan says the ratio is the core's. Pin sides are checked; the order is the pin stage's,
       which both layouts share, and is not checked.
     - ``make compact-check-floorplan`` (pin sides)
