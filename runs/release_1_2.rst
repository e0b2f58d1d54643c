=========================================================
Release 1.2: STATUS bit 17 in metal (runs R24 and R25)
=========================================================

Release 1.2 adds bit 17 of ``STATUS``, layer changed, to release 1.1 as a
metal-only change (plan, Layer-changed bit). Run R24 tried the change on the
routed top of run R23, and run R25 is the release: ``make signoff THREADS=10
SIGNOFF_THREADS=6`` on a clean clone of commit 8b06ec2 into an empty
``build/``. It rebuilt the tile and release 1.1's top, applied the change,
ran the sign-off command with ``--record`` on the tile, on release 1.1's top
and on the changed top, and ran every own check on the changed top. It took
108 minutes.

Release 1.1 rebuilt
===================

R25's tile and base top are R23's: their final DEFs are byte for byte equal
to R23's, and the flows' final reports give the same slacks (top setup +30.0
ps at SS, hold +3.4 ps at FF in the layout tool). Sign-off gives the same
figures as in R23. The one difference in the flows is the hold-buffer share
in their reports, which now counts every standard cell (plan, Other targets).

::

    SIGNOFF PASS mrx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The change
==========

The RTL, bench, model and vector change is ``eco/status_layer_changed.patch``,
which make applies to a copy of the sources in ``build/eco/src``. Its
synthesis gives 10,337 cells (10,329 for release 1.1), with the three new
registers. The stage ``flow/top/eco_status.tcl`` then changed the routed top
in about two minutes (R24, with the GDS).

.. list-table:: Spare cells used, run R25
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
   * - ``scan_flop0`` (SDFHx1)
     - ``status[17]``
     - D = next state, clock from the plain ``nclk`` leaf 2.5 um away
   * - ``scan_flop1`` (SDFHx1)
     - ``read_data[17]``
     - D = read value, clock from a leaf of the read gate 16.0 um away
   * - ``reset_flop`` (DFFASRHQNx1)
     - ``hold_data[17]``
     - D = ``ring_in_data[17]`` through ``buf``, clock from the holding
       registers' gate leaf 74.0 um away
   * - ``inv0``, ``inv1``
     - ``status[17]``, ``read_data[17]``
     - the two flops' ``QN``
   * - ``and2``, ``nand2``
     - not layer change
     - no lane open, no ``CTX`` write, some lane closes
   * - ``oai21``
     - bit not kept
     - write select (inverted), ``hold_data[17]`` (inverted), the bit
   * - ``aoi21``
     - next state
     - not layer change, bit not kept, reset (inverted)
   * - ``ao32``
     - read value
     - the bit, address bit 1, start
   * - ``ao21``
     - ``ring_out_data[17]``'s D
     - reply select, ``read_data[17]``, the forwarded bit
   * - ``buf``
     - delay for hold
     - ``ring_in_data[17]``

``nor2``, ``or2``, ``ao22`` and ``xor2`` of the group stay tied, as do all 12
other groups. The stage cut 25 pins from the four tie nets, added 12 nets and
moved 38 pins. It added 7.3 um of wire on M2, 41.8 on M3, 57.1 on M4, 24.8 on
M5, 29.0 on M6 and 304.1 on M7 (the long ones are the clock and data wires to
the ring node's registers about 70 um north), and 12 V1, 33 V2, 36 V3, 13
V4, 13 V5 and 36 V6 cuts. The router left no marker. Besides the 29 nets of
the change it moved one neighbour's wire (``net9401``, a ring input beside
``ring_out_data[17]``) above M1. R25's layout is byte for byte R24's.

Sign-off of the changed top
===========================

::

    PASS  frozen       9 of 9 items passed, 513 s
    PASS  equiv        6 of 6 items passed, 1360 s
    PASS  slack        39 of 39 items passed, 910 s
    PASS  drc          3 of 3 items passed, 4538 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS mrx_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check started from release 1.1's final DEF: base layers (cells,
places and fill), ports, pins, pin order and outline unchanged, and no change
on V7, M8, V8 or M9. Its figures are ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` all 0, which the configuration's own
goals hold at 0, and ``nets_rerouted`` 31. In run R24 the frozen table still
held M1 and failed on it with 26 changes, each a new or removed V1 cut on a
pin of the change's nets (for example ``_04931_ (VIA12 new at 19.035
81.351)``, the AOI21's reset input), and no M1 wire. A scratch configuration
that kept M1 and excepted those 26 nets by name passed, so no other net's M1
changed. M1 left the table with that reason.

Equivalence and the RTL check compare the changed top with the patched RTL,
with the three new registers matched to their spares. The bench with the new
test ``layerflag`` passes on the RTL and, in gatesim, on both netlists;
coverage is 99.4% of lines and branches and mutants 100% and 90% (control),
as in release 1.1.

.. list-table:: Changed top against release 1.1's, sign-off of run R25
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Limit
   * - Setup at SS, hold at FF (func)
     - +32.0 ps, +5.1 ps
     - +14.4 ps, +5.4 ps
     - 0
   * - Setup at SS (shift)
     - +284.4 ps
     - +274.0 ps
     - 0
   * - Clock skew, clock slew
     - 55.3 ps, 24.2 ps
     - 55.8 ps, 33.9 ps
     - \-
   * - Port registers against the mean arrival
     - 30.6 ps
     - 30.7 ps
     - 46.9 ps
   * - Slew, worst pin
     - 282.4 ps
     - 282.4 ps
     - 320 ps
   * - Static drop, power at TT
     - 1.61%, 299.7 mW
     - 1.61%, 299.7 mW
     - 2%
   * - Wire
     - 1,411,336 um
     - 1,411,800 um
     - \-

The worst setup path is now the new one, ``clu_reduce_last[12]`` into
``status[17]`` through the sequencer's closing term, the spare NAND2 and the
AOI21. The enable of the ``CTX`` clock gate, release 1.1's worst path, lost
5.6 ps to the new loads on its two terms (+26.4 ps). The clock slew rose with
the 74 um branch from the holding registers' gate leaf to ``hold_data[17]``.

.. list-table:: New paths, run R25
   :header-rows: 1

   * - Endpoint
     - Setup at SS
     - Hold at FF
     - Source
   * - ``status[17]``
     - +14.4 ps
     - +6.2 ps
     - sign-off
   * - ``ring_out_data[17]``
     - +1,378.6 ps
     - +93.8 ps
     - sign-off (setup), the stage (hold)
   * - ``read_data[17]``
     - +295.0 ps
     - +41.1 ps
     - the stage
   * - ``hold_data[17]``
     - +2,022.3 ps
     - +15.0 ps
     - the stage
   * - ``CTX`` clock gate enable
     - +26.4 ps (+32.0 before)
     - +61.0 ps
     - sign-off (setup), the stage (hold)

Sign-off's reports list only the worst paths, so the figures marked "the
stage" come from the stage's own timing on the layout tool's extraction, in
which ``status[17]`` read +14.3 ps and +9.4 ps. Without ``buf``,
``hold_data[17]`` missed hold at FF by 0.6 ps there.

In run R24 the stage's first timing in shift mode took ``hold_data[17]``
into ``status[17]`` as one clock and missed hold at FF by 249.7 ps, so the
changed top's shift constraints carry the same two crossing bounds as its
functional ones.

Own checks on the changed top
=============================

::

    FLOORPLAN PASS (tile and top)
    SCAN PASS (tile 1.0 s, top 337.3 s: 33 chains of 98 to 1516 flops, 24 spare flops and 2 used spare flops off them)
    FOURSTATE PASS (tile 0.4 s, top 3.9 s)
    FLAT PASS
    LIBERTY PASS
    PARTNER-PINS PASS
    RELAYS PASS
    TARGETS PASS

Flat setup at SS is +6.3 ps (+18.5 ps in R23) and flat hold at FF +5.8 ps.
The Liberty check compared 30,352 slacks at each corner, none over 10 ps
apart. All 19,104 tile-to-tile nets run straight, the 4,816 relayed pieces
pass (the longest 291.6 um), skew is 79.8 ps at SS and 59.1 ps at FF, the
insertion delay 549.6 ps, and the hold-buffer shares 7.47% at the top and
4.31% in the tile.

Not run or left open
====================

The hand-off views were gathered after the run, in its build folder, by
``make handoff RUN=R25 LAYOUT_COMMIT=8b06ec2``. At that commit the rule for
the changed top's hand-off SDC passed the final database as the SDC and
stopped (``invalid command name``), so it was mended (commit 27c5617) and run
again. The manifest names run R25 and commit 8b06ec2 and lists the
``Makefile`` and ``runs/signoff.csv`` as changed since. The top's views are
the changed top's: its GDS (131,510,130 bytes), LEF, netlist, SPEF and the
SDC of both modes with the two new crossing bounds. The drop and power figures are static and from the bench's workload
run, as in release 1.1. The three new flops are off the scan chains, so
their cells are tested only by functional patterns on the tester.
