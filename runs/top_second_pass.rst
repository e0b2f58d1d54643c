=================
Top second pass
=================

Runs R6 to R11 took ``mrx_top`` from the first sign-off's misses (run R5) to
the layout that run R11 signs off. They followed one cause at a time: the
clock trunk that the two timers read 118 ps apart, the tile abstract's edge
clearings, the grid's V6 cuts over the tiles' pin pairs, the hold cells on
the input ports, and the static drop. All ran on 4 to 8 threads from the same
tile (this session's rebuild of run R4's tile, which again passes its whole
sign-off with the same figures).

Clock spine (R6)
================

Sign-off timed the 315 um trunk wire in the middle channel at 260 ps at FF,
the layout tool at 142 ps, with the same parasitics (85 fF, 3.96 kohm in both
extractions), so the east registers came about 100 ps late in sign-off. No
cell may stand in the channel, so the clock now goes round the array: a spine
of repeaters down the west region and along the south margin to a centre
buffer, which feeds two mirrored branches to the region drivers. With
repeaters every 105 um or so the two timers agree within a few ps. On the same
placement, sign-off's slack and clocks checks passed (they had failed by 53 ps
of hold and 69.5 ps of port-register skew), and the top's hold cells fell from
11.4% to 8.9% of its cell area.

A first try with a repeater every 55 um put 15 stages of about 22 ps between
the root and the region drivers and the tile pins at 513 to 530 ps at SS. At
about 105 um (three repeaters a leg) they came to 372 to 395 ps.

Router markers (R6, R7)
=======================

The tile abstract cleared its edge pins by the minimum spacing (24 nm on M4
and M5), but its obstructions are wide shapes, which need 72 nm. Clearing by
the wide spacing took the detailed route from 29,473 markers to 9,216, all V6
cut spacing: the grid put a via on both wires of each of the tiles' M6 supply
pin pairs, 32 nm apart against 45. Keeping the via on the lower wire of each
pair (4,608 dropped) ended the route with no marker (R7).

Sign-off's own router check on run R9 then found 19,941 M6 end-of-line
keep-out markers where the top's wires end on the tiles' edge pins: the
keep-out reaches 0.048 um to the sides, onto the abstract's strips over the
neighbouring tracks. The abstract now cuts those strips back by 0.1 um at
every edge pin (R11).

Port hold (R7 to R11)
=====================

Nearly all of the top's delay cells sit on the 2,112 ``clu_`` and ``bank_``
inputs, whose budgets give no minimum delay: at FF each needs about 47 ps.
The input registers hang on register roots of their own, clocked ahead of
the others. The cells that hold repair inserted under its own name followed
the lead, as the stage reports counted them:

.. list-table::
   :header-rows: 1

   * - Run
     - Lead (ps, blended)
     - Hold repair's own cells
     - Earliest input register before the mean, SS (sign-off)
   * - R6
     - about 40
     - 8.9%
     - 34.7 ps
   * - R7 (lead 50 asked)
     - about 54
     - 7.5%
     - 41.0 ps
   * - R9 (scan order)
     - about 46
     - 8.7%
     - 37.5 ps
   * - R10 (early roots fed ahead, 54 asked; clock tree stage only)
     - about 61
     - 7.4%
     - about 45 ps by the slope of R7 and R9, not run
   * - R11 (early roots fed ahead of the region driver, 51 asked)
     - about 48
     - 7.2%
     - within the window (sign-off's clocks check)

Those reports left out the port buffers that hold repair turned into delay
cells. The targets check counts them, and on the routed top of run R11 it
reads 10.4% of the top's cell area (5,580 cells, 404.7 of 3,881.7 um2)
against 8%, down from 15.8% in run R5. The stage reports now count them
too. The port hold budget is not met.

Scan chains stitched by place alone passed between early and later
registers, and those hops took about 680 hold cells in shift mode; each chain
now passes its region's early registers as one run, which left about 340.
Sign-off holds every port register within 46.9 ps of the mean, so the lead
cannot go much past 58 ps; the balance moves a group in steps of about
15 ps, which made it hard to land between 50 and 58.

Static drop (R7, R8, R9)
========================

With one feed point a bump, the mesh alone dropped about 1.7% (median of all
cells) and the worst cell 4.4% at the regions' inner edges. Feeding each bump
over its 16 um pad on the M9 straps under it brought the worst to 3.2% (R7's
layout) and 2.98% on VDD and 2.85% on VSS (R9). A strap of each rail in every
supply period (R8) brought it to 2.27% and 2.47%, but the clock to the tile
pins came about 35 ps later through the denser metal above the M6 and M7
clock wires, and the router left 385 V7 markers where the tiles' stubs meet
the mesh at the array's north and south edges. That grid is not kept, and the
drop is open.

Sign-off of run R11
===================

The whole sign-off ran once on run R11 with ``--record``. It ends::

  PASS  slack        39 of 39 items passed, 629 s
  OPEN  electrical   7 of 13 items passed, 627 s
          fail slew/func/SS: 1035 pins over; worst lanes[3].u_tile/cfg_data[6] 0.8579 ns (at most 0.3199)
  FAIL  ir           2 of 3 items passed, 1046 s
          fail pending/*: nothing fails under the pending row mrx_top:ir: remove the row
  PASS  drc          3 of 3 items passed, 2930 s
  SIGNOFF FAIL mrx_top (not signed off): 27 passed; failed: ir; open: electrical

Every check passed but electrical, which is on the pending list, and ir,
whose drop passed (1.63% on VDD and 1.65% on VSS, worst at the west region's
clock driver) under the row that run R9's 2.98% had left on the pending
list. The row is removed, and ``signoff run --only power,ir`` on the same
layout then passes ir (2 of 2 items, without ``--record``), so the layout
reads SIGNOFF OPEN with electrical alone. Setup is +4.0 ps at SS and hold
+2.7 ps at FF, with the clocks check (port registers within 46.9 ps of the
mean) passing.

The drop fell because of the inverters that drive the port buses to the tile
pins, not because of the clock. The per-instance power of the power check and
the pin voltages of the ir check, in R9's whole sign-off and R11's recorded
one, put 172 of these inverters drawing 859 uW in the 5.5 by 15 um strip at
the west region's inner edge round the worst cell in R9, against 55 drawing
135 uW in R11. The clock cells in that strip drew 74 uW in both runs, and the
region driver 33.2 uW in R9 and 30.7 uW in R11. The VSS worst cell of R9 lies
in the same kind of pile at the east region's inner edge (174 inverters and
934 uW, against 56 and 268 uW in R11). In R9 these piles are mostly small
cells (INVx6 and INVx5, 0.43 um wide and less) packed against the region
edges, whereas R11 came out of placement with 1,308 of the inverters sized up
to CKINVDCx20 (2.05 um) and spread over the regions. We ran power and ir alone
on R11 again (1.63% and 1.65%) and on two variants of it, each legalized and
rerouted without router markers. With the 2,496 inverters put back to the
cells and places of R9 the drop read 3.17% on VDD, at the cell where R9
peaked, and 2.69% on VSS, and with each early chain moved back onto its region
driver and the feed buffers taken out it read 1.63% and 1.65%. Why the two
placements sized these inverters so differently was not traced, because the
stage databases and logs of R9 are gone.

The own checks on R11: flat timing passes (+9.1 ps setup at SS, +5.8 ps hold
at FF), scan shift through all 33 chains and the four-state check pass, skew
is 78.6 ps at SS and 59.5 at FF, and insertion 593.8 ps at SS against 595.
The tile models stay up to 57.2 ps from flat timing, 158 tile-to-tile nets
leave their track, and the delay cells are 10.4%.

Not run
=======

The own checks across the hierarchy ran on run R11 only. The denser mesh of
R8 had no timing sign-off. Slew on the long port-bus wires was not worked on:
it needs repeaters that no cell over the array can give, the plan's fallback
of tile repeaters.
