=======================
Mirfak-MRX interface
=======================

Mirfak-MRX connects the 16 compute clusters on its west edge with the 16
shared-buffer banks on its east edge. Lane i joins cluster i and bank i. The
reduction path carries partial sums from the clusters to the banks and the
multicast path carries operands from the banks to the clusters. Both paths are
four-stage butterflies, configured through one node of the chip's register
ring. This document gives everything that can be seen at the ports and
registers. The plan (Mirfak-MRX plan) gives the implementation.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``nclk``
     - Datapath and register clock, 1,067 MHz (937 ps). All cluster, bank and
       configuration logic runs on it.
   * - ``rclk``
     - Register ring clock, 250 MHz (4 ns), asynchronous to ``nclk``.
   * - ``nrst_n``
     - Reset of the ``nclk`` domain, active low, asserted asynchronously.
   * - ``rrst_n``
     - Reset of the ring node, active low, asserted asynchronously.

All times below are in cycles of the clock named. Edge *k* after a reset pin
rises is the *k*-th rising edge of that clock after the pin rises. Edge 1 may
or may not sample the pin high, since the pin is asynchronous, and the bounds
below cover both cases.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
   * - ``nclk``, ``nrst_n``, ``rclk``, ``rrst_n``
     - in
     - 1 each
     - west
     -
   * - ``clu_reduce_valid``, ``clu_reduce_last``
     - in
     - 16 each
     - west
     - nclk
   * - ``clu_reduce_data``
     - in
     - 1024
     - west
     - nclk
   * - ``clu_mcast_valid``, ``clu_mcast_last``
     - out
     - 16 each
     - west
     - nclk
   * - ``clu_mcast_data``
     - out
     - 1024
     - west
     - nclk
   * - ``bank_reduce_valid``, ``bank_reduce_last``
     - out
     - 16 each
     - east
     - nclk
   * - ``bank_reduce_data``
     - out
     - 1024
     - east
     - nclk
   * - ``bank_mcast_valid``, ``bank_mcast_last``
     - in
     - 16 each
     - east
     - nclk
   * - ``bank_mcast_data``
     - in
     - 1024
     - east
     - nclk
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 51
     - west
     - rclk
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 51
     - west
     - rclk
   * - ``ring_node_id``
     - in
     - 6
     - west
     - static
   * - ``scan_en``
     - in
     - 1
     - west
     - shift
   * - ``scan_in``
     - in
     - 33
     - west
     - shift
   * - ``scan_out``
     - out
     - 33
     - east
     - shift

Lane i uses bit i of each valid and last bus and bits 64i+63 to 64i of each
data bus. Every port is a valid-only stream without backpressure: a flit is
transferred in every cycle in which its valid bit is high. The data and last
bits of an input lane whose valid bit is low are ignored.

Flits
=====

A reduction flit carries two IEEE binary32 values, element 0 in data bits 31
to 0 and element 1 in bits 63 to 32. A multicast flit carries 64 operand bits
that are never interpreted. ``last`` travels with its flit.

While an output's valid bit is low, its data and last bits hold the values of
the last flit delivered on that lane. Before the first flit after a reset of
``nclk`` they are undefined.

Butterfly
=========

Lane i sits in the tile at row i/4 and column i%4. At stage s (0 to 3) the
partner of lane i is lane i XOR 2\ :sup:`s`. Both paths visit the stages in the
order 0, 1, 2, 3, and at every stage every lane has a half-switch on each path.

Each half-switch has a mode, taken from the context of its flit (see
Contexts). In the rules below, *own* is the flit that lane i brings to the
stage and *partner* the flit that its partner brings in the same cycle.
All lanes move in lockstep, so own and partner always belong to the same
input cycle.

An empty slot (valid low) is a flit too: it carries the context of its input
cycle like any other, and that context selects the mode of its lane. A lane
with no flit of its own therefore still copies or takes its partner's. For
example, with every cluster's multicast stages in copy mode from bank 0, a
flit from bank 0 reaches all 16 clusters while banks 1 to 15 are idle.

.. list-table:: Reduction half-switch
   :header-rows: 1

   * - Mode
     - Code
     - Result
   * - keep
     - 0
     - own flit, unchanged
   * - take
     - 1
     - partner flit (data, valid and last), unchanged
   * - add
     - 2
     - if own and partner are valid: valid, own last, and each element the
       binary32 sum of own and partner elements; otherwise own flit unchanged
   * - (reserved)
     - 3
     - as keep

In add mode, a valid own flit whose partner is not valid passes unchanged and
sets the lane's partner-missing bit in ``STATUS``. Take mode never sets it,
and an invalid own flit in add mode sets nothing.

.. list-table:: Multicast half-switch
   :header-rows: 1

   * - Mode
     - Code
     - Result
   * - keep
     - 0
     - own flit, unchanged
   * - copy
     - 1
     - partner flit (data, valid and last), unchanged

Keep, take and copy pass all 64 bits unchanged, subnormals and NaN payloads
included.

Because both partners in add mode add the same two operands and the sum is
commutative, every lane of an aligned group of 2\ :sup:`k` lanes that adds at
stages 0 to k-1 ends with the same bit-exact sum. For example, with add at
stages 0 and 1 and keep at stages 2 and 3, banks 0 to 3 each receive the sum of
clusters 0 to 3, computed as (c0 + c1) + (c2 + c3).

Binary32 addition
=================

Additions use IEEE 754 binary32 with round to nearest, ties to even, and the
following rules, applied in this order:

1. An input with exponent 0 (zero or subnormal) is read as zero of its own
   sign.
2. If either input is a NaN, the result is ``0x7FC00000``.
3. The sum of +infinity and -infinity is ``0x7FC00000``. The sum of an
   infinity and any other value is that infinity.
4. The sum of two zeros is -0 if both are -0, and +0 otherwise. A zero plus
   a non-zero value is that value.
5. An exact sum of zero from non-zero inputs (x + -x) is +0.
6. Otherwise the exact sum is rounded to 24 significant bits. A result whose
   magnitude is 2\ :sup:`128` or more after rounding is infinity of its sign.
   A non-zero result below 2\ :sup:`-126` in magnitude is zero of its own
   sign. Such a result is always exact, since both inputs are normal.

Every NaN result is ``0x7FC00000``, whatever the payloads.

.. list-table:: Examples
   :header-rows: 1

   * - a
     - b
     - a + b
   * - ``3F800000`` (1.0)
     - ``3F800000`` (1.0)
     - ``40000000`` (2.0)
   * - ``3F800000`` (1.0)
     - ``33800000`` (2\ :sup:`-24`)
     - ``3F800000`` (tie to even)
   * - ``3F800001``
     - ``33800000``
     - ``3F800002`` (tie to even)
   * - ``00400000`` (subnormal)
     - ``80000000`` (-0)
     - ``00000000``
   * - ``80400000`` (negative subnormal)
     - ``80000000`` (-0)
     - ``80000000``
   * - ``00800001``
     - ``80800000``
     - ``00000000`` (2\ :sup:`-149` flushed, sign +)
   * - ``80800001``
     - ``00800000``
     - ``80000000`` (flushed, sign -)
   * - ``7F7FFFFF``
     - ``73800000``
     - ``7F800000`` (overflow after rounding)
   * - ``7F800000``
     - ``FF800000``
     - ``7FC00000``
   * - ``7F800001`` (signalling NaN)
     - ``3F800000``
     - ``7FC00000``
   * - ``C0400000`` (-3.0)
     - ``40400000`` (3.0)
     - ``00000000``

Pipeline and latency
====================

Latency is counted from the cycle in which a flit is on the input pins to the
cycle in which its result is on the output pins.

.. list-table::
   :header-rows: 1

   * - Path
     - Latency (cycles)
     - Registers
   * - Reduction
     - 19
     - cluster port, tile input, four stages of four, bank port
   * - Multicast
     - 7
     - bank port, tile input, four stages of one, cluster port

A flit on ``clu_reduce_*`` of lane i in cycle t gives a result on
``bank_reduce_*`` of lane i in cycle t+19, and a flit on ``bank_mcast_*`` of
lane i in cycle t gives a result on ``clu_mcast_*`` of lane i in cycle t+7.
Every port takes a flit in every cycle, so each direction moves 16 x 8 bytes
per cycle, 136.6 GB/s at 937 ps.

The half-switch of stage s sees the flit in the following cycle, counted from
the cycle t in which the flit was on the input pins. This is the cycle in which
the stage reads its mode (see Contexts).

.. list-table::
   :header-rows: 1

   * - Path
     - Stage s reads its mode in cycle
   * - Reduction
     - t + 2 + 4s (t + 2 + 5s with one adder)
   * - Multicast
     - t + 2 + s

The size parameter ``ADDERS_PER_STAGE`` is 2 in this design. With 1, each
reduction stage takes five cycles (latency 23), and a lane must then leave at
least one cycle without a valid flit between two flits.

Contexts
========

Each lane's half-switches take their modes from one of four contexts. A
context holds twelve bits per lane (``MODE`` register). Every flit carries the
context that it entered with, and each stage applies the mode of that context
in the cycle given above, so a layer change never splits a flit's path between
two contexts.

Current context
  The register ``CTX`` holds the current context. A reduction flit on the
  cluster pins in cycle t enters with the value of ``CTX`` in cycle t. A
  multicast flit on the bank pins in cycle t enters with the value that
  ``CTX`` had in cycle t-1, because the context is delivered to the east edge
  through one register.

Layer marker
  A cycle in which at least one ``clu_reduce_valid`` bit is high and every
  lane with valid high also has ``clu_reduce_last`` high is a marker. After
  a marker in cycle t, ``CTX`` in cycle t+1 is ``NEXT[CTX]``, the entry of the
  next-context table for the context of cycle t. The marker flits themselves
  enter with the old context, and the flits of cycle t+1 with the new one.

Marker error
  A cycle in which some valid cluster inputs have last high and others have
  it low changes nothing and sets the marker-error bit in ``STATUS``.

Layer changed
  A marker that acts sets the layer-changed bit in ``STATUS``, whether or not
  ``NEXT[CTX]`` differs from ``CTX``, so software can poll ``STATUS`` rather
  than ``CTX`` to learn that a layer has ended. A marker that a ``CTX`` write
  on the same edge overrides does not act and does not set it, and neither
  does a marker error. The bit is present from release 1.2. Release 1.1 reads
  it as 0 and has no register that names the release, so software learns the
  release from the chip's documentation, not from the block.

Lanes with valid low take no part in either rule.

After a reset of ``nclk`` the current context is 0, the next-context table
maps every context to itself, and every mode of every context is keep, so
cluster i reaches bank i and bank i reaches cluster i.

Register ring
=============

The block holds one node of the chip's daisy-chained register ring. A packet
is one beat of 51 bits on ``ring_in_data`` with ``ring_in_valid`` high, and a
cycle with valid low is an empty slot.

.. list-table:: Ring packet
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 50:48
     - op
     - 1 read request, 2 write request, 4 response OK, 5 response busy,
       6 response error, 7 response timeout; 0 and 3 are not requests
   * - 47:42
     - node
     - node id: the target of a request, the sender of a response
   * - 41:32
     - address
     - word address
   * - 31:0
     - data
     - write data, or read data in a response OK to a read; ignored in a read
       request

Forwarding
  Every packet that the node does not take appears unchanged on
  ``ring_out_*`` one ``rclk`` cycle after it was on ``ring_in_*``. The node
  takes only read and write requests whose node field equals
  ``ring_node_id``. Responses and packets for other nodes are always
  forwarded.

Own requests
  A request for this node is handled in the first of these cases that
  applies. In cases 1 to 4 the response is sent at once, in the request's own
  slot, one cycle later.

  1. An access is outstanding: response busy.
  2. The ``nclk`` domain is in reset (as seen through the node's
     synchronizer): response error.
  3. The address is not in the register map: response error.
  4. The ``nclk`` side is still finishing an access that a reset of
     ``rrst_n`` abandoned: response busy.
  5. Otherwise the node takes the request off the ring, leaving its slot
     empty, and starts the access.

Responses
  Every response carries the node's own id in the node field and the
  request's address. Its data field holds the read data in a response OK to a
  read, and 0 otherwise. A response to a started access is sent in the first
  empty slot after the access completes: the node replaces the empty slot on
  ``ring_in`` in cycle c with the response on ``ring_out`` in cycle c+1.

Outstanding access
  An access is outstanding from the cycle its request is taken until its
  response has been sent and the transfer to ``nclk`` has returned to idle.

Timeout
  An access that ``nclk`` has not acknowledged within 64 ``rclk`` cycles of
  its start gets a response timeout, which on an otherwise empty ring is on
  ``ring_out`` 64 to 66 cycles after the request was on ``ring_in``. The
  access stays outstanding after its timeout response. The node keeps it
  until ``nclk`` acknowledges it or the node sees ``nclk`` in reset, and
  answers every request for it busy until then. A write that timed out is
  therefore carried out once ``nclk`` runs, unless a reset of ``nclk`` comes
  first, and its late completion sends no second response. While ``nclk``
  stays stopped, every later request is answered busy. Once ``nclk`` runs
  again, a request in the cycle that ends at ``rclk`` edge 12 after its first
  edge, or in any later cycle, is no longer answered busy. In RTL simulation
  the bound was edge 8 after a register write and edge 9 after a ``MODE``
  write. The four synchronizers that the handshake crosses can each add a
  cycle of their clock to that.

``nclk`` in reset
  The node reads ``nclk`` as in reset while its two-flop ``rclk``
  synchronizer shows ``nrst_n`` low, and while the agent's ``armed`` level,
  through a synchronizer of its own, is low. ``armed`` is low from the
  agent's reset until the agent has seen the request low, and never rises
  before ``nclk`` edge 20 after ``nrst_n`` rises. The node therefore sees
  every ``nrst_n`` pulse, even one too short for its synchronizer. ``armed``
  can also be low when ``rclk`` starts only after ``rrst_n`` has risen,
  because the node's request flop keeps its power-up value until ``rclk``
  runs, and a request in the cycle that ends at ``rclk`` edge 3 can then be
  answered error.

  A request that arrives in the two or three ``rclk`` cycles before the node
  sees the reset is taken as in case 5, and its response error comes in the
  first empty slot after the node sees the reset. An ``nrst_n`` pulse of any
  length that meets an outstanding, unacknowledged access is therefore seen
  by the node, which answers that access with a response error (or, after its
  timeout response, sends nothing more) and abandons it. An access answered
  error is never carried out after the reset, so a write so abandoned is
  lost: the reset returns every register to its reset value. An access that
  ``nclk`` acknowledged before the reset is answered OK, and the reset then
  clears what it wrote.

  With ``nclk`` running, a request on ``ring_in`` in the cycle that ends at
  ``rclk`` edge 4 after the later of ``nclk`` edge 21 after ``nrst_n`` rises
  and the response to an access that the reset met, or in any later cycle,
  is not answered error for the reset. One in the cycle that ends at edge 3
  may be, as the synchronizers decide. The 15 cycles that ``armed`` waits
  make this window 15 ``nclk`` cycles (14.1 ns) longer than the reset
  pipeline alone would. They let the node's synchronizer clear before the
  agent can take a request, so that a request which the node still answers
  error is never carried out.

``rrst_n`` during an access
  A reset of the node abandons its access without a response (see Resets).
  The ``nclk`` side finishes that access if it has started it, and the node
  answers requests busy until it has (case 4). With ``nclk`` running, a
  request in the cycle that ends at ``rclk`` edge 6 after ``rrst_n`` rises,
  or in any later cycle, is no longer answered busy for it. Slots from edge 4
  on are handled, so a short pulse that meets a ``MODE`` write just after its
  request was taken can still give busy at edge 4 and, in the late
  synchronizer case, at edge 5 (RTL simulation took the request at edge 5 at
  the latest). With ``nclk`` stopped, case 4 lasts until the bound given
  under Timeout, counted from the first edge of ``nclk``.

Access latency
  With ``nclk`` running at its 937 ps period and an otherwise empty ring, the
  response to a started access is on ``ring_out`` 4 to 8 ``rclk`` cycles
  after its request was on ``ring_in``. A request for this node that is on
  ``ring_in`` 6 or more cycles after the response to the previous started
  access was on ``ring_out``, with ``nclk`` running at its 937 ps period
  throughout, never gets a busy response.

Register map
============

Word addresses. Bits that a register does not define read as 0 and are
ignored on write. Every register returns to its reset value on a reset of
``nclk``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``CTX``
     - 1:0
     - read, write
     - 0
     - current context
   * - 0x001
     - ``NEXT``
     - 7:0
     - read, write
     - 0xE4
     - next-context table, entry c in bits 2c+1:2c
   * - 0x002
     - ``STATUS``
     - 17:0
     - read, write 1 to clear
     - 0
     - bit i: partner missing on lane i; bit 16: marker error; bit 17: layer
       changed (from release 1.2)
   * - 0x100 + 4l + c
     - ``MODE``
     - 11:0
     - read, write
     - 0
     - modes of lane l (0 to 15) in context c (0 to 3)

.. list-table:: ``MODE`` bits
   :header-rows: 1

   * - Bits
     - Field
   * - 2s+1:2s
     - reduction mode of stage s (0 keep, 1 take, 2 add, 3 as keep)
   * - 8+s
     - multicast mode of stage s (0 keep, 1 copy)

All other addresses are unmapped.

Access rules and collisions
===========================

The ring keeps one access outstanding, so two ring accesses never meet at a
register. A write lands, and a read samples its register, in one ``nclk``
cycle between the node taking the request and sending its response. A write *lands* in cycle W when the register first holds the written
value in cycle W, which is to say the write acts on the clock edge that starts
cycle W. A marker in cycle t acts on the edge that starts cycle t+1, and a
marker error of cycle t shows in ``STATUS`` from cycle t+1, as does the
layer-changed bit of a marker of cycle t that acts. A partner-missing
event of a stage that reads its mode in cycle c shows in ``STATUS`` from cycle
c+3, since the tile reports it through two registers. The cases in which a register write meets the datapath are these.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write of ``CTX`` and a marker act on the same edge
     - The written value is the context from that edge on; the marker is
       ignored and does not set the layer-changed bit.
   * - A write of ``NEXT`` and a marker act on the same edge
     - The marker uses the table as it was before the write.
   * - A write to ``STATUS`` clears a bit that an event sets on the same edge
     - The bit stays set. For the layer-changed bit the event is a marker
       that acts.
   * - A read of ``STATUS`` starts on the edge on which an event sets a bit
     - The read returns ``STATUS`` as it was before that edge, and the bit
       shows in the next read.
   * - A write to a ``MODE`` register of a context in use
     - Every stage uses the new modes from the cycle in which the write lands.
       A flit in flight can meet old modes at early stages and new ones at
       later stages; each stage uses the mode held in the cycle given in
       Pipeline and latency. Software is expected to write only contexts that
       are not in use.
   * - A partner flit that is not valid
     - As given in Butterfly. In take and copy modes the lane's result is
       then not valid, and its own flit is not delivered.
   * - A request while an access is outstanding
     - Response busy in its own slot.

A ``MODE`` write lands in all 16 tiles in the same cycle.

Resets
======

``nrst_n`` alone
  From the moment ``nrst_n`` is low, the 32 valid outputs of the cluster and
  bank ports are low, even with ``nclk`` stopped. Flits on the input pins from
  then on are never delivered, and flits in flight are dropped. Every register
  returns to its reset value. The ring node keeps running (see Register ring).
  After ``nrst_n`` rises, a flit on the cluster or bank input pins in the
  cycle that ends at edge 6 of ``nclk``, or in any later cycle, is accepted.
  A flit in the cycle that ends at edge 5 may be accepted, and earlier flits
  are ignored. Both paths and the sequencer leave reset in the same cycle,
  so the flits of the cycle that ends at edge 5 are accepted at every port or
  at none, and a marker in that cycle acts exactly when they are. The first valid output appears no earlier than the latencies
  above allow.

``rrst_n`` alone
  From the moment ``rrst_n`` is low, ``ring_out_valid`` is low, even with
  ``rclk`` stopped, and the node drops every packet on ``ring_in``. An access
  in progress is abandoned without a response. The datapath runs on with its
  configuration. After ``rrst_n`` rises, a packet on ``ring_in`` in the cycle
  that ends at edge 4 of ``rclk``, or later, is handled. A packet in the
  cycle that ends at edge 3 may be handled, and earlier packets are dropped.

Test
====

``scan_en`` high selects scan shift at 100 MHz on both clocks. Chains 0 to 31
run on ``nclk`` from ``scan_in[k]`` to ``scan_out[k]``, and chain 32 runs on
``rclk``. The reset synchronizers are not on any chain, so the tester holds
``nrst_n`` and ``rrst_n`` high during shift. ``scan_en`` must be low in
functional operation.
