=======================================
Top sign-off: make signoff (run R20)
=======================================

Run R20 is ``make signoff THREADS=10`` on a clean clone of commit ce3966e
into an empty ``build/``. It is the first run in which the top passes its
whole sign-off. The only change to the layout flow since release 1.0 (run
R18) is the ECO stage's barred cut (commit bc8e318); commit ce3966e removed
the top's routing row from the pending list, so that a marker would fail the
run. The sign-off figures are in ``runs/signoff.csv``.

Both levels pass::

    SIGNOFF PASS mrx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  routing      6 of 6 items passed, 1077 s
    PASS  lvs          7 of 7 items passed, 1167 s
    PASS  ir           2 of 2 items passed, 1247 s
    PASS  clocks       16 of 16 items passed, 2726 s
    PASS  drc          3 of 3 items passed, 4019 s
    SIGNOFF PASS mrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Detailed routing left 65 markers at the top, all V6 cut spacing, and the ECO
stage's own route 35. Its rerouting rounds then went::

    marker round 1: 35 markers, 158 nets routed again
    marker round 2: 8 markers, 34 nets routed again
    marker round 3: 5 markers, 23 nets routed again
    marker round 4: 5 markers, 23 nets routed again
    marker round 5: 3 markers, 15 nets routed again
    marker round 6: 3 markers, 126 nets routed again

and the sixth round, with the marked cuts barred, left none. The router's
checker found no marker on the final layout, and sign-off's routing and DRC
checks passed.

Every other figure equals run R18's to the last digit shown, since the layout
is the same up to the ECO stage: at the tile setup +0.8 ps at SS, hold +4.1
ps at FF, drop 0.65%, 17.37 mW; at the top setup +55.9 ps at SS, hold +8.3
ps at FF, worst slew 316.1 ps at a west-region scan enable pin, port
registers 39.2 ps from the mean arrival, drop 1.44% on VDD and 1.55% on
VSS, 298.6 mW, mutants 100% and 90%, coverage 99.4%.

Own checks
==========

Every own check passes but the partner pins, as in run R18::

    FLOORPLAN PASS (both levels)
    SCAN PASS, FOURSTATE PASS (placed netlists)
    ok func/SS: setup WNS 17.2 ps, hold WNS 13.6 ps, 0 and 0 nets short of parasitics
    ok func/FF: setup WNS 211.7 ps, hold WNS 6.1 ps, 0 and 0 nets short of parasitics
    FLAT PASS
    ok SS: 30352 slacks compared on 21512 inputs, 0 over 10 ps
    ok FF: 30352 slacks compared on 21512 inputs, 0 over 10 ps
    LIBERTY PASS
    figures routing: 19023 of 19104 nets routed straight across their channel, 461 of all with a change of layer
    PARTNER-PINS FAIL
    ok clock/SS: skew 84.3 ps and insertion delay 511.3 ps over 48388 registers (43504 in tiles)
    ok cells/top: SLVT 3.6% of 22537 cells, hold buffers 7.0% of 3557.43 um2 (2676 cells)
    TARGETS PASS

81 tile-to-tile nets leave their track, one fewer than in R18. The two
layouts differ only in what the ECO stage's rerouting rounds changed.
