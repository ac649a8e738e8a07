Hanau-XC specification
======================

Hanau-XC is the STS-1 time-slot interchange of an STM-16 ring add-drop multiplexer. Three STS-48
ports (east line, west line and add/drop) enter and leave as 32-bit telecom buses of four STS-12
byte lanes each. In every valid cycle the block stores 12 ingress bytes and sends 12 egress
bytes, each taken from any of the 144 ingress STS-1s of the previous 12-slot group. Connection
maps are double-buffered pages that swap on a frame boundary, and regrooming sessions let a
connection move to a second copy of its path without a hit.

The block is one flat level, ``xc``, built for IHP SG13G2 at 136.08 MHz. The same RTL is
synthesized for sky130 at 77.76 MHz as a reference, and only the RAM and clock-gate wrappers
differ between the two kits. Ports and registers are in the Hanau-XC interface note.

Frame and slot numbering
------------------------

- Lane ``l = 4*p + b``, with port ``p`` (0 east line, 1 west line, 2 add/drop) and byte lane
  ``b`` (0 is bits 31:24).
- A group is 12 valid cycles. Slot ``s = 12*l + t``, where ``t`` is the valid cycle within the
  group, so slots run from 0 to 143.
- A frame is 810 groups, 9 rows of 90 columns, group ``g = 90*row + column``. H1, H2 and H3 are
  in row 3, columns 0, 1 and 2 (groups 270, 271 and 272).
- ``sys_frame`` marks the valid cycle that carries row 0, column 0, t = 0 on all three ports.
  ``sys_valid`` has four valid cycles in every seven clocks, so a group takes 21 clocks and a
  frame 17,010.
- A pointer ``P`` (0 to 782) places J1 at row ``3 + P div 87`` and column ``3 + P mod 87``. Rows
  above 8 lie in rows 0 to 2 of the next frame.
- A connection-map entry holds the 8-bit source slot of one egress slot. Codes 144 to 255 send
  path AIS (every byte 0xFF).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Port registers
     - ``xc_port_rx``, ``xc_port_tx``
     - input register (I1) and retiming register (I2), insert register (E1) and output register (E2)
   * - Timing generator
     - ``xc_timing``
     - slot, group and frame counters from ``sys_frame`` and ``sys_valid``, egress valid and frame
   * - Slot store
     - ``xc_slot_store``
     - fill bank of 132 bytes (slot 11 goes straight to the hold bank), hold bank of 144 bytes,
       one clock gate per fill byte and one per hold-bank bit plane
   * - Slot crossbar
     - ``xc_crossbar``
     - 12 selectors of 144:1 for each of the 8 bit planes, registered (X)
   * - Map control
     - ``xc_map_ctrl``
     - map RAMs, page read ahead of the crossbar, reset sweep, standby writes, page swap and copy,
       clock gates on the select, capture and register-port registers
   * - Pointer engine
     - ``xc_ptr_engine``
     - capture, insert and state RAMs, interpreter and generator walks, commit decision, nine
       clock gates (see Clock gating)
   * - Regrooming sessions
     - ``xc_session`` (SESSIONS copies)
     - copy A and copy B pointer and J1 checks, three-frame readiness, a clock gate for the
       control registers and one for each copy
   * - APB slave and crossing
     - ``xc_apb``, ``xc_cdc_*``
     - APB3 slave in ``pclk``, return-to-zero handshake into ``clk``, register file
   * - Wrappers
     - ``xc_ram_64x64``, ``xc_ram_256x32``, ``xc_clock_gate``, ``xc_sync``, ``xc_reset_sync``
     - the RAM and clock-gate wrappers are the only kit-specific files

``SESSIONS`` is 16, the lowest value that the commit of 16 sessions at once allows. At that
value synthesis gives 34,978 logic cells (38,552 with buffers and ties), of which the crossbar
takes about 15,400 and the sessions about 13,200. The plan's 32,000 cells is therefore corrected
to about 35,000, and nothing is added to reach a size.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Place
     - Action
   * - I1
     - port strips
     - input registers of the 12 lanes, ``sys_frame`` and ``sys_valid``
   * - I2
     - array edge
     - ingress retiming register
   * - F
     - bit planes
     - fill-bank write of slot ``s`` in its valid cycle
   * - H
     - bit planes
     - the hold bank loads the whole group on the t = 11 write, slot 11 straight from I2
   * - X
     - bit planes
     - 144:1 selection for each egress lane, registered
   * - E1
     - array edge
     - H1 and H2 insert multiplexer, registered
   * - E2
     - port strips
     - output registers at the pins

The fill stage costs no clock, because the hold bank takes slot 11 from I2 in the same edge that
would write it into the fill bank. Latency is therefore one group plus the five register stages
I1, I2, X, E1 and E2, against the limit of six. We keep the sixth clock in reserve for the
crossbar, and no stage may be added without removing another. Egress runs in the ingress valid
cycles of the next group: the X stage selects egress slot ``t`` of group ``g`` while I2 holds
ingress slot ``t`` of group ``g + 1``. Egress valid is ``sys_valid`` delayed by five clocks and
the egress frame pulse follows ``sys_frame`` by one group and five clocks (26 clocks with the
regular cadence). Every connection has the same delay, so a move never shifts a pointer.

X, E1 and E2 load only in valid cycles, so the egress data hold their value between valid cycles.
The counters start at position 0 after a core reset and wrap by themselves at the end of a frame
when no ``sys_frame`` comes. The egress frame pulse is given only once the block is aligned.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words used
     - Word layout
   * - ``u_map0``, ``u_map1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - ``16*page + t`` for the two pages, ``32 + t`` for the standby entries, t = 0 to 11
     - byte ``i`` (bits ``8i+7:8i``) holds the inverted entry of lane ``6r + i`` for RAM ``r``
   * - ``u_cap0``, ``u_cap1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - ``16*h + t``, h = 0 for H1, 1 for H2
     - byte ``i`` is the captured byte of lane ``6r + i``
   * - ``u_ins0``, ``u_ins1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - ``32*parity + 16*h + t``
     - bytes 0 to 5 the insert byte of lane ``6r + i``, byte 6 bits 5:0 the insert enables
   * - ``u_istate``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ingress slot ``s``
     - [1:0] state, [11:2] pointer, [21:12] candidate, [23:22] candidate count,
       [26:24] invalid count, [28:27] AIS count, [30:29] event age
   * - ``u_gstate``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - egress slot ``s``
     - [19:18] NDF age, [20] age held for a page swap, [21] swap parity after that swap,
       other bits zero

Writes use byte enables only, so the sky130 wrapper maps each 64x64 RAM onto two
sky130_sram_1kbyte_1rw1r_32x256_8 macros and each 256x32 RAM onto one. The IHP read data appear
5.15 to 5.4 ns after the clock at the slow corner, so every RAM output is registered next to its
pins with no logic in between.

The map RAMs are read in every valid cycle for the crossbar, one slot ahead: while I1 holds slot
``t``, the RAM reads the selects of egress slot ``t + 1`` (slot 0 of the next egress group when
``t`` is 11), and the select register at the RAM pins loads in the next valid cycle. The select
register holds through idle cycles. All other map accesses use the idle cycles, in this order of
priority: the reset sweep, the copy after a page swap, the generator's reads and word writes, and
register accesses. With the regular cadence the generator takes at most one idle cycle in three,
so register accesses are never held long. The RAM contents are not reset. After every core reset
a sweep writes code 255 into the first active page and the standby entries of both map RAMs,
clears all insert enables and writes the reset state into both state RAMs. The other page is
written whole by the first taken commit before it is swapped in. Until the sweep ends the select registers, whose reset value is
255, send path AIS.

Map entries are stored inverted, so code 255 is the all-zero word. The kit has no flop with a
set pin, and a select register that resets to 255 would otherwise need an inverter between the
RAM output and the flop.

Pointer interpreter
-------------------

The interpreter walks the 144 ingress slots once a frame, after the H2 group, reading the captured
H1 and H2 (H1 = NNNN SS I D, H2 = I D I D I D I D) and the slot's state, and writing the state
back. A pointer value is in range when it is at most 782. NDF is enabled when at least three of
the four N bits match 1001 and normal when at least three match 0110. In NORM, a received value
with normal NDF is an increment when at least three of its five I bits differ from the active
pointer and fewer than three D bits do, and a decrement the other way round.

.. list-table::
   :header-rows: 1

   * - State
     - Received
     - Action
   * - any
     - H1 = H2 = 0xFF
     - AIS count + 1; at 3 the state becomes AIS. Other counts clear
   * - NORM
     - normal NDF, equal to the active pointer
     - counts clear
   * - NORM
     - NDF enabled, in range
     - active pointer = P, event, counts clear
   * - NORM
     - increment or decrement
     - active pointer + 1 or - 1, modulo 783, event, counts clear
   * - NORM
     - normal NDF, in range, other value
     - candidate logic (below), invalid count + 1
   * - AIS, LOP
     - NDF enabled or normal, in range
     - candidate logic
   * - NORM, AIS
     - anything else
     - invalid count + 1; at 8 the state becomes LOP
   * - LOP
     - anything else
     - AIS and candidate counts clear

Candidate logic: a value equal to the candidate adds one to the candidate count, and any other
value becomes the candidate with a count of 1. At a count of 3 the state becomes NORM with that
pointer, which is an event. The AIS and candidate counts count consecutive frames only, so a frame
that does not add to a count clears it. The invalid count is cleared by an AIS frame, an accepted
pointer and a change of state, and is left as it is when the candidate logic runs in AIS or LOP.
In NORM the eighth invalid frame leads to LOP unless the candidate reaches 3 in that same frame.
Every change of state clears all counts. An enabled NDF is an event even when it repeats the
active pointer. An event sets the event age to 0, and every other walk adds one to it up to 3, so
an age of 3 means three frames without a pointer event. After the sweep every slot is in LOP with
pointer 0 and age 0.

The walk starts at ingress group 272 and takes two clocks a slot, about 14 groups. A
``sys_frame`` that comes early, while a walk runs, stops the walks of that frame, and no commit is
taken in it. A stopped walk has interpreted the slots that it passed, about one every two clocks
from its start, and leaves the others as they were. A stopped writing pass has written the
generator state of the words that it passed (egress slots t, t + 12, and so on, from t = 0) and
leaves the others as they were. The walk starts in the second clock after
slot 0 of group 272 is sampled, and a ``sys_frame`` sampled in the clock between does not stop
it. That can happen only when slot 1 comes in the clock right after slot 0. The interpreter and generator walks then run to their end
in the new frame, on the H1 and H2 of the frame that was cut short.

The interpreter also gives each session the state, pointer and J1 group of the slots that it
watches, as the walk passes them.

A commit is taken by the first walk after the request that runs to its end, whether the walks
before it were stopped in the interpreter walk, in the deciding pass or in the writing pass. A
writing pass that is stopped may already have written NDF ages and page words for its commit, and
a walk that runs on into the new frame writes them before a boundary that the new frame's own
walk decides for again. The NDF ages count only from the page swap, and the page words go only
into the page that the swap makes active, never into the standby entries (section Generator and
commit). The next walk therefore reads each slot's NDF age as the walk that took the commit did,
and judges the standby entries as software wrote them.

The frame cut bench (``make bench-frame-cut``) runs cuts at groups 280, 286, 298, 322 and 400 and
at t = 1 of group 272, each with a commit pending. It also reads ``POINTER`` of a slot that a
stopped interpreter walk passed and of one that it had not reached, and after the cuts in the
writing pass and at t = 1 it moves the slot that carried NDF again, which must wait until its NDF
age is 3. Four cases cut the writing pass of a commit at ``COMMIT_TIMEOUT`` 0, or run on past
t = 1 of group 272, with a slot left behind, a slot whose new source becomes eligible in the next
walk, or a slot whose source in LOP becomes NORM with an event in the next walk. Each checks
``STATUS[1]``, the page after the swap, the egress, and ``MAP_STANDBY`` of the changed slots after
the cut, before the swap and after it. Two cases cut the NDF frame at t = 0 of ingress group 271
or 272 and check the H1 and H2 inserted in egress groups 270 and 271.

Generator and commit
--------------------

After the interpreter, the generator walks the 144 egress slots. For each it reads the active and
standby entries, the interpreter state of both sources and its own generator state, and it writes
the insert words of both H groups into the half of the insert RAMs that the next frame reads
(parity of the next frame). Every walk writes the enables of all 144 egress slots, so no enable
survives from an earlier walk. The commit rules, the eligibility of a changed slot and the H1 and
H2 carried after a move are given in the interface note, section Commit. The walk decides:

- whether the commit is taken at the next frame boundary;
- the page that the swap makes active: the new entry of each slot that moves, the active entry of
  each changed slot that will not move, and code 255 for each move onto a source in LOP;
- the insert words and enables, and the new generator state (NDF age 0 where an NDF is inserted,
  otherwise one more, up to 3).

The NDF is sent only after the page swap, so an age of 0 written for a taken commit is held: the
word also keeps the parity of the page swap count that the swap will give. A walk that reads a
held word before that swap reads an age of 3, which the slot had when the commit moved it. Every
writing pass that runs to its end writes all 144 words, so no held word waits across a later
swap.

The map holds three pages of 12 words: the active page, the page that the next swap makes
active, and the standby entries as software wrote them, which the deciding pass reads and no
walk writes. The writing pass of a taken commit writes each decided word whole into the page to be
swapped in (12 writes), so a stopped pass leaves nothing in the map that a later walk reads. A writing pass
drops any commit that an earlier walk took for the same boundary when it starts, because it
overwrites that commit's page words, insert words and counts, and sets the commit again only if
it runs to its end and takes it.

The generator walks twice in a frame: a deciding pass, which samples the commit request when it
starts, and a writing pass. The deciding pass ends near ingress group 310, the writing pass near
group 335. An egress slot is eligible only when
its NDF age, as read before the walk, is 3, so an NDF in frame ``f`` allows the next one in frame
``f + 4`` at the earliest. The commit timeout counts deciding passes from the first one that saw
the request, and a commit that reaches the timeout before the interpreter is warm waits until it
is. An armed session with invalid copies holds back its slot until the timeout, even when the new
code is 144 or higher. A commit with no changed slot is still taken and swaps the pages. After the
sweep every egress slot's NDF age is 3.

Insertion is enabled for the next frame only if the commit is taken. The page bit in the map read
address changes for egress slot 0 of egress group 0 of that frame, which is read while I1 holds
slot 11 of ingress group 0, so every lane's selects and the H-byte insertion switch in one valid
cycle. The insert RAMs are read for the egress group in X, which is the last whole ingress group.
Its number and frame parity are taken when I1 holds slot 11 of each group, so the H1 and H2 of
egress groups 270 and 271 are inserted as they leave even when a ``sys_frame`` at t = 0 of
ingress group 271 or 272 restarts the count. After the swap the standby entries are loaded with a
copy of the active page in idle cycles (12 reads and 12 writes on each map RAM, both RAMs
together) and the sessions are disarmed.

The insert words are prepared one frame ahead, so a justification by the new source in the NDF
frame itself cannot be foreseen. The egress then carries the NDF with the prepared pointer, and
the source's own pointer from the next frame on, as the interface note says. Moves between equal
pointers send no NDF at all, which keeps every session move hitless.

Regrooming sessions
-------------------

``SESSIONS`` copies of ``xc_session`` follow the rules in the interface note, section Regrooming
sessions. A session keeps its egress slot, copy A and copy B sources, the latched state, pointer
and J1 group of each copy, the captured J1 bytes with the pointers used, and a two-bit count. The
J1 capture uses two 12:1 byte selectors on the I2 lanes. The count is evaluated once a frame at
ingress group 270, so readiness cannot change between a generator walk and the frame boundary
that it decides.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Figure
   * - ``clk``
     - core clock, port ``clk``
     - 7.3486 ns (136.08 MHz) in ``func``, 40 ns in ``shift``
   * - ``pclk``
     - APB clock, port ``pclk``, asynchronous to ``clk``
     - 20 ns in ``func``, 40 ns in ``shift``
   * - ``rst_n``
     - core reset, active low
     - asserted asynchronously, released through ``xc_reset_sync`` in ``clk``
   * - ``presetn``
     - APB reset, active low
     - the same scheme in ``pclk``
   * - ``func``
     - functional mode
     - ``scan_en = 0``, ``test_mode = 0``
   * - ``shift``
     - scan shift mode
     - ``scan_en = 1``, ``test_mode = 1``

Each reset acts alone. The crossings are the APB request and acknowledge handshake (return to
zero, with the held address, data and read data qualified by the synchronized request or
acknowledge), the interrupt level, and each reset synchronized into the other domain. The APB
side takes ``apb_addr``, ``apb_wdata`` and ``apb_write`` once per transfer, at the first
``pclk`` edge of the access phase at which the previous transfer's handshake has ended. Until
then the transfer is held in wait states, during which APB3 keeps these signals stable, so a
transfer acts on the values of its setup phase. The handshake has ended at every ``pclk`` edge
later than three ``clk`` periods and four ``pclk`` periods after that transfer's ``apb_ready``
rose. Each reset
holds both sides of the handshake in reset. The core takes an APB request only if the
synchronized request is still high, and the APB reset synchronized into ``clk`` still inactive,
three clocks after it first saw the request. It registers the address and data in ``clk`` at the
first of those clocks, so a request cut short by ``presetn`` is either made as issued or not made.
A started map access completes. The core bounds its wait for an idle map cycle at 1024 clocks and
then acknowledges with an error.

Clock gating
------------

Release 1.0 gated only the slot store (132 fill bytes and 8 hold planes) and two registers of the
map controller, 142 gates. Its workload power showed the 16 sessions' 1,712 flops and the
pointer engine's 804 clocked every cycle (about 5.7 uW a flop), although almost all of them load
only a few times a frame. Release 1.1 therefore adds gates to the sessions, the pointer engine and
the map controller's register port.

Every new gate is an ``xc_clock_gate`` (the kit's gate with a test enable) with its test enable
on ``scan_en``, as the existing ones. Its enable is the OR of every condition under which a
register behind it can take a new value, taken from the existing register code, so each
register keeps its own load conditions and the gate only removes clocks in which it would hold.
Where a group's conditions are spread over a walk, the enable is the walk's state decode plus a
flag that is set in the clock after the walk, so the clock that leaves the walk still clears the
group's valid bits. The RAM output registers are loaded from pins that change only after an
enabled RAM clock, so their gate opens in the clock after each RAM access, from a registered copy
of the RAM enable.

.. list-table::
   :header-rows: 1

   * - Gate (per instance)
     - Registers
     - Enable
     - Known
   * - session control (16)
     - ``slot``, ``armed``, ``count``, ``moved``, ``copy_a``, ``copy_b``, ``move_decided``
       (29 flops)
     - arm write, commit done, standby reload of the session's slot, evaluation clock (I2
       group 270, t = 0), generator broadcast of the session's slot
     - same clock, from registers through a compare of 8 or 10 bits
   * - session copy A and copy B (32)
     - walk latch and J1 capture of one copy (39 flops)
     - restart, walk hit on the copy's source, J1 hit
     - same clock, from registers through a compare of 8 or 10 bits
   * - capture output (1)
     - ``cap_q`` (96)
     - capture RAM enabled in the previous clock
     - a clock ahead
   * - interpreter state output (1)
     - ``istate_q`` (31)
     - state RAM enabled in the previous clock
     - a clock ahead
   * - insert output, one per RAM (2)
     - insert byte and enable registers of lanes 0 to 5 and of lanes 6 to 11 (54 each)
     - that insert RAM enabled in the previous clock
     - a clock ahead
   * - active entry (1)
     - ``entry_active`` (96)
     - active page read done
     - same clock, from the map controller's done register
   * - standby entry (1)
     - ``entry_standby`` (96)
     - standby page read done, a generator decision
     - same clock
   * - interpreter walk (1)
     - interpreter pipeline with its H1 byte and the walk broadcast (150)
     - step is INTERP, or it was INTERP in the clock before
     - a clock ahead (decode of the step register)
   * - generator walk (1)
     - generator pipeline, decision stage and session broadcast (86)
     - step is GEN_SLOTS, or it was GEN_SLOTS in the clock before
     - a clock ahead
   * - commit counters (1)
     - walk counts, last-commit counts, commit done and partial (50)
     - step is GEN_START or GEN_SLOTS, a page swap, or the one-clock commit done or partial
       pulse still set
     - same clock
   * - map register port (1)
     - held request, lane, slot, data and wait count (29)
     - request accepted or pending (an issued access and a time-out are only seen while it is
       pending)
     - same clock

These are 58 new gates, 200 in all. The new gates serve 2,466 flops (43% of all flops), and all 200
serve 4,866 of the 5,683 flops (86%) in the synthesized netlist. Both walks drain their pipelines
inside their own step (the interpreter walk runs two beats past slot 143, the generator walk two
past lane 11), so the clock after the step only clears valid bits. The pointer engine keeps its step
machine, map port, commit decision, pointer read port, insertion flags and NDF age register on the
free clock (79 flops), and the map controller its access pipeline, page swap, sweep and standby copy
(21 flops), because each such group is small or loads nearly every clock. Twenty-four flops are new:
the four registered RAM enables, the two walk flags and 18 reset-release flags.

- Commit. The commit's own registers (commit done, the generator broadcast, the session's arm
  and count) are all in the enables above, so a commit loads and clears exactly as before.
- Resets. Every gated flop keeps its asynchronous reset, which acts without a clock. A core
  reset alone clears the flops and the walk flags. Every new gate also stays open until the
  clock after the core reset is released, as the select gate of release 1.0 opens in reset, so
  that a simulation that starts in reset, with no falling edge of ``rst_n``, still loads the
  reset values on the clock. The open term comes from a flop in each session, in the pointer
  engine and in the map controller, which is cleared by the reset and set by the first clock
  after it, so the reset tree does not reach the gates' enables. An APB reset alone reaches the core only through the crossing and the session
  writes, which are enables.
- Shift. ``scan_en`` opens every gate, so each chain shifts through every gated flop at every
  clock. The chains, their count and their domains stay as they are. In capture
  (``scan_en = 0``) each gate passes the functional enable.
- Timing. The gate's enable is checked against the clock at the gate, which runs ahead of the
  flops behind it by the subtree below the gate (about 0.9 ns for the largest). The session
  enables come through the deepest logic, a compare and an OR of five terms, about 3.5 ns at the
  slow corner against some 5.6 ns available.
- Tree. A gate drives only the subtree that the tree builder puts behind it, with the same
  fanout and slew bounds as the rest of the tree, so no buffer is written into the RTL.

Clock tree
----------

The core clock enters at the middle of the west edge and reaches about 5,900 sinks: 5,683 flops,
200 clock gates and the 8 RAMs, over a core of 1,797 by 1,198 um. The tree is derived from these
loads as follows.

- Leaves. The kit's fanout limit of 8 binds clock nets too, so a leaf drives at most 8 sinks. Eight
  flop clock pins are 23.5 fF, and a cluster of eight flops adds some 100 um of wire (about 15 fF),
  so a leaf net is near 40 fF. A buf_2 or buf_4 drives that within the 150 ps that sign-off allows
  at the clock pins at typical; the tree aims at 150 ps at the slow corner, which is stricter.
- Levels. About 740 leaves need three levels of eight above them (93, 12 and 2 nets) and the root.
  The upper levels span hundreds of microns and take buf_8 and buf_16.
- Trunk. A buffer every 600 um keeps the trunk to two or three stages across the 1.8 mm core. A
  600 um Metal4 span is about 95 fF and 312 ohm, which adds some 15 ps and keeps a buf_8's output
  slew well under the leaves' aim. Release 1.0 buffered every 160 um, so its trunk alone took 11
  stages and its paths 25 to 30 cells.
- Gated branches. A gate is one sink of the tree above it and the root of a subtree below it, built
  to the same fanout and slew bounds. The tree balances gated against free branches.
- RAMs. The RAMs' Liberty asks each input to hold 0.36 to 0.41 ns after the clock at the fast
  corner with fast slews, and to be set up no time before it. On register leaves, each RAM input
  that a register drives through little logic needed about 0.4 ns of delay cells: 402 cells and
  5,902 um2 on 354 endpoints in run 036's xc layout. So once the tree is built, each RAM takes its
  clock from a buf_4 of its own, placed at the driver of the upper net of its branch whose
  arrival, with the buffer's 0.08 ns, lies nearest 0.30 ns before the registers' mean at the fast
  corner; a net that already drives 8 sinks is passed over, and a leaf buffer left without loads
  is removed. The RAM read paths gain that time. The RAM inputs lose it at setup, where the map
  RAMs' write data had 0.66 ns of slack with 1.2 ns of delay cells on them at the slow corner.
- Cells. The tree is built of buffers only. The 833 inverters of release 1.0 served mostly as finer
  delay steps below the gates (665 of them) and as trunk repeaters (168). They are not needed:
  on the release 1.0 netlist a buffer tree with 600 um spans took 1,088 cells and 1.62 ns of
  insertion at the slow corner, against 1,866 cells and 2.37 ns (run 025).
- Targets. Two or three trunk stages, four levels of fanout and, on gated branches, the gate and
  its subtree make about eight stages of some 0.2 ns at the slow corner, so the target is a mean
  insertion of at most 1.9 ns at the slow corner and 0.8 ns at the fast one, against 2.4 and
  1.0 ns in release 1.0. Skew is bounded at 0.12 ns as built (the tree builder's bound), so that
  the port registers stay near the mean arrival; routing adds to the skew that sign-off reads.
- Estimates. The tree is balanced with wire estimates that take the kit's resistance (see Hold,
  transition and setup margins). With the platform's four to five times higher figure, the tree
  came out 0.35 ns out of balance once routed.

Hold, transition and setup margins
----------------------------------

- Hold is repaired after the tree and after global routing in a session with one corner loaded,
  fast then slow. With both corners loaded, the fast corner took the slow corner's latency up to
  each clock gate, so a path between gated branches looked up to 0.4 ns short of hold. Release 1.0
  got 2,276 hold cells that way, 1,380 of them on paths from the fill bank to the hold bank, and
  sign-off saw only four endpoints below 0.05 ns without the last 951 of them (run 025).
- Repair keeps 0.05 ns of hold in hand, and 0.07 ns at the RAM inputs, also in the ECO stage's
  fast pass on extracted parasitics. The extra 0.02 ns at the
  RAMs is the largest difference between the flow's hold slack and sign-off's seen on them (-0.015
  to +0.010 ns), where release 1.0 took 0.05 ns.
- Data nets are held to 0.8 ns of transition at the slow corner. The crossbar's single-strength
  gates slow steeply beyond 1 ns of input slew, and release 1.0 left 283 nets between 1.0 and
  1.8 ns.
- The estimate on global routes takes each layer's capacitance as fitted to the extraction of the
  release 1.0 layout, and its resistance from the kit's sheet resistance at minimum width (0.84
  ohm/um on Metal1, 0.52 on Metal2 to Metal5); placement and the tree estimate their wires with
  the same resistance. The platform's values gave Metal1 no capacitance and Metal5 0.62 of the
  extracted, so long select nets looked light and detailed routing lost up to 0.5 ns on them,
  and its resistances of 8.5 and 2.5 ohm/um on Metal1 and Metal2 put 1.15 ns on a RAM's clock.
- The ECO stage repairs setup to 0.1 ns on extracted parasitics. It starts from the extracted
  layout, so the margin only covers the nets that it routes anew and the flow-to-sign-off gap,
  which was 0.023 ns on release 1.0 (ECO +0.315 ns, sign-off +0.338 ns).
- The ECO stage's fast pass routes the nets that its hold repair changes anew, and nothing after
  it loads the slow corner, so a last pass holds the finished layout to the library's limits and
  the register clock pins to the tree's 0.15 ns aim at the slow corner. A leaf buffer over the aim
  takes the next size. The pass writes the layout unchanged where neither is met.

Floorplan
---------

The outline is a landscape rectangle of 1.5:1. Utilization (synthesized standard-cell area plus
macro area, over the core) is 46% at the floorplan. The six 64x64 macros measure 784.48 by
64.36 um and the two 256x32 macros 416.64 by 118.78 um, 0.40 mm2 together. With about 0.75 mm2
of cells with buffers the core is about 2.5 mm2, near 1,940 by 1,290 um. The first synthesis sets
the final figure, which the run records give.

- West of centre, the store and crossbar form one array of eight bit planes side by side. A plane
  holds bit ``k`` of all 144 slots (fill and hold) and the 12 selectors for bit ``k``. Line lanes
  enter and leave at each plane's north end and add/drop lanes at its south end. The 96 select
  bits run east to west across the planes.
- A strip along the north edge holds the line I1 and E2 registers, and one along the south edge
  the add/drop ones. I2 and E1 sit at the array's ends.
- The west strip holds the APB slave, the crossing, the timing generator and the session
  registers, beside the west pins.
- The macros form a column along the east edge, where there are no pins, in facing pairs with
  their interface registers in the channel between them. A pair is one macro in R0 (pins down)
  above one in MX (pins up). From north to south: insert pair, map pair (level with the middle of
  the array), capture pair, then the two state RAMs. The pointer engine fills the space between
  the column and the array.
- Pins of each interface stay on their edge, line pins over the array and not over the macro
  column.

Timing budgets
--------------

The period is 7.349 ns. Setup uncertainty (0.22 ns) and a 5% derate on the slowest paths leave
about 6.8 ns of logic and wire.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Consequence
   * - RAM read to register
     - 5.4 ns at slow, about 5.7 ns derated
     - capture register within 50 um of the RAM pins
   * - RAM input hold
     - 1.0 ns at slow, 0.39 ns at fast
     - RAMs clocked 0.3 ns before the registers' mean at the fast corner (section Clock tree),
       delay cells on the inputs that still need them, room for them in the channels
   * - Add/drop input or output
     - 7.35 - 4.8 - 0.22 = 2.33 ns
     - I1 and E2 of lanes 8 to 11 within 150 um of the south pins
   * - Line input or output
     - 7.35 - 3.3 - 0.22 = 3.83 ns
     - I1 and E2 of lanes 0 to 7 near the north pins
   * - ``sys_frame``, ``sys_valid``
     - 7.35 - 3.7 - 0.22 = 3.43 ns
     - registered at the west pins, then fanned out a full cycle
   * - Select register to X
     - one cycle
     - up to 1.8 mm of wire, the select tree and four levels of mux4, about 4.3 ns derated
   * - APB
     - 20 - 8 - 0.4 = 11.6 ns
     - no constraint on placement

Port budgets count from the mean clock arrival at the registers, so clock insertion does not come
out of them. The port registers' clock arrival is kept near that mean, so the tree gives the pin
strips no early branch.

Power and layers
----------------

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps and TopMetal1 straps, with
the block's supply pins on TopMetal1. TopMetal2 belongs to the chip and is not used by the block.
Each macro gets Metal5 straps across its Metal4 supply pins. Static IR drop is at most 3% on each
rail at the workload's power.

Test
----

Every flop is a scan flop with a reset. Chains are split by clock domain: from release 1.3 on,
chains 0 to 10 in ``clk`` hold 514 or 515 flops each and chain 11 in ``pclk`` holds 72, the 46
spare flops included. No chain ends on a synchronizer's first stage or on a spare flop. The reset
synchronizers pass the reset pin straight through while ``test_mode`` is set, so
shifting data through their flops never resets a domain. The clock gates are the kit's gate with
a test enable (sg13g2_slgcp_1, sky130_fd_sc_hd__sdlclkp_1), driven by ``scan_en``. The enable
reaches the gates and the scan flops through a buffer tree of fanout 8, whose root buffer stands
at the ``scan_en`` pin, so that the pin carries one buffer input and no long wire. Flops are
swapped after the floorplan and stitched by location after the first global placement. Once the
clock tree is built, each chain keeps its flops and its two end flops and takes the others leaf by
leaf, so that few hops see the skew between leaves. A shift simulation flushes every chain.

Release 1.2: session-ready status
---------------------------------

Software that regrooms a path polls all 16 ``SESSION[n]`` registers to learn when a move is
ready. Release 1.2 adds ``STATUS[2]`` (a session became ready, sticky), ``STATUS[3]`` (every armed
session ready) and ``IRQ_ENABLE[2]``, and raises the ``ID`` version to 0x0102, as the interface
note gives them. Ports, port timing, the other registers, latency, throughput and the commit rules
do not change. It was a change to the RTL after the freeze, made for that request, and it went
into release 1.1's routed and filled layout as a functional ECO, with no new layout (commit
2cf8620). There the 1.2 RTL and the bench's new cases were patches that make applied to a copy of
release 1.1's sources. From release 1.3 on they are the sources themselves.

Logic
~~~~~

- Ready event. Each session gives a ready event in the clock whose edge takes its count from 2 to
  3. That is the frame evaluation at group 270 counting a good frame while the count is 2, with no
  arm write, commit or standby reload in the same clock, since each of these clears the count
  first. A good frame needs the session armed, so a disarmed session counts no frames and its count
  stays at 0. A session's ready bit is its count at 3, so the event is exactly the 0 to 1 edge of
  ``SESSION[n][9]``, and it comes only from the evaluation, never from a disarm, a commit or a
  reset.
- ``STATUS[2]`` is one flop in the register block, set by the OR of the 16 events and cleared by a
  write of 1 in ``DECODE``, with the set taking priority, as for bits 0 and 1. It therefore reads
  1 from the same clock edge at which the ready bit of the session reads 1.
- ``STATUS[3]`` is not stored. It is the OR of the armed bits and the NOR of armed and not ready
  over the sessions, read in ``DECODE`` like bits 8 to 10.
- ``IRQ_ENABLE[2]`` is one flop loaded with bits 0 and 1, and the interrupt level takes a third
  term, ``STATUS[2] & IRQ_ENABLE[2]``, into the same flop and synchronizer.

The events could also come from a registered copy of each ready bit, but that costs 16 flops and
sets the status bit a clock late, so the event is taken from the count's next value.

Change to the layout
~~~~~~~~~~~~~~~~~~~~

Every condition that changes a session's count also opens its control gate, so while the gate is
closed the count flops' D pins equal their outputs. In the layout each event is therefore the next
count 3 at the two D pins with the current count not 3, which is the same function as the RTL's
and needs neither the gate's enable nor the armed bit. It costs a NAND2 (count below 3) and a
NAND3 a session, each next to its count flops, since the existing nets that give the count below 3
run long. ``STATUS[2]`` and ``IRQ_ENABLE[2]`` reuse
the decode of their bit 1, and four read terms (``ID[1]`` for the version, ``STATUS[2]``,
``IRQ_ENABLE[2]`` and ``STATUS[3]``) are ORed ahead of read-data flops 1, 2 and 3, which read 0
for those registers in release 1.1. Every existing net that the change taps is found by its exact
function over the registers behind it, and the patched netlist is compared with the 1.2 synthesis
before the layout is touched. The estimate was two flops and about 55 gates, and the patch has 64 (run 028).

- Timing. In release 1.1's sign-off parasitics the count flops' D pins have 2.3 to 2.8 ns of setup
  slack at the slow corner, and the sessions' count flops lie within 300 um of the status
  flops. The event adds an AND, an OR tree of two levels and the set gate, about 1 ns, and the
  status flop's clock arrives from the free tree about as late as the count flops' gated leaves
  (1.7 to 1.9 ns at the slow corner).
- Fanout. Every net that gains a pin must stay within the kit's limit of 8, and the patch fails
  otherwise.
- Placement. Every existing cell stays where it is, with its master. Each new cell is placed in
  free sites, with the fill cells under it removed, as near as the sites allow to the middle of
  the pins that it joins. The gaps beside it are filled again, and the other fill cells keep their
  names and places.
- Clock and reset. Each new flop hangs on a leaf of the free tree that already clocks register
  block flops, the leaf of its bit 1 first, so it is on ``clk`` with no gate above it. Its reset
  comes from a reset net of the register block's flops. Both stay within 8 loads, and no tree cell
  is added, moved or resized.
- Scan. Each new flop is a scan flop, as every other, and is inserted behind a flop of its own leaf
  in a ``clk`` chain of 510 flops, each in a different chain, so the chains keep 510 or 511 flops
  and their order by leaf. Every leaf net of the scan-enable tree already drives 8 pins but one,
  far from the register block, so the new flops take the nearest net of that tree with room, at
  any level. The enable is constant in functional mode and has 40 ns in shift.
- Routing. Only new nets and nets that gain or lose a pin lose their wires and are routed again,
  by incremental global routing and detailed routing. A new cell can sit under existing Metal1 or
  Metal2 wires, so detailed routing also reroutes any net that conflicts with it, and the nets that
  it reroutes are listed. Antennas are checked and repaired on the routed result.
- Repair. Setup, hold and transitions are repaired only on the paths that the change touches, with
  the flow's margins (0.1 ns of setup at the ECO stage, 0.05 ns of hold), and only by sizing new
  cells or adding buffers and delay cells in free sites. A leaf that gains a sink delays its other
  sinks slightly, so the whole block is timed again at sign-off.

Sign-off of release 1.2 has its own configuration. Its ``[frozen]`` table starts from release
1.1's final database and keeps the ports, pins, pin order, outline, placement and clock tree, with
the removed fill cells and the new flops on the leaves listed as exceptions. Equivalence compares
the layout with the netlist synthesized from the 1.2 RTL, which is itself proved against that RTL.

Release 1.3: spare cells and a metal-programmable version
---------------------------------------------------------

Release 1.2 put 66 new cells into the base layers of release 1.1's layout, which costs a new mask
set for two status bits. Release 1.3 is a new base with release 1.2's function, a fresh layout at
the frozen outline and pins, and spare cells and a version field that a later change can use by
changing metal and vias only. The ``ID`` register reads 0x5843_0103. Ports, port timing, the other
registers, latency, throughput and the commit rules do not change.

Spare plan
~~~~~~~~~~

The kinds and counts are sized from release 1.2's change (run 028), which took 2 scan flops and
64 gates: for the ready events 16 NAND2 and 16 NAND3 (one of each at each session's count flops),
and 4 NAND4 and 2 NOR2 for their OR; for ``STATUS[2]`` a NAND4, NAND2, NAND3 and a scan flop; for
``IRQ_ENABLE[2]`` a MUX2 and a scan flop; an A21O ahead of the interrupt flop; for ``STATUS[3]``
8 A22OI, 6 NAND4, a NOR4 and a NOR3; and for the read data an OR2, a BUF and 3 A21O. Spare cells
stand in fixed clusters of three types:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Where
     - Cells
   * - control
     - two in the register block (one in each half of its cells by x), one each at the middle of
       the map control and the timing generator, and one with ``pclk`` flops at the middle of the
       ``pclk`` flops
     - 2 scan flops, 3 NAND2, 2 NAND3, 4 NAND4, 3 NOR2, NOR3, NOR4, 2 A21O, 4 A22OI, 2 MUX2,
       2 INV, 2 BUF, antenna diode
   * - session
     - one at the middle of each session's count flops, which its ready logic taps
     - 2 NAND2, 2 NAND3, NAND4, NOR2, A21O, A22OI, INV, antenna diode
   * - grid
     - a hexagonal grid of 300 um over the core, every other row shifted by half a step, where at
       least 200 cells lie in the step around the point; then, while a cell or a RAM input pin
       lies farther than 180 um from every ``clk`` grid or control cluster, one more for the
       farthest, at the point within half that reach of it that covers the most such cells; and
       one with a ``pclk`` flop for each ``pclk`` flop farther than that from a ``pclk`` spare flop
     - scan flop, 2 NAND2, NAND3, NAND4, 2 NOR2, NOR3, NOR4, A21O, A22OI, MUX2, 2 INV, 2 BUF,
       antenna diode

The gates are of the smallest drive and the buffers of drive 2. The plan is in
``flow/spare_plan.csv``, which the flow and the spare check both read. On the xc layout of run
037 this gives 5 control, 16 session and 43 grid clusters (three of them on ``pclk``), 1,429
cells and 15,148 um2, or 1.96% of the block's 771,989 um2 of standard cells, inside the 1 to 2%
that we allow. Every standard cell then has a ``clk`` spare flop and every gate kind within
200 um (187.4 um at worst), and every ``pclk`` flop a ``pclk`` spare flop (183.5 um at worst).
Hold repair puts cells at the RAMs' input pins after the spares are placed, so these pins count
as cells when the clusters are placed. Release
1.3's layout placed clusters to 195 um and had 57 of them, 1,268 cells and 1.74%. Closer reach is given
where changes are likeliest: the register block holds two control clusters among its cells, and
each session a cluster at its count flops. The sessions' count flops all lie in one area beside
the register block, so their 16 clusters stand together there.

- Ties. Every spare input is tied low, through a tie cell for each eight pins (the kit's fanout
  limit), and each cluster also has one tie-high cell with its output open, for an input that a
  change needs at 1. A change cuts a pin from its tie net and wires it to the new logic, in metal.
- Outputs. Gate outputs are left open. A spare flop's output drives only the scan input of the
  next flop in its chain.
- Antenna diodes. A metal-only change cannot add the diodes that antenna repair inserts, so each
  cluster has one ``sg13g2_antennanp`` with its pin left open, for a new long wire into a spare
  gate.
- Placement. The spare stage places each cluster as a block of rows near its point, in free rows
  clear of macros and keep-outs, with status FIRM, so the placer, the detailed placer and repair
  leave it where it is.
- Repair. Spare cells are never sized, moved or removed. The gates and ties are kept (dont-touch)
  from the spare stage on, and the flops from the clock tree on, because the tree builder cannot
  hang a kept flop on a leaf. The tie nets are kept, so repair adds no buffers on them. Setup and
  hold repair see no path through a spare gate, whose output is open.
- Names. Every spare cell is ``spare_CLUSTER_KIND_N`` (for example ``spare_regs0_nand4_3``,
  ``spare_grid07_flop_0``, ``spare_session05_tielo_0``), and the stage writes the list of clusters
  with their type, region and place to ``spares.txt`` in the build folder. The integration notes
  give the list of the release's layout.

Spare flops and scan
~~~~~~~~~~~~~~~~~~~~

Full scan must survive a metal-only change, so a spare flop that a change uses is already a scan
flop on a chain with a clock and a reset in place. Each spare flop is a ``sg13g2_sdfrbpq_1`` whose
clock pin is on its domain's free clock net and whose reset pin is on the reset net of the
register block's flops (the APB slave's for ``pclk``), both before the clock tree and the reset
buffering are built. The tree builder therefore hangs it on a leaf of the free tree like any other
sink, and scan stitching and the chain order by leaf take it into a chain like any other flop. Its
data input is tied low, so it captures 0 in functional mode and shifts like any other flop.

A change that uses a spare flop cuts its data input from the tie and connects the new logic, and
takes its output from the same pin that the chain reads, so the chain stays whole and the flop
keeps its leaf and reset. A register with an enable uses a spare MUX2 for its hold path, since
the spare flop is on the free tree. A spare flop never ends a chain, since a flop with a tied
input counts as a first stage there.

The cost is a clock pin on the tree for each spare flop, 46 in all (0.8% of the 5,700 flops).
The kit's clock-pin energy of the scan flop with D and Q at 0 is about 0.021 pJ a cycle, 2.8 uW at
136.08 MHz, or some 4 uW with the leaf's wire, so the spare flops cost about 0.2 mW at the
workload (an estimate, about 0.8% of the block's power), and the area above.

Version field
~~~~~~~~~~~~~

``ID[15:0]`` comes from 16 cells of the kit-neutral module ``xc_revision_bit``, one a bit. Synthesis
keeps the module apart (its dont-touch attribute), so each bit is a buffer on a tied input that
the read multiplexer reads, and the constant is not folded into the read logic. The placement
stage gives each bit a tie cell of its own and keeps the buffer and the tie. The spare stage then
fixes each bit's tie and buffer side by side, with a tie of the other level
(``spare_versionN_tiehi`` or ``_tielo``) beside them. A metal-only release changes a bit by moving
the buffer's input to that tie. The sky130 reference gets the same module from the same RTL.

Metal-only change
~~~~~~~~~~~~~~~~~

A later change in metal only goes as follows, on the release's final database:

- The new RTL is synthesized, and the patch is the new logic that the new netlist has over the
  base, as for release 1.2 (run 028). Each new gate is mapped onto a spare of the same function,
  an input that the spare has in excess going to its cluster's tie of the right level. A kind
  that no spare has near enough is built from other kinds.
- Each patch cell takes the nearest free spare of its kind to the pins that it joins, and each new
  flop the nearest spare flop of its domain.
- Only the nets that gain or lose a pin lose their wires and are routed again. Cells, fill and
  the clock tree stay. Timing is repaired by rerouting or by a spare buffer, never by a new cell.
- Sign-off keeps ports, pins, pin order, outline, placement and base layers in its ``[frozen]``
  table, with no cell added, removed or moved.

The trial of this procedure applies release 1.2's change to a base of release 1.1's function that
has the same spare plan, flow and outline (run records).

Checks
~~~~~~

A project check reads the final layout and the spare plan, and fails unless every cluster is
whole with its kinds and counts, every spare input is on a tie net that it shares with at most 7
other pins, every spare gate output is open, every spare flop has its clock, reset and a chain
neighbour, the 16 version bits each have their own tie with a tie of the other level beside them,
every standard cell lies within 200 um of a spare flop and of each gate kind, and the spare area
is 1 to 2% of the cell area. It is run once on a damaged layout, with a spare removed and a spare
input left floating, and must fail there.

Derivative: compact outline
---------------------------

The compact derivative ``xc_compact`` takes release 1.3's RTL and its synthesized netlist into a
smaller chip. Its floorplan gives the block a die of at most 1,750,000 um2, against release 1.3's
2,255,418 um2. Everything else is release 1.3's: ``ID``, clocks and modes, every budget and
uncertainty of requirement 4, the pin names, edges and order, the grid's layers and the IR bound.
Release 1.3 stays the product at the requirements' outline and is built from the same commit with
its own decisions unchanged. The derivative is built in ``build/xc_compact`` by the targets
``make compact-<target>`` and signed off by its own configuration.

Outline and pins
~~~~~~~~~~~~~~~~

This is the derivative's form of requirement 4's outline item:

- The core (not the die, which the margins make 1.515:1) is a landscape rectangle of 1.5:1
  within 0.5%, and utilization (synthesized
  standard-cell area plus macro area, over the core) is 60% within 1 point at the floorplan.
- On release 1.3's netlist (593,859 um2 of cells, 401,912 um2 of RAMs) that gives a core of 3,272
  sites by 277 rows, 1570.56 by 1047.06 um (1.49997:1) at 60.55%. The margins are release 1.3's
  (21 sites and 3 rows on each side, and a 30 um corridor east of the core), so the die is
  1620.72 by 1069.74 um, 1,733,749 um2. These figures are frozen: a later synthesis or ECO
  cannot move them.
- Line pins go north and add/drop pins south, over the array and west of the RAMs; APB, timing,
  reset, test and scan pins go west. Their order is release 1.3's.
- Every input that the design reads drives one cell, which placement sets on a legal site at its
  pin and fixes there (review finding N1). ``clk`` and ``pclk`` drive a buf_8 root buffer at the
  pin, from which the tree is built. The views check holds each input pin of the
  derivative to 0.015 pF (0.030 pF at ``clk`` and ``pclk``): one cell's input and the short wire
  to it, so that the chip's driver delay into a port wire is never hidden in a lumped load.

The floorplan check and the target check have constants of their own for the derivative (core,
die, utilization, RAM arrangement and channels), and release 1.3's constants stay as they are.
Each fails on a bad case of the derivative's.

Macros
~~~~~~

The six 64x64 RAMs measure 784.48 by 64.36 um and the two 256x32 RAMs 416.64 by 118.78 um. Release
1.3's column of four pairs with its channels (91, 129, 113 and 57 um) and gaps needs about
1,075 um, and the core is 1,047 um high, so the column does not fit.

- The two 256x32 state RAMs stand side by side in a row at the foot of the core, flush with its
  east edge, both MX (pins up), the interpreter's RAM west of the generator's, with a 10 um
  keep-out between them. Their pin edges lie on a row boundary.
- A channel of 60.48 um runs over both state RAMs. It is sized by release 1.3's rule (run 010):
  the larger of the cells that it holds at half density (a register for each RAM net, two delay
  cells for each input pin) and the tracks that the RAMs' nets need at its mouth, with half as
  many again for nets between channels. With release 1.3's RTL it was 56.70 um; the mend of
  review row N5 uses two more data pins of the generator's state RAM each way.
- The insert, map and capture pairs stand on that channel in release 1.3's order, each an R0 RAM
  above an MX one, flush with the core's east edge. The map and capture channels keep release
  1.3's sizes (128.52 and 113.40 um).
- The column reaches the top of the core. The rows that remain above the three pairs
  (102.06 um) go to the insert channel, which is then 192.78 um. Core above the column can be
  left only westward, and at 60% it took more logic than its tracks could carry (run 034,
  floorplan 2). The floorplan check holds each channel to its planned width and the column's
  top to the core's top row.
- The map pair lies near the middle of the core's height, level with the crossbar's select
  registers west of it; the select registers stand at the map RAMs' pins.
- Each RAM has a 10 um keep-out on its pinless west side, and the pairs are 15.12 um apart.

Data flow. Line lanes enter at the north pins into the I1 registers of the north strip, and
add/drop lanes at the south pins into the south strip. The slot store and crossbar form the
array west of the RAMs, eight bit planes side by side. The pointer engine's capture registers
take bytes from I2 and write them into the capture pair; the interpreter reads them back and
keeps each slot's state in the interpreter's state RAM; the generator writes the insert pair and
its NDF ages into the generator's state RAM. The map pair gives the crossbar its selects each
valid cycle. Egress bytes leave the crossbar at X, pass E1, and the E2 registers of the north and
south strips drive the line and add/drop outputs. All RAM nets leave their channel through its
west mouth, into the pointer engine and map control between the column and the array.

Channels and placement
~~~~~~~~~~~~~~~~~~~~~~

At 60% utilization the global placer fills the channels with array logic, whose nets must then
leave through the channels' mouths, which are sized for the RAMs' own nets (run 032, floorplan 1:
1,350 nets across 552 tracks at the insert channel's mouth).

- Each of the four channels is a soft placement blockage. Global placement keeps out of it, and
  legalization, which ignores soft blockages, may put cells there.
- After the first global placement, every cell on a net of a RAM signal pin is moved into that
  RAM's channel, over the mean of its pins there, and held while spares, scan stitching and the
  incremental placement follow. A net with more than eight other cells keeps its cells where the
  placer put them, and so does a cell with pins in two channels. Legalization then sets the cells
  in the channel's rows. Hold cells and repair buffers on RAM nets are legalized beside their
  loads, in the channels.
- The array then takes the rest of the free core at about 78% before repair. Placement is
  timing- and routability-driven, at a target density of 0.80.
- The core reset leaves its synchronizer through the test-mode bypass mux and reaches about
  5,650 reset pins. In the compact layout, repair strung it to the far spare flops through chains
  of up to 30 buffers, which missed recovery by 0.34 ns at the slow corner. After scan stitching
  the buffers that placement had put on it are taken out, and the pins hang on a buffer tree of
  fanout 8 built by location (buf_2 leaves, buf_4 above), as ``scan_en``'s. Repair may resize it.
  Sign-off's ``structure``, ``equiv`` and recovery slack cover it.

Congestion
~~~~~~~~~~

The crossbar and the channels' mouths are the risk. Each floorplan is judged at global placement
and global route, from the router's congestion report and the picture. Global routing must leave
no gcell edge over its tracks after hold repair; there is no overflow allowance, unlike the
metal-only trial's base. The stage figures and congestion of each floorplan are in run 034.

Spares
~~~~~~

Release 1.3's spare plan and rules hold (section "Release 1.3: spare cells and a
metal-programmable version"): 1 to 2% of the cell area, and every standard cell within about
200 um of each gate kind and of a spare flop. The clusters are placed again for
this outline by the xc layout's procedure, to 180 um from every cell and RAM input pin, each at
the nearest free place to its aim (53 clusters, 1.62% of the cell area, run 037). The channels'
soft blockages do not keep clusters out. The spare check runs on the derivative with its bad case.

Clock, scan and grid
~~~~~~~~~~~~~~~~~~~~

- The clock trees are built as in release 1.3 (fanout 8, buffers every 600 um, buffers only), to
  a slow-corner aim of 0.135 ns at the register clock pins instead of 0.15 ns, so that the
  denser layout keeps 10% of sign-off's 150 ps in hand (review finding N2, run 033). The last ECO
  pass holds the pins to the same aim and times hold at both corners after any change. A leaf
  that is already the largest buffer and over the aim is split in two at the widest gap between
  its sinks, and the pass fails on one that cannot be split (review findings N3 and N4).
- The ECO stages legalize with the cells within 40 to 80 um of each edit free and the rest
  locked, since in the dense rows a resized cell with all its neighbours locked could land
  hundreds of microns away, and with none locked a neighbour was pushed 140 um. They stop when
  legalization moves a cell more than 50 um, except that the last pass first gives back the
  upsizing of the leaves near such a cell.
- The repair on global routes keeps 0.6 ns of setup in hand, since the crossbar's select paths
  lose 0.6 to 1.0 ns from global to detailed routing in the dense array (run 035).
- Scan: release 1.3's chains by clock leaf, 11 chains in ``clk`` and one in ``pclk``; the spare
  flops that the derivative's clusters add join them.
- Grid: Metal1 rails, Metal5 and TopMetal1 straps, and Metal5 straps over each RAM, at release
  1.3's pitches over the new core; static IR drop at most 3% on each rail.

Sign-off
~~~~~~~~

The derivative's configuration takes the locked limits for the compact outline, release 1.3's
power goal (at most 38.0 mW) and cell-area goal (at most 775,000 um2), and its own faults, which
are planted in its own build folder, one of them in its floorplan. CI places the derivative and
runs its early sign-off and its floorplan check. If 1,750,000 um2 cannot be routed and timed after
three floorplans, the die-area goal stays listed under ``xc_compact`` with the best figure and
what limits it, the smallest outline that closed is reported, and no release is named. The three
floorplans are run 032's (the stacked pairs under free core, with the channels open to the
placer) and run 034's two (soft channel blockages, then the column at the core's top). The third
routed and timed at the frozen outline. The derivative's views and their notes are in the
integration notes, and its runs count only by their verdict line.
