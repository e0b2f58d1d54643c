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
