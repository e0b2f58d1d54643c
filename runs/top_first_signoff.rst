==================
Top first sign-off
==================

Run R5 took ``mrx_top`` from placement to GDS for the first time with the
tile's real views (the abstract, the SS and FF timing views and the GDS of
run R4) and the RTL with a configuration bus copy per tile. The back end ran
as ``make top-place top-cts top-global-route top-route top-eco top-fill
top-final top-gds top-routed-picture TOP_KEEP_ROUTE_FAULTS=1`` on 8 threads,
in about 11 minutes. The whole sign-off ran three times: once to read it,
once with ``--record`` after the fixes below, and once more with
``--record`` on the same layout after the misses were listed in
``signoff/pending``.

The first two verdicts are **SIGNOFF FAIL**, with 17 and then 20 checks
passing, and the third is **SIGNOFF OPEN**: 20 checks pass and the 9 that
fail stand in ``signoff/pending``. Two causes carry most of what fails. The
router leaves about 29,000 markers, nearly all where the top's wires meet the
tiles' edge pins, and the clock trunk is much slower in sign-off's timing than
in the layout tool's, which costs hold at the bank-side inputs and the skew at
the port registers.

.. image:: top_routed.png
   :width: 400

Stages
======

Slacks are in ps, setup at SS and hold at FF, from each stage's own timing of
the second run: ideal clocks at placement, global-route parasitics at the
clock tree and the global route, extracted ones from the detailed route on.
The clock tree stage already routes globally, since it balances the clock on
global routes. Cell area leaves out the taps and tie cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS
     - Hold WNS
     - Overflow
     - Router markers
     - Cell area (hold buffers)
   * - placement
     - 36 s
     - +89.0 / 0
     - +0.5
     - \-
     - \-
     - 2,725 (0%)
   * - clock tree
     - 55 s
     - +41.6 / 0
     - +3.6
     - \-
     - \-
     - 3,136 (10.3%)
   * - global route
     - 31 s
     - +56.2 / 0
     - +0.5
     - 276, all with free tracks
     - \-
     - 3,169 (11.2%)
   * - detailed route
     - 418 s
     - +6.4 / 0
     - +1.0
     - \-
     - 29,485
     - 3,169 (11.2%)
   * - ECO (no new cell)
     - 66 s
     - +15.1 / 0
     - +4.3
     - \-
     - 28,771
     - 3,169 (11.2%)
   * - fill, final, GDS
     - 68 s
     - +15.1 / 0
     - +4.3
     - \-
     - 28,754
     - 3,169 (11.2%)

The placed top with ideal clocks and the tiles' timing views has +89.0 ps of
setup at SS and +245.8 at FF, and +13.4 ps of hold at SS and +0.5 at FF.
About 2,200 input-port bits need delay cells for hold, since their budgets
start at the mean clock arrival with no minimum delay and the clock paths
carry 5% derates over some 300 ps at FF. That puts the hold buffers at 11% of
the top's cell area, against 8%.

Clock tree
==========

The root takes ``nclk`` at its pin in the middle of the west edge. A trunk of
315 um of M6 along the middle channel feeds the east region, and a twin wire
of the same length runs down and up the west region, so that both region
drivers are reached through the same cells and one long wire each. Each
region driver feeds one driver per tile clock pin, at the height of the pin
at the region's inner edge, and two register roots: one for the registers
that take input ports' data and for the reset synchronizer, 40 ps ahead, and
one for the rest. The tree builder makes the register trees, gated ones
first. Delay buffers then bring the tile pins together, and the register
trees to the tiles' registers (pin arrival plus the insertion that the tile's
timing view states), on global routes and with both corners weighed. In the
layout tool's timing of the final layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - tile pins (plan: 300 ps, within 30 ps)
     - 335 to 372 ps
     - 256 to 286 ps
   * - top registers
     - 393 to 457 ps
     - 290 to 334 ps
   * - tiles' registers, mean
     - 456 ps
     - 335 ps

Sign-off times the same layout and parasitics otherwise. Its delay for the
trunk (91 fF, 3.9 kohm) with its receiving buffer is 260 ps at FF, against 142
ps in the layout tool, and 100 ps for the twin (50 fF), which runs over the
west region where few wires couple to it::

     1   90.6787    0.0099    0.0221    0.0386 ^ clock_trunk11394/Y (BUFx16f_ASAP7_75t_SL)
     1    3.1897    0.0428    0.2595    0.2981 ^ clock_east_receive11392/Y (BUFx16f_ASAP7_75t_SL)
     1   49.7203    0.0143    0.0464    0.0605 ^ clock_west_twin11395/Y (BUFx16f_ASAP7_75t_SL)
     1   24.2842    0.0234    0.1002    0.1607 ^ clock_west_receive11393/Y (BUFx16f_ASAP7_75t_SL)

So in sign-off the east registers come about 100 ps after the west ones. The
reference register of the port budgets lies in the west, the bank-side inputs
miss hold, and the bank port registers lie up to 69 ps from the mean arrival.
The layout tool offers no delay calculation of sign-off's kind, so a balance
that holds in sign-off needs either sign-off's timer on the routed layout
(OpenROAD on the DEF and SPEF) to count the delay buffers, or a trunk with
less coupling, spaced from the port buses.

Routing
=======

The global route ends with 276 edges over the adjusted capacity, all with
free tracks, so the detailed route starts. It stops after five rounds with
about 29,500 markers (``DRT-9910``), and its finishing step leaves 20,250. In
the first run, by place:

.. list-table::
   :header-rows: 1

   * - Place
     - Markers
     - Cause
   * - west and east tile edges
     - 17,700 against the tile
     - the tile abstract clears only 24 nm (the minimum spacing) beside each
       M4 and M6 edge pin, but its edge obstructions are wide metal, which
       needs 72 nm, so every wire to an edge pin breaks M4 spacing or the M6
       end-of-line keep-out
   * - north and south tile edges
     - 1,400 against the tile
     - the same on the M5 pins
   * - horizontal channels and margins
     - 9,300 between nets, mostly V6 and M4
     - the global route puts port-bus wires on M2 and M4 in the channels,
       and they must climb to M6 and M7 through M5, which the tiles' north and
       south exchange wires fill; the router cannot place the vias

The plan's track table counts M4 and M2 in the channels as room for the port
buses. With the climb through M5 they are not, and M6 alone (339 reserved
tracks and 156 in a channel per row, 495 in all) is short of the 598 wires at
a row's worst cut. Since the extraction refuses a layout with shorts, the back
end ran with ``TOP_KEEP_ROUTE_FAULTS=1``, which keeps it.

Sign-off
========

The second run, with ``--record``, ended **SIGNOFF FAIL** (20 passed), since
the misses were not yet listed. The third, on the same layout with each miss
in ``signoff/pending``, ended **SIGNOFF OPEN** with the same figures (55
minutes, most of it in the DRC deck):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - routing
     - fail
     - 18,252 M6 end-of-line keep-out and 722 M4 end-of-line markers at the
       tile edges, about 110 between nets
   * - drc
     - fail
     - 1,096 markers in 231 of 1,152 windows, 1,032 of them V6 spacing
   * - lvs
     - fail
     - 182 shorts where the router left them
   * - slack
     - fail
     - hold -53.2 ps at FF (1,841 ends), -42.7 at TT, -36.5 at SS; setup
       -4.5 ps at SS (1 end)
   * - clocks
     - fail
     - port registers up to 69.5 ps from the mean arrival (limit 46.9)
   * - electrical
     - fail
     - slew over 320 ps at 1,141 pins at SS, up to 953 ps
   * - ir
     - fail
     - 4.64% on VDD and 4.61% on VSS (limit 2%), at 259 mW
   * - equiv, rtl
     - fail
     - 32 tile ``scan_in`` pins differ
   * - levels, power, parasitics, crossings, gatesim, bench, coverage,
       mutants, and the rest
     - pass
     - 220,154 cells over both levels

Hold::

  fail hold/func/FF: -0.053241 ns (at least 0), bank_mcast_data[204] to u_bank_ports.mcast_in_data[204]$_DFF_P_/D; 1841 of 23152 endpoints miss, by 53.62 ns in all

Slew::

  fail slew/func/SS: 1141 pins over; worst u_config_agent.read_back[191]$_DFF_P_/D 0.9534 ns (at most 0.32), cross_receive__35832_6350/A 0.9357 ns (at most 0.32)

The slew misses are the long unbuffered wires between the regions and the
tiles (port buses, configuration read-back) and the crossings of the array,
many of which the router took onto M2 and M4 in the channels.

Drop::

  fail drop/VDD: 4.6353 % (at most 2), 32.4 mV at _39211_ (24.624, 154.17)

The worst drop lies at the inner edges of the regions, and the tiles' supply
pins see about 3.4%, with 42 feed points a rail at the 50 um bump pitch.

Equivalence::

  fail macros: 32 of 28064 macro inputs differ from the synthesised netlist: lanes[8].u_tile/scan_in[0], ...

These are the ``scan_in`` pins of the first tile of each row. In the RTL the
``scan_in`` ports drive them, in the layout the last west-region flop of each
chain does, and the configuration's scan entry names ports, not pins of a
hardened block.

Fixes between the runs
======================

.. list-table::
   :header-rows: 1

   * - Item
     - First run
     - Second run
     - Fix
   * - crossings
     - 258 crossings without an entry
     - pass
     - the handshake, holding registers, read data and nclk reset indication
       named in the configuration, each with its scheme
   * - power, ir
     - could not run: ``net scan_out\[25\]_buffer not found``
     - power passes, 259 mW
     - the scan output buffers are named without brackets
   * - drc
     - 21,748 V6 spacing and 331 M6.W.2 markers in the regions' grid
     - 1,096, none in the grid
     - the M5 to M8 via stacks get a 78 nm cut pitch and at most four rows
   * - hold at FF
     - -72.5 ps, 2,082 ends
     - -53.2 ps, 1,841 ends
     - the twin wire is one piece as long as the trunk, not two of 150 um
   * - parasitics
     - 16 nets open
     - pass
     - \-

Not run
=======

The checks across the hierarchy (flat timing, the tiles' Liberty against it,
the partner pins and the targets) are the project's own and were not run for
this record.
