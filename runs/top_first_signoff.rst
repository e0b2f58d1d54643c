=================
Top first sign-off
=================

Run R5 took ``mrx_top`` from the RTL at the freeze (commit 673cff6) through
synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO, fill
and GDS with the tile's views of run R4 (``make top-gds``, 8 threads), and
ran the whole sign-off once (``signoff run signoff/mrx_top.toml``). The
verdict is **SIGNOFF FAIL**: 20 checks pass, and the misses below now stand
in ``signoff/pending``.

.. image:: top_routed.png
   :width: 400

The flow's own timing of the routed top, with the tiles' Liberty models, met
setup (+3.2 ps at SS) and hold (+5.0 ps at FF). Sign-off, with its own
extraction and the port budgets from the mean clock arrival, found:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - hold -72.5 ps at FF on 2,082 endpoints; setup -8.8 ps at SS on 2
     - the bank_mcast inputs reach the bank port registers with no hold
       repair against their minimum input delay, and the east region's reset
       register drives the multicast context register across the region
   * - clocks
     - port registers up to 52 ps from the mean arrival (limit 47 ps)
     - the east region's port registers sit on the far end of the trunk
   * - electrical
     - 1,076 pins over 320 ps of slew, worst 887 ps
     - the tiles' mcast_out pins drive the cluster port registers across the
       array through unbuffered wires
   * - routing, lvs, parasitics
     - 39 rule markers, 168 shorts, 16 nets without parasitics
     - the router's last markers at the tiles' top-face pins and in the
       regions
   * - drc
     - 377 markers, 331 of them M6.W.2
     - the regions' M6 supply rails are drawn wider than 640 nm
   * - equiv, rtl
     - 32 tile scan_in pins differ
     - scan stitching rewires the column-0 tiles' scan inputs, which the
       configuration does not yet declare as inserted
   * - crossings
     - 258 crossings without an entry
     - the entries for the handshake, holding registers, read data and
       reset indication were written after this run
   * - power, ir
     - did not run
     - the extracted parasitics name a scan-out buffer net that the final
       layout lacks

The flow's own figures of the routed top: 20,840 cells, 3,238 um2 of cells,
hold buffers 11.8% of cell area (limit 8%), SLVT 3.8%, top clock mean 401.7
ps at SS with the tile pins at 308 to 336 ps, and 28,651 markers left by the
detailed route before its repair passes.

What was not run: a second sign-off with ``--record``, and the own checks
across the hierarchy on this layout (flat timing, the Liberty comparison,
skew and insertion over the flat array), whose first runs used the placed
top.
