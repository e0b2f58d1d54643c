=====================================================================
Release 1.5: ring node refusals and the scan-input hold budget (R45)
=====================================================================

Release 1.5 changes the ring node and the configuration agent, and the
tile's hold budget on its scan inputs, on release 1.4's outline, pins, grid
and flow. Both levels were laid out again from the sources. Run R44 is
``make signoff THREADS=8 SIGNOFF_THREADS=8`` with ``--record`` on a clean
clone of commit 686e595 into an empty ``build/`` (40 minutes), and wrote
``runs/signoff.csv``. Run R45 is the same command with ``--release`` on a
clean clone of that commit, 9faf41e (43 minutes): SIGNOFF PASS at both levels
with the release bars, every figure equal to R44's record, every own check
passing, and the same final DEFs as R44. The hand-off was gathered in R45's
checkout with ``make handoff RUN=R45`` (manifest: no files changed since the
commit). Runs R42 and R43 came before them in the working checkout.

Refusal order after resets
==========================

The interface orders a node's refusals: an outstanding access (busy), then
``nclk`` in reset (error), then an unmapped address (error), then the
``nclk`` side still finishing an access that ``rrst_n`` abandoned (busy).
Release 1.4 chose busy whenever its transfer looked outstanding, and that
included an acknowledge seen through the synchronizer with the node idle.
After an ``rrst_n`` pulse that abandoned an acknowledged access, with
``nclk`` stopped, a read of the unmapped address 0x018 was therefore
answered busy rather than error, and so was a ``CTX`` read once ``nrst_n``
was low. At a power-up with ``nclk`` never started, a write to ``NEXT`` was
answered busy when the agent's acknowledge flop came up at 1.

The refusal is now busy only for the node's own access (its state away from
idle) or, last, for an acknowledge or agent activity with the node idle
(case 4). The request decision itself is unchanged.

Writes answered error after a short ``nrst_n`` pulse
=====================================================

With ``nclk`` at 936 ps, ``nrst_n`` low for 700 ps, and a ``NEXT`` write
sampled 4.9 ns after the rise: the agent left reset at ``nclk`` edge 4 and
re-armed at edge 5 with the request still low. The node's ``rclk``
synchronizer had caught the reset and showed it from the edge that took the
write. The agent carried the write out, and the node, seeing ``nclk`` in
reset before the acknowledge, answered error. ``NEXT`` then read 0x1B, not
its reset value.

The agent now re-arms no earlier than 15 cycles after its reset, at
``nclk`` edge 20 after ``nrst_n`` rises. The node's view of the reset
synchronizer lags its output by at most three ``rclk`` periods (12 ns), and
``armed`` rises at least 18 cycles (16.9 ns) after that output. A request
that the node takes while it still shows the reset, and then answers error,
therefore meets an agent that is not armed. The interface gives the end of
the error window, which moves from ``nclk`` edge 6 to edge 21.

Scan-input hold budget
======================

The scan chains run west to east through each row's tiles, so the hop from
lane 1 to 2 (5 to 6, 9 to 10, 13 to 14) crosses from the west clock region
to the east one. The tile's scan inputs had the near exchange's -5 ps,
which counts 20 ps of pin skew within a region. They now have -15 ps, from
30 ps between regions, in both tile SDCs, in the tile's sign-off
configuration and in the plan's hold split.

Top hold at the input ports
===========================

Run R42 laid out both levels with the changes above in the working
checkout and ran ``make signoff`` without a record: SIGNOFF PASS at both
levels, every own check passing, but the top's hold was +2.1 ps in
sign-off, under the plan's +3 ps, on ``scan_in[22]`` to its first west
register, after 7.0 ps in the ECO stage's own timing. The port budgets
count from the mean clock arrival through a reference register. With both
corners loaded, the layout tool takes the one register nearest the mean at
both corners (``u_bank_ports.lanes[0].data[44]``), while sign-off takes
each corner's own, at FF ``u_bank_ports.lanes[7].data[26]``, whose early
arrival is 4.9 ps earlier (299.0 ps against 303.9 ps in the layout tool).
The ECO stage now repairs hold with the ``nclk`` inputs' minimum delays
counted from the fast corner's register, and reads the SDC again after.
Run R43 ran the ECO stage again on R42's routed database: 24 more hold
cells (share 7.67% to 7.71%), and sign-off's slack check gave +6.1 ps.

Tests
=====

``tb/mrx_ring_reset_tb.sv`` (``make check-ring-reset``) checks the refusal
order with ``nclk`` stopped, running and never started, and 300 random
writes met by ``nrst_n`` pulses of 0.5 to 10 ns, read back once the ring has
settled::

    trials: 300 (seed 1): 20 ok, 152 error in the own slot, 128 error later, 0 busy
    BENCH PASS

On release 1.4's RTL it reports 148 failed checks. ``make
check-ring-reset-bad`` puts each old line back on its own and needs the
bench to fail on both: 48 failed checks for the refusal order and 100 for
the re-arm. Both targets run in CI, and sign-off counts the bench in its
coverage and mutant checks (in Verilator, with a define that leaves out the
bench's force on the agent's acknowledge flop, which the flattened design of
the mutant check lacks).

Sign-off
========

Run R45's verdicts, with the release bars::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mrx_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mrx_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Run R44's verdicts, which wrote the record::

    SIGNOFF PASS mrx_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mrx_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Lines of the top's report::

    PASS  slack        39 of 39 items passed
            setup/func/SS | 0.050607 ns (at least 0), clu_reduce_last[12] to u_sequencer.u_ctx_gate.u_cell/ENA
            hold/func/FF | 0.006097 ns (at least 0), ring_in_data[26] to u_ring_node.ring_out_data[26]$_DFF_P_/D
    PASS  electrical   13 of 13 items passed
            slew/func/SS | 0 pins over; worst lanes[13].u_tile/relay_in[163] 0.2739 ns (at most 0.3199)
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/nclk | 0.044005 ns (at most 0.04685), u_bank_ports.mcast_in_data[247]$_DFF_P_/CLK at 0.4079, mean 0.4519
    PASS  power        4 of 4 items passed
            total | 271.9 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed
            drop/VDD | 1.6606 % (at most 2), 11.6 mV at _41418_ (24.624, 150.93)
            drop/VSS | 1.504 % (at most 2), 10.5 mV at _42267_ (326.457, 71.82)
    PASS  mutants      2 of 2 items passed     (100%, control 95%; survivor 101 as in release 1.3)
    PASS  coverage     3 of 3 items passed     (lines 99.452%, branches 99.441%)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 217 of the die's 1085 windows; --seed draws others

The tile's report gave setup +1.089 ps at SS (``mcast_in_data[54]`` to its
input register), hold +4.194 ps at FF, 15.38 mW, and a drop of 0.553% on
VDD and 0.674% on VSS. Every own check passed: floorplan and scan at both
levels, scan shift and four-state on the final netlists, flat timing
(func and shift, SS and FF), Liberty against flat, partner pins, relays
and targets.

The detailed route of the top left 13 markers, against 6 in release 1.4.
The ECO stage's marker rounds took them to none in 11 rounds, barring cuts
from round 6; sign-off's routing check passed.

Item by item
============

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4 (R39, R40)
     - Release 1.5 (R44)
   * - Unmapped read after ``rrst_n`` with an acknowledged access held, ``nclk`` stopped
     - busy
     - error (``check-ring-reset``, step ``refusal``)
   * - Write after a power-up with ``nclk`` never started, acknowledge flop at 1
     - busy
     - error (steps ``nonclk1``, ``heldack``)
   * - Writes answered error and still carried out, 300 trials
     - 100 (release 1.4's re-arm line alone, ``check-ring-reset-bad``)
     - 0 (step ``trials``)
   * - Tile scan inputs, minimum input delay
     - -5 ps
     - -15 ps
   * - Tile scan inputs, worst hold at FF (layout tool, final)
     - \-
     - +12.1 ps
   * - Scan hops between regions, flat hold at FF in shift
     - \-
     - at least 61.7 ps (``make check-flat``), any scan hop at least 47.7 ps

Figures against release 1.4
===========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R39)
     - Release 1.5 (R44)
   * - Tile setup at SS, hold at FF
     - +0.749 ps, +3.420 ps
     - +1.089 ps, +4.194 ps
   * - Top setup at SS, hold at FF
     - +39.4 ps, +4.1 ps
     - +50.6 ps, +6.1 ps
   * - Flat timing, setup at SS, hold at FF
     - +19.0 ps, +6.5 ps
     - +14.8 ps, +6.1 ps
   * - Tile cell area
     - 2,296.79 um2
     - 2,296.67 um2
   * - Top cell area
     - 3,192.52 um2
     - 3,237.85 um2 (+1.4%)
   * - Top synthesized cells
     - 10,337
     - 10,350
   * - Top hold-buffer share
     - 7.52%
     - 7.71%
   * - Tile power_mw, top power_mw (16 tiles included)
     - 15.39 mW, 272.06 mW
     - 15.38 mW, 271.85 mW
   * - Top drop, VDD and VSS
     - 1.47%, 1.41%
     - 1.66%, 1.50%
   * - Top port registers against the mean at SS
     - 37.1 ps
     - 44.0 ps (limit 46.85 ps)
   * - Skew and insertion at SS, all ``nclk`` registers
     - 81.6 ps, 545.3 ps
     - 85.9 ps, 528.6 ps
   * - Router markers after the detailed route, ECO rounds
     - 6, 3
     - 13, 11

The new logic is small (13 cells more after synthesis, the agent's 4-bit
count among them), so the rest of the changes come from a new placement of
the top. The top's port registers now lie up to 44.0 ps from the mean at
SS, 2.85 ps inside the limit, and its flat setup margin fell to +14.8 ps.
Neither was worked on, since this release changes no placement setting.

DRC over the die
================

Sign-off checks a fifth of the die's 1,085 windows in a run. Release 1.5's
layout was drawn by R44's sign-off and, in run R46, by sign-off's drc check
alone with ``--seed`` 2 and up, each with its own output folder, on the
working checkout's build of commit 686e595, whose final DEFs equal R44's
and R45's. ``flow/common/drc_windows.py`` counts the windows over the
draws::

    r44-build/signoff/mrx_top/drc: 217 files, 217 windows, 217 new, 217 of 1085 drawn so far (20.0%)
    drc15-s2/drc: 217 files, 217 windows, 151 new, 368 of 1085 drawn so far (33.9%)
    drc15-s3/drc: 217 files, 217 windows, 115 new, 483 of 1085 drawn so far (44.5%)
    drc15-s4/drc: 217 files, 217 windows, 79 new, 562 of 1085 drawn so far (51.8%)
    drc15-s5/drc: 217 files, 217 windows, 67 new, 629 of 1085 drawn so far (58.0%)
    drc15-s6/drc: 217 files, 217 windows, 62 new, 691 of 1085 drawn so far (63.7%)
    drc15-s7/drc: 217 files, 217 windows, 35 new, 726 of 1085 drawn so far (66.9%)
    drc15-s8/drc: 217 files, 217 windows, 32 new, 758 of 1085 drawn so far (69.9%)
    drc15-s9/drc: 217 files, 217 windows, 35 new, 793 of 1085 drawn so far (73.1%)
    drc15-s10/drc: 217 files, 217 windows, 23 new, 816 of 1085 drawn so far (75.2%)
    drc15-s11/drc: 217 files, 217 windows, 25 new, 841 of 1085 drawn so far (77.5%)
    drc15-s21/drc: 217 files, 217 windows, 30 new, 871 of 1085 drawn so far (80.3%)
    drc15-s22/drc: 217 files, 217 windows, 27 new, 898 of 1085 drawn so far (82.8%)
    drc15-s23/drc: 217 files, 217 windows, 14 new, 912 of 1085 drawn so far (84.1%)
    drc15-s24/drc: 217 files, 217 windows, 15 new, 927 of 1085 drawn so far (85.4%)
    windows drawn: 927 of 1085 (85.4%), 35 by 31 windows on a 345.984 by 301.056 um die

Every one of the 15 draws passed with no violation, so 927 of the 1,085
windows (85.4%) are checked, against the 85% set at release 1.4. The other
158 windows were never drawn. The draws overlap more than independent ones
would: the last ones added 14 and 15 windows each. Draws with seeds 25 to 27
were stopped before they ended, once the share was reached, and are not
counted; seeds 12 to 20 were not run.

Not checked
===========

- The error window's bound in the interface comes from simulation at one
  ``nclk`` period and from the synchronizers' stated late cases; no gate
  simulation with timing checks was run on it.
- The bench's limits are listed in ``tb/README.rst``; its trials always
  run ``nclk`` at 937 ps, and ``rrst_n`` pulses are always 1 ns.
