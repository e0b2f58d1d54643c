========================================
Survivor proofs: mutants 10, 100 and 109
========================================

Sign-off's mutant check has left the same three survivors since run R11, and
run R23 drew them again: tile mutant 10 and top mutants 100 and 109. The
testbench notes (section *Mutants that no test can catch*) argued by hand that
none of them can change a port. ``make prove-survivors`` now proves each claim
with the equivalence checker on the smallest unit that hides the mutant. The
figures below come from one run of ``make prove-survivors`` and ``make
prove-survivors-bad`` at commit 1e922b4 with ``THREADS=4``.

Method
======

Each proof copies the unit's sources into ``build/survivors/NAME``, makes the
mutant's edit in the copy and synthesizes the copy. The checker first proves
that netlist equal to the mutant's own sources, register by register, and then
proves it equal to the design at every port of the unit. The target passes
only on two proofs. A difference, no answer within the budget, a run stopped
two minutes past it or a missing file fails it.

The edits are made by hand from the descriptions in sign-off's list of
mutants of run R23.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Sign-off's description
     - Edit in the copy
     - Unit of the proof
   * - tile 10
     - ``u_reduce0.two_adders.u_add_high.small_wide[26]`` inverted in
       ``small_wide & lost_mask``
     - ``{~small_wide[26], small_wide[25:0]} & lost_mask``
     - ``mrx_fp32_add`` without its two pipeline registers
   * - top 109
     - ``lanes[2].u_tile.u_config.reset_n`` stuck at 1 in the logic of
       ``u_reduce1.two_adders.summed_valid``
     - ``summed_valid <= aligned_valid`` in the reset branch
     - one reduction stage with two adders
   * - top 100
     - ``lanes[9].u_tile.u_config.reset_n`` stuck at 1 in the logic of
       ``u_reduce3.result_valid``
     - ``result_valid <= final_valid`` in the reset branch
     - the last stage with the bank port registers, wired as in lane 9

The stage units take their reset from a request input through a register that
holds it low for one more edge. The checker therefore starts both designs from
a reset and then tries every input sequence in which each reset lasts two
edges or more, mid-traffic resets included. All other inputs are free.

Results
=======

.. list-table::
   :header-rows: 1

   * - Target
     - Mutant
     - First reset
     - Netlist against mutant
     - Mutant against design
     - Result
   * - ``prove-sticky-bit``
     - tile 10
     - none (no registers)
     - 1 s
     - 2 s
     - proved for every pair of operands
   * - ``prove-summed-valid``
     - top 109
     - 2 edges
     - 45 s
     - 15 s
     - proved
   * - ``prove-result-valid``
     - top 100
     - 4 edges
     - 57 s
     - 88 s
     - proved

``make prove-survivors`` took 3 min 37 s, references and synthesis included.
Its closing lines::

  sticky_bit: PROVED, every port equals the design's for every input (2 s)
  summed_valid: PROVED, every port equals the design's after reset_request_n low for 2 edges of clk (15 s)
  result_valid: PROVED, every port equals the design's after reset_request_n low for 4 edges of nclk (88 s)

``make prove-survivors-bad`` runs the same proof on three mutants that do
reach a port, and passes because each of them fails with a difference. It
took 2 min 25 s.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Unit
     - First difference
     - Mutant against design
   * - ``small_wide[26]`` inverted in the shifted operand
     - adder without pipeline
     - ``sum[0]``
     - 4 s
   * - ``exchange_valid`` without reset
     - stage behind the request register
     - ``result_valid``
     - 11 s
   * - mutant 109 with ``reset_n`` straight from a pin
     - stage alone
     - ``result_valid``
     - 10 s

The third bad input shows that the two-edge reset is needed: a reset of one
edge lets the mutated ``summed_valid`` through to the port. The checker's own
verdict lines are quoted in the tools notes (*Tools*, section *Notes from the
logs*).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before
     - After
   * - tile 10
     - argued by hand
     - proved on the adder without its pipeline, which covers every instance
   * - top 109
     - argued by hand
     - proved on one stage, for resets of two edges or more
   * - top 100
     - argued by hand
     - proved on the last stage with the bank ports, for resets of two edges
       or more

Not decided
===========

Three larger units gave no answer within their budgets, so the proofs run on
the units above.

- The pipelined adder, compared once its pipeline has filled, stopped at
  300 s. The step from the adder without registers to the pipelined one rests
  on the remark that every path from the operands to the sum passes both
  registers.
- The whole top, synthesized flat (197,076 cells, 47,666 registers) with every
  lane's last stage mutated, stopped at 600 s from a reset of both clock
  domains.
- Lane 9's whole tile with the bank ports stopped at 600 s. It did pass once
  in 130 s on a netlist whose copied registers synthesis had joined, but such
  a netlist cannot be proved equal to its sources register by register, so
  that result is not used.

These steps rest on the written argument alone: that every reset reaching a
stage lasts two edges, from the asynchronous ``nrst_n`` through the
synchronizer to the stage, with pulses shorter than a clock period and a
stopped ``nclk`` included, and that the top joins lane 9's result only to its
bank port registers, with the tile's and the bank ports' stage-1 registers,
which the proof merges into one, loading the same synchronizer output. The
proofs were run at two adders per stage only, the released size. Neither
target runs in CI or in ``make signoff``.

Release 1.3
===========

Release 1.3's RTL changes the reduction stage and the adder (plan, Power), and
its draw leaves one of these mutants at the top, as mutant 101: lane 9's
``result_valid`` without reset, mutant 100 above. ``make prove-result-valid``
on the release's RTL (commit 476ac99) proved it again, the netlist equal to
the mutant register by register in 62 s and then to the design at every
port in 201 s. The sticky-bit mutant is now caught by the bench (a flit that is not added
rides the adder), so its proof left the project, and release 1.3's draw does
not hold mutant 109, whose proof left as well; its edit still serves the
third bad input. ``make prove-survivors-bad`` on the same RTL failed on all
three bad inputs, as it should.
