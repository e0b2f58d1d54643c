=========================================================
Release 1.3: power over traffic (runs R32 and R33)
=========================================================

Release 1.3 is a base release with release 1.2's function and lower power
over the workload's sustained traffic (plan, Power). Run R32 is ``make
signoff THREADS=8 SIGNOFF_THREADS=6`` on a clean clone of commit 2ca2188 into
an empty ``build/``: both levels to GDS, the sign-off command with
``--record`` on the tile and on the top, then every own check. It took
87 minutes. The machine that ran it was replaced before the run's record
(``runs/signoff.csv``) and hand-off were kept, so run R33 repeated the same
command on a new clean clone of the same commit into an empty ``build/`` (84
minutes). R33 gave the same verdicts, the same sign-off figures (slack,
power and its parts, drop, area, cells, mutants, coverage), the same power
breakdown and the same own-check lines as R32; its record is the committed
``runs/signoff.csv``, and the hand-off was gathered in its checkout with
``make handoff RUN=R33`` (manifest: commit 2ca2188, ``runs/signoff.csv``
changed since). The report lines below are R33's.

Two earlier candidates were stopped. Run R30 (commit 106bdea) passed the
tile's sign-off and every own check, but the top's crossing check failed: the
scan stitching let the west part of chain 14 end on the first stage of the
ring request's synchronizer, which then fed lane 4's scan input. The west
parts now take the same guard as the chain ends (commit 571f95b). Run R31
passed the crossing check, and its electrical check failed on one pin: lane
12's ``reduce_out_data[39]`` reached its bank port register at 330.6 ps
against 320 ps, after a detour that the top's ECO stage did not look at,
since it rerouted only slow wires into tiles and not those out of them. It
now reroutes both (commit 2ca2188); the layout tool read the same 330.6 ps on
R31's routed database.

At THREADS=8 the tile's flow repeats the tile of run R28 exactly (same
figures to the last digit) in R30, R31, R32 and R33.

Sign-off
========

::

    SIGNOFF PASS mrx_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mrx_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's one open check::

    OPEN  goals        5 of 6 items passed, 0 s
            fail power_mw: 274.15 (at most 273.5) [open: 274.4 mW at best over the traffic window (run R29; ...]

The pending row's text at commit 2ca2188 still names R29's 274.4 mW as the
best figure; the later row names this run's 274.1 mW. Other lines of the
top's report::

    PASS  slack        39 of 39 items passed
            note: timed by the project's Liberty views as given, not flat: mrx_tile
    PASS  clocks       16 of 16 items passed   (port registers 36.7 ps at SS against 46.85)
    PASS  power        4 of 4 items passed
            note: activity is counted from 2236.3 to 2798.5 ns of the run's 2889.37
            note: each mrx_tile counts with the 15.45 mW of its own run
    PASS  ir           2 of 2 items passed     (VDD 1.5063 %, VSS 1.6673 %, at most 2)
    PASS  mutants      2 of 2 items passed     (100%, control 95%)
            note: survivor 101 (control): rtl/mrx_reduce_stage.v:254: lanes[9].u_tile.u_config.reset_n stuck at 1 ...
    PASS  drc          3 of 3 items passed
            note: the deck ran on 231 of the die's 1152 windows; --seed draws others
            note: 115912 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

Detailed routing of the top left 4 cut-spacing markers on V6; the ECO stage
rerouted them and the slow wires, and sign-off's routing and DRC checks
found none. Mutant 101 is proved to change no port (`Survivor proofs
<survivor_proofs.rst>`_). DRC was judged only in the windows that sign-off
drew, as its note says.

Power over the traffic window
=============================

Both runs judge power at TT from 2,236.3 to 2,798.5 ns of the workload run,
600 cycles in which every port carries a flit, at the signed-off period.
Release 1.2's figures are run R26's (R25's layout).

.. list-table:: Power at TT over the traffic window
   :header-rows: 1

   * - Figure
     - Release 1.2 (R26)
     - Release 1.3 (R32)
     - Change
   * - Top, power_mw (16 tiles included)
     - 303.9 mW
     - 274.1 mW
     - -9.8%
   * - Top's own cells
     - 28.0 mW
     - 26.9 mW
     - -3.9%
   * - Tile, power_mw
     - 17.24 mW
     - 15.45 mW
     - -10.4%
   * - Tile internal, switching, leakage
     - 8.23, 8.95, 0.06 mW
     - 7.14, 8.24, 0.07 mW
     -
   * - Tile clock, sequential, combinational
     - 1.54, 5.83, 9.87 mW
     - 1.33, 4.80, 9.32 mW
     -

The tile by unit and kind (``make power-breakdown``), four stages summed, in
mW:

::

    unit and kind                               R26     R32    change
    FP32 adder logic                             2.652   2.815  +0.163
    port buffers                                 2.587   2.398  -0.189
    relays                                       1.929   1.931  +0.002
    FP32 adder registers, 4 stages               1.835   1.827  -0.008
    clock tree buffers                           1.537   1.323  -0.214
    stage muxes and exchange logic               1.266   1.109  -0.157
    exchange registers, 4 stages                 1.248   1.256  +0.008
    bypass registers, 4 stages                   1.070   0.000  -1.070
    feedthroughs                                 0.894   0.660  -0.234
    result and control registers, 4 stages       0.624   0.633  +0.009
    multicast registers, 4 stages                0.608   0.626  +0.018
    hold buffers and delay cells                 0.505   0.372  -0.133
    tile input registers                         0.400   0.388  -0.012
    configuration registers                      0.041   0.043  +0.002
    other logic                                  0.039   0.036  -0.003
    other registers                              0.003   0.030  +0.027
    clock gates                                  0.001   0.003  +0.002
    configuration logic                          0.000   0.001  +0.001
    total                                       17.239  15.451  -1.788

The top by unit and kind, its own cells, in mW:

::

    unit and kind                               R26     R32    change
    port logic and bus drivers                   7.130   7.155  +0.025
    port input registers                         6.925   6.570  -0.355
    clock tree buffers                           6.225   5.600  -0.625
    port output registers                        4.419   4.399  -0.020
    port buffers                                 1.289   1.207  -0.082
    hold buffers and delay cells                 1.194   1.161  -0.033
    ring and configuration registers             0.720   0.719  -0.001
    clock gates                                  0.085   0.084  -0.001
    other registers                              0.031   0.031  +0.000
    ring and configuration logic                 0.012   0.011  -0.001
    scan enable and crossing buffers             0.003   0.003  +0.000
    spares and ties                              0.002   0.000  -0.002
    other logic                                  0.001   0.001  +0.000
    total of the top own cells                  28.036  26.941  -1.095

Static drop
===========

.. list-table:: Static drop per rail over the traffic window
   :header-rows: 1

   * - Level
     - Limit
     - Release 1.2 (R26)
     - Release 1.3 (R32)
   * - Tile
     - 1%
     - VDD 0.56%, VSS 0.66%
     - VDD 0.75%, VSS 0.88%
   * - Top
     - 2%
     - VDD 1.43%, VSS 1.82%
     - VDD 1.51%, VSS 1.67%

The tile's worst cells now stand at the edges of the square without rows at
its centre (``load_slew3761`` at 41.5, 32.7 um on VDD and ``output1996`` at
23.8, 37.3 um on VSS), where they reach the M5 straps through fewer rails.

Margins
=======

.. list-table:: Setup at SS and hold at FF, sign-off
   :header-rows: 1

   * - Level
     - Kept (plan)
     - Release 1.2 (R25)
     - Release 1.3 (R32)
   * - Tile
     - 0 ps, 0 ps
     - +1.5 ps, +5.6 ps
     - +1.0 ps, +2.9 ps
   * - Top
     - +10 ps, +3 ps
     - +14.4 ps, +5.4 ps
     - +41.8 ps, +4.3 ps
   * - Flat timing of the array
     - 0 ps, 0 ps
     - +6.3 ps, +5.8 ps
     - +15.3 ps, +5.0 ps

The tile's hold margin fell from +5.6 to +2.9 ps; its worst hold path is a
feedthrough, whose two fixed cells sit between pins and whose window moves
with the tile's clock tree. No change spent slack on purpose in the tile; the
top's change 3 gave its slack beyond 20 ps to power.

Own checks
==========

Every own check passed on R32's and R33's final layouts::

    FLOORPLAN PASS (tile: utilization 51.8%, 1904.3 um2 on 3677.4 um2 of rows)
    FLOORPLAN PASS (top)
    SCAN PASS (tile: 8 chains of 279 to 280 flops)
    SCAN PASS (top: 33 chains of 99 to 1277 flops, 252.4 s)
    FOURSTATE PASS (tile and top)
    FLAT PASS    func SS setup +15.3 ps, FF hold +5.0 ps; shift SS +270.9 ps, FF +5.0 ps
    LIBERTY PASS 30352 slacks on 21512 inputs, 0 over 10 ps, largest +7.6 ps (FF setup)
    PARTNER-PINS PASS 19104 of 19104 nets straight across their channel, 0 cells on them
    RELAYS PASS  4816 pieces, one driver each, the longest 292.224 um
    TARGETS PASS skew 71.4 ps SS, 58.2 ps FF; insertion 523.8 ps; SLVT 29.5% tile, 2.7% top;
                 hold buffers 4.32% tile, 7.51% top

``status[17]``, ``read_data[17]`` and ``hold_data[17]`` sit on chains 7, 15
and 32 of the top. The east scan-enable trunks hang on the receive buffer's
net directly (BUFx12f trunks, no repair buffer), and the spare reports give
13 groups at the top with the ``status`` group whole (21 cells) and the
farthest register 26.8 um from a group, and 4 groups in the tile with 21.1 um.

Not run or not judged
=====================

- The tile's mutant check caught 30 of 30 mutants and 20 of 20 control
  mutants with the tile's exchange-output bench (``tb/mrx_tile_send_tb.sv``);
  the locked bench alone catches 17 of the 20, leaving three in the partners'
  copy bits (mutants 98, 105 and 106), and sign-off's release bars count the
  locked bench alone.
- Power is counted as sign-off counts it: every tile at the figure of the
  bench's lane 5, which carries both feedthrough sets.
