===================================================
Release 1.3 power attempts (runs R27, R28 and R29)
===================================================

Release 1.3 aims at 273.5 mW at the top over the traffic window, 10% below
release 1.2's 303.9 mW (run R26, `Power baseline <power_baseline.rst>`_).
Three attempts were made, each planned in the plan's Power section with its
expected saving before its run, and each judged with sign-off's power and ir
checks (``--only power,ir``, own output folders) on the attempt's layouts.
Since a run with ``--only`` is no sign-off, the top's runs named the tile's
windowed figure as the tile's power (``macro_mw.mrx_tile``).

.. list-table:: Power over the traffic window at TT
   :header-rows: 1

   * - Run
     - Change
     - Tile
     - Top
     - Against R26
   * - R26
     - release 1.2's layout (baseline)
     - 17.24 mW
     - 303.9 mW
     - \-
   * - R27
     - 1: kept flits in the adders' registers, tile sized from the netlist
     - 15.71 mW
     - 279.4 mW, estimated (top own 28.0 + 16 x 15.71); the top did not
       route
     - -8.1%
   * - R28
     - 1 and 2: multicast send bits, frozen tile outline
     - 15.45 mW
     - 274.5 mW (top own 27.3)
     - -9.7%
   * - R29
     - 1, 2 and 3: the top's clock leaves up to BUFx10 and its spare slack
       given to power
     - 15.45 mW (R28's tile)
     - 274.4 mW (top own 27.2)
     - -9.7%

R27
===

Change 1 removed the 128 bypass registers of each reduction stage: a flit
that is not added rides the adders' own align and sum registers. The tile
lost 512 registers and 190 um2 of cell area, and its power over the window
fell from 17.24 to 15.71 mW (bypass registers 1.07 mW, clock tree 0.26 mW,
stage muxes 0.17 mW). A first version with clock gates on the bypass and
adder registers in place of this change raised the tile's largest clock
latency from about 107 to 150 ps, and to 177 ps when the gated trees were
built first; the feedthrough windows then failed by 4.6 ps in the flow's
final timing and the cell area grew by 39 um2, so it was not kept.

The tile floorplan sized the tile from the netlist at 52%, which gave a
62.2 um tile on a 72.192 um step instead of the frozen 65.088 and 75.072 um.
The top built on that array (placed, in that trial, before the tile's timing
views existed, see the Makefile's ``TOP_PLACE_VIEWS``) left about 250 router
markers after detailed routing and about 100 after twelve repair rounds, and
was stopped. The
floorplan now keeps the frozen outline and leaves a square without rows at
the tile's centre, so that the smaller netlist starts at 51.8%.

R28
===

Change 2 holds a tile's multicast exchange outputs at zero where the partner
keeps its own flit. A first version selected the partner's copy bit by the
flit's tag in the sending cycle and missed the exchange outputs' budget by
32 ps at the global route; the release's version registers four copies of
the send bit with the flit. The tile's multicast exchange cells (output
drivers, feedthroughs, input buffers) fell from 1.06 to 0.57 mW, and the tile
to 15.45 mW. A version of the frozen floorplan that gave up rows at the
south and north edges left the corner feedthroughs 3.5 ps short in the
flow's final timing; the square at the centre does not.

::

    tile   slack  setup_slack_ns=0.000958 hold_slack_ns=0.002909
    tile   ir     drop/VDD 0.75143 % (at most 1)   drop/VSS 0.88314 % (at most 1)
    top    slack  setup_slack_ns=0.053613 hold_slack_ns=0.003685
    top    power  274.53 mW   ir drop/VDD 1.6494 %   drop/VSS 1.668 % (at most 2)

The tile's worst drop now sits at the edge of the square without rows, where
the cells reach the straps through fewer rails.

R29
===

Change 3 limited the top's register trees to buffers up to BUFx10 and gave
the top's setup slack beyond 20 ps to smaller and slower cells after hold
repair at the global route. The recovery saved about 0.6 mW (bus drivers
0.28, input registers 0.25, delay cells 0.09 mW) and cut the top's cell area
from 3,821 to 3,699 um2, but the tree took 551 clock buffers where R28 had
438 and drew 0.47 mW more, so the top came to 274.4 mW. The same recovery in
the tile took itself back, at the global route and on the routed database,
because the tile's worst paths sit at about 0 ps. The release keeps the
recovery and drops the limit on the leaves.

::

    top    slack       PASS (39 of 39)    electrical PASS (13 of 13)
    top    power       274.40 mW

What limited the attempts
=========================

In the window every stage adds and every port carries a flit, so the
registers and adders that remain all do work: no enable can stop a register
whose flit is valid. About a third of a tile's power is its ports, relays
and feedthroughs, and most of that is the switching of the 100 fF that the
tile's constraints put on each of its 312 top-face outputs, which a lighter
load would only hide. The clock tree and the registers' clock pins draw most
of the rest. The release run R32 (`Release 1.3 <release_1_3.rst>`_), with
changes 1 and 2 and change 3's recovery, measured 274.1 mW, which stands as
the open item ``mrx_top:goals:power_mw``.
