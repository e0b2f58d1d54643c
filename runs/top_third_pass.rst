=====================================
Top third pass: runs R12 to R16
=====================================

Run R11 left the top with one open sign-off check, electrical, and with the
delay-cell share, the insertion margin, the Liberty models and the straight
tile-to-tile nets still open among the project's own checks. This pass found
the cause of the slew misses, took the plan's fallback of repeaters inside
the tiles, and changed the port buffers and the clock spine.

Slew on run R11
===============

``flow/top/slew_nets.tcl`` lists every load pin over the slew limit on the
routed top with sign-off's SS parasitics, with its net and driver, and the
routed length of each net by layer was read from the DEF. It found 995 pins
(sign-off counted 1,035; the rest were scan enables of west-region
registers at 345 to 348 ps).

.. list-table:: Pins over 320 ps at SS, run R11
   :header-rows: 1

   * - Class
     - Pins
     - Routed length (um)
     - Slew, median and worst (ps)
     - Length on M6 and M7
     - Drivers
   * - port bus
     - 799
     - 204 to 445, median 314
     - 407, 755
     - 83%
     - tile output buffers (463), CKINVDCx20 (280), INVx13 (28)
   * - configuration
     - 98
     - 231 to 460, median 324
     - 392, 858
     - 78%
     - INVx6 (61), INVx5 (25), CKINVDCx20 (6)
   * - read-back
     - 75
     - 233 to 412, median 313
     - 385, 783
     - 70%
     - tile output buffers
   * - crossing
     - 7
     - 320 to 380, median 352
     - 614, 750
     - 100%
     - BUFx16f
   * - other (reset, partner_missing)
     - 16
     - 238 to 365
     - 404, 660
     - 79%
     - tile output buffers, INVx6

Nearly every pin belongs to the far columns: the cluster side of columns 2
and 3 and the bank side of columns 0 and 1. The layer rule had been applied,
and no wire ran on M2 or M3. With each of the 160 top drivers among them
swapped for the strongest inverter or buffer of its kind, on the same
parasitics, 968 pins stayed over (``lanes[3].u_tile/cfg_data[6]`` went from
858 to 807 ps), and the crossing wires, already driven by BUFx16f, reached
750 ps at 380 um. The wires' resistance sets the slew, not their drivers,
and wider wires do not fit over the tiles. The plan's fallback was taken:
each tile relays the buses of the tile two columns away (plan, Bus relays;
review rows 21 to 26).

Runs
====

R12 (commit 60ac3e3) kept the old RTL and changed the port buffers and the
spine. Each cluster and bank input whose buffer drives only register D pins
got an HB4xp67 as its port buffer (2,048 of 2,112); an HB4xp67 on the
sequencer's valid and last inputs had left its context gate 39.5 ps short
at the global route, so those keep a BUFx2. The spine and its branches got
double width and spacing on M6 and M7. ``make check-targets`` then passed:

::

    ok clock/SS: skew 89.4 ps and insertion delay 559.6 ps over 48388 registers (43504 in tiles); ...
    ok cells/top: SLVT 4.4% of 22554 cells, hold buffers 6.7% of 3713.98 um2 (2659 cells)
    TARGETS PASS

R13 to R15 were trials of the relays in a second checkout. R13 placed the
relay pins on every free column, sent the bank ports' reset and context
through spare relays of lane 6, and left the scan enable's tile launches as
they were. Sign-off on it (slack and electrical only) passed slack (+12.6
ps setup, +5.2 ps hold) and left 25 pins over the slew limit: the scan
enable at twelve tile pins (up to 698 ps, one launch buffer per row driving
four tiles), the lane-6 relays (379 ps) and relayed pieces of up to about
200 um. The router left 26 V6 markers. A review of the change (rows 22 to
26) asked for the changes that R14 and R15 made: relay pins in the middle
third of the face, the far half of the array fed from the far side, nets
between the regions through the south margin with repeaters, launch buffers
for register-driven tile nets, 100 fF on the tile's bus and relay outputs,
and the ring domain's scan output moved to the west edge. R14 showed that a
few ps less lead (about 46 against 50 ps in R12) put a second delay cell
behind 384 cluster inputs (8.6% in the flow's count), which the RVT trim
and the 53 ps aim of R15 answer.

R16 (commit 69c8a74) is R15's layout rebuilt from the main line. The ECO
stage's marker rounds took the router's 19 V6 markers to one in ten rounds,
and a wider last round, tried on R16's database, to none.

.. list-table:: Top results by run (flow figures unless marked sign-off)
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - Pins over the slew limit
     - Router markers
     - Delay cells (flow's share)
   * - R11
     - +4.0 (sign-off)
     - +2.7 (sign-off)
     - 1,035 (sign-off)
     - 0
     - 10.4% (targets check)
   * - R12
     - +14.6
     - +2.4
     - 1,629 (flow)
     - 0
     - 6.7% (targets check)
   * - R13
     - +12.6 (sign-off)
     - +5.2 (sign-off)
     - 25 (sign-off), 88 (flow)
     - 26
     - 7.5%
   * - R14
     - +28.4
     - +3.6
     - 5 (flow)
     - 40
     - 8.6%
   * - R15
     - +61.9
     - +4.7
     - 1 (flow)
     - 19
     - 7.2%
   * - R16
     - +61.9
     - +4.7
     - 0 (sign-off), 1 (flow)
     - 1
     - 7.2%

Sign-off on R16 (slack, electrical and clocks only, without ``--record``)::

    FAIL  electrical   13 of 14 items passed, 267 s
            fail pending/*: nothing fails under the pending row mrx_top:electrical: remove the row
    PASS  slack        39 of 39 items passed, 268 s

The electrical row is removed from the pending list. The layout tool's
extraction reads more slew than sign-off's (88 pins against 25 on R13), so
the flow's own reports over-count.

Straight channel wires (run R17)
================================

R17 tried to make every tile-to-tile net straight by construction: a stage
after the clock tree found the 19,104 facing pin pairs by query (3,264 on
M4 and 6,336 on M6 east to west, 9,504 on M5 north to south), drew each as
one wire from pin to pin and made the net special, so that the routers left
it alone. It ran from run R11's clock-tree database, in a second checkout
that was not kept.

``make check-partner-pins`` passed on it (all 19,104 nets straight), but the
detailed route did not close: 36,944 markers after the route and 11,873 in
the final layout, mostly M6 shorts between port-bus nets and V6 spacing, 72%
of them in the horizontal channels. Sign-off's routing, lvs (96 shorts) and
drc checks failed, and its extraction skips special signal nets, so its
parasitics check found the 19,104 nets without parasitics. A variant with
only the east-west wires fixed routed with no marker, but then 317
north-south nets left their track (158 in R11). The fixed M5 wires in the
horizontal channels leave single free M5 tracks between pin pairs, where the
port buses on M2 and M4 cannot climb. The stage is not kept, and the
partner-pin row stays open; a second attempt needs the port buses' climbs
in the channels planned first.

Not checked in this pass: the R13 to R15 layouts had no DRC, LVS, power or
function checks; R16's were left to the end-to-end run.
