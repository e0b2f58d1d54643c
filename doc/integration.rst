=================
Integration notes
=================

Mirfak-MRX is delivered as one hard macro, ``mrx_top``, placed with the
clusters on its west side and the shared-buffer banks on its east side. These
notes give what chip integration needs to place, connect, power and time it.
The Mirfak-MRX interface document gives the ports' behaviour.

Outline and pins
================

The macro is about 390 by 345 um (the floorplan sets the exact figure). Its
signal pins are on M7 and lower layers along the west and east edges, and
nothing of the macro's own routing lies above M7 apart from its power mesh on
M8 and M9.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``clu_*`` (2,112 pins), ``ring_*``, ``ring_node_id``, ``nclk``,
       ``nrst_n``, ``rclk``, ``rrst_n``, ``scan_en``, ``scan_in``
   * - east
     - ``bank_*`` (2,112 pins), ``scan_out``

Lane i's pins lie at the height of row i/4 of the array (row 0 at the south),
in lane order, so the wiring to cluster i and bank i needs no crossing.

Clocks and resets
=================

``nclk`` enters at mid height on the west edge and must come from the chip's
NPU clock at 1,067 MHz, locked to the LPDDR5X-8533 command clock. The macro's
port budgets count from the mean clock arrival at its registers (interface
budgets of 470 ps on the cluster ports and 375 ps on the bank ports, input and
output), so the chip's tree must deliver ``nclk`` to the pin early by the
macro's insertion delay, which the macro's timing views state. ``rclk`` runs
at 250 MHz and is asynchronous to ``nclk``; the ring ports have 1.8 ns
budgets. ``ring_node_id`` is a static strap.

``nrst_n`` and ``rrst_n`` are asynchronous, active low, and may come from any
source. Each is synchronized inside the macro. Both must be held high during
scan shift.

Test
====

33 scan chains: chains 0 to 31 on ``nclk`` and chain 32 on ``rclk``, with
inputs on the west edge and outputs on the east edge. Shift runs at 100 MHz
with ``scan_en`` high. ``scan_en`` must be low in functional operation.

Power
=====

``VDD`` and ``VSS`` are fed on M9 from the chip's bumps. The macro's own
analysis assumes a bump on each rail every 50 um in both directions, VDD at
x = 25 + 50i and y = 25 + 50j um and VSS 25 um higher (i from 0 to 6, j from
0 to 5), each a pad of 16 um that lands on every M9 strap of its rail under
it. It holds the macro to 2% static drop, with 1% inside each tile, at the
workload's power. The chip's share of the 3% budget above the macro is not
included.

Views
=====

.. list-table::
   :header-rows: 1

   * - View
     - Level
   * - GDS
     - ``mrx_top`` (with the tile merged) and ``mrx_tile``
   * - LEF abstract
     - ``mrx_top`` and ``mrx_tile``
   * - Liberty at SS, TT and FF
     - ``mrx_tile`` (the top's views follow its sign-off)
   * - Verilog netlist
     - ``mrx_top`` and ``mrx_tile``
   * - SPEF
     - ``mrx_top`` and ``mrx_tile``, at each corner
   * - SDC
     - per level and mode (func, shift)

The views are built by ``make views`` from a clean checkout. Until the block
is signed off, the README says which views exist and what is still open.
