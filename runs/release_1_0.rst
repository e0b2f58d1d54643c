===============================================
Release 1.0: make signoff end to end (run R18)
===============================================

Run R18 is ``make signoff THREADS=10`` on a clean clone of commit 197c4a7
into an empty ``build/``: synthesis, layout and GDS of the tile and of the
top, the sign-off command on each with ``--record``, then every own check.
It is the layout of release 1.0. Its sign-off figures are in
``runs/signoff.csv``.

Tile
====

The tile with its 167 bus relays passes its whole sign-off::

    PASS  electrical   13 of 13 items passed, 135 s
    PASS  slack        30 of 30 items passed, 135 s
    PASS  routing      6 of 6 items passed, 167 s
    PASS  lvs          7 of 7 items passed, 191 s
    PASS  drc          3 of 3 items passed, 950 s
    PASS  mutants      2 of 2 items passed, 963 s
    PASS  ir           2 of 2 items passed, 1042 s
    SIGNOFF PASS mrx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +0.8 ps at SS and hold +4.1 ps at FF, static drop 0.59% on VDD and
0.65% on VSS, clock insertion 100.9 ps at SS with 3.3 ps across the port
registers, 17.4 mW, mutants 96.7% (all) and 100% (control), coverage 100%.

Top
===

::

    PASS  electrical   13 of 13 items passed, 457 s
    PASS  slack        39 of 39 items passed, 464 s
    PASS  lvs          7 of 7 items passed, 884 s
    PASS  ir           2 of 2 items passed, 1024 s
    FAIL  routing      5 of 6 items passed, 1042 s
            fail rules/Lef58CutSpacingTable/V6: 2 in .../routing/violations.txt: _08821_ at 198.416 111.984 um, _36500_ at 131.952 201.232 um
    PASS  mutants      2 of 2 items passed, 1532 s
    PASS  clocks       16 of 16 items passed, 1893 s
    SIGNOFF FAIL mrx_top (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top figures, run R18 (sign-off)
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Setup at SS, hold at FF (func)
     - +55.9 ps, +8.3 ps
     - 0
   * - Slew, worst pin
     - 316.1 ps (a west-region scan enable), 0 pins over
     - 320 ps
   * - Port registers from the mean clock arrival
     - 39.2 ps
     - 46.9 ps
   * - Static drop, VDD and VSS
     - 1.44%, 1.55%
     - 2%
   * - Power (workload, TT)
     - 298.6 mW
     - \-
   * - Mutants (all, control), coverage (lines, branches)
     - 100%, 90%; 99.4%, 99.4%
     - 85%, 70%; 90%
   * - Router markers
     - 2 (V6 cut spacing)
     - 0

The routing check failed on two V6 cuts, each 64 nm from a second cut of the
same net, where the router dropped onto a tile's face pin from the reserved
M6 track beside it. The ECO stage's rerouting had taken the route's 35
markers to 2 in fourteen rounds and stopped there. The DRC deck passed. After
the run, commit bc8e318 bars each marked cut for one round from the sixth
round on; replayed on R18's routed database from its sixth round, the last
two markers went in three rounds and the router's checker then found none.
That change has no sign-off run of its own yet.

Own checks
==========

::

    FLOORPLAN PASS            (tile and top)
    SCAN PASS                 (tile, and the top's 33 chains)
    FOURSTATE PASS            (tile and top)
    FLAT PASS
    LIBERTY PASS
    PARTNER-PINS FAIL
    TARGETS PASS
    own checks failed: check-partner-pins

Flat timing of the array: setup +17.2 ps at SS and hold +6.1 ps at FF in
functional mode. The tile's models against flat timing: 30,352 slacks at
each corner, none more than 10 ps apart (largest +4.6 ps in setup and +7.9
ps in hold at SS, +5.3 and -4.1 ps at FF). Targets: skew 84.3 ps at SS and
65.6 ps at FF, insertion 511.3 ps at SS, the top's delay cells 7.0% of its
cell area, SLVT 3.6% at the top and 24.9% in the tile. The partner-pin check
found 19,022 of 19,104 tile-to-tile nets straight across their channel and
82 that leave their track, with no top-level cell on any of them or in the
array.

Hand-off
========

``make handoff RUN=R18`` in the same checkout then wrote the views of both
levels with their manifest (which marks the tree as modified: the run's
``--record`` had written ``runs/signoff.csv``), and ``make top-routed-picture RUN=R18`` and
``make routed-picture RUN=R18`` drew the pictures in the README and
``runs/tile_routed.png``.

Not run: the shift mode's flat timing was run by ``check-flat`` only; no
check covers the relayed pieces' single driver and load (review row 25).
