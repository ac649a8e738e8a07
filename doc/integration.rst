Integration notes
=================

These notes are for the chip team that places the ``xc`` block. The block is one flat hard macro
with its own power grid, clock trees and scan chains. Ports and registers are in the Hanau-XC
interface note, and its function and budgets are in the Hanau-XC specification. Figures are those
of release 1.2, from its recorded sign-off run (run 028), unless a line says otherwise. Release 1.2
is an ECO on release 1.1's layout, so its outline, pins, supply, clock tree and placement are
release 1.1's (run 026), with 66 cells added in free sites.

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
- Power at the workload run is 25.8 mW at the typical corner (clock network 5.0 mW, RAMs 4.5 mW).
  Release 1.0 took 44.0 mW. Most registers load only a few times a frame behind clock gates, so
  the power follows the traffic and a commit's walks more than release 1.0's did.
- The requirements bound the static IR drop at 3% on each rail. The block's own drop is 0.87 mV
  (0.07%) with every TopMetal1 strap held at the supply. The chip's drop down to the straps adds to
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
     - 1.794 ns
     - 0.735 ns
   * - ``pclk``
     - 50 MHz (20 ns)
     - 0.617 ns
     - 0.266 ns

- The arrival is the mean insertion delay from the clock pin to the block's registers. The clock
  skew over all registers of ``clk`` is 0.334 ns, and the port registers lie within 0.129 ns of
  the mean. Release 1.0's arrivals were 2.375 and 0.965 ns, so a chip that balanced to release
  1.0's views must balance again to these.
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
   * - 0, 5, 7, 9
     - ``clk``
     - 510
   * - 1, 2, 3, 4, 6, 8, 10
     - ``clk``
     - 511
   * - 11
     - ``pclk``
     - 68

Views
-----

``make eco-views`` writes release 1.2's hand-off views from the ECO's final layout into
``build/xc-eco/views/`` (``make views`` writes release 1.1's into ``build/xc/views/``), and
``make eco-project-checks`` holds them to each other and to the sign-off run of the same layout.
Release 1.2's LEF equals release 1.1's but for the antenna figures of ``scan_en``, whose net
gained the new flops' scan-enable pins (area ratio 144.8 on Metal4, 195.6 on Metal5 before). The
Liberty views have the same pins and arcs, and some values moved slightly with the extraction of
the rerouted nets.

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
     - functional mode, each written with one corner loaded. Arcs count from the clock pins and
       carry no on-chip variation, so the chip applies its own derate.
   * - timing, scan shift
     - ``xc_shift_slow_1p08V_125C.lib``, ``xc_shift_fast_1p32V_m40C.lib``
     - shift mode, for the chip's timing of the scan chains through the block, written in the
       same way. ``test_mode`` is held high, and ``scan_en`` is left free so that it has setup
       and hold against ``clk`` and ``pclk`` for the change between shift and capture.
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
