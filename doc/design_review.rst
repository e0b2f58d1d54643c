=============
Design review
=============

The plan was reviewed from the requirements and the plan alone, for faults in
ordinary operation, at limits, on errors and mode changes, and against the
budgets. Each row gives the failing case that the review worked through, its
severity, the fix now in the plan, and the project's test or run that covers
it. The README says which of these checks pass and which are still open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Far exchange from tile (0,0) to (0,2): the old split used 870 of 909
       ps, and 30 ps of pin skew plus about 92 ps of derate gave about -83 ps.
       Its sender share was below SDFHx1's clock-to-output at SS.
     - high
     - The budget table has skew and derate terms, a tile insertion of 150 ps
       and a 350 ps sender, and leaves 259 ps (plan, Budgets).
     - The tile's sign-off slack check with its boundary constraints (exchange
       inputs and outputs at 709 ps from the mean clock arrival), +0.5 ps at SS
       in runs R4 and R6. ``make check-flat`` over the whole array, +9.1 ps of
       setup at SS and +5.8 ps of hold at FF in run R11.
   * - 2
     - A read of tile 5's modes needs at least 11 ns through the handshake
       against a 4 ns ring slot, and a second write in the next slot
       overwrote the holding registers while ``nclk`` sampled them.
     - high
     - Split transactions with one access outstanding, the response in the
       first empty slot, busy for a second request, holding registers loaded
       only when idle, a 64-cycle timeout.
     - Testbench run ``ring,timeout`` (requests in consecutive slots and behind
       an outstanding access answered busy, read right after write, unmapped
       addresses, a timeout with ``nclk`` stopped), and sign-off's crossings
       check of the holding registers (run R11).
   * - 3
     - The request stays high through ``nrst_n``; after release the agent saw
       request high and acknowledge low and applied the write late.
     - high
     - The agent re-arms only after seeing the request low; the ring side
       answers with an error and drops the request; the write is lost.
     - Testbench run ``nreset,shortreset`` (``nrst_n`` and a short pulse
       against a ``MODE`` write in flight, answered with an error, and the
       register at its reset value after release).
   * - 4
     - Balanced to the tile pins, the bank port register captured at 300 ps
       while lane 0's stage-3 register launched at 550 ps (-40 ps setup), and
       hold on tile input bits was about -80 ps at FF.
     - high
     - The top balances its registers to the mean arrival at the tiles'
       registers.
     - ``make check-flat`` (+9.1 ps of setup at SS, +5.8 ps of hold at FF) and
       ``make check-targets`` (skew of 78.6 ps at SS over every ``nclk``
       register), both on run R11, and sign-off's clocks check (port registers
       within 31.0 ps of the mean at SS, run R11).
   * - 5
     - A Liberty model with no derate on a 250 ps tile insertion was 12 to 40
       ps optimistic against flat timing.
     - high
     - Tile insertion of 150 ps, boundary registers next to their pins,
       boundary paths under 150 ps, views written one corner a session from
       an SDC without ``set_driving_cell``, comparison with sign-off's
       derates.
     - ``make check-liberty`` on the routed array, which still fails in run R11
       (17,953 of 25,536 slacks at SS differ by more than 10 ps, by up to 57.2
       ps, the models being pessimistic).
   * - 6
     - A 330 um unbuffered wire has a slew of about 840 ps on M2 and 380 ps on
       M4 against 320 ps, and pins on reserved tracks left about 72 clear
       tracks for 268 long wires a row.
     - high
     - Layers by length, port-bus pins on the tile's own M6 tracks reached
       from M7, a track table per row under 85%, tile repeaters as fallback.
     - ``make top-tracks`` on the placement of run R11 (M6 at 66 to 68%, M4 at
       79 to 83%, M2 at 52 to 53%), the routed top's detailed route (no marker
       in run R11), and sign-off's electrical check, which is still open in run
       R11 (1,035 pins over 320 ps at SS, worst 858 ps).
   * - 7
     - With SDFH synchronizers ``rrst_n`` acted two ``rclk`` edges late, and
       with ``nclk`` stopped at power-up the 32 valid outputs held random
       values.
     - medium
     - ``mrx_reset_sync`` on DFFASRHQNx1 as the stated scan exception, valid
       outputs gated by the asynchronously asserted reset, the first accepted
       cycle given as a bound.
     - Testbench runs ``nreset,shortreset`` and ``rreset`` (valid outputs low
       with the clock stopped, a transfer in the first cycle of each release
       bound), sign-off's gatesim check, which starts the synthesized and final
       netlists from all ones (run R11), and ``make check-four-state`` with its
       final variant (both pass on run R19).
   * - 8
     - Each outer side of an edge tile had 396 inputs with no driver, 6,336
       in all, and column 0's feedthrough passed the floating values on.
     - medium
     - Tie-low cells in the regions and margin rows.
     - ``make check-floorplan-top`` (every tile input driven, 6,336 of them by
       tie cells, on the placement of run R11), sign-off's structure check (no
       undriven net, run R11) and ``make check-four-state`` with its final
       variant.
   * - 9
     - With the facing rule per group, ``s0_east_reduce_out[k]`` of column 0
       faced ``s0_west_reduce_out[k]`` of column 1, about 6 um from its load.
     - medium
     - The rule is stated per pin.
     - ``make check-floorplan-tile`` (all 1,592 facing pairs exact, run R11's
       tile) and ``make check-partner-pins`` on the routed top, which failed
       in run R11 (158 of 19,104 nets leave their track in the channel) and
       passes in run R21, with the buses' cuts barred from the exchange
       tracks.
   * - 10
     - With more than about 27,200 cells a tile at two adders, choosing the
       size parameter by cell count would pick 1 and halve reduction
       throughput.
     - medium
     - Both values are counted, and 1 comes back to the plan first.
     - Run R1, which counted 13,677 cells at 2 adders and 11,439 at 1 (2 kept).
   * - 11
     - Counting edges from the input register's sampling edge gave 18 and 6
       where the register count gives 19 and 7.
     - medium
     - Latency is the cycles from the flit on the input pins to its result on
       the output pins.
     - Testbench run ``workload`` (``reduce_latency_cycles`` 19 and
       ``mcast_latency_cycles`` 7), held to the limits by sign-off's goals
       check (run R11).
   * - 12
     - An 82 um tile step is 0.016 um off the 0.048 um grid, so columns 1 to 3
       sat 16 to 48 nm off the top's tracks.
     - medium
     - Outline and step multiples of 0.192 um with equal track offsets.
     - ``make check-floorplan-tile`` (outline of 339 steps of 0.192 um) and
       ``make check-floorplan-top`` (step of 75.072 um, every tile origin on
       the 0.192 um grid), both on run R11.
   * - 13
     - A wide M6 strap between reserved tracks breaks the 72 nm spacing, and a
       tile fed over its whole M6 hides the drop along it.
     - medium
     - Pairs of single-track M6 supply wires, with supply pins only under the
       top's M7 stubs.
     - ``make check-floorplan-tile`` (339 reserved tracks, all blocked and
       clear of every M6 pin and supply wire, run R11's tile), and the tile's
       sign-off ir check (0.50% on ``VDD`` and 0.55% on ``VSS`` against 1%,
       runs R4 and R6).
   * - 14
     - The plan let a tile model miss the derate on up to 150 ps of the
       tile's own insertion and boundary logic, yet a receiver's setup arc
       spans 150 ps of insertion and 200 ps from pin to setup, which hides
       about 17 ps against the 10 ps limit.
     - high
     - The views are written with the tile's constraints and their derates
       loaded, which puts the derates into the setup and hold arcs; the delay
       arcs carry none and take the top's derate. Shown by writing the SS
       view without derates: check arcs 7 to 28 ps smaller, delay arcs the
       same (plan, Liberty models).
     - ``make check-liberty`` on the routed array, which still fails in run R11
       (up to 57.2 ps apart, from the two tile extractions).
   * - 15
     - After a register timeout the node dropped the request. If ``nclk``
       restarted just before the drop, the agent began the old write while
       the next one raised the request again, took the old acknowledge as
       the new one's, and the next write was reported done but never
       carried out. An ``nrst_n`` pulse too short for the node's
       synchronizer could end in a timeout instead of an error.
     - high
     - The node keeps a timed-out request and its holding registers until
       the acknowledge or an ``nclk`` reset, answering busy meanwhile; the
       agent reports ``armed`` (``nclk`` counts as in reset until the agent
       has seen the request low) and ``active`` (no new request while the
       agent may still answer an abandoned one).
     - Testbench runs ``ring,timeout`` (a timed-out write carried out once
       ``nclk`` runs, 34 restarts round the timeout at 937 ps and 17 at 2 ns
       with the next write right behind, short ``nrst_n`` pulses with ``nclk``
       running and stopped, ``rrst_n`` while the ``nclk`` side holds a write)
       and ``nreset,shortreset`` (a short pulse against a write in flight). Run
       ``ring,timeout`` fails on the RTL before commit 853b3c0.
   * - 16
     - The specification applied "the mode of its own flit", so an empty slot
       had no defined context, and a lane without a flit might not copy or
       take its partner's after a context change.
     - medium
     - The context tag loads and moves in every cycle on both paths, and an
       empty slot's tag selects its lane's mode (interface, Butterfly; plan,
       Clocks, modes and test). The RTL and the reference model already did
       this.
     - Testbench run ``contexts,emptyslot`` (lane 0 alone fanned out to all 16
       banks and clusters by take and copy after a marker, the other lanes
       idle).
   * - 17
     - Every ``clu_`` and ``bank_`` input has a minimum input delay of 0, and
       at FF needs about 47 ps of hold delay; with delay cells alone the
       top's delay cells reached 15.8% of its cell area against 8% (run
       R5).
     - high
     - A port hold budget (plan, Port hold): the input registers on their own
       register roots, fed one stage ahead of the region drivers and
       balanced 51 ps ahead, the regions fed by a repeated spine so that
       sign-off sees them together, one delay cell where still needed. Delay
       cells: 10.4% of the top's cell area in run R11 (15.8% in R5), still
       over 8% and open.
     - ``make check-targets`` on the routed top, which still fails in run R11
       (10.4%, 5,580 cells). Sign-off's slack and clocks checks pass in run R11
       (hold +2.7 ps at FF, port registers within 31.0 ps of the mean).
   * - 18
     - The spine round the array doubles the path from the root to the region
       drivers (about 630 um), and the tile pins come at about 395 ps at SS
       against the plan's 300 ps.
     - high
     - The clock budget gives the top 450 ps to the tile pins; with the
       tile's 101 ps tree the registers stay under 595 ps. Measured at the
       tile pins: 423 to 448 ps at SS in the layout tool (run R11).
     - ``make check-targets`` (largest insertion 593.8 ps at SS against 595 ps,
       run R11).
   * - 19
     - Scan chains stitched by place alone alternate early input registers
       and later ones, and each such hop needs the lead in hold delay in
       shift mode: about 680 of 3,250 hold cells.
     - medium
     - Each chain passes its region's early registers as one run, first on
       the west side and last on the east side (plan, Clocks, modes and
       test).
     - ``make check-targets`` for the top's delay-cell share, which still fails
       in run R11 (10.4%), and sign-off's slack check in mode shift (hold +2.7
       ps at FF, run R11). Scan hops took about 340 hold cells after the change
       (run R9). ``make check-floorplan-top`` and ``check-scan-top`` check
       every chain but not this order.
   * - 20
     - The 40 to 50 ps lead of the input registers adds to the skew over all
       ``nclk`` registers, which no budget line held, and the hold on the
       buses from those registers to nearby tiles was not counted.
     - medium
     - The clock budget lists the lead; the bus-side delay cells count in the
       top's hold-cell share; the lead is held under the 58 ps that sign-off's
       window round the mean allows.
     - ``make check-targets`` (skew over every ``nclk`` register, 78.6 ps at SS
       and 59.5 ps at FF, run R11) and sign-off's clocks check (port registers
       within 31.0 ps of the mean at SS against 46.9 ps, run R11).
   * - 21
     - The wires from the regions to the far columns (204 to 460 um, run R11)
       miss the 320 ps slew limit at SS at 1,035 pins, up to 858 ps, though
       83% of their length is on M6 and M7; with the strongest inverter in
       place of every top driver, 968 pins stay over on the same parasitics.
     - high
     - Each tile has 167 relays and relays the wires of the tile two columns
       away on the side facing the farther region (plan, Bus relays); RTL
       change recorded in the plan's RTL freeze section.
     - Sign-off's electrical check at both levels in run R18 (no pin over
       320 ps; worst 316.1 ps at the top), the bench on the RTL with the
       relays, and sign-off's equiv and rtl checks at the top (R18).
   * - 22
     - A review of the relay change: sending the bank ports' reset and context
       through spare relays of lane 6 puts them on nets that no repair may
       buffer, driven by x1 registers over about 240 um, and the scan enable
       and the ring domain's scan output still cross the array unrepeated.
     - high
     - Region-to-region nets run round the array through the south margin with
       repeaters at most 100 um apart, and tiles in the far half take them from
       the far side; a net into tiles from a register or with other loads gets
       a launch buffer at the region edge; the ring domain's scan output moved
       to the west edge.
     - Sign-off's electrical check (slew) at the top in the end-to-end run, and
       ``make check-floorplan-top`` for the pin sides.
   * - 23
     - A review of the relay change: relays spread over every free column put
       pins 1 to 64 um across the face, so pieces of up to about 200 um remain,
       and pins near the edges crowd the far-exchange pins.
     - medium
     - Relay pins lie in the middle third of the face, with the input and
       output two columns apart, 2 um apart in height within a column and 0.192
       um from the pins beside them.
     - The tile's floorplan log (columns 21.8 to 43.3 um, run R15) and sign-off's
       electrical check at the top.
   * - 24
     - A review of the relay change: the tile's sign-off held no budget for the
       relay ports, and the tie outputs, which now also tie 33 spare relay
       inputs each in columns 2 and 3, were loaded with 3 fF.
     - medium
     - The tile's sign-off configuration gives the relays 0 to 400 ps in and 0
       to 389 ps out with 60 fF, and the ties 40 fF; the tile's constraints
       match.
     - The tile's sign-off slack and electrical checks in the end-to-end run.
   * - 25
     - Relayed pieces join two tiles over the array, but the partner-pin check
       skips top-face pins, and the track-table report counts relay pieces as
       control wires or not at all.
     - medium
     - The plan states the rule for relayed pieces (one driver, one load or
       gates of the region at a region end, no top-level cell), and the track
       report counts the pieces as a class of their own.
     - ``make check-relays`` (``check-relays-bad`` shows it failing on a
       second load and on a buffer in a channel). On the layout of run R19 it
       finds 4,816 routed pieces and 264 spare relays, no top cell over the
       array, the longest piece 288 um, and 24 pieces that end on two load
       pins in their region (the valid and ``partner_missing`` bits), and
       passes.
       ``make top-tracks`` on the placement of run R19: 468 relayed pieces
       among 636 wires at the worst cut, each layer at 66%.
   * - 26
     - With the relay pins the top's router can drop onto a face pin through
       two V6 cuts 64 nm apart from the reserved track beside it, which V6's
       spacing forbids (19 markers after the route in run R15).
     - medium
     - The tile's abstract bars V6 on the reserved track beside each face
       pin, over the pin's middle column (plan, Tile), so the router cannot
       place the second cut. The ECO stage's rerouting rounds, with a marked
       cut barred for a round from the sixth on, stay as a safety net, and
       the ECO report lists each round.
     - Sign-off's routing check at the top: failed on two such markers in run
       R18, passed in run R20 with the rounds alone. With the bars, detailed
       routing left no marker at a face pin on the trial layout (12 markers
       elsewhere, against 45 of 65 at face pins before) and in run R23
       (12 markers after the route, all V6 pairs of one net hopping columns on a reserved track, two of them beside a face pin on other nets).
   * - 27
     - ``scan_en`` grew into chains of repair buffers with some 60 loads a
       net, and its slowest pins came within 4 ps of the 320 ps slew limit
       (run R18), so any change at the top could break electrical.
     - medium
     - A placed tree from the pin: leaves of at most 16 enable pins,
       branches of at most 8 leaves, two trunks a region (plan, Clocks, modes
       and test), its nets held against repair. The ECO stage sizes up the
       drivers of slow wires into tiles and routes slow wires from tiles again
       on M4 to M7.
     - Sign-off's electrical check at the top: worst pin 282.4 ps in run R23
       (316.1 ps in R18, 41 pins over 304 ps there).
   * - 28
     - The top's ECO stage repaired hold against the layout tool's own
       extraction, which read the east clock branch about 10 ps faster than
       sign-off, and a trial layout with spare cells missed hold at FF in
       sign-off by 0.6 ps at a bank input register.
     - medium
     - The top's routed and final parasitics are extracted with sign-off's
       settings (the kit's rules and via resistances) before the ECO
       stage's repair and for the final reports and hand-off SPEF.
     - Sign-off's slack check at the top: hold +5.1 ps at FF in run R23.
   * - 29
     - A metal-only change after tape-out needs spare gates and flops in the
       base layers near the logic it changes.
     - medium
     - Spare-cell groups in every tile (four) and in both port regions (six
       each, and one beside the STATUS registers), inputs tied, outputs open,
       flops off the clock tree and the chains (plan, Spare cells).
     - The placement and final stages' spare reports (no register farther
       than 21.2 um from a group in the tile and 26.6 um at the top in run
       R23), ``make check-spares-bad``, and the whole sign-off of both levels
       with the spares in (run R23).
   * - 30
     - Release 1.2's new registers keep their spare names, which release
       1.1's crossing bounds do not match, so ``spare_status_reset_flop``
       (``rclk``) into ``status[17]`` and ``spare_status_scan_flop1``
       (``nclk``) into ``ring_out_data[17]`` would be timed as one clock: a
       two-flop model with one inverter gave a 3 ps window and -131.9 ps of
       setup at SS.
     - high
     - The changed top's constraints of both modes add the same bounds
       (937 ps, no hold check) for the two spares (plan, Layer-changed bit).
     - Sign-off's slack, exceptions and crossings checks of the changed top,
       which pass in run R25 (setup +14.4 ps at SS, hold +5.4 ps at FF). The
       stage's first shift-mode timing in run R24 missed hold by 249.7 ps on
       the same path, so the shift constraints carry the bounds too.
   * - 31
     - The next-state AOI21 needs the inverted released reset on ``B``. Bit
       16's AO32 uses the true one, and with that net a marker that acts
       would give 0, so bit 17 would never set.
     - medium
     - The plan names the agent's reset flop's ``QN`` for ``B``, and the
       stage checks each net's driver before it connects it.
     - Sign-off's equivalence and RTL checks of the changed top against the
       patched RTL, and the bench's ``layerflag`` test on its final netlist
       in gatesim: all pass in run R25.
   * - 32
     - ``ring_out_data[17]`` fed from the raw ``ring_in_data[17]`` would put
       a stray bit into responses and refusals (a write with data bit 17 set
       refused busy would echo it).
     - low
     - The AO21 takes the net that feeds the register today, the AND of the
       input and the forward select.
     - Sign-off's equivalence check of the changed top, which passes in run
       R25.
   * - 33
     - Release 1.1's bench compares the whole STATUS word with a 17-bit model,
       so it fails on the changed top once a marker has set bit 17, and a
       clear with 0x1FFFF leaves bit 17 set. Software cannot read which
       release it has.
     - low
     - The change's patch widens the bench's model and checks to 18 bits.
       The interface says that release 1.1 reads the bit as 0 and that the
       release is known from the chip's documentation.
     - The bench of the changed top's sign-off (16 of 16 items in run R25);
       release 1.1's bench runs unchanged on release 1.1 (15 of 15).
   * - 34
     - The specification did not say what a STATUS read returns when it
       starts on the edge on which an event sets a bit.
     - low
     - A row of the collision table: the value before the edge, and the bit
       in the next read.
     - The bench's ``layerflag`` test (reads of ``CTX`` and ``STATUS``
       started around a marker's edge), which passes in run R25.
   * - 35
     - The three new flops are off the scan chains, so their cells' stuck-at
       faults are tested only by functional patterns, and ``read_data[17]``
       makes ``ring_out_data[17]``'s capture unknown when the reply select is
       1.
     - low
     - The plan states the cost and the masking, and the final scan shift
       check names the two spare scan flops as off the chains.
     - ``make check-scan-top-final`` on the changed top, which passes in run
       R25 with the two spare scan flops off the chains.
   * - 36
     - Release 1.3's first power change: the survivor proof of the adder's
       sticky-bit mutant fails on the changed adder, at its new ``kept``
       port (a = 0xA1800000, b = 0x4002B62C, keep = 0), although ``kept``
       is unused when keep is 0. The mutant's number in the draw also moved.
     - medium
     - The proof is taken on a wrapper that gives what the stage uses, the
       sum or the kept flit as keep selects. The mutant's number follows the
       release's draw in the Makefile, the mutation script and the bench's
       notes.
     - ``make prove-survivors`` and ``prove-survivors-bad`` on the release's
       RTL (see the release record).
   * - 37
     - Four-state simulation of the top after reset, all modes keep: cluster
       0 sends a valid flit while the other lanes carry unknown data, and bank
       0 receives unknown bits, because the adder shifts a cleared operand by
       an unknown amount.
     - medium
     - The cleared smaller operand is zeroed ahead of the shift select
       (``small_zero`` joins ``small_far``), which is equal for every keep, a
       and b and leaves no unknown bits.
     - The reviewer's four-state run of the top; ``make
       check-four-state-final`` on the release's final netlists.
   * - 38
     - The plan's first change cannot reach the 273.5 mW target: 303.9 - 19.2
       = 284.7 mW estimated, 279.3 mW from the changed tile's measured 15.71
       mW.
     - medium
     - Further changes were planned from the breakdown before their runs
       (plan, Power).
     - The top's goal on ``power_mw`` in the release's sign-off.
   * - 39
     - The hold margin that the plan kept in the tile rested on a figure that
       no run of the project shows (flat hold 4 to 6 ps worse than the tile
       alone); R25 shows +5.6 ps alone and +5.8 ps flat.
     - medium
     - The plan holds the tile alone and the flat timing of the array each
       at 0 ps or more, and the top at +10 ps of setup and +3 ps of hold.
     - Sign-off slack of both levels and ``make check-flat`` in the release
       run.
   * - 40
     - "No slack is spent" was not shown: the rebuilt tile's flow reported
       -2.2 ps of setup and +0.1 ps of hold, against -0.6 and +1.0 ps for the
       base, on unchanged paths; the new select path itself has +123.8 ps.
     - medium
     - The release record gives sign-off's margins before and after for
       both levels.
     - Tile and top sign-off in the release run.
   * - 41
     - In the first cycles after an ``nclk`` reset, the changed stage's
       result data differs from the old one's while valid is low (add mode,
       reset of two edges, then 0x3FC00000 in place of 0x3F800000).
     - low
     - The plan says that the outputs are equal whenever valid and in every
       cycle outside a reset; the interface leaves the data of an invalid
       flit undefined.
     - The reviewer's stage comparison (1,000,000 cycles without resets, no
       difference).
   * - 42
     - ``& ~keep`` on the adder's subtract bit changes no output for any
       keep, a and b, so a mutant of it could only survive.
     - low
     - The term is removed: with the smaller operand cleared, the subtract
       bit adds zero modulo the sum's width.
     - The reviewer's SAT proof; the release's mutant draw.
   * - 43
     - A mutant that drops the reset of ``exchange_use_sum`` (or of the two
       later use-sum bits) now changes result data in reset cycles with valid
       low, which the fixed bench does not read, so it would survive.
     - low
     - None in the RTL: the data of an invalid flit is undefined at the
       ports. Listed as a weakness; such a mutant, if drawn, counts against
       the bars.
     - The release's mutant draw (bars 26 of 30 and 14 of 20).
   * - 44
     - The window was said to avoid a dilution by idle configuration cycles,
       but the whole run was within 2% of the window (the bench drives random
       data on idle lanes), and stage 3 adds only from about the 15th cycle.
     - low
     - The plan gives the window as the requirements' sustained workload.
     - Run R26.
   * - 45
     - The top counts all 16 tiles at the named tile's figure, lane 5, which
       carries both feedthrough sets while edge tiles carry fewer, so the
       top's figure is an upper bound by a few mW.
     - low
     - The plan states it; sign-off's method is kept.
     - Not measured by position.
   * - 46
     - The plan's pipeline text and units table still described a bypass
       pipeline in every stage, and did not say that the one-adder variant
       keeps its own.
     - low
     - Both are updated.
     - Document review.
   * - 47
     - Release 1.3's second power change: mutants that only waste power pass
       the fixed bench, since the top's ports are unchanged. Sign-off's draw
       at the tile leaves three in the copy bits' clock gates (the reset term
       of an enable, one context's enable stuck at 0), and of 34 hand-made
       mutants of the new logic 10 drive the exchange outputs toward a
       partner that keeps (send stuck at 1, a side left ungated, send
       registers reset to 1, copy bits not cleared by ``nrst_n``).
     - medium
     - The tile's own bench ``tb/mrx_tile_send_tb.sv`` checks every
       multicast exchange output against the partner's copy bits, after
       reset, for every stage and context, at straps with both values of
       every bit, and after a reset in mid-traffic.
     - The tile's mutant check with that bench (the three drawn survivors
       caught); the reviewer's lockstep harness flagged all ten hand-made
       ones.
   * - 48
     - With ``write_request`` stuck at 1 in the partner-write decode, a
       ``MODE`` read whose packet data field differs from the register
       reloads the partner's copy bits from that field, and flits are lost
       (MODE of lane 2, context 0 = 0x200, then a read with data 0). The
       fixed bench always puts the expected value in a read's data field.
     - medium
     - None in the RTL, which decodes writes only. The fixed bench had no
       test that reads a ``MODE`` register with a differing data field and
       then sends copy traffic in that context, so release 1.4 adds one.
     - The bench ``tb/mrx_mode_read_tb.sv`` (release 1.4): ``MODE`` reads
       with data fields of zero, the complement and random values, then copy
       traffic in that context. It passes on the RTL and fails on the
       mutant (``make check-mode-read`` and ``make check-mode-read-bad``,
       both in CI), and sign-off counts it in its coverage and mutant
       checks.
   * - 49
     - The ``reset_n`` term of the next-edge copy bits and the resets of
       the 16 send registers do the same job: removing either changes no
       exchange output and no port over 55 ``nrst_n`` pulses.
     - low
     - Kept in release 1.3, whose layout was built; such mutants count
       against the bars if drawn.
     - The release's mutant draw.
   * - 50
     - The plan counted 28 registers for change 2; synthesis adds 32 and 4
       clock gates, 35 um2 of synthesized area.
     - low
     - The plan states 32 registers and the area.
     - The tile's synthesis cell count.
   * - 51
     - Change 2 saved 0.36 mW a tile (15.81 to 15.45 mW), not 0.5, and the
       tile that sign-off measures, lane 5, now sends a fifth fewer exchange
       flits than the array's mean and receives a fifth more.
     - low
     - The plan records the measured saving and the bias; the effect in mW
       was not measured by position.
     - Run R28; the reviewer's toggle count by lane.
   * - 52
     - Release 1.4's outline: the global route's zero overflow (run R38) did
       not show that the top routes at the smaller pitch, since the rows keep
       no M6 reserve, and a trial of a 62.208 um tile in release 1.3 (run R27)
       had left about 250 router markers.
     - high
     - The detailed route runs only on a global route with no overflow, and
       the run record gives its markers.
     - Run R38: 6 V6 markers after the detailed route, none after three ECO
       marker rounds; sign-off's routing check and ``make
       check-partner-pins`` on the release run.
   * - 53
     - The tile's VSS grid loses a strap column and a row of M6 pairs to the
       smaller outline (11 by 11 against VDD's 12 by 12), and its last VSS
       strap stands 3.9 um from the core's east edge, where release 1.3 already
       dropped 0.88%.
     - high
     - None in the grid: the drop is measured. Without the rowless centre the
       tile's VSS drop fell to 0.67% and VDD to 0.55% (run R38's tile).
     - Sign-off's ir check at ``mrx_tile``.
   * - 54
     - The integration notes still gave release 1.3's outline, step, pin
       positions and bumps.
     - high
     - The notes are rewritten for release 1.4 from the release run.
     - Document review; ``make handoff`` carries the new LEF.
   * - 55
     - The floorplan derives the side from the netlist on every build, while
       the bump pattern, the integration notes and the die goals name one
       outline, so a smaller netlist would shrink the die without notice.
     - medium
     - The die goals hold the outline from above. The plan says that a
       netlist which moves the side makes a new outline, with the bumps,
       goals and notes redone.
     - ``make check-floorplan-tile`` prints the side; sign-off's goals check.
   * - 56
     - The configuration pins moved to the north edge, up to 55 um from the
       context registers, could cost the tile's configuration and mode
       paths their slack.
     - medium
     - None: the tile's worst setup path is a top-face bus input through its
       hold buffer, not a configuration path.
     - Sign-off's slack check at ``mrx_tile`` (run R38: +0.7 ps setup, +3.4
       ps hold).
   * - 57
     - The margins that rows 0 and 3 use as channels also carry the clock
       spine at double width and spacing and the repeaters of the nets
       between the regions, so the track table credits them too much.
     - medium
     - The plan says so. The status wires of row 0 and the configuration
       wires of row 3 are few (13 and 20 a tile).
     - Sign-off's clocks and routing checks.
   * - 58
     - The 33 spare relay inputs of columns 2 and 3 moved to the edges, so
       the tie_lo wire that reaches them grows, and the tile's 40 fF load on
       its tie outputs may no longer hold.
     - low
     - The routed top puts 25 fF on lane 2's tie_lo net (run R38), under the
       40 fF that the tile's constraints give.
     - Sign-off's electrical check at ``mrx_top``.
   * - 59
     - The bottom VDD row and the top VSS row of bumps keep 3 of their 5 rows
       of feed points, since the pattern is taller than the M9 straps' span.
     - low
     - The plan says so; the top's drop is measured with those points.
     - Sign-off's ir check at ``mrx_top`` (run R38: 1.39% VDD, 1.20% VSS).
   * - 60
     - Runs R34 to R38 had no record.
     - medium
     - The run record *Top routing on the fitted outline* and the table of
       runs give them.
     - Document review.
   * - 61
     - Text faults: the Bus relays heading was lost, the table's region
       widths are rounded, the old outline's start was 48.1% and not 47.7%,
       and the new horizontal-channel table was not described.
     - low
     - Corrected.
     - Document review.
