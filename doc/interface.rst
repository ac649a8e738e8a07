Hanau-XC interface
==================

This note gives everything that is seen at the ports and registers of the ``xc`` block, in
enough detail to verify the block from it. Numbering of lanes, slots, groups and frames is
defined in the Hanau-XC specification, section Frame and slot numbering.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 136.08 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - ``sys_frame``
     - in
     - 1
     - ``clk``
     - frame pulse, high on the valid cycle that carries row 0, column 0, t = 0
   * - ``sys_valid``
     - in
     - 1
     - ``clk``
     - valid cadence, four valid cycles in every seven clocks
   * - ``ln_e_rx_data``
     - in
     - 32
     - ``clk``
     - east line ingress, lanes 0 to 3
   * - ``ln_w_rx_data``
     - in
     - 32
     - ``clk``
     - west line ingress, lanes 4 to 7
   * - ``ad_rx_data``
     - in
     - 32
     - ``clk``
     - add/drop ingress, lanes 8 to 11
   * - ``ln_e_tx_data``
     - out
     - 32
     - ``clk``
     - east line egress, lanes 0 to 3
   * - ``ln_w_tx_data``
     - out
     - 32
     - ``clk``
     - west line egress, lanes 4 to 7
   * - ``ad_tx_data``
     - out
     - 32
     - ``clk``
     - add/drop egress, lanes 8 to 11
   * - ``ln_tx_valid``, ``ad_tx_valid``
     - out
     - 1 each
     - ``clk``
     - egress valid, ``sys_valid`` delayed by five clocks
   * - ``ln_tx_frame``, ``ad_tx_frame``
     - out
     - 1 each
     - ``clk``
     - egress frame pulse, high on the egress valid cycle that carries row 0, column 0, t = 0
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``pclk``
     - APB3 PSEL, PENABLE, PWRITE
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - APB3 PADDR, byte address
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - APB3 PWDATA
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - APB3 PRDATA
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - APB3 PREADY
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - APB3 PSLVERR
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     -
     - scan chain inputs, chains 0 to 10 in ``clk``, chain 11 in ``pclk``
   * - ``scan_out``
     - out
     - 12
     -
     - scan chain outputs, low until the chains are stitched in the layout

Byte lane 0 of a 32-bit bus is bits 31:24 and byte lane 3 is bits 7:0. Lane ``l`` is
``4*p + b`` for port ``p`` (0 east line, 1 west line, 2 add/drop) and byte lane ``b``.

Ingress and egress
------------------

Ingress bytes are sampled on every ``clk`` edge at which ``sys_valid`` is high. ``sys_frame`` is
sampled only together with ``sys_valid``. The block counts valid cycles from the last
``sys_frame``: ``t`` runs from 0 to 11, then the group number advances, and 810 groups make a
frame. Until the first ``sys_frame`` after a core reset the block is not aligned: no pointer is
interpreted, no commit is taken and every egress slot sends path AIS. Once aligned, the block
keeps counting when a ``sys_frame`` is missing: the counters wrap after 9,720 valid cycles as if it
had come, and the egress frame pulse follows. A ``sys_frame`` at any other valid cycle restarts
the count at row 0, column 0, t = 0. When it cuts a group short, each egress lane carries, in the
12 egress valid cycles before the next egress frame pulse, bytes that its own slots select from
the last whole ingress group, in an order that is not defined. When that group is egress group 270
or 271 of the first egress frame after a swap, these bytes carry the H1 or H2 insertion of their
slots (section Commit).

Egress slot ``s = 12*l + t`` of egress group ``g`` carries the byte of ingress slot
``map[s]`` of ingress group ``g``, where ``map`` is the active connection page. Codes 144 to 255
send path AIS (0xFF). Egress slot ``t`` of group ``g`` leaves on lane ``l`` five clocks after
ingress slot ``t`` of group ``g + 1`` entered, so with the regular cadence it leaves 26 clocks
after ingress slot ``t`` of group ``g``. The delay is the same for every connection.
``ln_tx_valid`` and ``ad_tx_valid`` are ``sys_valid`` delayed by five clocks, and ``ln_tx_frame``
and ``ad_tx_frame`` are high on the egress valid cycle that carries slot 0 of egress group 0, once
the block is aligned. In clocks where the egress valid is low the egress data hold their last
value.

Multicast is free: any number of egress slots may name the same ingress slot.

The only change that the block makes to a switched byte is the H1 and H2 insertion that follows a
commit (section Commit), and path AIS for codes 144 to 255.

Register map
------------

All registers are 32 bits wide and word aligned. An access to an address that is not listed, a
write to a read-only register or an access that is refused for a reason given below completes
with ``apb_slverr`` high, ``apb_rdata`` zero and no effect. Unused bits read as zero and are
ignored on write. Reset values apply after a core reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5843_0103
     - [31:16] block identifier 0x5843, [15:0] register set version: 0x0103 in release 1.3,
       0x0102 in release 1.2, 0x0100 in releases 1.0 and 1.1. A metal-only release changes the
       version field
   * - 0x004
     - ``CONFIG``
     - RO
     - SESSIONS
     - [7:0] number of regrooming sessions
   * - 0x008
     - ``COMMIT``
     - RW
     - 0
     - write: [0] = 1 requests a commit. Read: [0] pending, [1] active page,
       [15:8] generator walks that have seen the request and left it pending (saturates
       at 255, and keeps its value after the commit is taken until the next request)
   * - 0x00C
     - ``COMMIT_TIMEOUT``
     - RW
     - 16
     - [7:0] commit timeout in frames
   * - 0x010
     - ``STATUS``
     - RW1C / RO
     - 0
     - [0] commit taken, sticky, write 1 to clear. [1] commit taken at the timeout with a
       changed slot left behind, sticky, write 1 to clear. [2] a session became ready, sticky, write
       1 to clear. [3] RO every armed session ready, with at least one armed.
       [8] RO aligned to ``sys_frame``. [9] RO reset sweep finished, which rises when the state
       sweep, 256 clocks from the core leaving reset, has ended. [10] RO interpreter warm
       (four walks done)
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] interrupt on commit taken, [1] interrupt on timeout, [2] interrupt on a session
       becoming ready
   * - 0x018
     - ``LAST_COMMIT``
     - RO
     - 0
     - [7:0] sessions moved by the last taken commit, [15:8] egress slots whose source changed,
       [23:16] egress slots that carried an NDF
   * - 0x100 + 4n
     - ``SESSION[n]``
     - RW
     - 0
     - write: [7:0] egress slot, [8] arm (1) or disarm (0). Read: [7:0] egress slot, [8] armed,
       [9] ready, [11:10] counted frames, [12] moved by the last taken commit, [13] copies
       valid, [23:16] copy A, [31:24] copy B. ``n`` runs from 0 to SESSIONS - 1
   * - 0x400 + 4s
     - ``MAP_STANDBY[s]``
     - RW
     - 255
     - [7:0] source code of egress slot ``s`` (0 to 143) in the standby page
   * - 0x800 + 4s
     - ``MAP_ACTIVE[s]``
     - RO
     - 255
     - [7:0] source code of egress slot ``s`` in the active page
   * - 0xC00 + 4s
     - ``POINTER[s]``
     - RO
     - 0x2
     - interpreter state of ingress slot ``s``: [1:0] state (0 NORM, 1 AIS, 2 LOP),
       [11:2] active pointer, [13:12] frames since the last pointer event (saturates at 3)

``apb_irq`` is high while ``STATUS[2:0] & IRQ_ENABLE[2:0]`` is not zero. That level is
registered in ``clk`` and passed through a two-stage synchronizer into ``pclk``. A change of
``STATUS`` or ``IRQ_ENABLE`` at a ``clk`` edge reaches the interrupt register at the next ``clk``
edge, and ``apb_irq`` follows at the second rising ``pclk`` edge after that register edge, 27 to
48 ns after the change. If the first synchronizer stage resolves late, ``apb_irq`` follows one
``pclk`` edge later. When a sticky ``STATUS`` bit is set and cleared in the same clock, it stays
set.

A write of 1 that clears a sticky bit one or two clocks after the event that set it leaves the
interrupt level high for only those one or two clocks, if no other enabled bit is set. That is
shorter than a ``pclk`` period, so ``apb_irq`` then either stays low or is high for exactly one
``pclk`` cycle, from the second rising ``pclk`` edge after the interrupt register rose. It is high
only if a rising ``pclk`` edge falls within the clocks in which the register is high. Either way
``STATUS`` reads the bit as 0 afterwards, so software may see neither an interrupt nor a status
bit for that event. This holds for bits 0, 1 and 2 alike.

``STATUS[2]`` is set in the clock in which an armed session becomes ready, that is, in which its
``SESSION[n][9]`` goes from 0 to 1. The sessions evaluate their counts once a frame, on ingress
group 270, t = 0. ``SESSION[n][9]`` and ``STATUS[2]`` change at the second rising ``clk`` edge
after the edge that samples that valid cycle at the pins, so a ready event with
``IRQ_ENABLE[2]`` set raises ``apb_irq`` at the second rising ``pclk`` edge after the third
``clk`` edge from that sample. Every clock with a ready event sets ``STATUS[2]``, whether one
session or several become ready in it, and a bit that is set stays set until it is cleared. A
session that becomes ready again, after a re-arm or after its count returned to zero, sets it
again. A disarm, a commit and a reset never set it. ``STATUS[3]`` is high while at least one session is armed and every
armed session reads ``SESSION[n][9]`` = 1, and low with no session armed. A ready session's slot
can still be held back by the eligibility rules of section Commit. Writes to ``STATUS[3]`` and to
bits 8 to 10 are ignored.

A ``STATUS`` read returns the bits as they are before the edge of the clock in which the core takes
the read, so an event in that clock is seen by the next read. Software cannot tell in which clock
the core takes a transfer, so an event during a transfer may or may not be seen by a read or
cleared by a write, and the order is free.

``LAST_COMMIT[15:8]`` counts the egress slots whose entry changed at the last taken commit,
including those changed to 255 because their new source was in LOP. ``LAST_COMMIT[7:0]`` counts
the moved slots that an armed session named, so two sessions on one slot count once.
``STATUS[9]`` is high when both the map sweep and the state sweep have finished.

A ``SESSION[n]`` write with bit 8 clear disarms the session whatever the slot field holds. It
loads the slot field and clears the count, and it keeps the copies and the moved bit. The moved
bit changes only when a commit is taken: it becomes 1 if the session was armed and its slot moved,
and 0 otherwise.

APB transfers
-------------

Every register lives in the core clock domain. An APB transfer is passed to the core by a
return-to-zero request and acknowledge handshake, and ``apb_ready`` rises when the acknowledge
returns. A transfer takes about ten ``pclk`` cycles. Software sees ordinary APB3 transfers with
wait states, and transfers complete in the order they were issued.

Accesses to ``MAP_STANDBY`` and ``MAP_ACTIVE``, and ``SESSION`` writes that arm a session, need the
map RAMs, which the crossbar reads in every valid cycle. They use an idle cycle (one in which ``sys_valid`` was low at
the input register). If no idle cycle comes within 1024 clocks of the core taking the request, the access completes
with ``apb_slverr`` and no effect. ``POINTER`` reads wait for the interpreter and generator walks, up to about 1,250 clocks.

Map accesses also wait while the map sweep runs and while the standby page is being copied
after a commit. Neither takes more than 200 clocks with the regular cadence.

Refused accesses (``apb_slverr``, no effect):

- a write to ``MAP_STANDBY`` or ``SESSION`` while a commit is pending;
- a write to ``COMMIT`` with bit 0 set while a commit is pending;
- a ``SESSION[n]`` write that arms slot 144 or higher;
- any access that reaches the core while the core is in reset.

Commit
------

Software writes the standby page, arms sessions for the moves that must be hitless, and writes
``COMMIT[0] = 1``. The standby page then stays locked until the commit is taken. Once per frame,
after the H2 group, the interpreter walks the 144 ingress slots and then the generator walks the
144 egress slots. The first generator walk that starts after the request decides for the next
frame boundary:

- the commit is taken when the interpreter has completed four walks since the core reset, and
  every changed egress slot is eligible, or, with the interpreter warm, at the walk that finds
  ``COMMIT[15:8]`` equal to ``COMMIT_TIMEOUT`` or above it. The deciding pass compares
  ``COMMIT[15:8]`` with ``COMMIT_TIMEOUT`` when it ends;
- a changed egress slot (standby entry differs from the active one) is eligible when its new code
  is 144 or higher, or when its new source, its old source (if below 144) and the egress slot
  itself have had no pointer event in the last three frames, and, if an armed session names the
  slot, that session is ready.

When the commit is taken at the timeout, every changed slot that is not eligible keeps its
current source: the page that the swap makes active holds its active entry. A changed slot whose
new source is in LOP gets code 255, so it carries path AIS. The standby page itself holds the
entries as software wrote them until the swap, and ``MAP_STANDBY`` reads return them. The page
swap takes effect at egress slot 0 of egress group 0 of the next frame, for all lanes in that one
valid cycle. The standby page is then loaded with a copy of the new active page, so software
writes only the changes for the next commit. All sessions are disarmed.

A walk that is stopped by an early ``sys_frame`` (specification, section Pointer interpreter)
takes no commit and leaves the standby page as software wrote it. When a walk runs on into the new
frame and takes the commit, the new frame's own walk decides again for the same boundary, and its
decision replaces the earlier one. If that walk is stopped in its writing pass, no commit is
carried out at that boundary and the request stays pending for the next walk. If it is stopped
earlier, the earlier decision stands.

The page swap is made at the ``clk`` edge after the one that samples ingress slot 11 of group 0.
``COMMIT[1]`` and ``MAP_ACTIVE`` show the new page from that edge, ``COMMIT[0]`` and
``LAST_COMMIT`` change at the next edge, and ``STATUS[0]``, ``STATUS[1]`` and the disarm of the
sessions at the edge after that.

H1 and H2 of a moved egress slot, in the first egress frame after the swap:

.. list-table::
   :header-rows: 1

   * - New source
     - Egress H1 and H2 in that frame
   * - NORM, pointer equal to the old source's NORM pointer
     - passed through unchanged
   * - NORM, any other case
     - NDF enabled (H1 = 1001 00 P[9:8], H2 = P[7:0]) with the new source's pointer P as
       interpreted in the frame before the swap
   * - AIS
     - passed through unchanged (all ones)
   * - LOP
     - code 255 is committed instead, so the whole slot is path AIS
   * - code 144 to 255
     - path AIS

The insertion follows egress groups 270 and 271 of that frame as they leave, so a ``sys_frame``
at t = 0 of ingress group 271 or 272 does not remove it. In every other frame H1 and H2 pass
through unchanged. Where the new source makes a pointer
justification in the NDF frame itself, the egress carries the NDF with the pointer prepared a frame
earlier, so the downstream interpreter is one byte off for that frame. From the next frame the
source's own H1 and H2 pass through, and the downstream accepts the justified pointer after three
equal frames. No second NDF is sent, because an NDF within three frames of a justification is not
allowed. A move between equal pointers, which is what every session moves, carries no NDF, so a
justification in that frame passes through and no byte is errored.

Regrooming sessions
-------------------

A session names one egress slot. Arming it reads copy A (the active entry) and copy B (the
standby entry) and clears its count. Copies are valid when they differ and both are below 144,
and a session with invalid copies counts no frames, so it is never ready. A standby write to the slot of an armed session
loads the new entry into copy B and clears the count. A disarmed session counts no frames, so its
count stays at zero until it is armed again, and a taken commit clears every count in the clock in
which it disarms the sessions and sets ``STATUS[0]``.

Each frame the session takes the state and pointer of both copies from the interpreter walk, and
captures the J1 byte of each copy from the ingress lanes at the position given by the pointer it
last took. The pointer used for each capture is kept. After an arm or a reload of copy B, a frame
counts only when both its walk and its J1 captures came after that write. At ingress group 270 of each frame the
session counts the frame when both copies are in NORM with equal pointers, both J1 bytes were
captured with the pointers taken in the last walk, and the two J1 bytes are equal. Otherwise the
count returns to zero. The session is ready after three counted frames in a row. Because a
capture with the last known pointer counts once the walk confirms that pointer, a path whose J1
passes before the walk reaches its slot (pointers below about 20) becomes ready like any other.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Seen at the ports and registers
   * - ``rst_n`` low
     - Egress data are zero and egress valid and frame are low at once, until reset ends. Every core register returns to its reset value. An APB transfer in progress
       completes with ``apb_slverr``; if its write had already reached the core, the reset undoes it
       (the map is swept). New transfers complete with ``apb_slverr`` while the core is in reset.
       ``STATUS`` and ``IRQ_ENABLE`` clear, so ``apb_irq`` falls two ``pclk`` edges later.
   * - ``rst_n`` rises
     - The core leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises, and
       samples ``sys_valid`` and the ingress lanes from the third edge on. Egress valid follows
       ``sys_valid`` again after five clocks, with path AIS on every slot. The
       reset sweep writes code 255 into both pages and clears the pointer state. A transfer that
       starts in the first ``pclk`` cycles after the release either completes with
       ``apb_slverr`` and no effect or completes normally (the order is free, because the release
       reaches ``pclk`` through a synchronizer). A transfer whose request is raised after the
       release has reached ``pclk`` completes normally, even if its setup phase began during the
       reset. Map accesses wait until the sweep ends.
   * - ``presetn`` low
     - ``apb_ready``, ``apb_slverr`` and ``apb_irq`` are low. The core keeps switching with its
       current pages, and a pending commit, armed sessions, ``STATUS``, ``IRQ_ENABLE`` and the map
       stay as they are. ``apb_irq`` follows them again at the fourth ``pclk`` edge after the release, two edges for
       the reset synchronizer and two for the interrupt's. A write
       that the core had not started when ``presetn`` fell is not made. A write that it had
       started completes in the core. No write is made with a partly cleared address or data.
   * - ``presetn`` rises
     - The next transfer completes normally. A transfer in the first ``pclk`` cycle after the
       release is served.

Each reset is synchronized into the other clock domain and holds both sides of the crossing in
reset, so a transfer is never repeated after either reset ends. While ``test_mode`` is high the
reset synchronizers pass ``rst_n`` and ``presetn`` straight through, so each domain enters and
leaves reset with its pin.
