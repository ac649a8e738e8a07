Integration notes
=================

These notes are for the chip team that places the ``xc`` block. The block is one flat hard macro
with its own power grid, clock trees and scan chains. Ports and registers are in the Hanau-XC
interface note; its function and budgets are in the Hanau-XC specification.

Views
-----

``make views`` writes the hand-off views from the final layout into ``build/xc/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``xc.gds``
     - merged with the kit's cells and the eight SRAMs
   * - abstract
     - ``xc.lef``
     - pins, obstructions on Metal1 to Metal5, supply pins on TopMetal1
   * - timing
     - ``xc_slow_1p08V_125C.lib``, ``xc_fast_1p32V_m40C.lib``
     - each written in a session with one corner loaded
   * - netlist
     - ``xc.v``
     - the final netlist with scan, clock trees and fill left out
   * - parasitics
     - ``xc_slow.spef``, ``xc_fast.spef``
     - from the final layout
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - the block's own, for a flat run at the chip level
   * - cell table
     - ``cell_table.csv``
     - memory and clock-gate cells of both kits with their instance paths

Floor and pins
--------------

- The block is a landscape rectangle of 1.5:1. The line ports are on the north edge over the
  store and crossbar, the add/drop ports on the south edge, and the APB, timing, scan, clock and
  reset pins on the west edge. The east edge has no pins, because the RAM column stands there.
- Signals use Metal1 to Metal5. The block's supply pins (``VDD``, ``VSS``) are TopMetal1 straps.
  TopMetal2 is left to the chip, which joins the block's straps from it.
- The tributary mappers that drive the add/drop lanes sit across the die, so the add/drop ports
  have 4.8 ns of the period outside the block and 2.3 ns inside. The line ports have 3.3 ns
  outside.

Clocks and resets
-----------------

- ``clk`` (136.08 MHz) and ``pclk`` (50 MHz) are asynchronous. Port budgets count from the mean
  arrival of the block's clock at its registers, and the block keeps its port registers near that
  mean, so the chip balances its own registers to the block's insertion delay, which the Liberty
  views give.
- ``rst_n`` and ``presetn`` assert asynchronously and are released inside the block. Either can
  be applied alone.
- The only crossings are inside the block.

Test
----

Scan has 12 chains: 0 to 10 in ``clk``, 11 in ``pclk``. In shift mode ``scan_en`` and ``test_mode``
are high and both clocks run at 40 ns. The scan budgets are 10 ns each way in shift mode. With
``test_mode`` high the reset pins reach every register of their domain directly.

Power
-----

The requirement bounds static IR drop at 3% on each rail for the block. At the chip level the
drop of the chip's grid down to the block's TopMetal1 straps adds to the block's own, so the chip
must share out its limit between the two levels. The block's own figure, fed on its TopMetal1
straps, is in the README's table.
