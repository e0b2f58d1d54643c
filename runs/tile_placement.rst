==============
Tile placement
==============

Run R2 took ``mrx_tile`` from the R1 netlist through floorplan, power grid,
scan insertion and placement (``make place``, commit 8443540, 8 threads,
about 35 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Side, utilization at first placement
     - 65.088 um, 51.6%
   * - Cells after placement
     - 17,080 (2,307.1 um2, 58.8% with taps)
   * - Threshold voltages after repair
     - LVT 29.8%, RVT 42.6%, SLVT 27.7%
   * - Setup at SS, ideal clock
     - WNS +3.6 ps, TNS 0
   * - Hold at FF, ideal clock
     - 688 endpoints below 0, worst -52 ps
   * - Scan chains
     - 8 chains of 339 to 340 flops, west to east

The worst setup paths run from the near-exchange inputs to the stage-0
exchange register, for example::

  709.0  709.0 v input external delay
   59.2  768.2 v input836/Y (BUFx2_ASAP7_75t_R)
   57.7  825.9 v _22068_/Y (AO32x1_ASAP7_75t_SL)
   22.1  848.0 v _22069_/Y (AND2x2_ASAP7_75t_SL)
   27.6  875.6 v _22070_/Y (AO221x1_ASAP7_75t_SL)
                3.6   slack (MET)

The path is the 200 ps that the budget gives the receiver from pin to setup,
and the port buffer drives 10.8 fF of wire to the side select, so the
exchange registers sit farther from their pins than the plan intends. The
internal worst path is the adder's normalize step at +17 ps with 22 levels.

The hold misses are on the exchange and top-driven inputs, whose minimum
input delays (-45 ps near, -25 ps far, -55 ps top-driven) carry the skew
terms of the budget. They are for the clock-tree stage's hold repair, whose
cost is held to under 8% of cell area.

The milestone's goal (WNS no worse than -47 ps) is met.
