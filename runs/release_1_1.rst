===============================================
Release 1.1: make signoff end to end (run R23)
===============================================

Run R23 is ``make signoff THREADS=10`` on a clean clone of commit 496ff63
into an empty ``build/``: synthesis, layout and GDS of the tile and of the
top, the sign-off command on each with ``--record``, then every own check.
It is the layout of release 1.1, the first release with both levels signed
off. Its sign-off figures are in ``runs/signoff.csv``.

Against run R20 (the layout of release 1.0's flows with the ECO stage's
barred cut), the flows gained spare-cell groups at both levels, V6 bars
beside the tile's face pins in its abstract, a placed scan enable tree, cut
bars that keep the port buses' layer changes off the tile-to-tile tracks, a
slow-wire step in the top's ECO stage, and parasitics extracted as sign-off
extracts for the top's ECO stage, final reports and hand-off SPEF. The own
checks gained the relay check and the scan and four-state checks on the
final netlists.

Tile
====

::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS mrx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +1.5 ps at SS and hold +5.6 ps at FF (+0.8 and +4.1 ps in R20), static
drop 0.61% on VDD and 0.67% on VSS, clock insertion 98.0 ps at SS with 2.7
ps across the port registers, 17.4 mW. The four spare groups hold 84 cells
(10.3 um2, 0.42% of the cell area), and no register lies farther than 21.2
um from a group.

Top
===

::

    PASS  slack        39 of 39 items passed, 555 s
    PASS  routing      6 of 6 items passed, 1046 s
    PASS  ir           2 of 2 items passed, 1155 s
    PASS  lvs          7 of 7 items passed, 1271 s
    PASS  clocks       16 of 16 items passed, 2088 s
    PASS  drc          3 of 3 items passed, 3003 s
    SIGNOFF PASS mrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top figures, run R23 against run R20 (sign-off)
   :header-rows: 1

   * - Figure
     - R20
     - R23
     - Limit
   * - Setup at SS, hold at FF (func)
     - +55.9 ps, +8.3 ps
     - +32.0 ps, +5.1 ps
     - 0
   * - Slew, worst pin
     - 316.1 ps (a west-region scan enable)
     - 282.4 ps (``lanes[8].u_tile/cfg_data[0]``)
     - 320 ps
   * - Port registers from the mean clock arrival
     - 39.2 ps
     - 30.6 ps
     - 46.9 ps
   * - Clock insertion at SS
     - 450.6 ps
     - 464.9 ps
     - \-
   * - Static drop, VDD and VSS
     - 1.44%, 1.55%
     - 1.44%, 1.61%
     - 2%
   * - Power (workload, TT)
     - 298.6 mW
     - 299.7 mW
     - \-
   * - Mutants (all, control), coverage (lines, branches)
     - 100%, 90%; 99.4%, 99.4%
     - 100%, 90%; 99.4%, 99.4%
     - 85%, 70%; 90%
   * - Markers after detailed routing, ECO rounds, final markers
     - 65, 6 rounds, 0
     - 12, 4 rounds, 0
     - 0

The worst setup path moved: it is now the input ``clu_reduce_last[12]``
through the sequencer's decode to the enable of its context clock gate
(``u_sequencer.u_ctx_gate``), timed from the port budget against the east
reference register. It meets with 32.0 ps.

Detailed routing left 12 markers, all V6 cut pairs of one net on a reserved
M6 track where a wire hops between two M7 columns. None is a drop onto a face
pin, the pattern of 45 of R18's 65 markers, which the V6 bars now prevent;
two lie beside the end of a face pin, on other nets. The ECO stage's own
route left 9, and its rerouting rounds went::

    marker round 1: 9 markers, 46 nets routed again
    marker round 2: 1 markers, 10 nets routed again
    marker round 3: 1 markers, 10 nets routed again
    marker round 4: 2 markers, 14 nets routed again

and the fourth round, without barred cuts, left none. The ECO stage's
slow-wire step found no net into a tile over 285 ps, so it changed nothing.

The scan enable tree has 256 leaves and 32 branches in the west and 243
leaves and 32 branches in the east. The 13 spare groups of the top hold 273
cells (33.4 um2, 0.87% of the top's cell area), and no register lies farther
than 26.6 um from a group.

Own checks
==========

Every own check passes, the partner pins among them for the first time::

    FLOORPLAN PASS (both levels)
    SCAN PASS (0.9 s), SCAN PASS (299.2 s)      final netlists of the tile and the top
    FOURSTATE PASS (0.4 s), FOURSTATE PASS (3.4 s)
    ok func/SS: setup WNS 18.5 ps, hold WNS 21.2 ps, 0 and 0 nets short of parasitics
    ok func/FF: setup WNS 191.1 ps, hold WNS 5.5 ps, 0 and 0 nets short of parasitics
    FLAT PASS
    ok SS: 30352 slacks compared on 21512 inputs, 0 over 10 ps, largest difference +6.9 ps in setup and +8.5 ps in hold
    ok FF: 30352 slacks compared on 21512 inputs, 0 over 10 ps, largest difference +3.9 ps in setup and +4.0 ps in hold
    LIBERTY PASS
    ok routing: 19104 of 19104 nets routed straight across their channel, 0 of all with a change of layer
    PARTNER-PINS PASS
    ok loads: 4792 of those with one load, 24 more ending on several pins of region cells (spread over at most 34.2 um, half-perimeter)
    ok routing: 4816 of 4816 pieces routed, the longest 291.584 um, _14658_ (lanes[9].u_tile/relay_out[146])
    RELAYS PASS
    ok clock/SS: skew 79.7 ps and insertion delay 550.0 ps over 48388 registers (43504 in tiles)
    ok cells/tile: SLVT 27.9% of 18005 cells, hold buffers 4.3% of 2425.09 um2 (1521 cells)
    ok cells/top: SLVT 3.3% of 23759 cells, hold buffers 7.5% of 3820.11 um2 (3328 cells)
    TARGETS PASS

The top's scan shift on its final netlist took 299.2 s of the 300 s that
the simulation was then given; commit 7a386c9, after the release, gives it
1,200 s. The whole run took 136.6 minutes.

Not checked or weak: the top's hold-buffer share is 8.05% in the flow's own
final report, which counts 3,573 um2 of cells against the 3,820 um2 that
``make check-targets`` counts with the spare cells left out, and the limit
is the target check's. Repair added a ``BUFx3`` on the receive buffer's net
of the east scan enable tree, which the tree's script did not hold, so one
east trunk hangs on it. Insertion at SS rose from 511.3 ps (R20) to 550.0
ps against 595 ps.

Hand-off
========

``make handoff RUN=R23 LAYOUT_COMMIT=496ff63`` on the run's checkout wrote
the views; its manifest begins::

    # Hand-off views of mrx_top and mrx_tile, written by make handoff at 2026-12-21T00:25Z
    # layout built from commit 496ff6355ba6f40b575ee331ac4648e67264ee4e
    # changed since that commit: runs/signoff.csv
    file  bytes  sha256 (first 16)  run
    mrx_tile/mrx_tile.gds  29071378  4af0eeeb721665ae  R23
    mrx_tile/mrx_tile.lef  881453  bf838729974f2c39  R23
    mrx_tile/mrx_tile.v  4235047  9b9d177dee1615cd  R23
    mrx_tile/mrx_tile.spef  34483407  b1e0141755dfc287  R23
    mrx_tile/mrx_tile_ss.lib  10584617  0ff16b143550e09f  R23
    mrx_tile/mrx_tile_tt.lib  10756851  24a8da8afaa5aec3  R23
    mrx_tile/mrx_tile_ff.lib  10649321  669ddc93fb5ba730  R23
    mrx_tile/mrx_tile.func.sdc  7532  d0ff0daf1cc52629  R23
    mrx_tile/mrx_tile.shift.sdc  6886  208ae1419bdae2ea  R23
    mrx_top/mrx_top.gds  131491816  7b0ca842f429b12b  R23
    mrx_top/mrx_top.lef  791536  79c4c933d1d96f46  R23
    mrx_top/mrx_top.v  26008456  3bb01ae89e79324e  R23
    mrx_top/mrx_top.spef  102985570  edc44f737750dd7d  R23
    mrx_top/mrx_top.func.sdc  7815  d1bc7a3e4257d0e4  R23
    mrx_top/mrx_top.shift.sdc  5844  1ac0676d88e33335  R23

Every row names commit 496ff63 in full, the layout's commit. The only file
of the run's checkout that differs from it is the sign-off record, which
``--record`` rewrote.
