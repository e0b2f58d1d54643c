==============================================
Straight tile-to-tile wires: runs R21 and R22
==============================================

Every tile-to-tile net should run straight across its channel on the track of
its two pins. ``make check-partner-pins`` judges that on the final DEF of the
top: each wire and via of such a net stays within one track of the pins'
centre line. Run R19, the layout that commit ce3966e builds, left 81 of the
19,104 nets off their track. Run R17 had drawn all of them as special wires,
which the router could not close. Runs R21 and R22 are the second and third
attempts, both from R19's clock-tree database to the final layout.

Cause on run R19
================

``make top-partner-jogs`` (``flow/top/partner_jogs.tcl``) finds the same 81
nets as the check. For each it reports where the net leaves its track, on
which layers it runs there, and which shapes of other nets or of the tiles
lie on its track in that stretch, the nearest to the track's centre first.

.. list-table:: Nets off their track on run R19, by channel and by what lies on the track
   :header-rows: 1

   * - Channel, layer
     - Bus via
     - Bus wire
     - Control wire or via
     - Another exchange net
     - Nothing left
     - Nets
   * - vertical, columns 0-1, M4
     - 1
     - 4
     - 1
     - 4
     - 8
     - 18
   * - vertical, columns 0-1, M6
     - 15
     - 12
     - 0
     - 7
     - 3
     - 37
   * - vertical, columns 1-2, M4
     - 1
     - 0
     - 0
     - 0
     - 2
     - 3
   * - vertical, columns 1-2, M6
     - 4
     - 1
     - 0
     - 0
     - 0
     - 5
   * - vertical, columns 2-3, M4
     - 0
     - 1
     - 0
     - 1
     - 1
     - 3
   * - vertical, columns 2-3, M6
     - 9
     - 3
     - 1
     - 0
     - 0
     - 13
   * - horizontal, rows 0-1, M5
     - 0
     - 2
     - 0
     - 0
     - 0
     - 2
   * - all
     - 30
     - 23
     - 2
     - 12
     - 14
     - 81

"Bus" counts the port buses and the relayed pieces alike. 79 of the 81 nets
cross vertical channels on M4 and M6, and 55 of them the channel between
columns 0 and 1, which lies between the bank-side face pins of column 0 and
the cluster-side face pins of column 1. There the buses and relayed pieces
change track and layer inside the channel: they step from a reserved M6
track to M7 and back, or climb from M4 through M5, and each such via lands on
an exchange track or on the reserved track beside it, whose V6 enclosure
comes within M6 spacing of the exchange wire. Of the 31 bus and control vias
found, 25 are V6. A few bus wires run a short way along an exchange track
after such a via. The router then moves the exchange wire to M7 (M6 nets) or
to M5, M3 or M2 (M4 nets) for that stretch, and 12 nets were moved because a
net moved before them had taken their track. For 14 nets nothing lies on
their track any more (13 already in the routed database), and whatever pushed
them aside moved in a later iteration of the router. Only two nets leave
their track in a horizontal channel, where a bus that climbs from M4 to M6
lands a V4 and V5 stack on an M5 exchange track beside the tile edge. An example from the report::

    _05295_    row 0, columns 0-1           M6     x 100.032-109.916      2.880     M5,M6,M7,VIA56,VIA67 relayed bus via: _04998_ (via VIA67, 106.165 to 106.219, 0.064 off centre) and 3 more

The nearest shape on a track is never a tile obstruction, a pin keep-out or a
supply wire, so the tile's pins and abstract can stay as they are.

Run R21: climbs kept off the exchange tracks
============================================

Commit ac17606 adds ``flow/top/channel_cuts.tcl``, which the global route
stage sources before it routes. It creates routing obstructions on cut
layers only:

* V2 to V6 over each vertical channel beside a tile row, 0.5 um into the
  tiles on both sides, so that no net changes layer there. The east-west
  exchange wires need no via in the channel, and the buses still cross it on
  their own layer. They change layer over the tiles or in the channel
  crossings instead.
* V4 and V5 on each of the 792 M5 exchange tracks across every horizontal
  channel beside a tile, so that the buses there climb from M4 to M6 through
  the free M5 tracks between the exchange pins.

The exchange nets themselves are routed by the router like every other net,
so extraction treats them as it treats the rest. The global route sees the
vertical bars and moves some crossings::

    [INFO GRT-9010] 302 gcell edges exceed the adjusted capacity by 302 tracks; all have free tracks.

A first pass with the vertical bars alone left one net off its track
(``_16988_``, M5 between rows 2 and 3, beside a bus's climb on its track).
With the M5 bars added the check passes::

    ok routing: 19104 of 19104 nets routed straight across their channel, 0 of all with a change of layer
    PARTNER-PINS PASS

The detailed route ended with 52 markers (31 after the router's own
mending), and the ECO stage's marker rounds took them to none. Sign-off on
the final layout, ``--only routing,parasitics``::

    PASS  parasitics   3 of 3 items passed, 672 s
    PASS  routing      6 of 6 items passed, 698 s

The slack and electrical groups, run on the same layout, give setup +60.9
ps and hold +8.2 ps (run R18: +55.9 and +8.3 ps)::

    PASS  electrical   13 of 13 items passed, 425 s
    PASS  slack        39 of 39 items passed, 426 s

R21 passes the check with no marker left, and in the flow's own figures
setup is 3.2 ps better and hold at FF 0.6 ps worse than in R19, so the bars
stay in the flow. A rebuild from the global route after R22 was taken back
gave the same final DEF.

Run R22: exchange wires drawn before the detailed route
=======================================================

R22 tried the other way round, without R21's bars: the route stage drew each
of the 19,104 nets as one ordinary wire from pin centre to pin centre on its
track and marked the nets dont_touch, before the detailed route (commit
1385d56, taken back by the next commit). The router takes such wires as
routed and may move them to make way. Unlike R17's special wires, they are
extracted and can give way to a climbing bus.

The detailed route ended with 74 markers (53 after mending) and the ECO
stage with none, but two nets left their track::

    FAIL routing: _34270_ leaves its track across the channel: M7 wire from (260.160, 251.008) to (260.192, 251.168), ...
    FAIL routing: _10887_ leaves its track across the channel: M7 wire from (119.040, 83.136) to (119.072, 84.384), ...
    figures routing: 19102 of 19104 nets routed straight across their channel, 27 of all with a change of layer

The router moved ``_34270_`` (M6, columns 2-3) off a relayed piece that
steps onto its track at the tile edge, and ``_10887_`` (M5, rows 0-1) lost
its drawn wire in the ECO stage, which routes again every net on a tile pin
within reach of a marker, and came back beside a relayed bus's V4. Hold at
FF fell to +2.2 ps on a west-region path (``clu_reduce_valid[7]`` to
``u_config_agent.status[16]``) that the exchange wires do not touch. R22
misses the check, so the flow stays as R21 left it. Drawn wires alone leave
the buses free to climb on the exchange tracks, and the ECO stage's rerouting
undoes them.

Sign-off on R22's final layout, ``--only routing,parasitics``, passes as
well, so drawn wires of this kind are extracted::

    PASS  parasitics   3 of 3 items passed, 637 s
    PASS  routing      6 of 6 items passed, 768 s

Results
=======

.. list-table:: Top, from the clock-tree database to the final layout (flow figures)
   :header-rows: 1

   * - Figure
     - R19 (base)
     - R21
     - R22
   * - Global route overflow (all within free tracks)
     - 3
     - 302
     - 3
   * - Router markers after the route, after mending
     - 65, 50
     - 52, 31
     - 74, 53
   * - Router markers after the ECO stage, final layout
     - 0, 0
     - 0, 0
     - 0, 0
   * - Tile-to-tile nets off their track
     - 81
     - 0
     - 2
   * - Tile-to-tile nets that change layer
     - 461
     - 0
     - 27
   * - Setup WNS at SS (ps)
     - +60.4
     - +63.6
     - +65.4
   * - Hold WNS at FF (ps)
     - +6.2
     - +5.6
     - +2.2
   * - Tile clock pin skew at SS (ps)
     - 15.6
     - 15.0
     - 15.4
   * - Cells, hold buffers
     - 16,195, 2,676
     - 16,194, 2,676
     - 16,194, 2,675
   * - Sign-off routing and parasitics
     - not run
     - pass
     - pass

Not checked
===========

Both runs started from R19's clock tree, so the tile, synthesis, placement
and clock tree are R19's. Sign-off ran the routing and parasitics groups on
both layouts, and slack and electrical on R21's alone. DRC, LVS, IR drop and
the other groups, the flat timing and Liberty checks, and the four-state and
scan simulations were not run on either layout. The obstructions of R21 stay in the final DEF as cut
blockages. The top's abstract, written again from R21's database, does not
take them in.
