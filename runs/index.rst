====
Runs
====

One row per run that decided something, newest last. Slacks are in ps at SS
(setup) and FF (hold) unless the row says otherwise; area is standard-cell
area in um2. A dash means the stage does not give that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - R1
     - 8443540
     - tile
     - synthesis, both sizes
     - +1 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 1,844.3
     - `First synthesis <first_synthesis.rst>`_
   * - R2
     - 8443540
     - tile
     - placement
     - +3.6
     - 0
     - -52 (ideal clock)
     - \-
     - \-
     - 2,307.1
     - `Tile placement <tile_placement.rst>`_
   * - R3
     - 9c86054
     - tile
     - GDS, views, whole sign-off (OPEN)
     - -6.0
     - -196
     - -71.8
     - 0
     - 220 (V5 spacing)
     - 2,366.6
     - `Tile first sign-off <tile_first_signoff.rst>`_
   * - R4
     - ac90633
     - tile
     - GDS, views, whole sign-off (PASS)
     - +0.5
     - 0
     - +3.0
     - 0
     - 0
     - 2,388.3
     - `Tile closure <tile_closure.rst>`_
   * - R5
     - after d37e4cb
     - top
     - GDS, whole sign-off (OPEN)
     - -4.5
     - -4.5
     - -53.2
     - 0 (276 edges within free tracks)
     - 1,096 (29,485 router markers)
     - 3,446.6
     - `Top first sign-off <top_first_signoff.rst>`_
   * - R6
     - b788adb
     - tile and top
     - tile GDS and whole sign-off (PASS); top GDS, sign-off slack, clocks, electrical
     - +51.8 (top, sign-off)
     - 0
     - +6.7
     - 0 (372 edges within free tracks)
     - 9,216 router markers (V6)
     - 3,112.6
     - `Top second pass <top_second_pass.rst>`_
   * - R7
     - f81ea2d
     - top
     - GDS; a second placement with the early lead at 54 ps; power and ir
     - +36.8 (flow)
     - 0
     - +7.6 (flow)
     - \-
     - 0 router markers
     - 3,005.3 (lead 54)
     - `Top second pass <top_second_pass.rst>`_
   * - R8
     - after f81ea2d
     - top
     - GDS with twice the M8 and M9 straps; power and ir
     - \-
     - \-
     - \-
     - \-
     - 385 router markers (V7)
     - \-
     - `Top second pass <top_second_pass.rst>`_
   * - R9
     - after 853b3c0
     - top
     - GDS, whole sign-off (FAIL, no record)
     - +30.9 (sign-off)
     - 0
     - +0.3
     - \-
     - 0; sign-off routing check 19,941 (M6 EOL)
     - 3,309.5
     - `Top second pass <top_second_pass.rst>`_
   * - R10
     - after ac7b790
     - top
     - clock tree only (lead 54 asked, about 61 reached)
     - +27.9 (flow)
     - 0
     - +5.9 (flow)
     - \-
     - \-
     - \-
     - `Top second pass <top_second_pass.rst>`_
   * - R11
     - 248f893
     - top
     - GDS, whole sign-off with --record (FAIL on a stale pending row; electrical open)
     - +4.0 (sign-off)
     - 0
     - +2.7
     - 0
     - 0 (sign-off DRC passes)
     - 3,881.7 (with taps and ties)
     - `Top second pass <top_second_pass.rst>`_
   * - R12
     - 60ac3e3
     - top
     - GDS with HB4xp67 port buffers and the wide spine; ``make check-targets``
     - +14.6 (flow)
     - 0
     - +2.4 (flow)
     - 381 (within free tracks)
     - 0 router markers
     - 3,436.6
     - `Top third pass <top_third_pass.rst>`_
   * - R13
     - relay trial
     - both
     - GDS with the first relays; sign-off slack and electrical only
     - +12.6 (sign-off)
     - 0
     - +5.2 (sign-off)
     - \-
     - 26 router markers (V6)
     - 3,328.2
     - `Top third pass <top_third_pass.rst>`_
   * - R14
     - relay trial
     - both
     - GDS with the relay pins in the middle of the face
     - +28.4 (flow)
     - 0
     - +3.6 (flow)
     - \-
     - 40 router markers (V6)
     - \-
     - `Top third pass <top_third_pass.rst>`_
   * - R15
     - relay trial
     - both
     - GDS with margin crossings, the RVT trim and 100 fF relay loads
     - +61.9 (flow)
     - 0
     - +4.7 (flow)
     - \-
     - 19 router markers (V6)
     - 3,412.8
     - `Top third pass <top_third_pass.rst>`_
   * - R16
     - 69c8a74
     - both
     - GDS; sign-off slack, electrical and clocks; ``make check-targets``
     - +54.9 (sign-off)
     - 0
     - +3.8 (sign-off)
     - \-
     - 1 router marker (V6)
     - 3,412.8
     - `Top third pass <top_third_pass.rst>`_
   * - R17
     - trial from R11's clock tree
     - top
     - GDS with every tile-to-tile wire fixed straight; routing, lvs, drc
     - \-
     - \-
     - \-
     - 569 (within free tracks)
     - 11,873 router markers
     - \-
     - `Top third pass <top_third_pass.rst>`_
   * - R18
     - 197c4a7
     - both
     - ``make signoff`` from a clean checkout: GDS, sign-off of both levels with
       --record (tile PASS, top FAIL on routing), every own check (partner pins
       miss); release 1.0
     - +55.9 (sign-off)
     - 0
     - +8.3 (sign-off)
     - \-
     - 2 router markers (V6); DRC and LVS pass
     - 3,557.4
     - `Release 1.0 <release_1_0.rst>`_
   * - R20
     - ce3966e
     - both
     - ``make signoff`` from a clean checkout: GDS, sign-off of both levels with
       --record (tile PASS, top PASS), every own check (partner pins miss)
     - +55.9 (sign-off)
     - 0
     - +8.3 (sign-off)
     - \-
     - 0 router markers after six ECO rounds; DRC and LVS pass
     - 3,557.4
     - `Top sign-off <top_signoff.rst>`_
   * - R21
     - ac17606
     - top
     - GDS from R19's clock tree with the port buses' climbs kept off the
       exchange tracks; sign-off routing, parasitics, slack and electrical;
       partner pins pass
     - +60.9 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 302 (within free tracks)
     - 0 router markers after the ECO stage
     - 3,279.0 (flow)
     - `Straight tile-to-tile wires <top_partner_pins.rst>`_
   * - R22
     - 1385d56 (trial, taken back)
     - top
     - GDS from R19's clock tree with the exchange wires drawn before the
       detailed route; sign-off routing and parasitics; partner pins miss (2)
     - +65.4 (flow)
     - 0
     - +2.2 (flow)
     - 3 (within free tracks)
     - 0 router markers after the ECO stage
     - 3,280.0 (flow)
     - `Straight tile-to-tile wires <top_partner_pins.rst>`_
   * - R23
     - 496ff63
     - both
     - ``make signoff`` from a clean checkout: GDS, sign-off of both levels with
       --record (tile PASS, top PASS), every own check (all pass); release 1.1
     - +32.0 (sign-off)
     - 0
     - +5.1 (sign-off)
     - \-
     - 0 router markers after four ECO rounds; DRC and LVS pass
     - 3,853.5
     - `Release 1.1 <release_1_1.rst>`_
   * - R24
     - d0da4e9 (trial)
     - top
     - release 1.2's metal-only stage on R23's final top; sign-off of the
       changed top by parts (all pass once M1 left the frozen table); own
       scan shift and four-state checks pass
     - +14.4 (sign-off)
     - 0
     - +5.4 (sign-off)
     - \-
     - 0 router markers
     - 3,853.5
     - `Release 1.2 <release_1_2.rst>`_
   * - R25
     - 8b06ec2
     - all
     - ``make signoff`` from a clean checkout: tile and release 1.1's top as
       in R23, release 1.2's change, sign-off with --record of the tile, the
       base top and the changed top (all PASS), every own check on the
       changed top (all pass); release 1.2
     - +14.4 (sign-off, changed top)
     - 0
     - +5.4 (sign-off, changed top)
     - \-
     - 0 router markers; DRC and LVS pass
     - 3,853.5
     - `Release 1.2 <release_1_2.rst>`_
   * - R26
     - 8b06ec2 (R25's layout)
     - all
     - sign-off's power and ir checks only, on R25's layouts, with the traffic
       window; release 1.3's baseline: top 303.9 mW, tile 17.24 mW, drop
       1.43/1.82% top, 0.56/0.66% tile
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,853.5
     - `Power baseline <power_baseline.rst>`_
   * - R27
     - d1450e2 (trial)
     - tile
     - power change 1 with the tile sized from its netlist (62.2 um): tile to
       GDS and sign-off's power on it, 15.71 mW; the top on that array left
       about 100 router markers and was stopped
     - -2.2 (flow)
     - \-
     - +0.1 (flow)
     - \-
     - \-
     - 2,243.9
     - `Power attempts <power_attempts.rst>`_
   * - R28
     - 4757e12 (trial)
     - all
     - power changes 1 and 2 on the frozen outline: both levels to GDS;
       sign-off's slack, power and ir: tile 15.45 mW, top 274.5 mW
     - +1.0 tile, +53.6 top (sign-off)
     - 0
     - +2.9 tile, +3.7 top (sign-off)
     - \-
     - 0 router markers
     - 2,313.6 tile, 3,821.5 top
     - `Power attempts <power_attempts.rst>`_
   * - R29
     - bd75bdc (trial, with the leaf limit)
     - top
     - power change 3 on R28's tile: top to GDS; sign-off's slack, electrical
       and power: 274.4 mW
     - +21.9 (flow)
     - 0
     - +4.9 (flow)
     - \-
     - \-
     - 3,699.0
     - `Power attempts <power_attempts.rst>`_
   * - R30
     - 106bdea
     - all
     - ``make signoff`` from a clean checkout, release candidate: tile SIGNOFF
       PASS; the top's crossing check failed (a west chain segment ended on
       the request synchronizer's first stage before lane 4's scan input);
       run stopped after the tile's sign-off and the own checks
     - +1.0 tile, top not signed off
     - 0
     - +2.9 tile
     - \-
     - 0 router markers
     - 2,313.6 tile, 3,732.6 top
     - `Release 1.3 <release_1_3.rst>`_
   * - R31
     - 571f95b
     - all
     - ``make signoff`` from a clean checkout, release candidate: tile SIGNOFF
       PASS, the top's crossings passed, its electrical check failed on one
       pin (lane 12's ``reduce_out_data[39]`` at its bank port register,
       330.6 ps against 320 ps); run stopped
     - +1.0 tile, top not signed off
     - 0
     - +2.9 tile
     - \-
     - 0 router markers
     - 2,313.6 tile, 3,624.7 top
     - `Release 1.3 <release_1_3.rst>`_
   * - R32
     - 2ca2188
     - all
     - ``make signoff`` from a clean checkout, release 1.3: tile SIGNOFF
       PASS, top SIGNOFF OPEN on its power goal alone (274.1 mW against
       273.5), every own check passing, 87 min; the build folder was lost
       with its machine before the record and hand-off were kept
     - +1.0 tile, +41.8 top (sign-off)
     - 0
     - +2.9 tile, +4.3 top (sign-off)
     - \-
     - 0 (sign-off); 4 router markers before the top's ECO stage, 0 after
     - 2,313.6 tile, 3,624.7 top
     - `Release 1.3 <release_1_3.rst>`_
   * - R33
     - 2ca2188
     - all
     - R32 repeated on a new clean checkout into an empty build folder: the
       same verdicts and figures, 84 min; ``runs/signoff.csv`` recorded and
       the hand-off gathered (``make handoff RUN=R33``)
     - +1.0 tile, +41.8 top (sign-off)
     - 0
     - +2.9 tile, +4.3 top (sign-off)
     - \-
     - 0 (sign-off); 4 router markers before the top's ECO stage, 0 after
     - 2,313.6 tile, 3,624.7 top
     - `Release 1.3 <release_1_3.rst>`_
   * - R34
     - 590b3d3 + outline
     - all
     - tile derived from release 1.3's netlist (62.784 um, 51.97% at the
       start), top to its global route on the smaller array: overflow on
       M6 where the reserved tracks cross the vertical channels
     - +1.4 tile (sign-off), +41.1 top (global route)
     - 0
     - +5.7 tile (sign-off)
     - 463
     - \-
     - 2,315.9 tile, 3,133.5 top
     - `Top routing on the fitted outline <top_outline.rst>`_
   * - R35
     - R34 + pins
     - all
     - relays, configuration and status pins in bands along the tile's
       north and south edges; global route worse, relays taken back
     - +36.9 top (global route)
     - 0
     - \-
     - 572
     - \-
     - 3,174.2 top
     - `Top routing on the fitted outline <top_outline.rst>`_
   * - R36
     - R34 + reserve
     - all
     - no M6 reserve over the tile rows, release 1.3's pins: overflow at the
       horizontal channels' west mouths
     - +42.2 top (global route)
     - 0
     - \-
     - 17
     - \-
     - \-
     - `Top routing on the fitted outline <top_outline.rst>`_
   * - R37
     - R36 + pins
     - all
     - configuration and status pins near the north edge: 14 edges over at
       the mouths, 1 with the reserve areas kept 2 um apart
     - +50.8 top (global route)
     - 0
     - \-
     - 14, then 1
     - \-
     - 3,121.4 top
     - `Top routing on the fitted outline <top_outline.rst>`_
   * - R38
     - R37 + pins
     - all
     - configuration north, status south: no overflow; detailed route and
       ECO to GDS; sign-off's checks but drc, function and mutants: one pin
       over the slew limit (lane 9's ``relay_in[30]``, 337.6 ps), hold +1.7
       ps at the top
     - +0.7 tile, +39.4 top (sign-off)
     - 0
     - +3.4 tile, +1.7 top (sign-off)
     - 0
     - 6 router markers, 0 after the ECO stage
     - 2,296.8 tile, 3,192.2 top
     - `Top routing on the fitted outline <top_outline.rst>`_
   * - R39
     - 174be48
     - all
     - ``make signoff`` from a clean checkout with ``--record``, 72 min: tile
       and top SIGNOFF PASS, every own check passing; wrote
       ``runs/signoff.csv`` for the release run, which may not write it
     - +0.7 tile, +39.4 top (sign-off)
     - 0
     - +3.4 tile, +4.1 top (sign-off)
     - 0
     - 0 (sign-off, 217 of 1,085 windows); 6 router markers, 0 after the ECO
       stage
     - 2,296.8 tile, 3,192.5 top
     - `Release 1.4 <release_1_4.rst>`_
   * - R40
     - d7f6f37
     - all
     - ``make signoff`` from a clean checkout with ``--release``, release
       1.4: tile and top SIGNOFF PASS with the release bars, every figure equal to R39's record, every own check passing, 79 min; hand-off gathered (``make handoff RUN=R40``)
     - +0.7 tile, +39.4 top (sign-off)
     - 0
     - +3.4 tile, +4.1 top (sign-off)
     - 0
     - 0 (sign-off, 217 of 1,085 windows); 6 router markers, 0 after the ECO stage
     - 2,296.8 tile, 3,192.5 top
     - `Release 1.4 <release_1_4.rst>`_
   * - R41
     - d7f6f37
     - top
     - sign-off's drc alone with ``--seed 2``, ``3`` and ``4`` on R39's
       layouts (rebuilt in the working checkout, the same final DEF):
       no violation in any draw; with R40's, 558 of 1,085 windows drawn (51.4%)
     - \-
     - \-
     - \-
     - \-
     - 0 in 217 windows each
     - \-
     - `Release 1.4 <release_1_4.rst>`_

   * - R42
     - 327d65a to 68f2349, working checkout
     - all
     - ``make signoff`` without a record on the new RTL, bench and tile SDCs:
       tile and top SIGNOFF PASS, every own check passing, but the top's
       hold at +2.1 ps on ``scan_in[22]``, under the plan's +3 ps
     - +1.1 tile, +50.6 top (sign-off)
     - 0
     - +4.2 tile, +2.1 top (sign-off)
     - 0
     - 0 (sign-off, 217 windows); 13 router markers, 0 after the ECO stage
     - 2,296.7 tile, 3,236.5 top
     - `Release 1.5 <release_1_5.rst>`_
   * - R43
     - b04725a, working checkout
     - top
     - the ECO stage again on R42's routed database, hold repair against the
       fast corner's reference register; sign-off's slack and electrical
       checks alone
     - +50.6 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - \-
     - 3,237.9 top
     - `Release 1.5 <release_1_5.rst>`_
   * - R44
     - 686e595
     - all
     - ``make signoff`` with ``--record`` from a clean checkout: tile and
       top SIGNOFF PASS, every own check passing, 40 min; wrote
       ``runs/signoff.csv`` for the release run
     - +1.1 tile, +50.6 top (sign-off)
     - 0
     - +4.2 tile, +6.1 top (sign-off)
     - 0
     - 0 (sign-off, 217 of 1,085 windows); 13 router markers, 0 after the ECO
       stage
     - 2,296.7 tile, 3,237.9 top
     - `Release 1.5 <release_1_5.rst>`_
   * - R45
     - 9faf41e
     - all
     - ``make signoff`` from a clean checkout with ``--release``, release
       1.5: tile and top SIGNOFF PASS with the release bars, every figure equal to R44's record (record 20 of 20 and 21 of 21), every own check passing, the same final DEFs as R44, 43 min; hand-off gathered (``make handoff RUN=R45``)
     - +1.1 tile, +50.6 top (sign-off)
     - 0
     - +4.2 tile, +6.1 top (sign-off)
     - 0
     - 0 (sign-off, 217 of 1,085 windows); 13 router markers, 0 after the ECO
       stage
     - 2,296.7 tile, 3,237.9 top
     - `Release 1.5 <release_1_5.rst>`_
   * - R46
     - 686e595
     - top
     - sign-off's drc alone with ``--seed`` 2 to 11 and 21 to 24 on R44's
       layouts (rebuilt in the working checkout, the same final DEF), each
       with its own output folder: no violation in any draw; with R44's,
       927 of 1,085 windows drawn (85.4%)
     - \-
     - \-
     - \-
     - \-
     - 0 in 217 windows each
     - \-
     - `Release 1.5 <release_1_5.rst>`_

Checks that build no layout but decided something have a record of their own:
`Survivor proofs <survivor_proofs.rst>`_ proves that the mutants which no
test catches change no port: three up to release 1.2, and in release 1.3 the
top's mutant 101 alone.
