==================================
Top routing on the fitted outline
==================================

Release 1.4 sizes the tile from release 1.3's netlist (62.784 um square, 72.768
um step), and the top's array and die shrink with it. Runs R34 to R38 took the
top to its global route on that outline, read where the route overflowed, and
changed the plan until the global route had no overflow, before any detailed
route of the top. They ran with ``THREADS=6`` or ``8`` on working trees based
on commit 590b3d3, each from the stage that its change touched (the tile's
pins from synthesis on, the global route's reserve from the tree on). The
changes that were kept are in the commits of release 1.4.

R34: the outline alone
======================

The tile floorplan derived the side (62.784 um, 51.97% at the start) and
every other stage stayed as in release 1.3. The tile passed sign-off's slack
check (+1.4 ps setup, +5.7 ps hold). The top's global route ended with 463
gcell edges over the adjusted capacity, every one with free tracks left, 454
of them on M6::

    M6             1257865        773937           61.53%             1 /  0 / 462
    [INFO GRT-9010] 466 gcell edges exceed the adjusted capacity by 466 tracks; all have free tracks.

The edges lay where the reserved M6 tracks cross a vertical channel beside a
tile row, at all three channels and in all four rows, 290 of them in the
middle 24 um of the row's height. Their nets were relayed pieces (about
three in four), bus wires and the configuration and status wires. Release
1.3's route (run R33) had 305 such edges, and its detailed route left 4
markers. A trial of the fitted outline during release 1.3 (run R27) had left
about 250.

``make top-tracks`` gained a table of the wires across each cut by the height
of their tile pin, per reserved track in bands of 8 um from the row's south
edge. At the first vertical channel every row read::

    row  cut        wires  wires per reserved track, by band
    0    102.7        636  1.5  1.7  1.6  1.7  1.7  1.7  2.5  3.3     (R38)
    0    102.7        636  1.5  1.7  1.7  3.0  2.7  1.6  1.7  1.6     (R34)

In R34 the two middle bands held 3.0 and 2.7 wires per track, where the
configuration bus, status and their 33 relays sat, against 1.5 to 1.7
elsewhere. Those wires were far from any channel, so the router kept them on
the reserved tracks.

R35: relays in bands along the edges
====================================

The tile's 167 relays were moved to bands 3 to 10 um inside the north and
south edges, with the configuration and status pins near the north edge, so
that every relayed piece could take a channel near one end. The route got
worse, 572 edges over. A relayed piece also ends at its served tile's pin, at
the bit's own height, so the channel still cost it a long M7 drop there, and
the router kept it on the reserved tracks in the middle of the row. The bus
relays went back to their bits' heights.

R36 and R37: the reserve over the rows
======================================

A gcell holds two or three reserved tracks, and the 15% reserve rounds to a
whole track there: the derated M6 capacity over the array was 25.4% below
its tracks, not 15%. The global route stage then set no reserve on M6 over
the tile rows and the vertical channels beside them, and kept 15% on M6
elsewhere as region adjustments. A first version let the areas touch: a
gcell on the edge of two areas lost its share twice, and 335 of 391 edges
over lay on that edge at the array's west side. With the areas 1 um from the
array's edges, release 1.3's pins left 17 edges over (R36), and the
configuration and status pins near the north edge 14 (R37), all at the west
mouths of the three horizontal channels, in gcells with the 15% cut twice
(capacity 22 to 23 against 28 to 29 in the channels' interior). With the
areas kept 2 um apart, R37's tile left 1 edge over, inside the west end of
channel 2 beside row 3, where the configuration wires of row 2 and the
wires of row 3 meet.

R38: configuration north, status south
======================================

The configuration inputs and their 20 relays stay near the north edge and
the status outputs (``cfg_read_data``, ``partner_missing``) and their 13
relays go near the south edge, so each row's control wires split between
the channels on both sides. The global route had no overflow:

.. list-table::
   :header-rows: 1

   * - Run
     - Tile pins
     - M6 reserve over the rows
     - Overflow (gcell edges)
     - Setup at the global route
   * - R34
     - release 1.3
     - 15%
     - 463
     - +41.1 ps
   * - R35
     - relays and control in edge bands
     - 15%
     - 572
     - +36.9 ps
   * - R36
     - release 1.3
     - none, areas 1 um from the array
     - 17
     - +42.2 ps
   * - R37
     - control north
     - none, areas 1 um from the array
     - 14 (1 with the areas 2 um apart)
     - +50.8 ps
   * - R38
     - configuration north, status south
     - none, areas 2 um apart
     - 0
     - +36.2 ps

The detailed route of R38 left 6 markers, all V6 cut spacing at tile face
pins. The ECO stage's marker rounds took them to 1 and then to none in three
rounds, without barred cuts. The tile's sign-off slack check on R38's tile
gave +0.7 ps of setup (a bus input, ``reduce_in_data[15]``, through its hold
buffer) and +3.4 ps of hold. ``make check-partner-pins`` found all 19,104
tile-to-tile nets straight across their channel, and ``make check-relays``
passed with the longest piece at 290.4 um.

Sign-off's slack and electrical checks on R38's top (the other checks but
drc and the function checks passed too) found one pin over the slew limit,
lane 9's ``relay_in[30]`` at 337.6 ps against 319.9 ps. The ECO stage had
sized its driver up two steps, but the wire ran 290 um between pins 144 um
apart, down a tile row's height into a channel and back, and it stayed slow.
The hold slack was +1.7 ps at FF, from ``scan_in[1]`` to the first register
of its chain, under the top's 3 ps margin. The ECO stage now also routes a
slow wire that the top drives again on M4 to M7, and repairs hold to 4 ps:
the electrical check passed and hold came to +3.0 ps (``scan_in[7]`` to the
configuration agent). With 6 ps, which added 5 cells, it passed with +39.4 ps
of setup and +4.1 ps of hold:

.. list-table:: ECO stage on R38's route, sign-off's slack and electrical checks
   :header-rows: 1

   * - ECO
     - Worst slew at SS
     - Setup at SS
     - Hold at FF
   * - as in release 1.3
     - 337.6 ps, 1 pin over
     - +39.4 ps
     - +1.7 ps
   * - slow top-driven wires routed again, hold to 4 ps
     - within 319.9 ps
     - +39.4 ps
     - +3.0 ps
   * - hold to 6 ps
     - within 319.9 ps
     - +39.4 ps
     - +4.1 ps

The detailed route stage now refuses a global route with any overflow, not
only overflow beyond the tracks. On R36's global route it stopped at once::

    Error: route.tcl, 21 the global route overflows by 17 tracks
