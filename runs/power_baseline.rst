=====================================================
Power over the traffic window, release 1.2 (run R26)
=====================================================

Release 1.2 was signed off on power averaged over the whole workload run, of
which about four fifths is the configuration of the 64 contexts over the ring
with the datapath idle. Run R26 judged release 1.2's layout (run R25, commit
8b06ec2) again over the traffic window alone, from the bench's
``traffic_start_ns`` (2,236.3 ns) to ``traffic_end_ns`` (2,798.5 ns), 600
cycles in which every port carries a flit. It ran the sign-off command's
power and ir checks, each with its own output folder, on R25's build with
the window added to the configurations of the tile and of release 1.2's
changed top:

::

    signoff run signoff/mrx_tile.toml --only power,ir -j 4 --out OUT/tile
    signoff run signoff/mrx_top-eco.toml --only power,ir -j 6 --out OUT/top

A run with ``--only`` is no sign-off, so the top found no complete tile run
on the tile's GDS other than R25's own, which was made without the window. The
top's run therefore named the tile's windowed figure as the tile's power
(``macro_mw.mrx_tile = 17.241``); sign-off takes a complete tile run's figure
without that line. Release 1.2's changed top names its workload run
``test=workload,cases=cases``, since its bench read the patched copy's
vectors.

Figures
=======

.. list-table:: Power at TT over the traffic window, release 1.2
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - power_mw, whole run (R25 sign-off)
     - 17.42
     - 299.7
   * - power_mw, traffic window (R26)
     - 17.24
     - 303.9
   * - internal
     - 8.23
     - 14.64
   * - switching
     - 8.95
     - 13.37
   * - leakage
     - 0.06
     - 0.03
   * - clock
     - 1.54
     - 6.31
   * - sequential
     - 5.83
     - 12.10
   * - combinational
     - 9.87
     - 9.63
   * - tiles (macro)
     - \-
     - 275.86

The top's parts are its own cells; the 16 tiles come on top as 275.86 mW.
The tile draws slightly less in the window than over the whole run. The
activity outside the window was not broken down, so the cause is not known.

.. list-table:: Static drop over the traffic window, release 1.2 (R26)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
   * - Tile
     - 0.56% (3.93 mV)
     - 0.66% (4.63 mV)
     - 1%
   * - Top
     - 1.43% (10.0 mV)
     - 1.82% (12.7 mV)
     - 2%

No rail is over its level's limit, so the grid stays as it is. The worst top
cell is a clock leaf buffer of the east region (VSS), as in R25.

Breakdown
=========

``make power-breakdown`` sums ``power/instances.tsv`` by unit and kind from
each level's final netlist: registers by their names, every logic cell by the
registers and ports on both sides of its cone. Tile, in mW:

::

    unit and kind                              cells  internal switching  leakage  total mW  share
    FP32 adder logic                            7145     1.117     1.529   0.0059     2.652  15.4%
    port buffers                                2070     0.404     2.169   0.0142     2.587  15.0%
    relays                                       334     0.222     1.699   0.0076     1.929  11.2%
    clock tree buffers                           133     0.517     1.017   0.0032     1.537   8.9%
    stage muxes and exchange logic              3247     0.473     0.778   0.0154     1.266   7.3%
    feedthroughs                                 528     0.271     0.622   0.0007     0.894   5.2%
    hold buffers and delay cells                1521     0.186     0.318   0.0012     0.505   2.9%
    FP32 adder registers, stage 0 to 3    4 x    220     0.393     0.065   0.0004     0.459   2.7% each
    tile input registers                         136     0.305     0.092   0.0030     0.400   2.3%
    exchange registers, stage 0 to 3      4 x    134     0.254     0.058   0.0003     0.312   1.8% each
    bypass registers, stage 0 to 3        4 x    128     0.240     0.028   0.0000     0.268   1.6% each
    result and control registers, 0 to 3  4 x     77     0.143     0.013   0.0004     0.156   0.9% each
    multicast registers, stage 0 to 3     4 x     68     0.138     0.014   0.0005     0.152   0.9% each
    configuration registers                       79     0.041     0.000   0.0001     0.041   0.2%
    other logic and registers                    232     0.020     0.019   0.0026     0.042   0.2%
    clock gates                                    4     0.001     0.000   0.0000     0.001   0.0%
    total                                      72930                                 17.241

(The four stages' rows are averaged here; the report lists each.) Top, with
the tiles at 17.241 mW:

::

    unit and kind                              cells  internal switching  leakage  total mW  share
    tiles                                         16     0.000     0.000   0.0000   275.856  90.8%
    port logic and bus drivers                  4571     1.313     5.815   0.0024     7.130   2.3%
    port input registers                        2212     4.245     2.679   0.0007     6.925   2.3%
    clock tree buffers                           587     3.507     2.699   0.0194     6.225   2.0%
    port output registers                       2080     3.847     0.572   0.0006     4.419   1.5%
    port buffers                                2276     0.507     0.782   0.0006     1.289   0.4%
    hold buffers and delay cells                3328     0.429     0.765   0.0001     1.194   0.4%
    ring and configuration registers             668     0.716     0.004   0.0003     0.720   0.2%
    clock gates                                   37     0.035     0.050   0.0000     0.085   0.0%
    ring, configuration and other logic         1060     0.035     0.004   0.0049     0.044   0.0%
    total                                     579470                                303.893

Reading
=======

Leakage is 0.3% of the tile at TT, so the Vt mix is no lever. The registers
draw most of their power from the clock even where their data toggles (about
1.9 of 2.1 uW a register), so registers that take a value that nothing uses
cost almost as much as working ones. In the window every reduction stage
adds, which leaves the 512 bypass registers of a tile (1.07 mW) as the one
large group that takes loads nothing reads. The port buffers' and relays'
switching is mostly the 100 fF that the tile's constraints put on each of its
312 top-face outputs; the top's extracted wires there hold 25 fF on average
and 42 fF at most (R25's parasitics). That load is the tile's budget for
the wire, resistance included, and is left as it is, since a lighter load
would lower the figure without lowering the power.
