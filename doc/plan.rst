================
Mirfak-MRX plan
================

Mirfak-MRX is the multicast-reduction crossbar of the laptop NPU. It joins
the 16 compute clusters on its west edge with the 16 shared-buffer banks on
its east edge, and every port moves one 64-bit flit per cycle at 1,067 MHz
(``nclk``, 937 ps). The block is a hard macro on ASAP7: a 4 x 4 array of
identical lane tiles (``mrx_tile``) under a thin top level (``mrx_top``),
about 398,000 placed instances and no memory macros.

This is the specification of the block. What is seen at the ports and
registers (flit formats, butterfly and binary32 rules, contexts, the register
ring and map, collisions and reset bounds) is in the Mirfak-MRX interface
document, and is not repeated here. This document adds how the block is built:
pipeline, units, clocks, resets, test, floorplan, clock tree, power grid and
the budgets that tie the levels together.

Function
========

Lane i joins cluster i and bank i, and its tile sits at row i/4 (row 0 is the
south row) and column i%4 (column 0 is the west column). The crossbar is a
four-stage butterfly. At stage s the partner of lane i is lane i XOR
2\ :sup:`s`, so stage 0 pairs neighbouring columns, stage 1 columns two
apart, stage 2 neighbouring rows and stage 3 rows two apart. Each tile holds
one half-switch per stage on the reduction path (keep, take or add) and one
on the multicast path (keep or copy).

Both partners in add mode add the same two operands, and binary32 addition
with canonical NaNs and fixed zero signs is commutative, so after k add stages
every lane of an aligned group of 2\ :sup:`k` lanes holds the same bit-exact
sum. For example, an all-reduce over all 16 lanes adds at every stage and
delivers the same sum of 16 partial sums to every bank, in the fixed order of
the butterfly.

Pipeline
========

Every stage's sender register drives its flit out of the tile, across one or
two channels and, for stages 1 and 3, through the feedthrough of the tile
between, into the partner's side select and mode select and the partner's next
register, all in one cycle. Near partners (stages 0 and 2) sit one channel
apart.

.. list-table:: Registers on each path
   :header-rows: 1

   * - Path
     - Register
     - Cycles
   * - Reduction
     - cluster port register (top, west region)
     - 1
   * -
     - tile input register, the stage-0 sender
     - 1
   * -
     - per stage: exchange register, then the adder's three registers (align,
       add, normalize and round); the third is the next stage's sender
     - 4 x 4
   * -
     - bank port register (top, east region)
     - 1
   * -
     - total
     - 19
   * - Multicast
     - bank port register (top, east region)
     - 1
   * -
     - tile input register, the stage-0 sender
     - 1
   * -
     - per stage: one register, the next stage's sender
     - 4 x 1
   * -
     - cluster port register (top, west region)
     - 1
   * -
     - total
     - 7

Both paths meet their latency limits (19 and 7) exactly, so no register can be
added on either one. In a reduction stage a control pipeline runs beside the
two adders and carries valid, last, the context tag and the add decision. A
kept or taken flit rides the adders' own registers (see Power), so that the
third register takes either the sums or that flit of the same input cycle.
The variant with one adder keeps a bypass pipeline of its own for the flit.

Every flit carries its two-bit context tag from the port register on. Each
stage looks up its mode with the tag of the flit in its sender register, in
the cycle of the exchange, so the mode follows the flit and a layer change
never splits a flit's path between two contexts.

Size parameter
--------------

``ADDERS_PER_STAGE`` sets the FP32 adders per reduction stage per tile. The
planned value is 2 (one adder per element). With 1, the two elements share
one adder in alternate cycles: element 0 enters in the cycle after the
exchange register loads and element 1 one cycle later from a holding
register, element 0's result waits one cycle, and each stage takes five
cycles. The reduction latency is then 23 cycles and a lane takes a flit only
every other cycle, which halves the reduction throughput to 68.3 GB/s and
misses the throughput target. The first synthesis counts both values (see
Size).

Units
=====

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Content
   * - ``mrx_fp32_add``
     - tile, 8
     - three-stage binary32 adder (align, add, normalize and round)
   * - ``mrx_reduce_stage``
     - tile, 4
     - side select, mode select, exchange register, adders that also carry
       a flit that is not added, control pipeline
   * - ``mrx_mcast_stage``
     - tile, 4
     - side select, mode select, register
   * - ``mrx_tile_config``
     - tile
     - four contexts of twelve mode bits, write decode by strap, read port,
       the multicast partners' copy bits
   * - ``mrx_tile``
     - tile
     - input registers, stages, feedthroughs, reset pipeline end
   * - ``mrx_cluster_ports``
     - top
     - 16 lanes of cluster input and output registers, context tag
   * - ``mrx_bank_ports``
     - top
     - 16 lanes of bank input and output registers, multicast context
   * - ``mrx_sequencer``
     - top
     - current context, next-context table, marker detection
   * - ``mrx_ring_node``
     - top
     - ring node on ``rclk`` and its side of the handshake
   * - ``mrx_config_agent``
     - top
     - ``nclk`` side of the handshake, configuration buses, status
   * - ``mrx_top``
     - top
     - reset synchronizers and pipeline, tiles, scan ports
   * - ``mrx_clock_gate``
     - both
     - wrapper of the ASAP7 integrated clock gate, test enable on ``scan_en``
   * - ``mrx_sync``
     - top
     - two-flop synchronizer
   * - ``mrx_reset_sync``
     - top
     - reset synchronizer of two asynchronous-clear flops

There are no SRAMs. The 48 configuration bits of a tile are flip-flops.

Configuration path
==================

A ring access crosses to ``nclk`` through a four-phase request and
acknowledge handshake. The ring node loads its holding registers (write flag,
address, write data) only while the handshake is idle and raises the request.
The configuration agent synchronizes the request, carries out the access from
the holding registers, which are stable while the request is high, loads its
read-data holding register and raises the acknowledge. The ring node
synchronizes the acknowledge, takes the read data, sends the response and
drops the request, and the agent then drops the acknowledge. Neither side's
holding registers have a reset, and they load only while their side is idle,
so a reset of either side never delivers a half-changed write. After its own
reset the agent ignores the request until it has seen it low, so a request
left high across an ``nclk`` reset is never carried out late.

The agent reports two levels to the node, each through a two-flop
synchronizer. ``armed`` is low from the agent's reset until it has seen the
request low, and it waits at least 15 cycles after the reset for that. The
node reads ``nclk`` as in reset while ``armed`` is low, as well as while the
``nclk`` reset synchronizer's output is low. A reset too short for the
node's synchronizer therefore still shows: the agent stays unarmed for
longer than three ``rclk`` periods, so the node sees it, drops a request
that is high and answers the access with an error. The wait also covers the
node's view of the reset synchronizer, which can lag its output by three
``rclk`` periods (12 ns). ``armed`` rises 18 ``nclk`` cycles (16.9 ns) after
that output at the earliest, so a request that the node takes while it
still sees the reset, and then answers with an error, reaches an agent that
is not armed and is never carried out. ``active`` is high from the start of an
access until a cycle after the acknowledge has fallen, and the node takes no
new request while it is high. Without it, a ring reset in mid-access with
``nclk`` stopped would let the agent acknowledge the next request with the
old access's acknowledge.

A timeout does not withdraw the request. Once the node has sent the timeout
response it keeps the request and its holding registers until the
acknowledge arrives or it sees ``nclk`` in reset, and answers other requests
busy. Withdrawing it would race with ``nclk`` restarting. The agent could
then start the withdrawn access just as the node raised the request for the
next one, and the next access would take the first one's acknowledge and be
reported done without being carried out.

The agent sends every ``MODE`` write to all 16 tiles through a registered bus
of equal depth: its own register, one copy register per row in the west
region, and the tile's boundary register. A write therefore lands in every
tile in the same cycle, and each tile compares the target lane with its
position strap. Reads use the same bus, and the agent selects the addressed
tile's registered read data. Each tile reports a one-cycle partner-missing
event that the agent turns into a sticky ``STATUS`` bit.

Resets
======

There are two reset domains. ``nrst_n`` resets the ``nclk`` logic and
``rrst_n`` the ring node. Each is asserted asynchronously and released
through ``mrx_reset_sync``, two of ASAP7's asynchronous set and clear flops
(DFFASRHQNx1). That flop has no scan input, so the four synchronizer flops are
the one stated exception to full scan, and the tester holds both resets
inactive during shift.

All other logic resets synchronously. The synchronized ``nclk`` reset
reaches every ``nclk`` unit through a reset pipeline of depth 2: a stage-1
register in the west region for each tile and each top unit, and a stage-2
register inside each unit (the tile's is its reset pipeline end). Every part
of the datapath therefore enters and leaves reset in the same cycle. The
valid outputs at the ports (the 32 ``nclk`` valid buses and
``ring_out_valid``) are also ANDed with their domain's synchronizer output,
which asserts asynchronously, so they are low from the moment a reset pin is
low, even with the clock stopped. The ``nclk`` valid outputs are ANDed with
the port unit's stage-1 reset register as well, so that they stay low until
the reset has cleared the output registers. Without that term, a reset pulse
shorter than the pipeline, or one applied while ``nclk`` is stopped, would
let the flits in the output registers out once the synchronizer released.

The release bound follows from the register count. Counting edge 1 as the
first rising edge after ``nrst_n`` rises, the synchronizer output rises at
edge 2 (edge 3 if edge 1 misses the pin's rise), the stage-1 register at edge
3 and the stage-2 registers at edge 4, so the port registers take the flit of
the cycle that ends at edge 5, or 6 in the late case. The interface document states this as its bound, and
the ring node's bound likewise (edge 3, or 4).

The ring node keeps running while ``nclk`` is in reset. It sees the ``nclk``
reset through a synchronizer of the ``nclk`` reset synchronizer's output, and
then answers an outstanding access with an error and new accesses with errors
until the ``nclk`` side is out of reset again.

Clocks, modes and test
======================

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Reaches
   * - ``nclk``
     - 937 ps
     - 10 ns
     - tiles, port registers, sequencer, configuration agent
   * - ``rclk``
     - 4 ns
     - 10 ns
     - ring node

The two clocks are asynchronous. Setup uncertainty is 28 ps and hold
uncertainty 8 ps, with 5% on-chip variation on cells and nets, at SS
(0.63 V, 100 C) for setup and FF for hold. In mode shift both clocks run at
10 ns with ``scan_en`` held at 1.

Every flip-flop but the four synchronizer flops and the spare flops (see
Spare cells) is a scan flop. ASAP7's scan
flop (SDFH) has no asynchronous reset, so all logic uses synchronous resets,
and no chain ends on a synchronizer's first stage. A chain never mixes
``nclk`` and ``rclk``. Each tile has 8 chains with their scan inputs on its
west edge and scan outputs facing them on its east edge, so the four tiles of
a row join into 8 chains from west to east. The top has 32 ``nclk`` chains,
each from a scan input on the west edge through west-region flops, one row's
tiles and east-region flops to a scan output on the east edge, and one
``rclk`` chain through the ring node. Every register group with an enable is
clock gated through ``mrx_clock_gate``, whose test enable is ``scan_en``.
Each top chain passes the registers that take an input port's data, which
are clocked ahead of the rest (see Port hold), as one run: first on the west
side, straight from the scan input, and last on the east side, straight to
the scan output. The datapath registers load every cycle and have no gate. This holds for
the context tag on both paths too: it loads and moves in every cycle, valid
or not, because an empty slot's tag selects the mode with which its lane
copies or takes the partner's flit.

``scan_en`` reaches about 2,850 scan flops and clock gates in the west
region and 2,150 in the east. It has no timing path in either mode, since
both hold it by case analysis, so only its slew counts. Left to repair, it
became chains of up to eight buffers with some 60 loads a net, and its
slowest pins reached 316 ps against the 320 ps limit at SS (run R18). The
placement stage therefore builds it as a tree once global placement has put
the registers in place. Each region's enable pins are halved across the
longer side of their spread until no group holds more than 16, and each group
gets a ``BUFx4f`` leaf at its centre. Eight or fewer leaves share a
``BUFx6f`` branch, found the same way, and each half of a region's height
has a ``BUFx12f`` trunk. The west trunks hang on a ``BUFx16f`` root beside
the ``scan_en`` pin, together with the launch buffers of the tile rows and
of the wire round the array, and the east trunks on the receive buffer at
the end of that wire. That gives 256 leaves and 32 branches in the west and
243 leaves and 32 branches in the east. Every net of the tree is held
against repair.

Floorplan
=========

Tile
----

The tile is square and starts at 52% utilization. Its outline and the tile
step (tile plus channel) are multiples of 0.192 um, the common pitch of M4 to
M7 (0.048 and 0.064 um), and the tile's track offsets equal the top's, so
every tile's pins and reserved tracks lie on the top's grid. The reserved M6
tracks are those at y = 0.016 + 0.192 m um, every third track of the 0.064
um grid.

The side is derived from the netlist at the floorplan stage: it is the
smallest multiple of 0.192 um whose rows, 1.08 um inside the outline, hold
the cells at 52% or less, with every plain flop counted as the scan flop that
replaces it. Release 1.3's netlist covers 1,904.3 um2 that way, so the tile
is 62.784 um square (327 steps) and its rows, 60.588 by 60.480 um, start at
51.97%. One step less, 62.592 um, would start at 52.34%, and 62.208 um at
52.91%. Run R27's trial of the same outline, on the netlist of release
1.3's first power change alone, gave 62.208 um; the second change added 35
um2 (see Power), which puts that side over 52%. With a channel of 9.984 um the tile step is 72.768 um (379 steps).
The tile covers 3,941.8 um2, 7.0% less than the 4,236.5 um2 of releases 1.0
to 1.3.

Those releases kept the 65.088 um side that the first synthesis had set
(see Size), since the top's array, channels, pins and grid were built on it.
Release 1.3's smaller netlist started there at 48.1%, and its floorplan left
a 16.74 um square at the centre without rows to start at 51.8%. Release 1.4
fits the outline to the netlist instead, with every row whole. The
outline is then release 1.4's: the die goals in both sign-off configurations,
the bump pattern and the integration notes name it, so a netlist that moves
the side makes a new outline and they are redone with it.

The tile routes on M1 to M6. Every third M6 track is left to the top: the
tile's router is blocked from it, and the tile's abstract leaves it and M7
free of obstruction.

The one exception is V6 beside the face pins. Every own track lies next to
a reserved one, so a top wire on the reserved track can change to M7 right
beside a face pin, over the same M7 column as the cut that drops onto the
pin. The two cuts then stand 32 nm apart against V6's 34 nm, and the
router left 45 such pairs at face pins after the route of run R18. The
abstract therefore carries a V6 obstruction on the reserved track beside
each face pin, over the pin's middle column alone (24 by 29 nm, 35 nm from a
cut on the pin and 36 nm from a cut one column along). Bars over all three
columns of a pin left the top's wires too few ways off the reserved tracks
among the pins, and the route ended with 454 markers, most of them M6
shorts.

.. list-table:: Tile pins
   :header-rows: 1

   * - Edge
     - Groups
     - Pins
     - Layers
   * - west
     - ``s0_west``, ``s1_west``, ``thru1_west``, ``scan_in``
     - 800
     - M4, M6 (own tracks)
   * - east
     - ``s0_east``, ``s1_east``, ``thru1_east``, ``scan_out``
     - 800
     - M4, M6 (own tracks)
   * - north
     - ``s2_north``, ``s3_north``, ``thru3_north``
     - 792
     - M5
   * - south
     - ``s2_south``, ``s3_south``, ``thru3_south``
     - 792
     - M5
   * - top face
     - port buses (268), ``nclk``, ``reset_n``, ``scan_en``, ``pos``,
       ``tie_hi``, ``tie_lo``, configuration bus, ``partner_missing``,
       ``relay_in``, ``relay_out`` (167 each)
     - 643
     - M6 (own tracks)

The tile is verified on its own in both adder variants (see Size
parameter), so its pins behave as follows, with cycles counted on ``nclk``.

.. list-table:: Tile pin timing
   :header-rows: 1

   * - Pins
     - Two adders per stage
     - One adder per stage
   * - ``pos``
     - lane number, 4 x row + column
     - same
   * - exchange flit (66 wires)
     - data 63:0, valid 64, last 65
     - same
   * - stage s's reduction sender, for a flit on ``reduce_in`` in cycle t
     - holds it in t + 1 + 4s
     - t + 1 + 5s
   * - ``reduce_out``
     - t + 17
     - t + 21
   * - stage s's multicast sender, for a flit on ``mcast_in`` in cycle t
     - holds it in t + 1 + s
     - same
   * - ``mcast_out``
     - t + 5
     - same
   * - configuration write on the bus in cycle t
     - the mode register holds it from t + 2
     - same
   * - ``cfg_read_data``, with ``cfg_tile`` and ``cfg_ctx`` steady from
       cycle t
     - the addressed context from t + 2, or from t + 3 if the bus writes it
       in cycle t
     - same
   * - ``partner_missing``, for a stage that exchanges in cycle x
     - high in x + 2, one cycle per event
     - same
   * - ``reset_n`` (synchronous), high first in cycle k
     - flits taken from cycle k + 1
     - same

Each exchange group carries four flits (own and partner's, on both paths) of
66 wires (data, valid, last). Every tile is the same macro in the same
orientation (R0), so each pin faces the one pin it meets in the next tile.
The rule is stated per pin: an east-edge pin takes the y of the west-edge pin
of the opposite direction, the same path and the same bit, in the same group
for the near exchange, while the east own-far group faces the west feedthrough
group and the east feedthrough group faces the west own-far group. For
example ``s0_east_reduce_out[k]`` faces ``s0_west_reduce_in[k]`` and
``s1_east_mcast_out[k]`` faces ``thru1_west_mcast_in[k]``. North and south
follow the same rule in x, and ``scan_out[k]`` faces ``scan_in[k]``. The pin
script places every pin by query from this rule, so every tile-to-tile net is
a straight wire across its channel with no top-level cell.

The cluster-side port bus (``reduce_in_*``, ``mcast_out_*``) lies along the
tile's west part and the bank-side bus (``reduce_out_*``, ``mcast_in_*``)
along its east part, as M6 pins on the tile's own tracks. The tile's clock
pin is at its centre. The tie-high and tie-low pins sit beside the strap pins,
so the top ties the strap with short wires. The relay pins take the free
columns in the middle of the face (see Bus relays).

The configuration inputs (``cfg_write``, ``cfg_tile``, ``cfg_ctx``,
``cfg_data``) lie in a band 1 to 9 um below the north edge, and the status
outputs (``cfg_read_data``, ``partner_missing``) in a band 1 to 9 um above
the south edge, from 30% of the side eastwards. Their relays lie in bands of
16 um along the same edges. Up to release 1.3 all of them sat around the
centre of the face, where their top wires doubled the wires that cross a
vertical channel on the reserved tracks (see Port-bus tracks). Near the edges
these wires can take the channel beside them, the inputs the one to the
north and the outputs the one to the south, so neither channel carries all of
them.

Top
---

.. list-table::
   :header-rows: 1

   * - Region
     - Width
     - Content
   * - west region
     - 24.96 um
     - cluster port registers at the height of their rows, ring node,
       sequencer, configuration agent, reset logic, clock root at mid height
   * - east region
     - 19.968 um
     - bank port registers at the height of their rows, multicast context
   * - gap to the array
     - 9.984 um each side
     - top wires only
   * - array
     - 4 tile steps less one channel (281.088 um)
     - 16 tiles in R0, channels of at most 10 um with no cells
   * - north and south margins
     - 9.984 um each
     - tie cells, the clock spine's margin buffers, the repeaters of the nets
       between the regions, and top-level wires

With the 72.768 um step the array is 281.088 um square and the die 345.984
by 301.056 um, or 104,160.6 um2, 5.5% less than the 355.2 by 310.272 um
(110,209 um2) of releases 1.0 to 1.3. The regions, gaps and margins keep their
widths, since what they hold did not change.

The 6,336 tile inputs on the array's outer sides (396 on each outer side of an
edge tile) are driven by tie-low cells of the top, placed in the west and east
regions and in the margin rows. The floorplan check fails on any undriven tile
input.

The top routes signals on M2 to M7, with M8 and M9 for power. Port buses run
east and west over the tiles on the reserved M6 tracks and in the horizontal
channels, and step down to their pins on M7. No cell may stand over the array,
so the wires over it have no repeater of the top's own, and the Liberty slew
limit at SS is 320 ps. The wires to the far columns therefore pass through
relays in the tiles (see Bus relays), and the layer follows each piece's
length: M4 and up beyond about 170 um and M6 and M7 beyond about 260 um. A
net from one region to the other runs round the array through the south
margin, which may hold its repeaters (at most 100 um apart), and a net into
tiles gets a launch buffer at the inner edge of its region, at the height of
each tile row, where its driver is a register or also drives other loads.

The router can still take a detour, often along M2 in a channel, and end a
wire near the slew limit: on a trial layout with the scan enable tree, a piece
from ``lanes[1]`` to ``relay_in[94]`` of ``lanes[3]`` ran 257 um for about 120 um
of distance, 87 um of it on M2, and came to 314 ps in sign-off's extraction.
The ECO stage therefore reads the routed parasitics and takes every net into
a tile whose slew exceeds 300 ps in the layout tool's own extraction, which
reads these wires about 10 to 25% slower than sign-off. A gate of the top
that drives such a net is made two sizes larger, and a net that a tile drives
is routed again on M4 to M7. On that layout this took four inverters and six
tile wires, and the slowest pin in sign-off fell to 280 ps.

Port-bus tracks
---------------

Every vertical cut through a row crosses the same number of port-bus wires.
Between columns 1 and 2, for example, the row's wires are the cluster-side
buses of columns 2 and 3 and the bank-side buses of columns 0 and 1: 4 x 134
= 536 wires, half of them over 260 um long (cluster side of column 3, bank
side of column 0) and half between about 170 and 260 um. The configuration,
reset and status wires of the row's four tiles add about 80 wires of up to
330 um. A row has one channel's worth of track (three channels and two
margins for four rows).

.. list-table:: Track table for one row, worst cut
   :header-rows: 1

   * - Layer
     - Tracks
     - Wires
     - Use
   * - M6, reserved tracks over the tiles (one third of 1,148)
     - 383
     - \
     - \
   * - M6, channel (9.984 um)
     - 156
     - \
     - \
   * - M6 total
     - 539
     - 268 over 260 um, 92 of 170 to 260 um, 80 control
     - 82%
   * - M4, channel
     - 208
     - 176 of 170 to 260 um
     - 85% at most; route 160 here (77%) and 16 more on M6 (85%)
   * - M2, channel
     - 256
     - none at this cut (the short buses end before it)
     - 0%

Each layer stays at or under 85%. The M6 figure leaves little room, so the
first floorplan of the top writes this table from the real pin positions
(``make top-tracks``). On run R11's placement it found 339 reserved tracks
over a row rather than 383 (495 M6 tracks in all), and the worst cut between
columns 0 and 1, at x = 105 um, with 636 wires: M6 at 66 to 68%, M4 at 79 to
83% and M2 at 52 to 53%. The relays leave every wire on its way, and the
report counts the relayed pieces as a class of their own. A piece may take
any layer that its length allows, and each goes to the one that is least used
after it. On the placement of run R19 the worst cut is again at x = 105 um
with 636 wires, 468 of them relayed pieces, which leaves M6, M4 and M2 at 66%
each.

A bus changes layer only where it cannot land on an exchange track. The
east-west exchange wires hold the M4 tracks and the tile's own M6 tracks
across every vertical channel, so no cut is placed in a vertical channel
beside a tile row. Buses cross these channels on the layer they arrive on,
and change layer over the tiles or in the channel crossings. Across a
horizontal channel the north-south exchange wires take 792 of the M5 tracks
beside each tile, and a bus that climbs from M2 or M4 to M6 there does so on
the free M5 tracks between them. The global route stage bars the cuts to
match (run R21). Without the bars, 79 exchange wires left their tracks in
the vertical channels of run R19, most of them beside such a via or wire of
a bus.

The tile of release 1.4 is 2.3 um smaller, so a row has 327 reserved tracks
rather than 339, and each tile is 2.304 um nearer its neighbours. On the
placement of run R34, the derived outline with release 1.3's flow, the worst
cut is again at the first vertical channel (x = 102.7 um) with 636 wires, 468
of them relayed pieces, and the table leaves every layer at 67%. Its global
route still overflowed on 463 gcell edges, all on M6 where the reserved
tracks cross a vertical channel beside a tile row, and most of them in the
middle 24 um of the row's height. Release 1.3's route had 305 such edges.
Two causes showed, and each became a change of the plan.

The table counts a row's reserved tracks and channel tracks as one supply,
but a wire takes the channel only where that costs it little. Every wire
across a vertical channel beside a row must pass it on a reserved track, and
a wire whose tile pin lies deep inside the row would need a long M7 drop at
each end to take the channel instead. ``make top-tracks`` therefore gives a
second table, the wires across each cut by the height of their tile pin, in
bands of 8 um, per reserved track in the band. On run R34 the bands held 1.5
to 1.7 wires per track, and the two in the middle of the row 3.0 and 2.7:
the configuration bus, status and their relays sat there. With those pins
near the tile's north and south edges (see Tile) the middle bands hold 1.6
to 1.7, and the bands next to the channels, where a wire takes the channel
for a short drop, 1.8 to 2.5 (run R38). Rows 0 and 3 also have the south and
north margins, which carry the clock spine at double width and spacing and
the repeaters of the nets between the regions as well, so the table's
credit of a full channel to a margin is generous.
Moving the bus relays to bands along the edges as well (run R35) did not
help: a relayed piece also ends at its served tile's pin, at the bit's own
height, so the router kept it on the reserved tracks there, and the route
overflowed on 572 edges.

The second cause is the global router's reserve. A gcell holds two or three
reserved tracks, and a 15% reserve rounds to a whole track there, a third of
the capacity rather than 15%. The route then called a gcell full where one of
its three tracks was still free. The reserved tracks carry only straight
wires between the tile's blocked tracks, which jog on M7, so the global route
keeps no reserve on M6 over the tile rows and the vertical channels beside
them, and 15% on M6 everywhere else and on the other layers as before. A gcell on the edge of two reserve areas lost
its share twice, which left 14 edges over at the channels' west mouths (run
R37), so the areas are kept 2 um apart. The detailed route starts only on a
global route with no overflow at all, which run R38 reached. The reserve
change alone, with the pins of release 1.3, left 17 edges over at the same
mouths (run R36).

The detailed route of run R38 left 6 markers, all V6 cut spacing at tile
face pins, and the ECO stage's marker rounds took them to none in three
rounds. The horizontal channels carry few wires across them: the table's
last part counts 125 to 209 wires that cross the middle of a channel, by
their pins, against about 19,000 vertical tracks of M3, M5 and M7 along it.

Bus relays
----------

The layer rule rests on the setRC.tcl figures. Sign-off extracts the same M6
and M7 resistance (about 12 ohm/um) but adds the vias and the M4 and M5
pieces that reach the pins, and on the routed top of run R11 its slew was
over 320 ps at 1,035 pins, up to 858 ps, on wires of 204 to 460 um. Nearly
all of them belong to the far columns: the cluster-side bus, configuration,
reset and status of columns 2 and 3, and the bank-side bus of columns 0 and
1. The layer rule had been applied (83% of their length on M6 and M7). With
the strongest inverter in place of each of the 160 top drivers among them,
968 pins stayed over the limit on the same parasitics, and a wire of about
380 um on M6 driven by a BUFx16f still reached 750 ps (run R11, see the run
record of the third pass). Wider wires do not fit over the tiles, whose own
M6 tracks lie beside each reserved one. Every such wire therefore needs a
repeater, and no cell may stand over the array or in a channel, so the
repeaters stand inside the tiles.

Each tile has 167 relays (``relay_in[j]`` to ``relay_out[j]``), pin-to-pin
feedthroughs that the tile's port buffers turn into a repeater. A tile
relays the wires of the tile two columns away in its row, on the side that
faces the farther region:

.. list-table:: Relay bits
   :header-rows: 1

   * - Bits
     - Columns 0 and 1 (for columns 2 and 3)
     - Columns 2 and 3 (for columns 0 and 1)
   * - 0 to 67
     - ``reduce_in`` data, valid, last, tag, toward the served tile
     - ``mcast_in`` data, valid, last, tag, toward the served tile
   * - 68 to 133
     - ``mcast_out`` data, valid, last, from the served tile
     - ``reduce_out`` data, valid, last, from the served tile
   * - 134 to 153
     - ``cfg_data``, ``cfg_ctx``, ``cfg_tile``, ``cfg_write``, ``reset_n``
     - spare, tied to the tile's own ``tie_lo``
   * - 154 to 166
     - ``cfg_read_data``, ``partner_missing``
     - spare, tied to the tile's own ``tie_lo``

Every tile relays exactly one other tile, so all tiles stay identical, and
the 33 spare relays of each tile in columns 2 and 3 are the price of that.
They are tied, so they never switch. A relayed wire is cut into a piece of
about 150 um across the array and a piece of up to about 140 um to the region,
plus the height between the tile row and the port register.

The relay pins lie in the middle third of the face, at the height of the bit
that each relay carries, with the input and output two columns apart. The
free columns are fewer than the relay pins, so a column holds several pins at
least 2 um apart in height, and a relay pin keeps 0.192 um from the pins of
the neighbouring columns, where the top's vias would otherwise crowd.

The tile's constraints give a relay 120 ps from pin to pin (400 ps in and 389
ps out from the mean clock arrival), out of the wire's share of the bus
budgets, which the shorter pieces give back. The relay outputs and the bus
outputs drive 100 fF in the tile's constraints: about 200 um of wire with its
resistance counted as much again, so that their buffers hold the slew on the
distributed wire. Sign-off holds the tile to 60 fF on them. The track use
over a row is the same as before, since every wire still runs the same way.

The tile-to-tile nets of the exchanges and scan keep their own rule (one
straight wire across one channel on the pins' track). The relayed pieces are
top-face wires like the port buses, one driver and one load with no
top-level cell. A piece that ends in a region may feed several gates there,
as the valid and ``partner_missing`` bits do, since the region's own wiring
is placed and timed like any other logic; only a branch over the array would
spoil the piece.

``make check-relays`` holds the routed top to this rule. Every net on an
active relay pin must have one driver, no port, and one load, or load pins
of region cells alone where it ends in a region. Its far end must be the
served tile's pin for that bit, or a cell of the region that the relay
faces, and no cell of the top may sit on a piece over the array or in a
channel. The spare relays count apart: their inputs must be on their own
tile's ``tie_lo`` and their outputs open. The check also reports each piece's
routed length and layers in ``build/checks/relays.txt``. On the layout of run
R19 it finds 4,816 routed pieces and 264 spare relays, every piece with one
driver and the right far end, and no top cell over the array. The longest
piece is 288 um, and 2,359 pieces lie between 150 and 200 um. 24 pieces end
on two load pins in their region: the valid bit (132) of 16 relays drives an
AND2 and an OR2, up to 34 um apart, and ``partner_missing`` (bit 166) of 8
relays two pins of one OA331, as the tiles whose buses are not relayed do
from their own pins. The check passes.

Clock tree
==========

The top's tree starts at the ``nclk`` pin, at mid height on the west edge.
The west region drives its own registers and the tiles of columns 0 and 1,
and the east region drives its registers and columns 2 and 3. Each tile's
clock pin gets its own driver. The top balances its own registers to the mean
arrival at the tiles' registers (pin arrival plus the tile's insertion delay),
not to the tile pins, because the port registers talk to tile registers across
every bus.

The two region drivers are fed round the array, not across it. A spine of
repeaters runs from the root down the west region and along the south margin
to its middle, where a centre buffer drives two mirrored branches: one along
the margin to the east region and up to its driver, and one back along the
margin to the west region and up to its driver. Each leg of about 320 um has
three repeaters about 105 um apart, under the 150 um at which a repeated M6
wire is fastest. The first
layout fed the east region through a single 315 um wire in the middle channel,
since no cell may stand there, with a wire of the same length as its twin in
the west region. The layout tool timed that wire at 142 ps at FF and sign-off
at 260 ps (run R5), because the two calculate the delay of a long resistive
wire differently. The east registers then came about 100 ps after the west
ones in sign-off, which broke hold at the bank inputs and the port registers'
skew. With repeated wires of at most 150 um both timers agree closely, and the
mirrored branches keep the two regions together in either of them.

The spine and its branches run through the regions and the margin, clear of
the tiles' M6 tracks, so they take double width and double spacing on M6 and
M7. A stage spent about a third of its delay in its wire, and with the wire's
resistance halved the tile pins came about 30 ps earlier at SS in the layout
tool's timing (run R12 against R11), and about 80 ps earlier in run R16,
whose other changes also moved the balance. The largest insertion fell from
593.8 ps (run R11) to 559.6 ps (R12) and 500.6 ps (R16), against 595 ps.

Inside the tile the tree starts at the clock pin in the centre. The
registers on the tile's pins sit next to them on a short branch of the tile's
tree, so that boundary paths stay short. The tile's tree is built of SLVT
buffers, which gave 101 ps of insertion at SS against about 160 ps in RVT
(run R3). Every boundary path pays the derate on the tile's own tree twice,
late at launch and early at capture, with no common path to credit, so the
shorter tree is worth its SLVT share.

.. list-table:: Clock budgets
   :header-rows: 1

   * - Item
     - Total
     - Top
     - Tile
   * - Skew, all ``nclk`` registers
     - 100 ps
     - 30 ps at the tile pins
     - 40 ps
   * - Insertion delay at SS, to any register
     - 595 ps
     - 450 ps to the tile pins
     - 150 ps
   * - Lead of the top's input registers (Port hold)
     - within the skew
     - 53 ps
     - 

Power grid
==========

The tile has M1 and M2 rails and M5 straps. M6 allows a wide wire only with
72 nm spacing, which would cover reserved tracks, so the tile's M6 supply
wires are pairs of single-track wires on its own tracks. Its supply pins are
the short pieces of those wires under the top's M7 stubs, at a fixed pitch,
so that the tile's own drop analysis includes the drop along M6.

The top has an M8 and M9 mesh that reaches those pins through M7 stubs and
via stacks, and the regions have their own rails. The feed points are on M9,
under the bumps that the integration notes state: each bump is a 16 um pad
that lands on the M9 straps of its rail under it. At the workload's 259 mW,
with one feed point a bump, the mesh alone dropped about 1.7% (median over
all cells) and the worst cell 4.4% (run R7), against the top's 2%. Feeding
each bump over its pad brought the worst to 3.2% (run R7). A strap of each
rail in every supply period, twice as many, brought it to 2.3% on VDD and
2.5% on VSS (run R8), but the tile pins' clock came about 35 ps later
through the M6 and M7 wires under the denser mesh, and the router left 385
markers at V7 where the tiles' stubs meet the mesh at the array's north and
south edges. The mesh therefore stays at one strap of each rail every second
period. Run R11 dropped 1.63% on VDD and 1.65% on VSS, where run R9 had
dropped 2.98%: the worst cells sat among port-bus inverters that R9's
placement had left small and packed against the regions' inner edges, and
R11's had sized up and spread (see the second pass's record). The drop thus
depends on where placement puts those drivers, and each layout's sign-off
measures it.

Release 1.4 derives the grid again for its smaller die from release 1.3's
power over the traffic window (runs R32 and R33): 274.1 mW, or 392 mA a
rail at 0.7 V, of which each tile draws 22 mA. The straps keep their widths
and pitches, since a strap of the mesh or of a tile still feeds the same
current per um of its length. The tile keeps its supply pins at the 5.376 um
pitch, which its smaller outline reduces in number, so each pin carries
about a tenth more of a tile's current. The bumps stay on a pitch of 50 um
for each rail, 42 a rail, with each 16 um pad on the M9 straps under it, and
the pattern is centred on the new die: columns at x = 22.992 + 50 i um (i =
0 to 6), VDD rows at y = 13.028 + 50 j um and VSS rows 25 um above them (j =
0 to 5). A bump then carries 9.3 mA as before and serves 2,480 um2 of die
rather than 2,624 um2. The old pattern, with its last VSS row at y = 300 um,
would have left that row's pads over the new die's north edge. The M9
straps run from about 10 um above the die's south edge to 10 um below its
north edge, so the bottom VDD row and the top VSS row feed through 3 of a
pad's 5 rows of points, and sign-off's drop analysis counts only those.

.. list-table:: Grid dimensions
   :header-rows: 1

   * - Item
     - Value
   * - Tile M5 straps
     - 0.120 um wide, VDD at x = 1.356 and VSS at x = 4.044 um in every
       5.376 um
   * - Tile M6 supply pairs
     - two single-track wires, VDD on step 7 and VSS on step 21 of every 28
       tracks
   * - Tile supply pins
     - 0.192 um pieces of the M6 pairs under the top's M7 stubs (x = 1.360
       and 4.048 um), at a pitch of 5.376 um in x and y, 288 a net
   * - Top M8 and M9 mesh
     - 1.6 um straps at a pitch of 10.752 um
   * - Via cut pitch
     - 0.078 um between M6 and M7, 0.114 um between M8 and M9

.. list-table:: Static drop per rail
   :header-rows: 1

   * - Level
     - Share
   * - Tile
     - 1%
   * - Top
     - 2%
   * - Total
     - 3%

The levels' drops add, so each level is held to its share.

Power
=====

Power is judged over the workload's sustained traffic: every port carries a
flit in every cycle for 600 cycles, between the bench's ``traffic_start_ns``
and ``traffic_end_ns`` figures, at the signed-off period and at TT, as the
requirements ask of the workload run. Both levels' sign-off configurations
take that window. Over the whole run, in which the bench drives random data
on idle lanes and every datapath register loads in every cycle, the figures
were within 2% of the window's. The workload is an all-reduce over 16 lanes
with a broadcast on the multicast path, so from about the 15th cycle of the
window every reduction stage adds in every cycle. At the top, sign-off
counts each of the 16 tiles at its own run's figure, which is the tile of
lane 5 in the bench. That tile carries both sets of feedthroughs, and the
tiles at the array's edges carry fewer, so the top's figure is an upper
bound by a few mW.

Baseline
--------

Release 1.2's layout (run R25), judged with the window (run R26), draws
303.9 mW at the top: 28.0 mW of the top's own cells and 16 tiles of 17.24 mW.
Release 1.2 was signed off on the whole run's average, 299.7 mW. The tile's
figure splits into 8.23 mW internal, 8.95 mW switching and 0.06 mW leakage,
so leakage is not worth work at TT. The breakdown by unit and kind (make
power-breakdown) shows where a tile's power goes:

.. list-table:: Tile power over the traffic window, release 1.2 (run R26)
   :header-rows: 1

   * - Unit and kind
     - mW
     - Share
   * - FP32 adder logic, 4 stages
     - 2.65
     - 15%
   * - Port buffers (exchange, bus and scan outputs, inputs)
     - 2.59
     - 15%
   * - Relays
     - 1.93
     - 11%
   * - FP32 adder registers, 4 stages
     - 1.84
     - 11%
   * - Clock tree buffers
     - 1.54
     - 9%
   * - Stage muxes and exchange logic
     - 1.27
     - 7%
   * - Exchange registers, 4 stages
     - 1.25
     - 7%
   * - Bypass registers, 4 stages
     - 1.07
     - 6%
   * - Feedthroughs
     - 0.89
     - 5%
   * - Result and multicast registers, 4 stages each
     - 1.22
     - 7%
   * - Hold buffers and delay cells
     - 0.51
     - 3%
   * - Tile input registers
     - 0.40
     - 2%

The top's own 28.0 mW are mostly its port registers (11.3 mW), the port
logic and bus drivers (7.1 mW) and its clock tree (6.2 mW). Most of the
tile's port-buffer and relay power is the switching of the 312 top-face
outputs into the 100 fF that the tile's constraints put on each of them,
where the top's extracted wires hold 25 fF on average and 42 fF at most. That
load is the tile's budget for a wire whose resistance it must also drive, and
it stays as it is: a lighter load would lower the figure without lowering
the power.

Target and changes
------------------

Release 1.3 aims at 273.5 mW at the top over the window, 10% below the
baseline, held as a goal of the top's configuration. The tile's
configuration records its own figure. Each change below is chosen from the
breakdown, with its expected saving written here before its run.

1. Kept flits in the adders' registers. A reduction stage carried a flit
   that it does not add through two bypass registers of 64 bits beside its
   adders, and clocked both sides in every cycle. In the window every stage
   adds, so the 512 bypass registers of a tile take loads that nothing uses.
   Instead, a flit that is not added now rides the adders' own pipeline: the
   align step takes its own operand as the larger one and an empty smaller
   one, so the sum register holds the operand's sign, exponent and fraction
   unchanged, and the result register takes those bits in place of the sum.
   The stage's outputs are the same whenever they are valid, and in every
   cycle outside an ``nclk`` reset; in the first cycles after a reset the
   data of invalid flits can differ. The bench's keep, take and add runs
   cover both sides. Expected: the bypass
   registers' 1.07 mW and about a fifth of the tile's clock leaves, so about
   1.2 mW a tile and 19 mW at the top (6%), and some 190 um2 of cell area a
   tile. No slack is spent: the select gains one OR gate beside the
   comparison that already drives it.

2. Multicast flits sent only to a partner that takes them. A multicast stage
   drove its own flit toward its partner in every cycle, but the partner
   reads it only where its copy bit for the flit's context is set. In the
   workload's broadcasts half of the lanes copy at each stage, so half of the
   multicast exchange traffic (output drivers, the channel wires, the
   neighbours' feedthroughs and the partner's input buffers, 1.06 mW a tile
   after change 1) toggles for nothing. Each tile now keeps its four
   multicast partners' copy bits (16 bits behind four clock gates), taken
   from the partners' own configuration writes, which every tile sees on
   the bus, and holds its exchange outputs at zero while the partner keeps.
   The send bit travels with the flit: it loads with the register that holds
   the flit before the stage, from the partner's copy bit for the flit's
   context as it stands after that edge, in four copies that each enable a
   quarter of the 66 outputs. A first version that selected the bit by the
   flit's tag in the sending cycle missed the exchange outputs' budget by
   32 ps at the global route, from the select and its fanout of 132. The
   top's ports are unchanged in every cycle, because the partner never reads
   a flit that it does not copy, and both tiles take a write on the same
   edge, which the next-edge value follows. Expected: about 0.5 mW a tile,
   8 mW at the top (3%), for 32 registers (16 copy bits, 16 send bits) and
   4 clock gates a tile, about 35 um2 of synthesized area. Measured: the
   multicast exchange cells fell from 1.06 to 0.57 mW a tile (run R28), and
   the tile from 15.81 mW with change 1 alone on the same outline (a review
   run) to 15.45 mW, 0.36 mW, 5.8 mW at the top. In the workload's
   broadcasts lane 5, whose tile sign-off measures, now sends about a fifth
   fewer exchange flits than the array's mean and receives a fifth more.

3. The top's clock leaves and spare slack. With changes 1 and 2 the top
   measured 274.5 mW (run R28), 1.0 mW over the target. The top's register
   trees put a BUFx12f on most leaves of 13 to 15 registers, and their
   internal power alone was 3.8 mW in run R26. The register trees took
   buffers up to BUFx10 only, and after hold repair at the global route the
   cells on paths with more than 20 ps of setup slack at SS gave it up for
   smaller sizes and higher thresholds, keeping the top's +10 ps margin. In
   the tile the same recovery was tried at the global route and on the
   routed database, and the repair took itself back both times, since the
   tile's worst paths sit at 0 ps there. Expected: about 1 mW from the
   leaves and up to 0.5 mW from the recovery, at the top only.

   Run R29 measured 274.4 mW. The recovery saved about 0.6 mW (bus
   drivers, input registers and delay cells), but the smaller leaf buffers
   took 551 clock buffers where run R28 had 438, and the tree drew 0.5 mW
   more. The release keeps the recovery and not the limit on the leaves.

None of the three attempts reached 273.5 mW; the best, run R29, is 9.7%
below the baseline. What limited them: in the window every stage adds and
every port carries a flit, so the registers and adders that remain all do
work. About a third of a tile's power is its ports and relays switching the
100 fF that the tile's constraints put on each top-face output, which a
lighter load would only hide, and the clock tree and the registers' clock
pins draw the rest of what no enable can stop while every flit is valid.
The goal stays in the top's configuration. The release run R32, with
changes 1 and 2 and the recovery of change 3, measured 274.1 mW, 9.8% below
the baseline, so the goal stands with that figure and this cause as an open
item of the pending list.

Margins
-------

Release 1.2 kept +1.5 ps of setup at SS and +5.6 ps of hold at FF in the
tile, and +14.4 ps and +5.4 ps at the top (flat timing +6.3 and +5.8 ps).
Release 1.3 keeps at least 0 ps of setup and hold in the tile alone and in
the flat timing of the array, which times the paths inside every tile
together with the top, and at least +10 ps of setup and +3 ps of hold at the
top. No change of this plan spends slack for power on purpose; the release
record gives the margins before and after.

Release 1.4 keeps the same margins at SS and FF: at least 0 ps of setup and
hold in the tile and in the flat timing of the array, and at least +10 ps of
setup and +3 ps of hold at the top. Its new outline moved every cell, so the
worst paths land within a few tenths of a ps to a few ps of release 1.3's
(+1.0 and +2.9 ps in the tile, +41.8 and +4.3 ps at the top); the release
record gives both and the path behind each.

Spare cells
-----------

Both levels carry groups of spare cells in their base layers, so that a
change after tape-out can be made in metal alone. Every group holds the same
16 RVT cells: the gates that the logic uses most, a mux made of parts, and
flops of both kinds that the design has. The gates follow the cell counts of
the final netlists of run R19, where INVx1 (2,672), BUFx2 (2,219), AO32x1
(2,130) and AND2x2 (1,433) lead the tile's logic cells.

.. list-table:: One spare group
   :header-rows: 1

   * - Cells
     - Kind
     - Use
   * - ``inv0``, ``inv1``
     - INVx1
     - inversion, and the select of a mux built from ``ao22``
   * - ``buf``
     - BUFx2
     - a repeater or a delay
   * - ``nand2``, ``nor2``, ``and2``, ``or2``
     - NAND2x1, NOR2x1, AND2x2, OR2x2
     - two-input logic
   * - ``aoi21``, ``oai21``, ``ao21``, ``ao22``, ``ao32``
     - AOI21x1, OAI21x1, AO21x1, AO22x1, AO32x1
     - set, clear and select terms (the kit has no MUX2)
   * - ``xor2``
     - XOR2x2
     - comparison and parity
   * - ``scan_flop0``, ``scan_flop1``
     - SDFHx1
     - a register without reset, the registers' own scan flop
   * - ``reset_flop``
     - DFFASRHQNx1
     - a register with asynchronous set and reset, the reset synchronizers'
       flop

The XOR is the XOR2x2 that synthesis picks, which is also smaller than
XOR2x1. A cell is named by its group and its use, for example
``spare_3_nand2`` or ``spare_status_reset_flop``. A group covers 2.57 um2.

Every input is tied and every output is left open. Five tie cells serve each
group, none with more than 11 pins: three TIELOx1 for the gates, one TIELOx1
for the data, clock, scan enable and scan inputs of the flops, and one TIEHIx1
for ``SETN`` and ``RESETN``, so the spare ``reset_flop`` is never held in set
and reset at once. The limits set no fanout or slew bar and a tie cell has no
timing arc, so 11 pins is our own figure, chosen to keep each tie net a short
wire inside its group.

The spare flops' clock pins are tied low, so they are not on the clock tree,
and they are not on any scan chain, since an open output could not be observed
there. The gates, their ties and their tie nets are held (``dont_touch``)
against repair. The flops and their tie nets are left free, because the clock
tree builder stops on a held flop. The chain checks count a flop whose clock
comes from a tie cell and whose output is open as a spare.

The groups are created by the placement stage of each level, after global
placement, repair and the constraint check (the tied clock pins would read as
unclocked registers there), stacked at their centres for detailed placement
to spread. The tile has four groups, one at the middle of each quarter of its
registers. Each port region has a column of groups over the height of its
registers, as many as keep every register within 27 um of a group's centre
before legalization: six in each region up to release 1.3, and in release
1.4 seven in the west region, whose registers' origins span 23.4 by 292.1 um
at placement (23.2 by 289.2 um in release 1.3), so that six groups would
leave corners 27.02 um from their centres. One more group (``status``) sits
in the west region at the median of the ``STATUS`` bits and the sequencer's
registers. The
partner-missing bits of ``STATUS`` lie beside the tile rows that they serve,
but the marker-error bit and the first lanes' bits gather with the sequencer,
where a new status condition would arise, and the group lands beside them.

The placement and final stages both write the groups to a report
(``place_spares.txt`` and ``final_spares.txt``). A group's centre is the mean
of its cells' centres, and a register's distance is taken from its origin to
the nearest centre. The stage stops if a spare is missing, resized or more
than 10 um from its group's centre, or if a register lies more than 33 um
from every centre. Areas below are shares of the level's standard cells
without taps and fill.

.. list-table:: Spare cells in the final layouts of run R23 (release 1.1)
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
     - 0.42%
     - 21.2 um
   * - Top
     - 13
     - 273
     - 33.36 um2
     - 0.87%
     - 26.6 um

A metal-only change takes the nearest group. Its script, run on the final
database, first clears ``dont_touch`` on the chosen cells and their tie nets,
which the database otherwise keeps whole, then moves the used inputs from the
tie nets to the new logic, connects the outputs, and routes only the changed
nets. A spare flop's clock pin goes to the nearest clock leaf net of its
domain. Sign-off's ``frozen`` check with ``base_layers`` then shows that no
cell moved. Release 1.2 was the first such change (see Layer-changed bit).

Layer-changed bit
=================

Bit 17 of ``STATUS``, layer changed, came with release 1.2 as a change in
metal on release 1.1's routed top, made with the ``status`` spare group
(runs/ keeps its record). From release 1.3 the sources carry it like every
other register, and the layout is built from them:

- The sequencer drives ``layer_change``, a marker in a cycle without a ``CTX``
  write, which is exactly the case in which ``CTX`` takes ``NEXT[CTX]``.
- The agent's ``status`` has bit 17, set by ``layer_change`` and cleared by a
  write of 1, with the same synchronous reset and the same rule (set wins
  over clear) as the other bits.
- The agent's ``read_data`` and the ring node's ``hold_data`` have 18 bits,
  since bit 17 must be written and read over the ring. The response already
  carries 32 data bits.

``status[17]``, ``read_data[17]`` and ``hold_data[17]`` are ordinary scan
flops on the chains, with the resets and clock gates of their neighbours,
and the crossing constraints that cover ``hold_data`` and ``read_data`` cover
the new bits by name. The spare groups are placed afresh with the counts and
distances of Spare cells, the ``status`` group whole.

Budgets
=======

Far exchange
------------

The far exchange (stages 1 and 3) is the longest tile-to-tile path. Its
budget at SS counts from the clock edge at the tile pins.

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - Period
     - 937
   * - Setup uncertainty
     - -28
   * - Skew between tile clock pins
     - -30
   * - Derates: 5% of about 450 ps of launch clock, 500 ps of data and
       400 ps of capture clock beyond the common root
     - -70
   * - Sender, clock pin to output pin (insertion, clock to output, drive)
     - -350
   * - Two channels
     - -30
   * - Feedthrough, pin to pin, about 80 um with two repeaters
     - -120
   * - Receiver insertion, which delays the capture edge
     - +150
   * - Receiver, input pin to setup
     - -200
   * - Margin
     - 259

The tile's boundary constraints carry exactly these terms. They count from
the mean clock arrival at the tile's registers, as the top's port budgets do,
and both ends of a tile-to-tile path are registers of the same macro, so the
150 ps of tile insertion drops out of every figure: the sender's 350 ps from
clock pin to output pin is 200 ps after the mean arrival.

.. list-table:: Tile boundary delays, from the mean clock arrival
   :header-rows: 1

   * - Pins
     - Delay (ps)
     - Derivation
   * - exchange inputs, maximum
     - 709
     - 937 - 28 - 200 receiver from pin to setup
   * - exchange outputs, maximum
     - 709
     - 937 - 28 - 200 sender after the mean arrival
   * - feedthrough inputs, maximum
     - 215
     - 200 sender + 15 one channel
   * - feedthrough outputs, maximum
     - 574
     - 15 one channel + 30 pin skew + 70 derates + 259 margin + 200 receiver,
       which leaves 937 - 28 - 215 - 574 = 120 from pin to pin
   * - exchange inputs and outputs, minimum
     - see Near-exchange hold
     - the sender and receiver share the 80 ps
   * - top-driven port buses, configuration, reset, maximum
     - 759
     - 937 - 28 - 150 tile pin to setup
   * - top-driven inputs, minimum
     - -5
     - 30 top register skew to the mean + 15 + 10, less the 50 ps that the
       top holds its outputs
   * - tile-driven port buses and status, maximum
     - 709
     - 937 - 28 - 200 (350 clock pin to output pin, after the mean arrival)

Near-exchange hold
------------------

The near exchange has one channel and no feedthrough, so its risk is hold.
Near partners always share a clock region, so only the per-tile branches are
not common. At FF a near exchange needs about 80 ps of minimum delay (8 ps
uncertainty, 20 ps of pin skew within a region, 15 ps between the sender's
and receiver's boundary registers, 20 ps of derate and the flop's hold time),
against about 35 ps that the wire and side select give. Two delay cells a bit
on the 528 exchange inputs cost about 3% of the tile's cell area, which holds
only while the skew stays at its budget.

The first routed tile (run R3) showed that the receiver alone cannot carry
those delay cells. Its inputs get 200 ps from pin to setup at SS, and a delay
cell is 1.7 to 2.2 times slower at SS than at FF, so 80 ps of minimum delay
at FF leaves too little of the 200 ps for the side select and the setup time,
and hold repair took its fixes back on 564 endpoints. The sender's side has
room: its path from the mean clock arrival to the output pin takes about 110
ps at SS against its 200 ps. The minimum delay is therefore split between the
two tiles.

.. list-table:: Hold split between sender and receiver
   :header-rows: 1

   * - Pins
     - Minimum delay (ps, from the mean clock arrival)
     - Derivation
   * - exchange and scan outputs
     - 40, the sender holds its output at least this long
     - the sender's share of the 80 ps
   * - near-exchange inputs
     - -5, the earliest change the receiver must take
     - 40 - (20 pin skew + 15 between boundary registers + 10 derate)
   * - scan inputs
     - -15
     - 40 - (30 pin skew between regions + 15 + 10), since one link in each
       row (lane 1 to 2, 5 to 6, 9 to 10, 13 to 14) crosses between the
       clock regions
   * - far-exchange inputs
     - 15
     - 40 - (30 pin skew between regions + 15 + 10) + 30 through the
       feedthrough
   * - top-driven inputs
     - -5
     - the top holds its bus outputs 50 ps past the mean arrival, less 55
   * - tile-driven outputs
     - 0
     - the top's region registers take their own hold repair

The top-driven buses leave their hold repair to the top in the same way: the
top's regions have room for delay cells, and the tile's Liberty models carry
the hold times of its inputs to the top's timing.

Port buses
----------

A top-driven port bus (region register to tile input register) gets 350 ps
for the top's driver and wire and 150 ps from the tile pin to setup. A
tile-driven bus (stage-3 register to region register) gets 350 ps from the
tile's clock pin to its output pin and 350 ps for the wire and the region's
input. The table above gives the tile's side of both. A relayed bus spends
120 ps of the wire's share in the relay (400 ps in and 389 ps out from the
mean clock arrival at the relaying tile), and its two shorter pieces take
less than the single wire did. The cluster ports
leave about 420 ps between pin and register after their 470 ps budget, and
the bank ports about 510 ps after their 375 ps.

Port hold
---------

Every ``clu_`` and ``bank_`` input (2,112 bits) has a minimum input delay of
0 from the mean clock arrival at the top's registers, which sign-off takes
as the clock arrival at the register nearest that mean, with no common clock
path credited. At FF an input register then needs about 47 ps of minimum
delay: 8 ps of uncertainty, about 34 ps of derate on the two clock paths of
some 340 ps each (early on the reference register's, late on its own), and
about 5 ps of hold time. Delay cells for all of it would take two a bit, and
the first routed top spent 15.8% of its cell area on delay cells, nearly all
of them on these inputs (run R5).

The budget therefore takes part of it from the clock. The input registers
(and the ``nclk`` reset synchronizer) hang on a register root of their own
in each region, fed from the end of the spine's branch one stage ahead of
the region driver, and the tree balances them 51 ps ahead of the other
registers on the blended scale of the balance (about 51 ps at SS and 34 ps
at FF). Because these registers are about 45% of the top's, the mean moves
with them, and they end about 28 ps at SS and 19 ps at FF before it. The
port buffer adds about 19 ps, and one delay cell takes what is left where
hold repair still needs it.

The lead costs hold elsewhere, and those delay cells count in the same
share. A top-driven bus from an input register to a nearby tile input has
little wire, and the tile's boundary constraints assume its register within
30 ps of the mean. A scan hop from an early register into a later one needs
the lead in delay; the chains therefore pass each region's early registers
as one run (see Clocks, modes and test), which leaves one such hop a chain.
In the first layout with the lead, scan hops took about 680 of some 3,250
hold cells.

Three limits bound the lead. Sign-off keeps every port register within
46.9 ps (5% of the period) of the mean at every corner. In sign-off's timing
the earliest input register sat 37.5 ps before the mean at SS with a lead of
about 46 ps, and 41.0 ps before it with about 54 ps (runs R9 and R7), so
about 58 ps is the most the window takes, while each delay buffer of the
balance moves a group by about 15 ps. Skew over all ``nclk`` registers must
stay under 100 ps, and the lead adds to the spread of the tile pins and the
tiles' own trees (78.6 ps at SS in run R11). Sign-off also takes the port
budgets from the register nearest the mean rather than from the mean itself,
so the hold margin rests on the spread within each group as well.

The share of delay cells is checked at the top's clock tree stage and on the
routed top. The cells that hold repair inserts under its own name fall
steeply with the lead: 8.7% of the top's cell area at about 46 ps, 8.3% at
47, 7.5% at 54 and 7.4% at 61 (runs R7 to R11). Hold repair also turns port
buffers into delay cells, and counting those as well, as the share does (see
Other targets), the routed top of run R11 had 10.4% against 8% (15.8% in run
R5).

Most of that was chains of small delay cells behind a plain port buffer. The
port buffer of each input whose only loads are register D pins is therefore
itself the delay cell with the most delay per area (HB4xp67, 35 ps at FF for
0.102 um2, against 13 ps for 0.058 um2 in HB1xp67). The valid and last bits
of the cluster inputs also feed the sequencer's logic and keep a plain
buffer. The routed top then has 6.7% (run R12). Since one HB4xp67 covers
about what an input needs, a few ps less lead adds a cell behind hundreds of
inputs (run R14, about 8.6% in the flow's count, which then left tie cells
out). The balance therefore
aims the early trees at 53 ps and, once they are within half a delay buffer,
makes one buffer of a chain RVT where a tree is still more than a quarter of
a buffer early; an RVT buffer adds about half a buffer's delay on the blended
scale, and more at SS than at FF, where the inputs need the lead.

Liberty models
--------------

The tile's Liberty models are written one corner a session, from an SDC
without ``set_driving_cell``, and the flat comparison uses sign-off's
derates. The session that writes a model loads the tile's own constraints,
which carry the 5% derates, and the model takes them into its check arcs:
a setup arc holds the late data path from the pin and the early capture
clock inside the tile, and a hold arc the reverse. Its clock-to-output and
feedthrough arcs carry no derate, and the top's derate on cell delays covers
them as flat timing covers the same cells. Writing the SS model once with the
derates taken out showed this (run R6): the delay arcs came out the same, the
setup arcs 7 to 28 ps smaller (median 9.5) and the hold arcs 7 to 12 ps
smaller. A setup arc therefore does not hide the derate on the receiver's
insertion and its path from pin to setup, which at 150 ps and 200 ps would be
about 17 ps. The agreement itself is measured on the routed array by the
Liberty-against-flat check.

Other targets
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Top
     - Tile
   * - SLVT share of cells
     - at most 35%
     - at most 35%
   * - Hold buffers, share of cell area
     - under 8%
     - under 8%
   * - Routing layers
     - M1 to M7, M8 and M9 for power
     - M1 to M6, every third M6 track left to the top

The SLVT share and the hold-buffer share are taken over the same cells, in the
flow's stage reports and in the targets check alike. A level's cells are all
of its standard cells, tie and spare cells included. Fill and tap cells are
left out, and so are the tiles at the top. A hold buffer is any delay cell
(HB1 to HB4), whatever placed it, or any cell that hold repair inserted under
its own name (``hold*``), which can also be a plain buffer. The top's
data-input port buffers, which are delay cells by design (see Port hold), and
the tile's feedthrough output buffers therefore count as hold buffers. By this
count the top of run R23 has 3.2% SLVT cells and the tile 27.7%.

The target weighs what hold fixing costs against the rest of the level. Tie
and spare cells are placed and powered like the logic, and they stay in the
netlist, so we count them. The spare cells' share (see Spare cells) is taken
over the same total. Fill is only the row space that the cells leave, so
counting it would turn the share into a fraction of the rows. Note that the
top's share leans on its tie cells. The 6,336 tie-low cells on the array's
outer inputs are 7.2% of the top's cell area, and without its tie cells the
top would be at 8.05%. A change that lets one tie cell serve several inputs
would therefore put the top over the target.

.. list-table:: Hold-buffer share on the final layouts of run R23
   :header-rows: 1

   * - Level
     - Hold buffers
     - Cells
     - Share
     - Flow report before
     - Targets check before
   * - Top
     - 3,328 (287.7 um2)
     - 24,032 (3,853.5 um2)
     - 7.47%
     - 8.05% of 3,573.2 um2
     - 7.5% of 3,820.1 um2
   * - Tile
     - 1,521 (105.0 um2)
     - 18,089 (2,435.4 um2)
     - 4.31%
     - 4.31% of 2,434.4 um2
     - 4.3% of 2,425.1 um2

Both earlier counts found the same hold buffers but took different totals. The
flow's stage reports counted only cells of the LEF class ``CORE``, which left
tie cells (``CORE TIELOW`` and ``CORE TIEHIGH``) out and kept spare cells in.
The targets check kept tie cells and left spare cells out. At the top the
totals were 246.9 um2 (6,134 cells) apart, made up as below. In the tile the
same rules put the check 9.3 um2 lower, from 64 spare logic cells (9.39 um2)
against two tie cells outside the spare groups (0.09 um2).

.. list-table:: Cells counted differently at the top of run R23
   :header-rows: 1

   * - Cells
     - Count
     - Area
     - Flow report before
     - Targets check before
   * - TIELOx1 on the array's outer tile inputs
     - 6,336
     - 277.14 um2
     - out
     - in
   * - TIEHIx1 outside the spare groups
     - 6
     - 0.26 um2
     - out
     - in
   * - Spare logic cells (16 in each of 13 groups)
     - 208
     - 30.51 um2
     - in
     - out
   * - Spare tie cells (5 in each of 13 groups)
     - 65
     - 2.84 um2
     - out
     - out

Every row now counts. The old check's total was above the flow's by
277.14 + 0.26 - 30.51 = 246.89 um2.

Size
====

The estimate was 24,000 cells a tile, about 1,700 for each of the eight
adders, and 14,000 in the top. The first synthesis (run R1) counted both
values of the size parameter.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Registers
     - Cell area (um2)
   * - tile, ``ADDERS_PER_STAGE`` = 2
     - 13,677
     - 2,719
     - 1,844.3
   * - tile, ``ADDERS_PER_STAGE`` = 1
     - 11,439
     - 2,937
     - 1,633.9
   * - top, tile as a black box
     - 9,653
     - 4,559
     - 1,593

The value 2 is nearer the estimate and meets the throughput target, so it
stays. The planned size that sign-off holds each level to is twice its count
at this first synthesis, rounded: 28,000 cells a tile (about 14,000 counted)
and 21,000 at the top, for about 10,500 (9,653 at the first synthesis,
10,328 in sign-off's count of the RTL as frozen). Sign-off allows 1.5 times the
planned size. The outline frozen with the RTL (a 65.088 um square tile, a
355.2 by 310.272 um die) is held as a goal on the die area in the locked
limits, and release 1.4's smaller outline (a 62.784 um tile, a 345.984 by
301.056 um die, see Floorplan) as a goal of each sign-off configuration.

The adders came out at about 1,000 cells each. With scan flops the tile's
cells cover 2,042.5 um2, so at 52% of its rows (51.6% as built, on the rows
1.08 um inside the outline) the tile is 65.088 um square (339
steps of 0.192 um), and with a channel of 9.984 um the tile step is 75.072
um (391 steps). The array is then 290.304 um square, and the die, with the
regions, gaps and margins above, is 355.2 by 310.272 um. After scan, port
buffers, the clock tree and hold repair the tile holds about 17,700 placed
cells (run R3), so the array holds about 283,000 and the whole block about
305,000, under the 398,000 of the first estimate. No logic was added to reach
a size.

RTL freeze
==========

The RTL is frozen at commit 673cff6, the last change to ``rtl/``, after the
tile passed its whole sign-off (run R4) and the top was routed without a call
for an RTL change. From then on an RTL change needs a reason from a report, a
review or a failing test, and its commit says which. Coverage runs in CI from
the freeze on (100% of lines and branches at the tile, 99.4% at the top).

One change has followed, in commit 853b3c0: a second review of the plan
showed that a register access could be reported done without being carried
out after a timeout, and the bench's new timeout run failed on the frozen
RTL. The ring node and the configuration agent changed; the tile did not.

A second change adds the bus relays (see Bus relays): sign-off's electrical
check on the routed top of run R11 found 1,035 pins over the slew limit, on
wires that no top-level driver can bring under it. The tile gains the
``relay_in`` and ``relay_out`` ports and the top wires its far columns
through them. The tile's function is unchanged, but its ports are not, so
its sign-off is run again.

Release 1.1's RTL is that of commit 496ff63. The third change, STATUS bit
17 for release 1.2 (see Layer-changed bit), came as a patch to a copy of the
sources, since release 1.2 was made in metal. Its reason is a request from
software to learn of a layer change without reading ``CTX`` on every poll.
Release 1.3, a base release, brings it into ``rtl/`` (commit 67adbd9), and
adds the two power changes of Power, whose reason is release 1.3's power
target and the breakdown of run R26. Releases 1.0, 1.1 and 1.2 are rebuilt
from their own commits. Release 1.4 changes no RTL: it moves the tile's
configuration and status pins and fits the outline, which the floorplan
derives from the netlist.
