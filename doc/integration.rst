=================
Integration notes
=================

Mirfak-MRX is delivered as one hard macro, ``mrx_top``. It holds 16 identical
lane tiles (``mrx_tile``) in a 4 x 4 array, with the cluster port registers,
the ring node, the sequencer and the configuration agent in a region on its
west side and the bank port registers in a region on its east side. The
clusters connect on the west edge and the banks on the east edge. These notes
give what the chip team needs to place, connect, power, clock and test it.
The Mirfak-MRX interface document gives what the ports do.

This is release 1.5, the layout of run R45 (commit 9faf41e). It
keeps release 1.4's outline, pins, mesh and bump pattern, and changes the
ring node's answers after resets (see Register map) and the tile's hold
budget on its scan inputs. Both levels were laid out again. R45 is ``make
signoff`` from a clean checkout of that commit into an empty build folder,
with sign-off's release bars: both levels gave SIGNOFF PASS and every own
check passed. The hand-off views come from it. Tables that name run R45
were measured on its layout. Those that name an earlier run (pin heights,
port slack, input loads, the mesh, the scan enable tree) were not measured
again; what they show is set by the constraints, the outline and the flow,
which release 1.5 did not change for them, and sign-off's checks of run R45
hold the same limits. The README keeps the current status.

Revisions
=========

.. list-table::
   :header-rows: 1

   * - Release
     - Commit, run
     - Change
   * - 1.0
     - 197c4a7, R18
     - First hand-off; the tile signed off, the top not
   * - 1.1
     - 496ff63, R23
     - Both levels signed off; spare cells in both levels
   * - 1.2
     - 8b06ec2, R25
     - ``STATUS`` bit 17, layer changed, made in metal with 12 cells of the
       top's ``status`` spare group; no cell added, removed, resized or moved
   * - 1.3
     - 2ca2188, R32
     - Base release: ``STATUS`` bit 17 in the sources, its three registers on
       the scan chains; lower power over sustained traffic (a flit that is
       not added rides the adders' registers, multicast flits go only to a
       partner that copies them, spare setup slack at the top given to
       power); the tile's rows leave a square at its centre free; new cells
       in both levels
   * - 1.4
     - d7f6f37, R40
     - Base release on a smaller outline: a 62.784 um tile fitted to the
       netlist, a 345.984 by 301.056 um die, new pin heights, mesh span and
       bump pattern; the tile's configuration and status pins near its north
       and south edges; release 1.3's power target met
   * - 1.5
     - 9faf41e, R45
     - Base release on release 1.4's outline and pins: the ring node's
       refusals in the documented order after resets, no write carried out
       after a response error, a longer error window after ``nrst_n``; the
       tile's scan inputs held to the budget of a link between clock regions

Register map
------------

The registers are those of the Mirfak-MRX interface document, Register map,
as release 1.2 left them: ``STATUS`` (0x002) is 18 bits wide, and bit 17 is
set by every layer marker that acts, even when ``NEXT[CTX]`` equals ``CTX``,
and cleared by a write of 1,
like the other status bits. Release 1.3 changes no register. Release 1.1
reads bit 17 as 0 and ignores it on write, and the block has no register
that names its release, so software that polls bit 17 must know from the
chip's documentation that it has release 1.2 or later. The ring node carries
the bit in the 32-bit data field of a response, as it carries bits 0 to 16.

Release 1.5 changes no register, but three answers of the ring node, as the
interface document's Register ring section gives them. After ``nrst_n``
rises the node answers requests error up to ``rclk`` edge 4 after ``nclk``
edge 21, 15 ``nclk`` cycles (14.1 ns) longer than before, and a write that it
answers error is never carried out. After an ``rrst_n`` reset or a power-up
with ``nclk`` stopped, an unmapped address or ``nclk`` in reset is answered
error before the busy of an access that the ``nclk`` side is still
finishing. Software that retries a busy answer sees no difference; software
that polls after a reset of ``nclk`` may need up to four more ring cycles.

In release 1.3 ``status[17]``, ``read_data[17]`` and ``hold_data[17]`` are
ordinary scan flops under their own names, and the hand-off SDC bounds the
crossings of the last two like the other holding and read-data registers.

.. list-table:: Timing of release 1.3 against release 1.2, sign-off
   :header-rows: 1

   * - Figure
     - Release 1.2 (R25)
     - Release 1.3 (R32)
   * - Top setup at SS, hold at FF
     - +14.4 ps, +5.4 ps
     - +41.8 ps, +4.3 ps
   * - Tile setup at SS, hold at FF
     - +1.5 ps, +5.6 ps
     - +1.0 ps, +2.9 ps
   * - Flat setup at SS, hold at FF (``make check-flat``)
     - +6.3 ps, +5.8 ps
     - +15.3 ps, +5.0 ps
   * - Skew over all ``nclk`` registers at SS, insertion at SS
     - 79.8 ps, 549.6 ps
     - 71.4 ps, 523.8 ps
   * - Port registers against the mean arrival
     - 30.7 ps
     - 36.7 ps

Outline and orientation
=======================

.. list-table:: Outline, release 1.4 (run R39)
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 345.984 by 301.056 um (104,160.6 um2), origin at the lower left
   * - Orientation
     - R0 only, west edge to the clusters
   * - Tile array
     - 16 tiles of 62.784 um in R0 on a 72.768 um step, channels of 9.984 um,
       from (34.944, 9.984) to (316.032, 291.072) um
   * - West region
     - 24.960 um wide, then a gap of 9.984 um to the array
   * - East region
     - 19.968 um wide, after a gap of 9.984 um
   * - North and south margins
     - 9.984 um each
   * - Signal pins on the west edge
     - 2,261
   * - Signal pins on the east edge
     - 2,144

Lane i sits in the tile at row i/4 (row 0 at the south) and column i%4
(column 0 at the west). The macro was analysed in R0 alone. A flip about
either axis moves the pin bands away from the lanes that they serve and the
M9 straps away from the bump pattern that the static drop assumes (see
Power), so any other orientation needs a new analysis.

No cell of the top stands over the array or in its channels. The nets from
one region to the other (the bank ports' reset and context, and the scan
enable) therefore run round the array through the south margin, with
repeaters at most 100 um apart, next to the clock spine. A net into the tiles
that comes from a register, or that also has other loads, leaves its region
through a launch buffer at the region's inner edge, at each tile row's
height. The wires to the far columns pass through relays inside the tiles.
The tiles of columns 0 and 1 relay the cluster-side buses, configuration,
reset and status of columns 2 and 3, and the tiles of columns 2 and 3 relay
the bank-side buses of columns 0 and 1.

Nothing of this shows at the macro's pins, and the port budgets are as
before. What the chip team may notice is the slew inside the macro, which is
now within the 320 ps limit of the Liberty models at every pin:

.. list-table:: Slew inside the macro at SS, sign-off's electrical check
   :header-rows: 1

   * - Run
     - Pins over 320 ps
     - Worst slew
   * - R11, before the relays
     - 1,035
     - 858 ps
   * - R23
     - 0
     - 282 ps, at ``cfg_data[0]`` of ``lanes[8]``
   * - R40 (release 1.4)
     - 0
     - 274 ps, at ``relay_in[32]`` of ``lanes[9]``
   * - R45 (release 1.5)
     - 0
     - 274 ps, at ``relay_in[163]`` of ``lanes[13]``

The tile-to-tile nets of the exchanges and the scan chains have no cell of
the top either. Each is one straight wire across its channel, on the track
of its two pins. A relayed piece runs from one driver to one load, the
served tile's pin or a cell of the region, with no cell of the top on it.
The project's own checks hold the final layout to both rules, and time the
array flat against the tile's Liberty models, with which the chip team times
the macro:

.. list-table:: Checks of the array, run R45
   :header-rows: 1

   * - Check
     - Result
   * - Tile-to-tile nets, one straight wire across the channel with no cell
       (``make check-partner-pins``)
     - 19,104 of 19,104 nets straight, none with a change of layer, pins
       facing exactly
   * - Relayed pieces, one driver and one load with no cell of the top over
       the array (``make check-relays``)
     - 4,816 of 4,816 pieces, 24 of them ending on several pins of region
       cells, the longest 278.3 um, and the 264 spare relays tied
   * - Flat timing of the array, both modes at SS and FF (``make check-flat``)
     - setup +14.8 ps at SS, hold +6.1 ps at FF
   * - Tile Liberty models against flat timing, every tile-to-tile path,
       within 10 ps (``make check-liberty``)
     - 0 of 30,352 slacks over 10 ps at SS and at FF, the largest
       difference 5.0 ps (hold at SS)

Pins
====

Every signal pin is on M4 at the die edge, 0.192 by 0.024 um, on every second
M4 track (a pitch of 0.096 um). The heights below are pin centres in run
R40, and run R45 places every pin at the same height. Release 1.4's smaller
tile step moved every pin band; the order of the pins is unchanged.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Heights (um)
   * - Cluster lanes, row r
     - ``clu_reduce_*`` and ``clu_mcast_*`` of lanes 4r to 4r+3, then
       ``scan_in[8r]`` to ``scan_in[8r+7]``
     - west
     - 15.564 to 66.924 for row 0, 72.768 higher for each row
   * - Bank lanes, row r
     - ``bank_mcast_*`` and ``bank_reduce_*`` of lanes 4r to 4r+3, then
       ``scan_out[8r]`` to ``scan_out[8r+7]``
     - east
     - the same as the cluster lanes
   * - Ring, clocks, resets, scan enable, ring scan chain
     - ``ring_in_*``, ``ring_node_id``, ``rclk``, ``rrst_n``, ``nclk``,
       ``nrst_n``, ``scan_en``, ``scan_in[32]``, ``scan_out[32]``,
       ``ring_out_*``, from south to north
     - west
     - 144.684 to 155.820

Each band is centred on its tile row. Within a band the lanes run from south
to north in lane order, and each lane takes 132 pins (12.672 um): valid, last
and data bits 0 to 63 of its input bus, then the same of its output bus. For
example, ``clu_reduce_valid[0]`` is at 15.564 um, ``clu_mcast_data[63]`` at
28.140 um and ``clu_reduce_valid[1]`` at 28.236 um. The wiring to cluster i
and bank i therefore needs no crossing.

The ring domain's scan output, ``scan_out[32]``, sits on the west edge next
to ``scan_in[32]``. It was alone on the east edge until run R11, and its
chain then crossed the array.

The clock pins sit together at mid height, level with the middle horizontal
channel of the array:

.. list-table::
   :header-rows: 1

   * - Pin
     - Height (um)
   * - ``rclk``
     - 150.252
   * - ``rrst_n``
     - 150.348
   * - ``nclk``
     - 150.444
   * - ``nrst_n``
     - 150.540
   * - ``scan_en``
     - 150.636

The supply pins are described under Power.

Clocks
======

``nclk`` must come from the chip's NPU clock at 1,067 MHz (937 ps), locked to
the LPDDR5X-8533 command clock. ``rclk`` runs at 250 MHz (4 ns) and is
asynchronous to ``nclk``. In scan shift both run at 100 MHz. The macro was
timed with 28 ps of setup and 8 ps of hold uncertainty on both clocks and 5%
on-chip variation.

Inside the macro the ``nclk`` tree starts at a root buffer beside the pin. A
spine of repeaters runs down the west region and along the south margin to a
centre buffer at x = 177.6 um, which feeds two mirrored branches, one to each
region's driver. Every leg has three repeaters about 105 um apart. The spine
and its branches are routed on M6 and M7 at double width and double spacing,
which halves their wire resistance. The west region drives its own registers
and the clock pins of tile columns 0 and 1, and the east region its registers
and columns 2 and 3. Each tile clock pin has its own driver. The registers
that take input-port data hang on register roots of their own, which the tree
aims 53 ps ahead of the other registers for their hold (see Port budgets).

.. list-table:: Clock arrival and skew, run R45
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - Mean ``nclk`` arrival at the top's registers, from the pin
     - 451.9 ps
     - 364.1 ps
     - 318.2 ps
     - sign-off's clocks check
   * - The same mean in the layout tool's timing
     - 451.9 ps
     -
     - 318.3 ps
     - the flow's final report
   * - Port registers from the sign-off mean, worst (limit 46.9 ps)
     - 44.0 ps
     - 34.1 ps
     - 29.5 ps
     - sign-off's clocks check
   * - Tile clock pins
     - 353.4 to 381.1 ps
     -
     - 256.4 to 279.5 ps
     - the flow's final report
   * - Largest insertion to any ``nclk`` register (limit 595 ps)
     - 528.6 ps
     -
     - 373.2 ps
     - ``make check-targets``
   * - Skew over all 40,714 ``nclk`` registers (limit 100 ps)
     - 85.9 ps
     -
     - 61.5 ps
     - ``make check-targets``
   * - Mean ``rclk`` arrival at the ring node's registers
     - 81.0 ps
     - 59.9 ps
     - 49.0 ps
     - sign-off's clocks check
   * - Clock slew at any register (limit 60 ps)
     -
     - 22.9 ps
     -
     - sign-off's clocks check

Every port budget counts from the mean arrival in sign-off's timing (first
row), so the chip's tree must treat the ``nclk`` pin as a sink with that much
insertion delay of its own. In other words the edge must reach the pin that
long before it reaches the neighbours' registers. The layout tool's final
timing now reads the same extraction as sign-off and gives the same mean
within 0.1 ps (second row). With its own extraction it had put the mean
about 17 ps earlier at SS (422.6 against 439.1 ps in run R16), so the figure
depends on the timer and the extraction. The chip team should take it from
its own timing of the hand-off netlist and parasitics.

Port budgets
============

The budgets are input and output delays from the mean clock arrival at the
macro's registers of the same clock. Sign-off held each port to them in run
R23.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``clu_*``
     - ``nclk``
     - 470 and 0
     - 470 and 0
   * - ``bank_*``
     - ``nclk``
     - 375 and 0
     - 375 and 0
   * - ``ring_in_*``, ``ring_node_id``, ``ring_out_*``
     - ``rclk``
     - 1,800 and 0
     - 1,800 and 0
   * - ``scan_in[0]`` to ``[31]``, ``scan_out[0]`` to ``[31]`` (func)
     - ``nclk``
     - 470 and 0
     - 375 and 0
   * - ``scan_in[32]``, ``scan_out[32]`` (func)
     - ``rclk``
     - 1,800 and 0
     - 1,800 and 0
   * - every port (shift, 10 ns)
     - both
     - 2,000 and 0
     - 2,000 and 0

The maximum delays leave the macro 937 ps less its budget and the 28 ps of
uncertainty. On the cluster ports that is 439 ps from the mean arrival to the
output pin, and on the bank ports 534 ps.

Here is what each budget asks of the neighbour, with the neighbour's own
clock arrival counted from the macro's mean arrival:

* Input maximum. The data must be at the macro's pin within the budget after
  the mean arrival at SS. A cluster register clocked 20 ps after the mean,
  for example, has 450 ps for its clock-to-output and its wire.
* Input minimum of 0. The data must not change before the mean arrival at
  FF. A neighbour clocked early may lead the mean by no more than its own
  fastest clock-to-output plus its wire. The macro keeps only a few ps of
  hold margin of its own on this (table below).
* Output maximum. The neighbour gets the budget for its wire, its input path
  and its setup time, before the next edge at the mean arrival. A later
  clock at the neighbour adds to that, an earlier one takes from it.
* Output minimum of 0. The macro's outputs may change from the mean arrival
  on, plus the 8 ps of hold uncertainty. A neighbour clocked later than the
  mean must cover the difference and its hold time with its own input path.

.. list-table:: Worst port slack in functional mode, sign-off run R23
   :header-rows: 1

   * - Check
     - Slack
     - Corner
     - Port
   * - Input setup
     - +32.0 ps
     - SS
     - ``clu_reduce_last[12]``
   * - Input hold
     - +5.1 ps
     - FF
     - ``clu_reduce_data[886]``
   * - Output setup
     - +80.0 ps
     - SS
     - ``bank_reduce_valid[15]``
   * - Output hold
     - +54.3 ps
     - FF
     - ``bank_reduce_data[192]``

The input rows are also the worst setup and hold slack of the whole macro in
that mode.

Every input, the clocks included, was timed as driven by a
``BUFx4_ASAP7_75t_R``, and every output as loaded with 3 fF, about one input
buffer and 12 um of wire. The chip should place a buffer next to each pin.

Each input pin drives exactly one cell. The 2,048 data inputs of the cluster
and bank ports drive an ``HB4xp67`` delay cell, which is at once the port
buffer and the delay that the input registers need for hold. Their valid and
last bits also feed other logic, so they keep a plain buffer or a smaller
delay cell. ``scan_en`` drives the root buffer of its tree (see Test). The
loads below are the input pin capacitances of the FF libraries, summed over
the cells that each input pin drives in the final netlist.

.. list-table:: Input loads at FF, cell pins only, run R23
   :header-rows: 1

   * - Inputs
     - Cells on the pin's net
     - Load
   * - ``clu_reduce_data``, ``bank_mcast_data``
     - ``HB4xp67``
     - 0.80 fF
   * - Other ``clu_``, ``bank_``, ring, scan and reset inputs
     - one buffer or delay cell
     - at most 1.33 fF
   * - ``nclk``
     - ``BUFx16f``
     - 2.83 fF
   * - ``rclk``
     - ``BUFx12f``
     - 2.83 fF
   * - ``scan_en``
     - ``BUFx16f``
     - 2.60 fF

Most outputs are driven by a ``BUFx2`` or a stronger buffer. Hold repair left
21 of the ``scan_out`` pins driven by ``HB1xp67`` or ``HB2xp67`` delay cells,
so their wires to the neighbour should stay as short as the 3 fF load
assumes.

``nrst_n`` and ``rrst_n`` have no budget. They are asynchronous, and the
constraints only bound their assertion to one cycle of their clock inside the
macro (937 ps and 4,000 ps from the pin) with no hold check.

Resets
======

``nrst_n`` and ``rrst_n`` are active low, asserted asynchronously and released
through a synchronizer inside the macro, so they may come from any source and
in any order. A pulse shorter than one clock period resets its domain as well,
with the clock running or stopped. Edge k is the k-th rising edge of the
domain's clock after the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - While low
     - First accepted cycle after release
   * - ``nrst_n`` alone
     - The 32 valid outputs of the cluster and bank ports go low at once, even
       with ``nclk`` stopped. Flits on the inputs and in flight are dropped,
       and ``CTX``, ``NEXT``, ``STATUS`` and every ``MODE`` register return
       to their reset values, so each cluster i reaches bank i and back. The
       ring node keeps running and answers accesses with an error.
     - A flit in the cycle that ends at ``nclk`` edge 6 is accepted. One in
       the cycle that ends at edge 5 may be, earlier ones are ignored. The
       ring node answers error until ``rclk`` edge 4 after ``nclk`` edge 21.
   * - ``rrst_n`` alone
     - ``ring_out_valid`` goes low at once, even with ``rclk`` stopped. The
       node drops every packet on ``ring_in``, including those for other
       nodes, and abandons an access in progress without a response. The
       datapath runs on with its configuration.
     - A packet in the cycle that ends at ``rclk`` edge 4 is handled. One in
       the cycle that ends at edge 3 may be, earlier ones are dropped.

Note that the ring is broken at this node while ``rrst_n`` is low. A write
that ``nrst_n`` meets before ``nclk`` has acknowledged it is lost, and the
node answers it with an error. Both resets must be held high during scan
shift, because the four synchronizer flops are on no chain.

Ring node strap
===============

``ring_node_id`` (6 bits, west edge, 154.284 to 154.764 um) must be tied to
this node's id on the chip's register ring. The node takes the read and write
requests whose node field equals it and writes it into the node field of
every response that it sends. It must not change in operation. The
constraints time it like a ring input, with the 1,800 ps budget on ``rclk``.

Power
=====

``VDD`` and ``VSS`` are carried by a mesh on M8 (horizontal) and M9
(vertical) over the whole macro. Each strap is 1.6 um wide, and each rail has
one strap every 10.752 um, with ``VDD`` and ``VSS`` 5.376 um apart. The
abstract gives every M8 and M9 strap as a pin of its rail, and the chip feeds
the macro on the M9 straps.

.. list-table:: Mesh straps, release 1.4 (run R39)
   :header-rows: 1

   * - Rail
     - Layer
     - Centres (um)
     - Span (um)
   * - ``VDD``
     - M9
     - x = 7.376 + 10.752k, k from 0 to 31
     - y from 6.576 to 298.480
   * - ``VSS``
     - M9
     - x = 2.000 + 10.752k, k from 0 to 31
     - y from 1.200 to 293.104
   * - ``VDD``
     - M8
     - y = 7.376 + 10.752k, k from 0 to 27
     - x from 0 to 342.736
   * - ``VSS``
     - M8
     - y = 2.000 + 10.752k, k from 0 to 27
     - x from 0 to 345.424

The macro's static drop rests on a bump of each rail every 50 um in both
directions, the pattern centred on the die. Each bump is a 16 um pad that
lands on every M9 strap of its rail under it. The analysis takes these as
ideal sources, at points every 3.6 um along each strap over the pad (280
points on ``VDD`` at heights of 13.0 to 270.2 um and 252 on ``VSS`` at 30.8
to 288.0 um). The straps end about 10 um inside the die, so the lowest
``VDD`` row and the highest ``VSS`` row of bumps feed through three of a
pad's five rows of points. ``signoff/power_sources.py`` prints them into the
``[power]`` table of ``signoff/mrx_top.toml``.

.. list-table:: Bumps assumed by the analysis
   :header-rows: 1

   * - Rail
     - Bump centres (um)
     - Bumps
   * - ``VDD``
     - x = 22.992 + 50i, y = 13.028 + 50j (i from 0 to 6, j from 0 to 5)
     - 42
   * - ``VSS``
     - x = 22.992 + 50i, y = 38.028 + 50j (i from 0 to 6, j from 0 to 5)
     - 42

.. list-table:: Power at TT over the workload's traffic window, sign-off run R45
   :header-rows: 1

   * - Figure
     - Value
   * - Whole macro
     - 271.9 mW
   * - One tile
     - 15.38 mW
   * - Current per rail at 0.7 V
     - about 392 mA

The window is the 600 cycles of the testbench run ``workload`` (2,236.3 to
2,798.5 ns) in which every cluster and bank port carries a flit in every
cycle: an all-reduce over the 16 lanes on the reduction path and a broadcast
from a root bank on the multicast path, at the signed-off period. Sign-off
counts each tile with the power of the tile's own run, so the 16 tiles make
246.0 mW of the whole and the top's own cells 25.8 mW. Release 1.4 drew
272.1 mW over the same window, release 1.3 274.1 mW, and release 1.2 303.9 mW (299.7 mW over the
whole run, as its notes gave).

The 3% static drop of the specification is spent inside the macro, because
the drops of the two levels add. The top may drop 2% from the bumps to the
tile pins, and each tile 1% from its pins to its cells.

.. list-table:: Static drop per rail over the traffic window, sign-off run R45
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
   * - Top
     - 2%
     - 1.66% (11.6 mV)
     - 1.50% (10.5 mV)
   * - Tile
     - 1%
     - 0.55% (3.9 mV)
     - 0.67% (4.7 mV)
   * - Total
     - 3%
     - 2.21%
     - 2.17%

The total adds the worst cell of each level, which lie in different places, so
it is an upper bound. Any drop in the package, the bumps and the chip's grid
above M9 comes on top of these figures and has no share of the 3%. If the
chip's bumps do not land as assumed, the top's drop must be analysed again
with the real feed points.

Layers over the macro
=====================

The macro routes its signals up to M7 and uses M8 and M9 for its mesh.
Its abstract obstructs M1 to M7 over the whole outline, but for the edge pins
and a clearing round them, and M8 and M9 everywhere but on the mesh straps.
The chip may therefore use only the pad layer above M9 over the macro, for
its bumps and their vias onto the M9 straps.

Test
====

``scan_en`` high selects scan shift at 100 MHz on both clocks and opens every
clock gate. It must be low in functional operation. It enters on the west
edge next to ``nclk``, and the pin drives a single ``BUFx16f``, the root of
a buffer tree that the placement stage builds from the placed registers.

The root stands beside the pin. It drives two ``BUFx12f`` trunks, one for
each half of the west region's height, the launch buffers to the tile rows,
and the wire round the array through the south margin. At the end of that
wire a receive buffer drives the east region's two trunks directly, since
release 1.3 holds its net against repair like the tree's own. Each trunk
drives ``BUFx6f`` branches, each branch up to eight ``BUFx4f`` leaves, and
each leaf a group of 8 to 16 scan enable pins. The tiles take ``scan_en``
from the launch buffers, like their other top-face inputs.

.. list-table:: Scan enable tree, final netlist of run R23
   :header-rows: 1

   * - Region
     - Scan enable pins
     - Leaves
     - Branches
     - Trunks
   * - West
     - 2,854 (2,833 scan flops, 21 clock gates)
     - 256
     - 32
     - 2
   * - East
     - 2,163 (2,147 scan flops, 16 clock gates)
     - 243
     - 32
     - 2

There are 33 chains. Chain 8r+j (r from 0 to 3, j from 0 to 7) runs on
``nclk`` from ``scan_in[8r+j]`` through flops of the west region in tile row
r, then through ``scan_in[j]`` to ``scan_out[j]`` of the row's four tiles from
west to east, then through flops of the east region to ``scan_out[8r+j]``.
The registers that take input-port data come first on the west side and last
on the east side. Chain 32 runs on ``rclk`` from ``scan_in[32]`` through the
ring node alone to ``scan_out[32]``. Every scan flop is an SDFH with only a QN
output, so each flop inverts the data that passes it, and a chain with an odd
count inverts its stream.

.. list-table:: Chain lengths in flops, run R45
   :header-rows: 1

   * - Chains
     - Lengths, in chain order
   * - 0 to 7
     - 1,273, 1,274, 1,272, 1,274, 1,269, 1,273, 1,273, 1,273
   * - 8 to 15
     - 1,276, 1,277, 1,276, 1,277, 1,272, 1,276, 1,277, 1,276
   * - 16 to 23
     - 1,272, 1,271, 1,272, 1,271, 1,268, 1,271, 1,272, 1,271
   * - 24 to 31
     - 1,270, 1,270, 1,270, 1,270, 1,266, 1,270, 1,270, 1,270
   * - 32
     - 99

Each tile puts 280 flops on each of its chains, 279 on its chain 4, and the
top adds 150 to 157 to each ``nclk`` chain, among them ``status[17]``,
``read_data[17]``, the configuration agent's four re-arm count flops and, on
chain 32, ``hold_data[17]``. The chains hold 40,811 flops. The only flops left off are the four of the two reset synchronizers and
the spare flops (see Spare cells). A full load of the longest chain takes
1,277 shift cycles (12.8 us).

The chains are shifted on the hand-off netlists, as clock-tree synthesis, hold
repair and the ECO stage leave them. ``make check-scan-top-final`` writes the
top's netlist from its final layout, puts the tile's final netlist in every
lane, and shifts a random pattern through all 33 chains at 100 MHz for twice
the longest chain plus 64 cycles, from unknown flops. Each scan output must
show its own scan input, delayed by the chain's length and inverted once per
flop. ``make check-scan-tile-final`` does the same for the tile's 8 chains,
and ``make check-four-state-final`` resets both final netlists from unknown
flops and requires every valid, last and status output to be known in every
cycle after the reset. On the layout of run R45 all three pass, with the
chain lengths above (40,811 flops in the top's chains, 2,239 in the tile's).

Hand-off views
==============

``make handoff`` gathers the views of both levels into
``build/handoff/mrx_top`` and ``build/handoff/mrx_tile``. Beside them it
writes ``MANIFEST.txt``, which lists every file with its size, SHA-256 and
source, and names the run and the commit that the layout was built from. It
also lists every file of the checkout that differs from that commit, such as
a run record added after the run, so a hand-off gathered later shows what
changed since the layout. ``make signoff`` does not gather the hand-off.
Release 1.5's hand-off was gathered from the release commit in run R45's
build folder after its sign-off (``make handoff RUN=R45``); its manifest
names run R45 and commit 9faf41e. The release commit already holds
the sign-off record, which run R44 wrote, and R45 only compared its figures
with it. Releases 1.1 to 1.4 are gathered from their own commits, as the
README says.

.. list-table::
   :header-rows: 1

   * - View
     - ``mrx_top``
     - ``mrx_tile``
   * - GDS
     - ``mrx_top.gds``, with the tile's GDS merged in all 16 places
     - ``mrx_tile.gds``
   * - LEF abstract
     - ``mrx_top.lef``, supply pins on the M8 and M9 straps
     - ``mrx_tile.lef``, with V6 bars beside the top-face pins
   * - Verilog netlist, final, with scan
     - ``mrx_top.v``, tiles as instances of ``mrx_tile``
     - ``mrx_tile.v``
   * - Liberty
     - none
     - ``mrx_tile_ss.lib``, ``mrx_tile_tt.lib``, ``mrx_tile_ff.lib``
   * - SPEF
     - ``mrx_top.spef``, the top's wires, tiles excluded
     - ``mrx_tile.spef``
   * - SDC
     - ``mrx_top.func.sdc``, ``mrx_top.shift.sdc``
     - ``mrx_tile.func.sdc``, ``mrx_tile.shift.sdc``

There is no Liberty model of ``mrx_top``. The chip times the macro from its
netlist and SPEF with the tile's Liberty models, or from the port budgets
above. The tile's netlist and models include its 167 relays
(``relay_in[j]`` to ``relay_out[j]``), which the top's netlist wires for the
far columns. Each SPEF is a single extraction that serves every corner. Both
are extracted from their level's final DEF as sign-off extracts, with the
kit's rules and its via resistances, and the top's holds the top's wires
alone, with each tile as its abstract. In run R23 both files match sign-off's
own extraction of the same layout line for line, but for the date in their
header. The tile's Liberty models are written
from the tile's extraction, with the tile's derates in their check arcs.

The tile's abstract carries 1,219 V6 obstructions, one beside each pin shape
on its top face (643 signal pins and 288 supply pieces of each rail). Each
bar is 24 by 29 nm, on the reserved M6 track next to the pin and over the
pin's middle M7 column. It keeps the top's router from dropping a V6 cut on
that track beside the cut that lands on the pin, where the two would stand
32 nm apart against V6's 34 nm spacing. The bars are in the tile's LEF
alone. The top's abstract and GDS do not show them, so the chip team meets
them only where it reads the tile's LEF, for example to route or check the
top's level again.

The committed constraints take each clock's reference pin, the register
nearest the mean clock arrival, from a procedure of the sign-off environment
that the chip's timer does not have. The hand-off copies name that register
of the routed layout instead, set the clocks propagated, and give the mean
arrival at SS and FF in a comment. The register changes with every layout,
so the SDC, the netlist and the SPEF must come from the same hand-off.

Spare cells
===========

Every tile holds four groups of spare cells and the top thirteen, one of them
beside the sequencer and the ``STATUS`` register's marker-error bit, for
metal-only changes. Each group has 16 gates and flops and five tie cells,
named ``spare_GROUP_KIND`` (for example ``spare_2_ao22``), with every input
tied and every output open. They are in the hand-off netlists and GDS like
any other cell. The three flops of each group have their clocks tied low and
are on no scan chain, so chip-level timing will list their clock pins as
unclocked (12 in each tile and 39 in the top), and ATPG will find their faults
unobservable. The plan's section Spare cells lists the cells and how a change
uses them.

The tile's four groups sit at the middles of the quarters of its registers.
The top has a column of groups in each port region, six in the west and six
in the east in release 1.5, and the ``status`` group in the west region.

.. list-table:: Spare cells in the final layouts, run R45
   :header-rows: 1

   * - Level
     - Groups
     - Cells, ties included
     - Area
     - Share of standard-cell area
     - Farthest register from a group
   * - Tile
     - 4
     - 84
     - 10.26 um2
     - 0.45%
     - 20.5 um
   * - Top
     - 13
     - 273
     - 33.36 um2
     - 1.03%
     - 26.6 um

Known limits
============

Three limits of release 1.0 are gone in run R23. Sign-off's routing check
found no marker on the top, every tile-to-tile net runs straight, and the
relayed pieces have a check of their own (see Outline and orientation).
These remain:

.. list-table::
   :header-rows: 1

   * - Limit
     - Figure
     - Run or check
   * - Neither mode times ``scan_en`` itself, and no capture mode is signed
       off
     - \-
     - constraints of both levels
   * - The ``VSS`` M5 straps and the south ``VSS`` rail reach below the
       outline
     - 23 nm at the south edge
     - R23, final DEF
   * - Sign-off's DRC ran on a sample of each level, and ASAP7 has no LVS
       deck, so sign-off traced the metal to the cell pins without extracting
       devices and did not trace inside the tiles at the top
     - Top: 231 of 1,152 windows checked, and 119,100 markers in 18 rules
       that stock blocks also break left unjudged. Tile: 36 of 49 windows,
       and 17,963 markers in 14 such rules
     - R23, sign-off's drc and lvs checks
