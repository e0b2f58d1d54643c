============
Tile closure
============

Run R4 took ``mrx_tile`` from RTL to GDS and its views again (``make gds
views routed-picture``, 8 threads, on commit 10d1a1c with the changes of this
record) and ran the whole sign-off on it twice, the second time with
``--record``. The verdict is **SIGNOFF PASS**: 26 checks pass, 8 have nothing
to judge (the figures' record among them, which that run writes), and
``signoff/pending`` holds no row of the tile any more.

Changes
=======

Hold budget split. The tile's constraints now carry the split of the 80 ps
of minimum delay that the specification derives in its section Near-exchange
hold. The exchange and scan outputs hold 40 ps past the mean clock arrival
(``set_output_delay -min -40``), the near-exchange and scan inputs take -5
ps, the far-exchange inputs 15 ps, the top-driven inputs -5 ps and the
tile-driven outputs 0. The sign-off configuration's port entries say the
same. Hold repair now takes every group of inputs, near exchange and top
buses included, and the outputs' delay cells go before the pins.

Setup on the far-exchange and scan inputs. The 15 paths of R3 that missed by
up to 6 ps each carried about 66 ps of delay cells at SS, for example::

  0.8594 v input1263/Y (BUFx2_ASAP7_75t_R)
  0.9248 v hold4737/Y (HB1xp67_ASAP7_75t_R)
  0.9555 v hold7187/Y (BUFx2_ASAP7_75t_R)
  -0.0060   slack (VIOLATED)

Those cells were there for the old minimum delays (-25 ps far, -55 ps scan),
which asked 40 and 50 ps more of the receiver than the new budgets do. With
the split the far-exchange inputs need no delay cell at all, and their worst
setup slack at SS is now +4.9 ps (median +53 ps) in the flow's own timing.

Power grid vias. The two M6 supply wires of a pair lie 64 nm apart, so the
V5 cuts under them at each M5 strap stood 32 nm apart against 33 nm. Each via
now sits 24 nm off the strap's centre line, the lower wire's to the west and
the upper wire's to the east. The cuts are then 40 nm apart corner to corner,
every wire keeps a via at every strap, and the drop stays at half of the
tile's 1% share.

Top-face pins. Neighbouring pins on the top face met end to end, on adjacent
own tracks 32 nm apart, which gave 267 corner and end-of-line markers on M6.
Neighbouring columns now take tracks at least 0.128 um apart, with a reserved
track between them. The pins keep their columns on the M7 grid, so the top
still drops onto each from M7 in a column of its own.

Port buffers. Placement now keeps every port buffer through its repair, as
the later stages already did. The placed tile and the final one both have a
buffer of its own at every input and output but the two ties.

Feedthroughs
============

With the changes above, the first build of this run closed every group but
the feedthroughs, which missed hold at FF by up to 5.1 ps on 90 paths while
their setup at SS was at 0::

  thru1_east_reduce_in[29] to thru1_west_reduce_out[29], FF
     17.8   77.8 ^ _22599_/Y (BUFx2_ASAP7_75t_L)
     16.5   94.3 ^ output3225/Y (BUFx3_ASAP7_75t_SL)
     -5.1   slack (VIOLATED)

A feedthrough must take at least 30 ps from pin to pin at FF and at most 120
ps at SS. Both of its budgets count from the reference register's clock,
which is late at one end and early at the other, so the derates take 11 ps at
FF and 20 ps at SS out of that window: 41 ps at least and 100 ps at most. A
BUFx2 driving the 60 um across the tile is nearly three times slower at SS
than at FF, and hold repair puts no delay cell between the two port buffers.
It only resized them, which took the setup slack and left hold short.

The clock tree stage now sets both cells of every feedthrough and keeps them
through repair: a BUFx4f in LVT at the input, which drives the wire, and a
delay cell HB2xp67 in SLVT at the output. We tried eight pairs of cells on the
routed tile. This pair was the only one that met both corners on all 528
feedthroughs, with a worst hold slack of 1.0 ps and a worst setup slack of
0.3 ps.

Stages
======

Slacks are in ps, setup at SS and hold at FF, from each stage's own timing
(estimated wires up to the global route, extracted ones from the detailed
route on). Hold buffers are the cells that hold repair added and every delay
cell, the 528 at the feedthrough outputs included. The back end takes about
two minutes, and synthesis, floorplan and the views under a minute more.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold WNS, ends
     - Overflow
     - Router markers
     - Hold buffers
     - SLVT
   * - placement
     - +18.9 / 0 (ideal clock)
     - \-
     - \-
     - \-
     - \-
     - 27.3%
   * - clock tree
     - -3.8 / -1,294
     - +2.8, 0
     - \-
     - \-
     - 3.06%
     - 22.0%
   * - global route
     - -9.4 / -640
     - +3.0, 0
     - 0
     - \-
     - 3.98%
     - 23.1%
   * - detailed route
     - -1.9 / -10
     - +0.8, 0
     - \-
     - 0
     - 3.98%
     - 23.1%
   * - ECO (54 cells)
     - 0.0 / 0
     - +0.8, 0
     - \-
     - 0
     - 4.11%
     - 22.3%
   * - fill, final
     - 0.0 / 0
     - +0.8, 0
     - \-
     - 0
     - 4.11%
     - 22.3%

The setup misses of the clock tree and global route stages are mostly the
feedthroughs on estimated wires, whose cells repair may not touch. The
extracted wires are faster than the estimate, and the ECO closes the rest.

Sign-off
========

Every check passes::

  pass setup/func/SS: 0.000538 ns (at least 0), cfg_data[10] to u_config.write_data[10]$_DFF_P_/D
  pass hold/func/FF: 0.003012 ns (at least 0), mcast_in_data[14] to mcast_input_data[14]$_DFF_P_/D
  pass output_hold/func/FF: 0.011569 ns (at least 0), thru1_west_reduce_in[0] to thru1_east_reduce_out[0]
  pass drop/VSS: 0.54629 % (at most 1), 3.82 mV at output3230 (1.593, 32.94)

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R4
   * - Setup at SS
     - -6.0 ps, 15 ends
     - +0.5 ps
   * - Hold at FF
     - -71.8 ps, 569 ends
     - +3.0 ps
   * - Hold at SS, TT
     - -66.5, -70.2 ps
     - +19.3, +10.6 ps
   * - DRC markers (V5.S.1-2-3)
     - 220
     - 0
   * - Router markers
     - 555
     - 0
   * - Cell area, hold buffers
     - 2,366.6 um2, 1.7%
     - 2,388.3 um2, 4.1%
   * - SLVT share of cells
     - 23.4%
     - 22.3%
   * - Static drop, VDD and VSS
     - not run
     - 0.50%, 0.55%
   * - Power, workload at TT
     - not run
     - 14.69 mW
   * - Testbench, coverage, mutants, gate simulation
     - not run
     - pass (coverage 100%, mutants 29 of 30 and 19 of 20)

The clock tree has 100.5 ps of insertion at SS, 10.0 ps of skew and 2.9 ps of
port skew. The bench runs now build, so bench, coverage, mutants, gatesim,
power and ir ran for the first time on the tile, and all pass.

Open points
===========

The margins are thin. The worst setup slack is 0.5 ps on a top-driven input,
the feedthroughs have a window of about 10 ps at SS, and the exchange
outputs, which the specification expected to have about 90 ps of setup room
for the sender's delay cells, have 0.2 ps at worst and 14 ps in the median:
a stage register drives outputs on both edges, so it sits far from one of
them.

The scan link between columns 1 and 2 crosses between clock regions, where
the pin skew budget is 30 ps and not 20, so its -5 ps minimum input delay is
10 ps optimistic for that link in mode shift.

Not checked: the drop at the top's pin positions, the Liberty models against
flat timing of the array, and the top's use of the new abstract, whose
top-face pins have moved.
