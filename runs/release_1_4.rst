====================================================
Release 1.4: the outline fitted to the netlist (R40)
====================================================

Release 1.4 is a base release with release 1.3's function, RTL, clocks and
port budgets on an outline fitted to the netlist (plan, Floorplan). Run
R40 is ``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--release``
on a clean clone of commit d7f6f37 into an empty ``build/``: both levels
to GDS, the sign-off command with its release bars on the tile and on the
top, then every own check. It took 79 minutes. Sign-off will not write
its record in a run with the release bars ("CI and releases compare figures
with the record; write it in a run of your own"), so run R39 ran the same
command with ``--record`` on commit 174be48 first (72 minutes), and the
release commit adds the record that it wrote. Every stage of R40 repeated
R39's layouts, and sign-off's record check compared every figure with it.
The hand-off was gathered in R40's checkout with ``make handoff
RUN=R40``.

Sign-off
========

Run R40's verdicts, with the release bars::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mrx_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mrx_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every figure of R40's two reports equals R39's but the bench's run time and
the tile's share of control mutants caught, which the release bars count by
the locked bench alone (85%, against a bar of 70%; 100% with the tile's own
exchange-output bench). Run R39's verdicts, which wrote the record::

    SIGNOFF PASS mrx_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mrx_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Lines of the top's report (run R39, on the same layout)::

    PASS  slack        39 of 39 items passed
            setup/func/SS | 0.039376 ns (at least 0), clu_reduce_last[12] to u_sequencer.u_ctx_gate.u_cell/ENA
    PASS  electrical   13 of 13 items passed
            slew/func/SS | 0 pins over; worst lanes[9].u_tile/relay_in[32] 0.2742 ns (at most 0.3199)
    PASS  clocks       16 of 16 items passed   (port registers 37.1 ps at SS against 46.85)
    PASS  power        4 of 4 items passed
            total | 272.1 mW on the run test=workload, mode func, corner TT
            note: each mrx_tile counts with the 15.39 mW of its own run
    PASS  ir           2 of 2 items passed
            drop/VDD | 1.4697 % (at most 2), 10.3 mV at _41457_ (24.651, 150.39)
            drop/VSS | 1.4074 % (at most 2), 9.85 mV at _42270_ (326.376, 71.82)
    PASS  goals        7 of 7 items passed
            power_mw | 272.06 (at most 273.5)
    PASS  mutants      2 of 2 items passed     (100%, control 95%; survivor 101 as in release 1.3)
    PASS  coverage     3 of 3 items passed     (lines 99.444%, branches 99.432%)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 217 of the die's 1085 windows; --seed draws others
            note: 112702 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed     (0 opens, shorts and rule violations)

The tile's report gave setup +0.749 ps at SS (``reduce_in_data[15]`` to its
input register), hold +3.42 ps at FF, 15.39 mW, and a drop of 0.552% on VDD
and 0.674% on VSS. The own checks of R40 (and of R39) passed: floorplan
and scan at both levels, scan shift and four-state on the final netlists,
flat timing, Liberty against flat, partner pins, relays and targets.

The detailed route of the top left 6 V6 cut-spacing markers at tile face
pins; the ECO stage's marker rounds took them to 1 and then to none, and
routed lane 9's ``relay_in[30]`` again on M4 to M7. Mutant 101 is the
survivor that `Survivor proofs <survivor_proofs.rst>`_ proves; its proof
covers the RTL, which release 1.4 did not change.

Outline, area and power against release 1.3
===========================================

Release 1.3's figures are run R33's, release 1.4's run R39's on the same
layouts as R40.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3 (R33)
     - Release 1.4 (R39, R40)
     - Change
   * - Tile outline
     - 65.088 um square, 4,236.4 um2
     - 62.784 um square, 3,941.8 um2
     - -294.6 um2, -7.0%
   * - Tile rows at the start
     - 51.8% (16.74 um square left without rows)
     - 51.97%, every row whole
     - \-
   * - Die
     - 355.2 by 310.272 um, 110,208.6 um2
     - 345.984 by 301.056 um, 104,160.6 um2
     - -6,048.1 um2, -5.5%
   * - Tile cell area
     - 2,313.58 um2
     - 2,296.79 um2
     - -0.7%
   * - Top cell area
     - 3,624.72 um2
     - 3,192.52 um2
     - -11.9%
   * - Top power_mw, 16 tiles included
     - 274.15 mW
     - 272.06 mW
     - -2.09 mW, -0.8% (goal 273.5 mW met)
   * - Top's own cells
     - 26.94 mW
     - 25.78 mW
     - -1.16 mW
   * - Tile power_mw
     - 15.45 mW
     - 15.39 mW
     - -0.06 mW (goal 15.45 mW met)
   * - Tile drop, VDD and VSS
     - 0.75%, 0.88%
     - 0.55%, 0.67%
     - \-
   * - Top drop, VDD and VSS
     - 1.51%, 1.67%
     - 1.47%, 1.41%
     - \-
   * - Top wire length
     - 1,410,436 um
     - 1,357,789 um
     - -3.7%
   * - Global-route overflow before the detailed route
     - 305 gcell edges (reserve counted)
     - none
     - \-

The top's cells shrank because its wires did: placement's repair sized up
2,595 cells instead of 4,335, and of the 930 ``CKINVDC`` inverters (up to
x20) that drove long port-bus wires in release 1.3, 40 remain. Their drive
went with them: the top's port logic and bus drivers draw 1.34 mW less,
while the clock tree draws 0.54 mW more. The tile's drop fell with the
square at its centre, whose edge held release 1.3's worst VSS cell. The
tile's VSS grid has one strap column and one row of M6 pairs fewer than its
VDD grid on the smaller outline (242 pins against 288), and still drops
less.

Margins
=======

.. list-table:: Margins at SS (setup) and FF (hold)
   :header-rows: 1

   * - Level
     - Release 1.3 (R33)
     - Release 1.4 (R39, R40)
     - Worst path in release 1.4
   * - Tile, setup
     - +0.958 ps
     - +0.749 ps
     - ``reduce_in_data[15]`` to its input register, through its input
       buffer and a hold buffer
   * - Tile, hold
     - +2.909 ps
     - +3.420 ps
     - \-
   * - Top, setup
     - +41.8 ps
     - +39.4 ps
     - ``clu_reduce_last[12]`` to the sequencer's context clock gate, the
       same path as in release 1.3
   * - Top, hold
     - +4.3 ps
     - +4.1 ps
     - ``scan_in[7]`` to the configuration agent's ``active`` register in
       functional mode
   * - Flat timing, setup
     - +15.3 ps
     - +19.0 ps
     - \-
   * - Flat timing, hold
     - +5.0 ps
     - +6.5 ps
     - \-

Three margins end below release 1.3's, by 0.2, 2.4 and 0.2 ps, all above
the plan's bars (0 ps in the tile, +10 and +3 ps at the top). The tile's
worst setup path is a top-face bus input whose hold and setup budgets bind
on the same cells, so its hold buffer costs it setup; the new outline moved
every cell. The top's worst setup path is release 1.3's on a new placement,
and its hold was repaired to 6 ps in the layout tool's timing, which
sign-off reads at +4.1 ps.

Power by unit and kind
======================

``make power-breakdown`` on both runs, four stages summed, in mW. The tile:

::

    unit and kind                                  R33     R39   change
    FP32 adder logic                             2.815   2.835   +0.020
    port buffers                                 2.398   2.361   -0.037
    relays                                       1.931   1.944   +0.013
    FP32 adder registers, 4 stages               1.827   1.828   +0.001
    clock tree buffers                           1.323   1.373   +0.050
    exchange registers, 4 stages                 1.256   1.269   +0.013
    stage muxes and exchange logic               1.109   1.034   -0.075
    feedthroughs                                 0.660   0.653   -0.007
    result and control registers, 4 stages       0.633   0.615   -0.018
    multicast registers, 4 stages                0.626   0.610   -0.016
    tile input registers                         0.388   0.397   +0.009
    hold buffers and delay cells                 0.372   0.372   +0.000
    configuration registers                      0.043   0.042   -0.001
    other logic                                  0.036   0.026   -0.010
    other registers                              0.030   0.029   -0.001
    clock gates                                  0.003   0.003   +0.000
    configuration logic                          0.001   0.000   -0.001
    spares and ties                              0.000   0.000   +0.000
    scan enable and crossing buffers             0.000   0.000   +0.000
    total                                       15.451  15.391   -0.060

The top, the tiles counted at their own run's figure:

::

    unit and kind                                  R33     R39   change
    tiles                                      247.205 246.282   -0.923
    port logic and bus drivers                   7.155   5.817   -1.338
    port input registers                         6.570   6.088   -0.482
    clock tree buffers                           5.600   6.138   +0.538
    port output registers                        4.399   4.606   +0.207
    port buffers                                 1.207   1.285   +0.078
    hold buffers and delay cells                 1.161   0.991   -0.170
    ring and configuration registers             0.719   0.722   +0.003
    clock gates                                  0.084   0.083   -0.001
    other registers                              0.031   0.030   -0.001
    ring and configuration logic                 0.011   0.012   +0.001
    scan enable and crossing buffers             0.003   0.003   +0.000
    other logic                                  0.001   0.001   +0.000
    spares and ties                              0.000   0.000   +0.000
    total                                      274.146 272.058   -2.088


DRC over the die
================

Sign-off's drc check runs the kit's deck on a fifth of the die's windows of
at most 10 um, drawn anew with ``--seed``: 217 of the 1,085 windows of
release 1.4's die (release 1.3: 231 of 1,152 in run R33), and 36 of the
tile's 49. The release run's draw is the default one, the same as R39's. Run
R41 ran sign-off's drc check alone with ``--seed 2``, ``3`` and ``4`` (each
with its own ``--out``) on the layouts of the working checkout, whose final
DEFs equal R39's and R40's. ``flow/common/drc_windows.py`` counts the windows
that each draw checked from the window files that it leaves::

    R40 (default draw): 217 files, 217 windows, 217 new, 217 of 1085 drawn so far (20.0%)
    R41, --seed 2: 217 files, 217 windows, 152 new, 369 of 1085 drawn so far (34.0%)
    R41, --seed 3: 217 files, 217 windows, 113 new, 482 of 1085 drawn so far (44.4%)
    R41, --seed 4: 217 files, 217 windows, 76 new, 558 of 1085 drawn so far (51.4%)
    windows drawn: 558 of 1085 (51.4%), 35 by 31 windows on a 345.984 by 301.056 um die

Every draw found no violation outside the rules that stock blocks break too
(those markers are not judged, as sign-off's note says), so no marker needed
a fix. The four draws cover 558 of the die's 1,085 windows (51.4%),
against the 85% that release 1.4 set itself, which stays open. A draw takes
about 6 CPU-hours of the deck (some 100 s a window), and the draws overlap
more than independent ones would: the fourth found 76 new windows of 217,
where a draw independent of the first three would find about 120. Many
more draws are needed to pass 85%.

