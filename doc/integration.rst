Integration notes
=================

These notes are for the chip team that places the ``xc`` block. The block is one flat hard macro
with its own power grid, clock trees and scan chains. Ports and registers are in the Hanau-XC
interface note, and its function and budgets are in the Hanau-XC specification. Figures are those
of the ``xc`` layout of commit ``3305c8a``, from its recorded sign-off run (run 037), unless a
line says otherwise. It is a new layout of release 1.3's function with the mends of review rows
N5 and N7, at release 1.1's outline and pins, with spare cells for later changes in metal only (section
Spare cells and metal-only changes).

Outline and placement
---------------------

- The die is 1847.28 x 1220.94 um (2.255 mm2) with its origin at the lower left corner. The core
  starts at (10.08, 11.34) um and is 1797.12 x 1198.26 um.
- The line ports are on the north edge over the store and crossbar, the add/drop ports on the
  south edge, and the APB, timing, scan, clock and reset pins on the west edge. The east edge has
  no pins, because the RAM column stands there. North and south pins are on Metal2, west pins on
  Metal3.
- The block may be placed as drawn (N), mirrored (FN, FS) or turned by 180 degrees (S). A turn by
  90 degrees would lay the block's TopMetal1 straps parallel to the chip's TopMetal2 and must not
  be used. Mirroring moves the pin edges with it, so the chip's floorplan must follow.
- Chip cells must keep 10 um from the block's edges, which leaves room for the pins' access and
  the chip's own buffers at them.
- The block carries standard-cell filler but no metal or Activ fill, so the kit's density rules
  fail on it alone (Metal2 13%, Metal4 16% and TopMetal1 6% of the block, against minimums of 35%
  and 25%; run 027). The chip's fill over the merged layout must bring every layer to its limit
  inside the block's outline too.
- The block uses Metal1 to Metal5 for its signals, and its LEF blocks those layers over the whole
  die. TopMetal1 over the block holds the supply straps, so the chip places a routing blockage on
  TopMetal1 over the block and uses it only for the vias down to the straps. TopMetal2 is left to
  the chip.

Supply
------

- The supply pins are 24 ``VDD`` and 24 ``VSS`` straps on TopMetal1, 2.2 um wide, running north
  to south from y = 11.1 um to y = 1210.2 um. ``VDD`` straps are centred at x = 61.48 + 75.6 k um
  and ``VSS`` straps at x = 23.68 + 75.6 k um, for k = 0 to 23.
- The chip's TopMetal2 grid must cross every strap and join it with vias along its length. The
  block's RAMs are fed through Metal5 straps of a macro grid under these straps.
- Power at the workload run is 27.0 mW at the typical corner (clock network 5.8 mW, RAMs 4.5 mW).
  Release 1.0 took 44.0 mW. Most registers load only a few times a frame behind clock gates, so
  the power follows the traffic and a commit's walks more than release 1.0's did.
- The requirements bound the static IR drop at 3% on each rail. The block's own drop is 1.22 mV
  (0.10%) with every TopMetal1 strap held at the supply. The chip's drop down to the straps adds to
  it, so the chip keeps its own grid's share under the remaining 2.9%.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Mean arrival, slow (1.08 V, 125 C)
     - Mean arrival, fast (1.32 V, -40 C)
   * - ``clk``
     - 136.08 MHz (7.3486 ns)
     - 1.778 ns
     - 0.735 ns
   * - ``pclk``
     - 50 MHz (20 ns)
     - 0.661 ns
     - 0.282 ns

- The arrival is the mean insertion delay from the clock pin to the block's registers. Sign-off
  gives the clock skew over all registers of ``clk`` as 0.345 ns, and the port registers lie
  within 0.122 ns of the mean. The RAMs are clocked 0.17 to 0.29 ns before the mean at the fast
  corner, as the flow's report after the tree gives it (specification, section Clock tree). Release 1.5's arrivals were 1.894 and 0.764 ns for ``clk`` and
  0.451 and 0.190 ns for ``pclk``, so a chip that balanced to earlier views must balance again to
  these.
- Port budgets count from the mean arrival, not from the clock pin. The line ports have 3.3 ns
  outside the block, the add/drop ports 4.8 ns, ``sys_frame`` and ``sys_valid`` 3.7 ns, and the
  APB 8 ns of ``pclk``. The chip balances its registers at these ports to the block's mean
  arrival, which is the insertion delay that the Liberty views give.
- ``clk`` and ``pclk`` are asynchronous, and every crossing between them is inside the block.

Resets, modes and test
----------------------

- ``rst_n`` and ``presetn`` assert asynchronously and are released inside the block through a
  synchronizer in each clock domain. Either can be applied alone.
- Functional mode holds ``scan_en`` and ``test_mode`` low. In shift mode both are high, both
  clocks run at 25 MHz (40 ns), and the scan budgets are 10 ns each way. With ``test_mode`` high
  the reset pins reach every register of their domain directly.
- Scan has 12 chains, from ``scan_in[i]`` to ``scan_out[i]``. The order within a chain follows
  placement and then the clock tree's leaves, and is given by the scan data connections in the
  netlist. In shift mode ``scan_en`` opens all 200 clock gates.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0, 2, 4, 6, 8
     - ``clk``
     - 515
   * - 1, 3, 5, 7, 9, 10
     - ``clk``
     - 516
   * - 11
     - ``pclk``
     - 70

Views
-----

``make views`` writes the ``xc`` layout's hand-off views from the final layout into
``build/xc/views/``, and ``make check-views`` holds them to each other and to the sign-off run of
the same layout. The LEF has release 1.1's outline and pins. Liberty views now come for the shift
mode too.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How to read it
   * - layout
     - ``xc.gds``
     - merged with the kit's cells and the eight RAMs, top cell ``xc``
   * - abstract
     - ``xc.lef``
     - size equal to the die, signal pins with their antenna figures, obstructions on Metal1 to
       Metal5, supply pins on TopMetal1
   * - timing, functional
     - ``xc_slow_1p08V_125C.lib``, ``xc_fast_1p32V_m40C.lib``
     - functional mode, each written with one corner loaded. Arcs count from the clock pins. The
       views are written from the sign-off constraints with their 5% derate, which the timer
       applies to the inputs' setup and hold arcs and to the pulse-width and period limits, but
       not to the clock-to-output arcs or the clock tree paths (run 031). The chip's own
       cell-delay derate therefore belongs on the block's delay arcs; a derate on check arcs
       would count the block's twice.
   * - timing, scan shift
     - ``xc_shift_slow_1p08V_125C.lib``, ``xc_shift_fast_1p32V_m40C.lib``
     - shift mode, for the chip's timing of the scan chains through the block, written in the
       same way. ``test_mode`` is held high, and ``scan_en`` is left free so that it has setup
       and hold against ``clk`` and ``pclk`` for the change between shift and capture.
       ``scan_en`` drives one buffer at its pin, the root of the scan-enable tree, so its pin
       capacitance is that buffer's input and a short wire (0.010 pF in the views). With no
       input delay at the pin, the views give ``scan_en`` a negative hold slack against ``clk``,
       so it must reach the pin after ``clk`` reaches its own by the margin that the fast shift
       view states (0.112 ns on release 1.5's layout; this layout's figure was not read into
       these notes).
   * - netlist
     - ``xc.v``
     - the final netlist with the kit's cells, the RAMs, scan and clock trees, without fill
   * - parasitics
     - ``xc_slow.spef``, ``xc_fast.spef``
     - extracted once from the final layout, each corner with its own capacitance unit
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - self-contained, for a flat run with the netlist and SPEF. Each names the register nearest
       the mean arrival as the reference of every port budget and states the arrival at each corner.
   * - cell table
     - ``cell_table.csv``
     - memory and clock-gate cells of both kits with their instance paths

In the Liberty views ``rst_n`` and ``presetn`` have recovery arcs and no hold, ``test_mode`` has
no arcs, ``scan_en`` has arcs in the shift views only, and ``apb_wdata[31:9]`` is not read. The
check compares the arcs with sign-off's port paths within 10% of the mean arrival plus 0.05 ns,
and the flat run with the netlist, SPEF and chip SDCs with sign-off's slacks within 2% of the
period.

Input pin loads
---------------

A Liberty view gives each input pin one capacitance, the input of the first cell behind the pin
together with the block's wire from the pin to that cell. The chip's timer drives it as a lumped
load, so it takes the chip driver's delay into the wire as longer than it is, and hold at the pin
comes out optimistic. On release 1.3's first layout ``scan_en`` carried 0.26 pF of such wire, and
its hold arcs were 0.12 ns optimistic (run 031). It now drives one buffer at its pin (0.010 pF).

Every other input pin that is read drives exactly one cell, its port buffer or the root of its
clock tree. The placer kept some of these cells far from their pins. In the xc layout 51 input
pins carry more than 0.015 pF, and the pins over 0.030 pF are listed below, with their first
cell's distance from the pin (x plus y, to the cell's centre). The figures are the same in both
modes.
``signoff/xc_pin_capacitance.csv`` holds the figures of all 163 input pins, and the views check
holds each pin of the xc layout to its figure there plus 0.0005 pF, so a rebuild whose port wire
grows fails it.

For each pin in the table the chip must time its own driver into the block's port wire, not into
the lumped load of the view. The port nets are in ``xc_slow.spef`` and ``xc_fast.spef``, so a flat
run with the netlist gives the driver's real delay. Otherwise the chip must take the difference
off its hold slack at the pin. It was 0.116 ns for a ``sg13g2_buf_4`` into 0.26 pF at the slow
corner. At ``clk`` and ``pclk`` the same difference moves the block's clock arrival against the
chip's.

.. list-table::
   :header-rows: 1

   * - Pin
     - Slow (pF)
     - Fast (pF)
     - First cell
     - Distance from the pin (um)
   * - ``sys_frame``
     - 0.1219
     - 0.0970
     - ``sg13g2_buf_4``
     - 785
   * - ``scan_in[8]``
     - 0.0665
     - 0.0531
     - ``sg13g2_buf_2``
     - 370
   * - ``pclk``
     - 0.0591
     - 0.0523
     - ``sg13g2_buf_16``
     - 415
   * - ``scan_in[11]``
     - 0.0587
     - 0.0470
     - ``sg13g2_buf_2``
     - 573
   * - ``clk``
     - 0.0510
     - 0.0430
     - ``sg13g2_buf_8``
     - 414
   * - ``scan_in[9]``
     - 0.0462
     - 0.0372
     - ``sg13g2_buf_2``
     - 387
   * - ``scan_in[10]``
     - 0.0445
     - 0.0359
     - ``sg13g2_buf_2``
     - 431
   * - ``apb_wdata[8]``
     - 0.0372
     - 0.0305
     - ``sg13g2_buf_4``
     - 274
   * - ``apb_wdata[0]``
     - 0.0360
     - 0.0295
     - ``sg13g2_buf_4``
     - 195
   * - ``scan_in[6]``
     - 0.0345
     - 0.0280
     - ``sg13g2_buf_2``
     - 330
   * - ``apb_wdata[2]``
     - 0.0323
     - 0.0266
     - ``sg13g2_buf_4``
     - 253
   * - ``scan_in[7]``
     - 0.0315
     - 0.0256
     - ``sg13g2_buf_2``
     - 289

The compact derivative (``xc_compact``) places the one cell of every input pin at the pin. Its
views are held to 0.015 pF at every input pin and 0.030 pF at the clock pins, which allows the
cell (``sg13g2_buf_4``, 0.004 pF at fast, or ``sg13g2_buf_16`` at a clock pin, 0.019 pF) and
0.011 pF of wire. Release 1.3's port nets reach that at 55 to 110 um from their pins.

Spare cells and metal-only changes
----------------------------------

The ``xc`` layout carries 1,429 spare cells (15,148 um2, 1.96% of the standard-cell
area) in 64 fixed clusters, so that a later change can be made in metal and vias only. Every
spare cell is named ``spare_CLUSTER_KIND_N``. Gate inputs and flop data pins are tied low through the cluster's
``tielo`` cells, eight pins at most to a tie, and each cluster has a ``tiehi`` and an antenna
diode with open pins. Gate outputs are open. Spare flops are scan flops on the free clock tree
of their domain, with the register block's reset (the APB slave's for ``pclk``), in the scan
chains, and capture 0 in functional mode. Spare cells are never sized, moved or removed, and a
chip-level ECO must leave them so as well.

The ``ID`` register's version field (bits 15 to 0, 0x0103) comes from 16 buffers
``u_regs.g_version[N].u_bit``, each fed by a tie cell of its own, with a spare tie of the other
level (``spare_versionN_tiehi`` or ``_tielo``) beside it. A metal-only release changes a bit by
moving the buffer's input to that tie.

A metal-only change synthesizes the new RTL, derives the netlist change against the routed
netlist, maps each new gate onto the nearest free spare of its function and each new flop onto a
spare flop of its clock, cuts the used pins from their ties, and routes only the nets that gain
or lose a pin. The trial of release 1.2's change on a base of release 1.1's function is in run
030, and its rebuild on the flow of release 1.3's layout in run 031. It was not run with the flow
of release 1.5 or of the later layouts.

The clusters of the ``xc`` layout, as its spare stage wrote them (generated by
``scripts/spare_table.py`` from ``build/xc/spares.txt``):

.. list-table::
   :header-rows: 1

   * - Cluster
     - Type
     - Region
     - Centre (um)
     - Flops on
   * - ``regs0``
     - control
     - register block
     - 761, 452
     - ``clk``
   * - ``regs1``
     - control
     - register block
     - 899, 482
     - ``clk``
   * - ``map``
     - control
     - map control
     - 1326, 720
     - ``clk``
   * - ``timing``
     - control
     - timing
     - 999, 437
     - ``clk``
   * - ``apb``
     - control
     - apb
     - 528, 516
     - ``pclk``
   * - ``session00``
     - session
     - sessions
     - 831, 382
     - none
   * - ``session01``
     - session
     - sessions
     - 683, 397
     - none
   * - ``session02``
     - session
     - sessions
     - 769, 393
     - none
   * - ``session03``
     - session
     - sessions
     - 800, 378
     - none
   * - ``session04``
     - session
     - sessions
     - 889, 378
     - none
   * - ``session05``
     - session
     - sessions
     - 872, 389
     - none
   * - ``session06``
     - session
     - sessions
     - 960, 412
     - none
   * - ``session07``
     - session
     - sessions
     - 688, 416
     - none
   * - ``session08``
     - session
     - sessions
     - 708, 408
     - none
   * - ``session09``
     - session
     - sessions
     - 751, 408
     - none
   * - ``session10``
     - session
     - sessions
     - 858, 397
     - none
   * - ``session11``
     - session
     - sessions
     - 628, 465
     - none
   * - ``session12``
     - session
     - sessions
     - 886, 412
     - none
   * - ``session13``
     - session
     - sessions
     - 858, 374
     - none
   * - ``session14``
     - session
     - sessions
     - 729, 416
     - none
   * - ``session15``
     - session
     - sessions
     - 667, 408
     - none
   * - ``grid00``
     - grid
     - array
     - 160, 161
     - ``clk``
   * - ``grid01``
     - grid
     - array
     - 459, 161
     - ``clk``
   * - ``grid02``
     - grid
     - array
     - 759, 161
     - ``clk``
   * - ``grid03``
     - grid
     - ram column
     - 1058, 161
     - ``clk``
   * - ``grid04``
     - grid
     - ram column
     - 1358, 161
     - ``clk``
   * - ``grid05``
     - grid
     - ram column
     - 1657, 161
     - ``clk``
   * - ``grid06``
     - grid
     - array
     - 310, 459
     - ``clk``
   * - ``grid07``
     - grid
     - array
     - 609, 456
     - ``clk``
   * - ``grid08``
     - grid
     - ram column
     - 1208, 459
     - ``clk``
   * - ``grid09``
     - grid
     - ram column
     - 1508, 459
     - ``clk``
   * - ``grid10``
     - grid
     - ram column
     - 1788, 459
     - ``clk``
   * - ``grid11``
     - grid
     - array
     - 160, 762
     - ``clk``
   * - ``grid12``
     - grid
     - array
     - 459, 762
     - ``clk``
   * - ``grid13``
     - grid
     - array
     - 759, 762
     - ``clk``
   * - ``grid14``
     - grid
     - ram column
     - 1058, 762
     - ``clk``
   * - ``grid15``
     - grid
     - ram column
     - 1657, 762
     - ``clk``
   * - ``grid16``
     - grid
     - array
     - 310, 1060
     - ``clk``
   * - ``grid17``
     - grid
     - array
     - 609, 1060
     - ``clk``
   * - ``grid18``
     - grid
     - array
     - 909, 1060
     - ``clk``
   * - ``grid19``
     - grid
     - ram column
     - 1208, 1098
     - ``clk``
   * - ``grid20``
     - grid
     - ram column
     - 1508, 1098
     - ``clk``
   * - ``grid21``
     - grid
     - ram column
     - 1714, 1015
     - ``clk``
   * - ``grid22``
     - grid
     - array
     - 25, 508
     - ``clk``
   * - ``grid23``
     - grid
     - array
     - 101, 1109
     - ``clk``
   * - ``grid24``
     - grid
     - ram column
     - 1269, 943
     - ``clk``
   * - ``grid25``
     - grid
     - array
     - 911, 104
     - ``clk``
   * - ``grid26``
     - grid
     - array
     - 756, 1113
     - ``clk``
   * - ``grid27``
     - grid
     - array
     - 314, 112
     - ``clk``
   * - ``grid28``
     - grid
     - array
     - 26, 932
     - ``clk``
   * - ``grid29``
     - grid
     - array
     - 444, 1117
     - ``clk``
   * - ``grid30``
     - grid
     - array
     - 626, 108
     - ``clk``
   * - ``grid31``
     - grid
     - array
     - 982, 958
     - ``clk``
   * - ``grid32``
     - grid
     - ram column
     - 1036, 1200
     - ``clk``
   * - ``grid33``
     - grid
     - array
     - 398, 508
     - ``clk``
   * - ``grid34``
     - grid
     - array
     - 611, 784
     - ``clk``
   * - ``grid35``
     - grid
     - ram column
     - 1503, 667
     - ``clk``
   * - ``grid36``
     - grid
     - array
     - 312, 875
     - ``clk``
   * - ``grid37``
     - grid
     - ram column
     - 1209, 274
     - ``clk``
   * - ``grid38``
     - grid
     - array
     - 892, 285
     - ``clk``
   * - ``grid39``
     - grid
     - array
     - 25, 266
     - ``clk``
   * - ``grid40``
     - grid
     - array
     - 889, 573
     - ``pclk``
   * - ``grid41``
     - grid
     - array
     - 216, 569
     - ``pclk``
   * - ``grid42``
     - grid
     - array
     - 737, 380
     - ``pclk``

- grid: 1 flop, 2 nand2, 1 nand3, 1 nand4, 2 nor2, 1 nor3, 1 nor4, 1 a21o, 1 a22oi, 1 mux2, 2 inv, 2 buf, 1 antenna, with their tie cells
- control: 2 flop, 3 nand2, 2 nand3, 4 nand4, 3 nor2, 1 nor3, 1 nor4, 2 a21o, 4 a22oi, 2 mux2, 2 inv, 2 buf, 1 antenna, with their tie cells
- session: 2 nand2, 2 nand3, 1 nand4, 1 nor2, 1 a21o, 1 a22oi, 1 inv, 1 antenna, with their tie cells

Compact derivative
------------------

``xc_compact`` is the ``xc`` layout's netlist in a smaller outline, for a chip whose floorplan
gives the block at most 1,750,000 um2. Function, ``ID`` (0x0103), ports, clocks, modes, budgets
and views are the ``xc`` layout's, so both layouts read the same ``ID`` and take the same
software. Everything above holds for it except the figures in this section, which come from its
recorded sign-off run and its views (run 037). ``make compact-views`` writes the same set of views into
``build/xc_compact/views/``, and ``make compact-check-views`` holds them to its sign-off run.

- Outline. The die is 1620.72 x 1069.74 um (1,733,749 um2), origin at the lower left corner. The
  core starts at (10.08, 11.34) um and is 1570.56 x 1047.06 um. Pins are on the same edges and in
  the same order as release 1.3's, at places of their own, which the LEF gives. The east edge has
  no pins; the RAM column and the two state RAMs fill the core's east half.
- Placement rules are release 1.3's: any orientation but a turn by 90 degrees, 10 um clear of the
  edges, the chip's fill over the block, TopMetal1 blocked over it, TopMetal2 free.
- Supply. 21 ``VDD`` and 21 ``VSS`` straps on TopMetal1, 2.2 um wide, from y = 11.12 um to
  y = 1058.62 um, ``VDD`` centred at x = 61.48 + 75.6 k um and ``VSS`` at x = 23.68 + 75.6 k um,
  for k = 0 to 20. The chip's TopMetal2 grid crosses and joins every strap.
- Clock arrivals. The mean insertion from the clock pin to the registers is 1.692 ns (slow) and
  0.706 ns (fast) for ``clk``, and 0.584 and 0.247 ns for ``pclk``. A chip balanced to the ``xc``
  layout's arrivals (1.778 and 0.735 ns for ``clk``) must balance again to these. Port budgets
  count from the mean arrival as for the ``xc`` layout.
- Input pin loads. Every input that is read, the clocks included, drives one cell on a site at its
  pin: a port buffer, or a buf_8 root buffer at ``clk`` and ``pclk``. No input pin exceeds
  0.0130 pF in the views (``apb_enable``), and the views check holds each to 0.015 pF and the
  clock pins to 0.030 pF, so the lumped load of a view stands for the chip's driver delay and no
  port wire needs the treatment of release 1.3's pins above.
