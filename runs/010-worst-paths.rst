Worst paths of the clean build
==============================

The tables in this record come from the sign-off of run 008, the clean build
whose layout was made at commit 6589763 and whose release-bar sign-off was
recorded at commit 7cf0397. Both levels passed there, and the worst slacks
below match the figures in each level's ``report.json`` (tile setup
+0.526 ns and hold +0.046 ns, top +1.152 ns and +0.059 ns). They were written
by ``make worst-paths`` at commit 0ae9d5a, which runs
``scripts/worst_paths.py`` on ``build/signoff/txbf_tile`` and
``build/signoff/txbf_top`` and leaves the tables in
``build/checks/worst_paths_<level>.rst``. You can run it again on any build
whose sign-off has finished. No layout or sign-off was run for this record.

Reading the tables
------------------

Each row is one path of the sign-off's ``setup.rpt`` or ``hold.rpt`` (five
paths per path group, clock fully expanded). Its arrival is counted from the
launch edge and splits into these parts:

============== ==============================================================
column         contents
============== ==============================================================
launch clock   source latency, clock port and tree up to the start's clock pin,
               or up to the reference pin of a port's input delay
input delay    the port's input delay, zero for a register start
first stage    the start register's clock-to-output arc, or the port's driver
stages         the count of cells after the first stage
stage delay    their summed delay
end wire       the wire into the endpoint pin
capture clock  capture clock tree up to the endpoint's clock pin
CRPR           clock reconvergence pessimism credited to the required time
============== ==============================================================

Note that the sign-off reports leave out the input pins of cells (the report
fields are slew, capacitance and fanout only). The timer then prints each
wire's delay together with the cell that it feeds, so a stage's delay holds
the cell arc and the wire into it. Only the wires into the endpoint and into
the start's clock pin are printed on lines of their own. The script does not
estimate the wires inside a path. It treats any input pin line that a later
report does show as a wire.

The script checks every path that it reads, not only the ones it prints.
Each line's delay must lead from the previous line's time to its own, the
launch parts must add up to the reported arrival, the capture edge, clock,
uncertainty, CRPR and check (library time, output delay or path bound) must
add up to the required time, and the two must give the reported slack.
Every comparison allows the rounding of the report's four decimals. An
unparsed line, a missing report or timing fact file, a path that the file
cuts short or a crossing bound with no slack makes the script fail.

The bounded crossings come from the sign-off's crossing list
(``crossings/crossings.tsv``) and the slack of every endpoint in its timing
facts (``sta.tsv``). A bound groups the listed crossings by their source
clock, or by their source port where the crossing list calls that
asynchronous. The reports print five paths per group, and the five worst
paths of the ``path delay`` group all start at ``rst_n``. The bounds in
both directions between the two clocks, and the bound from ``ahb_hresetn``,
therefore have a slack but no split.

The endpoint counts take every setup-side endpoint of mode ``func`` at its
worst slack over all path groups, also from ``sta.tsv``.

Wires inside the paths
----------------------

To see the wires that the reports hide, the worst tile and top paths, and
the tile's worst quantizer loop and configuration paths, were reported again
with input pins, in a read-only timing session on the routed
netlist with the sign-off parasitics and the project's constraints at the
slow corner (2 threads). That session is not the sign-off, and its slacks
differ from the sign-off's by up to 3 ps. It was run once for this record,
and no script of the project repeats it.

=======================================================  ======  =========  =========  =========  ==========
path                                                     slack   cell arcs  cells, ns  wires, ns  wire share
=======================================================  ======  =========  =========  =========  ==========
tile ``pair_sum[21]`` to ``level_offset[43]``            0.5253  38         6.067      0.050      0.8%
tile ``error[0]`` to ``error[5]``, element 3             0.6139  32         5.977      0.034      0.6%
tile ``bus_out_word[43]`` to ``threshold_always[3]``     0.5972  31         5.997      0.043      0.7%
top ``u_core_reset_sync.second_q`` to ``u_tile2``        1.1547  5          1.717      0.107      5.9%
=======================================================  ======  =========  =========  =========  ==========

The cell arcs include the start register's clock-to-output arc. Of the top
path's wire delay, 0.075 ns is the last wire into the tile pin. Wires are
thus a small part of every data path, and the loaded cells carry the delay.

Tile
----

Setup in mode func at the slow corner (slow_1p08V_125C), the 3 worst paths of 10 that the report lists in 2 path groups:

=  ================================================  =======================================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
#  start                                             end                                                      check  slack   arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  ================================================  =======================================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
1  ``g_element[2].u_beam_sum.pair_sum[21]$_DFF_P_``  ``g_element[2].u_beam_sum.level_offset[43]$_DFF_P_``     setup  0.5259  7.2324   1.1171        0.0000       0.5079       37      5.6071       0.0003    1.0077         0.0523
2  ``g_element[3].u_beam_sum.pair_sum[16]$_DFF_P_``  ``g_element[3].u_beam_sum.error_threshold[58]$_DFF_P_``  setup  0.5520  7.1839   1.1512        0.0000       0.4467       37      5.5856       0.0006    1.0090         0.0247
3  ``g_element[2].u_beam_sum.pair_sum[21]$_DFF_P_``  ``g_element[2].u_beam_sum.level_offset[44]$_DFF_P_``     setup  0.5757  7.1869   1.1171        0.0000       0.5079       37      5.5617       0.0001    1.0077         0.0523
=  ================================================  =======================================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======

Hold in mode func at the fast corner (fast_1p32V_m40C), the 3 worst paths of 10 that the report lists in 2 path groups:

=  ====================  ===================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
#  start                 end                                  check  slack   arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  ====================  ===================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
1  ``bus_in_word[139]``  ``u_bus.bus_out_word[139]$_DFF_P_``  hold   0.0459  0.4950   0.4445        0.0000       0.0061       1       0.0441       0.0005    0.4932         0.0000
2  ``bus_in_word[128]``  ``u_bus.bus_out_word[128]$_DFF_P_``  hold   0.0473  0.4955   0.4445        0.0000       0.0055       1       0.0449       0.0007    0.4925         0.0000
3  ``bus_in_word[127]``  ``u_bus.bus_out_word[127]$_DFF_P_``  hold   0.0484  0.4957   0.4445        0.0000       0.0056       1       0.0451       0.0006    0.4918         0.0000
=  ====================  ===================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======

Setup in mode shift at the slow corner (slow_1p08V_125C), the worst path of 10 that the report lists in 2 path groups:

=  ================================================  ====================================================  =====  =======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
#  start                                             end                                                   check  slack    arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  ================================================  ====================================================  =====  =======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
1  ``g_element[2].u_beam_sum.pair_sum[21]$_DFF_P_``  ``g_element[2].u_beam_sum.level_offset[43]$_DFF_P_``  setup  33.2562  7.2321   1.1171        0.0000       0.5076       37      5.6071       0.0003    1.0077         0.0523
=  ================================================  ====================================================  =====  =======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======

Hold in mode shift at the fast corner (fast_1p32V_m40C), the worst path of 10 that the report lists in 2 path groups:

=  ====================  ===================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
#  start                 end                                  check  slack   arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  ====================  ===================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
1  ``bus_in_word[139]``  ``u_bus.bus_out_word[139]$_DFF_P_``  hold   0.0459  0.4950   0.4445        0.0000       0.0061       1       0.0441       0.0005    0.4932         0.0000
=  ====================  ===================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======

The sign-off lists no clock-domain crossings at txbf_tile in mode func.

Setup-side endpoints in mode func at the slow corner (slow_1p08V_125C), 8360 in all, each at its worst slack over every path group:

=============  ======
endpoints      count
=============  ======
under 0.66 ns  39
under 1.32 ns  477
worst          0.5259
=============  ======

Endpoints under 0.66 ns by register:

===========================================  =========  ===========
register                                     endpoints  worst slack
===========================================  =========  ===========
``g_element[2].u_beam_sum.level_offset``     8          0.5259
``g_element[3].u_beam_sum.error_threshold``  7          0.5520
``g_element[1].u_beam_sum.pair_sum``         1          0.5957
``u_config.threshold_always``                1          0.5979
``g_element[3].u_beam_sum.level_offset``     2          0.6084
``g_element[1].u_beam_sum.level_offset``     2          0.6091
``g_element[1].u_beam_sum.error_threshold``  4          0.6124
``g_element[3].u_quantizer.error``           5          0.6144
``g_element[0].u_beam_sum.level_offset``     2          0.6225
``u_config.threshold``                       1          0.6300
``g_element[2].u_beam_sum.error_threshold``  2          0.6304
``g_element[1].u_quantizer.error``           2          0.6407
``g_element[0].u_beam_sum.error_threshold``  1          0.6471
``g_element[2].u_beam_sum.pair_sum``         1          0.6587
===========================================  =========  ===========

The tile's worst setup path runs from the pair sums to the level offsets, in
the beam sum stage of element 2. It is 37 cells deep after a 0.51 ns
clock-to-output arc, with 5.61 ns in the stages and almost no wire. At a
6.61 ns clock every setup slack of the tile falls by 0.66 ns, because the
tile has one clock and no path exceptions. The 39 endpoints under 0.66 ns
would then miss, by up to 0.134 ns. Of these, 28 are level offsets and error
thresholds of the beam sum stage, 7 are quantizer error bits, 2 are pair sums
and 2 are the tile configuration's threshold registers. Hold does not depend
on the period and stays at +0.046 ns.

The beam sum stage limits the tile first. It adds the two pair sums,
saturates the total and then subtracts each level and threshold, which puts
two carry chains in series. The first change would be to form each
difference from the two pair sums and the level in one three-input add,
beside the overflow detection, and to choose the saturated result after it.
The constants that saturation selects minus each level can be formed from
the configuration ahead of time. The quantizer loop comes next. Its 32 arcs
miss 6.61 ns by about 0.05 ns, and the specification allows it no pipeline
stage, so it would need the loop's logic cones rebalanced for delay before
mapping. The configuration path from the bus register to
``threshold_always`` misses by a similar amount. Its first buffer drives a
0.50 ns slew, and a copy of that bus register for the configuration is the
first thing to try.

Top
---

Setup in mode func at the slow corner (slow_1p08V_125C), the 3 worst paths of 20 that the report lists in 4 path groups:

=  ========================================  ===========  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
#  start                                     end          check  slack   arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  ========================================  ===========  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
1  ``u_core_reset_sync.second_q$_DFF_PN0_``  ``u_tile2``  setup  1.1518  3.9397   2.1131        0.0000       0.3598       4       1.3915       0.0754    0.8306         0.0480
2  ``u_core_reset_sync.second_q$_DFF_PN0_``  ``u_tile3``  setup  1.1550  3.9580   2.1131        0.0000       0.3598       4       1.3915       0.0937    0.8723         0.0280
3  ``u_core_reset_sync.second_q$_DFF_PN0_``  ``u_tile1``  setup  1.1818  3.8696   2.1131        0.0000       0.3598       4       1.3915       0.0053    0.7973         0.0480
=  ========================================  ===========  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======

Hold in mode func at the fast corner (fast_1p32V_m40C), the 3 worst paths of 15 that the report lists in 3 path groups:

=  =================================  ===================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  =======
#  start                              end                  check  slack   arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  =================================  ===================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  =======
1  ``u_table1.address_q[0]$_DFF_P_``  ``u_table1.u_sram``  hold   0.0594  1.2093   0.8217        0.0000       0.2576       1       0.1282       0.0020    0.8551         -0.0718
2  ``u_table1.enable_q$_DFF_P_``      ``u_table1.u_sram``  hold   0.0641  1.0965   0.8190        0.0000       0.1379       3       0.1391       0.0005    0.8551         -0.0496
3  ``u_table1.data_q[12]$_DFF_P_``    ``u_table1.u_sram``  hold   0.0785  1.2665   0.8221        0.0000       0.1418       2       0.3024       0.0002    0.8551         -0.0496
=  =================================  ===================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  =======

Setup in mode shift at the slow corner (slow_1p08V_125C), the worst path of 20 that the report lists in 4 path groups:

=  ====================================  ==================  ======  =======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
#  start                                 end                 check   slack    arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  ====================================  ==================  ======  =======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
1  ``u_ahb.ahb_hrdata[23]$_DFFE_PN0P_``  ``ahb_hrdata[23]``  output  27.2239  2.9582   0.7850        0.0000       0.8701       1       1.2310       0.0721    0.7821         0.0000
=  ====================================  ==================  ======  =======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======

Hold in mode shift at the fast corner (fast_1p32V_m40C), the worst path of 15 that the report lists in 3 path groups:

=  =================================  ===================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  =======
#  start                              end                  check  slack   arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  =================================  ===================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  =======
1  ``u_table1.address_q[0]$_DFF_P_``  ``u_table1.u_sram``  hold   0.0594  1.2093   0.8217        0.0000       0.2575       1       0.1282       0.0020    0.8551         -0.0718
=  =================================  ===================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  =======

Bounded crossings in mode func at the slow corner (slow_1p08V_125C), the worst endpoint of each bound. Where that path is one the report lists, its split follows the bounds table.

==================  =========  =======================================  ==========================================================  ========  ======  =======================
bound               crossings  start                                    end                                                         check     slack   split
==================  =========  =======================================  ==========================================================  ========  ======  =======================
ahb_hclk to clk     48         ``u_ahb.held_write$_DFFE_PP_/Q``         ``u_access.write_q$_DFFE_PP_/D``                            setup     5.6947  not listed in setup.rpt
ahb_hresetn to clk  2          ``ahb_hresetn``                          ``u_access.u_fabric_reset_sync.first_q$_DFF_PN0_/RESET_B``  recovery  5.0121  not listed in setup.rpt
clk to ahb_hclk     36         ``u_access.response_error$_DFFE_PP_/Q``  ``u_ahb.ready_q$_DFF_PN1_/D``                               setup     5.6755  not listed in setup.rpt
rst_n to ahb_hclk   2          ``rst_n``                                ``u_ahb.u_core_reset_sync.first_q$_DFF_PN0_/RESET_B``       recovery  2.4594  path 1 below
rst_n to clk        2          ``rst_n``                                ``u_core_reset_sync.first_q$_DFF_PN0_/RESET_B``             recovery  2.4609  path 2 below
==================  =========  =======================================  ==========================================================  ========  ======  =======================

=  =========  =============================================  ================  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
#  start      end                                            check             slack   arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  =========  =============================================  ================  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
1  ``rst_n``  ``u_ahb.u_core_reset_sync.first_q$_DFF_PN0_``  recovery (bound)  2.4594  4.5806   2.1253        0.0000       0.0284       17      2.4134       0.0135    0.0000         0.0000
2  ``rst_n``  ``u_core_reset_sync.first_q$_DFF_PN0_``        recovery (bound)  2.4609  4.5801   2.1253        0.0000       0.0284       17      2.4134       0.0129    0.0000         0.0000
=  =========  =============================================  ================  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======

Setup-side endpoints in mode func at the slow corner (slow_1p08V_125C), 7332 in all, each at its worst slack over every path group:

=============  ======
endpoints      count
=============  ======
under 0.66 ns  0
under 1.32 ns  16
worst          1.1518
=============  ======

The top's worst setup path carries the core reset from its synchronizer to
the ``rst_n`` input of tile 2, through a multiplexer and three buffers, the
last of which drives 243 fF. The tile view's setup time at that pin (2.84 ns) holds the tile's own
input path. Every top endpoint keeps at least 1.15 ns of setup slack on the
tile views, so none would miss at 6.61 ns. The SRAM reads are two-cycle
paths and lose 1.32 ns, but their worst slack is 7.95 ns. The fabric paths
do not depend on the core clock. The crossing bounds are one core period and
lose 0.66 ns, leaving at least 1.80 ns. Note that the ``rst_n`` bound's
arrival includes the 2.13 ns clock latency of its input delay's reference
pin, although the bound ignores clock latency.

At 6.61 ns the top is limited by its tiles. The top's own next paths are the
reset distribution into the tiles, the sequencer's ``active_table``
fan-out to the SRAM enables and clock gates, and the register read-back into
``u_access.response_data`` (1.19 to 1.32 ns). Nothing at the top needs to
change first. The tile views would have to be written again
after the tile changes above, because their setup times at the inputs move
with the tile.

Failure on a bad input
----------------------

``make worst-paths-bad`` cuts the tile's functional setup report after 400
lines, in the middle of a path, and the script fails as it should::

   worst_paths: FAIL: build/checks/bad/worst_paths/txbf_tile/timing/func/slow_1p08V_125C/setup.rpt: report ends inside the path at line 348 (truncated?)
   worst-paths-bad: the check failed on the bad input with: report ends inside the path

Run by hand on copies of the tile's reports, one stage delay changed by
0.01 ns, a changed arrival in the
summary, a changed slack, a line of other text, a missing ``setup.rpt`` and a
``sta.tsv`` cut in the middle of a row each made the script fail with the
line at fault.

Not checked
-----------

- The split of a stage into cell and wire is not in the sign-off reports,
  and the script does not give it. The wire shares above come from the
  separate timing session on four paths only.
- The bounds between the two clocks and the bound from ``ahb_hresetn`` have
  their slack only. Their paths are not in the reports.
- The endpoint counts assume that every core-clock slack falls by exactly the
  change of period. Clock latency, uncertainty and derates stay as they are,
  but a layout built for 6.61 ns would differ.
- The top was counted on the tile views. Flat, the four tiles would add
  their own endpoints under 0.66 ns, about four times the tile's 39. That
  flat count was not made.
- The typical corner was not looked at.
