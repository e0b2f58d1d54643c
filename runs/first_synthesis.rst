===============
First synthesis
===============

Run R1 synthesized ``mrx_tile`` at both values of ``ADDERS_PER_STAGE``, at
937 ps against the SS libraries in LVT, RVT and SLVT, with registers kept
under their RTL names (``make synth-counts``, commit 8443540).

.. list-table::
   :header-rows: 1

   * - ``ADDERS_PER_STAGE``
     - Cells
     - Registers
     - Area (um2)
     - LVT
     - RVT
     - SLVT
     - Slack by synthesis's layout estimate
   * - 2
     - 13,677
     - 2,719
     - 1,844.3
     - 23.6%
     - 60.5%
     - 15.9%
     - +1 ps
   * - 1
     - 11,439
     - 2,937
     - 1,633.9
     - 23.3%
     - 62.2%
     - 14.4%
     - +4 ps

The value 2 comes nearer the specification's estimate of 24,000 cells a tile,
and it is the value that meets the throughput target, so the design keeps
``ADDERS_PER_STAGE`` = 2. Both counts lie far under the estimate: the eight
adders came out at about 1,000 cells each rather than 1,700, and the
registers at about 2,700 rather than the 3,300 that the plan's unit table
implies. Nothing was added to reach the estimate. After scan insertion, port
buffering and placement the tile holds 17,080 cells (run R2), and the clock
tree and hold repair will add more.

The smaller cell area sets a tile side of 65.088 um (339 steps of 0.192 um)
at 51.6% utilization, against the 72 to 75 um that the plan estimated from
24,000 cells. The tile step is 75.072 um with a 9.984 um channel.

With one adder a stage holds more registers (2,937 against 2,719), since the
holding registers and the fifth pipeline register outweigh the shared adder,
and the design saves only 16% of its cells for half the reduction throughput.

The planned sizes are set from this run at twice each level's count: 28,000
cells a tile and 21,000 at the top. Sign-off's size check allows 1.5 times
the planned size, up to 42,000 cells a tile and 31,500 at the top.
