===================
Tile first sign-off
===================

Run R3 took ``mrx_tile`` from placement to GDS and its views (``make gds views
routed-picture``, on commit 9c86054 with the back-end scripts of this record,
8 threads) and ran the whole sign-off on it three times: once to read it, once
with ``--record`` after the first fixes and the pending rows, and once more
with ``--record`` after a change to hold repair. The verdict is **SIGNOFF
OPEN**: 18 checks pass, 8 are open, and nothing fails outside the pending list.

.. image:: tile_routed.png
   :width: 300

Stages
======

Slacks are in ps, setup at SS and hold at FF, from each stage's own timing
(estimated wires up to the global route, extracted ones from the detailed
route on). Every global route of the run ended without overflow. The back end
takes under three minutes, and the GDS and the four views another minute.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS
     - Hold WNS, ends
     - Router markers
     - Cell area (hold buffers)
   * - clock tree
     - 38 s
     - -0.1 / -0.1
     - -69.4, 588
     - \-
     - 2,364.0 (1.6%)
   * - global route
     - 35 s
     - -8.5 / -419
     - -70.7, 564
     - \-
     - 2,366.6 (1.7%)
   * - detailed route
     - 9 s
     - -7.0 / -49
     - -71.4, 959
     - 555
     - 2,366.6 (1.7%)
   * - ECO (5 cells)
     - 12 s
     - -8.0 / -196
     - -71.9, 588
     - 555
     - 2,366.6 (1.7%)
   * - fill, final
     - 5 s
     - -8.0 / -196
     - -71.9, 588
     - 555
     - 2,366.6 (1.7%)

The tree is SLVT, with 101 ps of insertion and 11.5 ps of skew at SS in
sign-off, and 3.7 ps of port skew.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - open
     - setup -6.0 ps (15 ends), hold -71.8 ps at FF (569 ends)
   * - drc
     - open
     - 220 markers of V5.S.1-2-3
   * - bench, coverage, mutants, gatesim, power, ir
     - open
     - the testbench does not build
   * - placement, grid, size, design, structure, crossings, rtl, equiv,
       parasitics, electrical, corners, lvs, routing, clocks, constrained,
       exceptions, sdc
     - pass
     - utilization 60.3%, 156,059 um of wire

Hold::

  fail hold/func/FF: -0.071775 ns (at least 0), reduce_in_data[2] to reduce_input_data[2]$_DFF_P_/D; 569 of 5442 endpoints miss, by 24.05 ns in all

                               -0.0550    0.0031 v input external delay
      1    0.4971    0.0064    0.0004    0.0035 v reduce_in_data[2] (in)
      1    0.6197    0.0049    0.0120    0.0155 v input748/Y (BUFx2_ASAP7_75t_R)
                     0.0175    0.0018    0.0723 ^ reduce_input_data[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               0.0080    0.0803   clock uncertainty
                               0.0063    0.0866   library hold time
                                        -0.0711   slack (VIOLATED)

The misses are the top-driven inputs (about 150 ends, down to -72 ps) and the
near-exchange inputs (about 390 ends, down to -47 ps). Their budgets leave too
narrow a window. A top-driven input must take 78 ps or more at FF (55 ps of
minimum input delay, uncertainty, hold time and the derates on the tile's own
tree) and 150 ps or less at SS. The kit's cells are 1.7 (SLVT) to 2.2 (RVT)
times slower at SS than at FF, so no chain of them fits. A near-exchange input
has 68 ps and about 160 ps, of which the side select and its wire from the far
edge already take most. Every port path also pays the derates on the tile's
own tree twice (late at launch, early at capture, with no common-path credit
against the reference register), about 15 ps at 100 ps of insertion. The
feedthrough, far-exchange and scan inputs close.

Setup::

  fail setup/func/SS: -0.005974 ns (at least 0), s1_west_reduce_in[15] to u_reduce1.exchange_data[15]$_DFF_P_/D; 15 of 5442 endpoints miss, by 0.0469 ns in all

These are far-exchange and scan inputs, whose delay cells were sized against
hold on estimated wires.

DRC::

  fail rule/V5.S.1-2-3: 220 of 'Min. spacing between V5 : 33nm' at (38.99, 12.21) in mrx_tile, (41.68, 9.52) in mrx_tile, (41.68, 14.90) in mrx_tile and 217 more; stock blocks have none

The power grid stage puts a V5 under each of the two M6 supply wires of a pair
at every M5 strap. The wires lie 64 nm apart, so the cuts stand 32 nm apart.
The router's own check finds all 288 of them (the deck ran on 36 of 49
windows) and 267 more markers on M6, where neighbouring top-face pins meet
corner to corner (columns 0.128 um apart on neighbouring tracks). Sign-off's
routing check and the deck pass the latter.

Testbench: the simulator's C++ build stops on the bench's static tasks
(``reduce_stage``, ``mcast_stage``, ``pattern_mode``), so bench, coverage,
mutants, gate simulation, power and drop did not run.

What was done
=============

The first run also failed ``structure`` on the constant outputs ``tie_hi`` and
``tie_lo``, which the tile exports so that the top ties the strap. They are
now allowed in the configuration.

Hold repair on the near-exchange inputs was taken back by the repair in every
round, because it could not win the setup slack back, yet some of its cells
stayed. The third run leaves that group out of hold repair:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
     - Hold at SS
     - Hold buffers
   * - with the near exchange
     - -5.8 ps, 103 ends
     - -71.1 ps, 564 ends
     - -66.1 ps, 157 ends
     - 3.0% of cell area
   * - without it
     - -6.0 ps, 15 ends
     - -71.8 ps, 569 ends
     - -66.5 ps, 453 ends
     - 1.7% of cell area

Every open item has a row in ``signoff/pending`` with its figure and cause.
None of them is a fault of the sign-off command.

Not checked: the drop (no workload), the Liberty models against flat timing
of the array, and the top's use of the abstract.
