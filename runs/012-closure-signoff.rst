Closure at the frozen outlines
==============================

This is the closing sign-off of both levels. The outlines are frozen (run
009), the flow extracts its wires as the sign-off does and repairs hold to
its margins (run 011), and the tile's views and the top were built again from
them. ``make THREADS=8 all`` and then ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` ran on the files of commit b420572, the tile and
then the top, every check with the die area goals. Both levels passed, and
the project's own checks and the whole hand-off passed after them::

   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS txbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   figures: ... synth_cells=23277 die_area_um2=7.6949e+05 ... cell_area_um2=4.7757e+05 ... power_mw=16.313 period_ns=7.27 setup_slack_ns=0.52585 hold_slack_ns=0.088567
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS txbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... synth_cells=6500 die_area_um2=4.5872e+06 ... cell_area_um2=2.6247e+05 ... power_mw=74.509 period_ns=7.27 setup_slack_ns=1.272 hold_slack_ns=0.12302

   scan_shift: 4 of 4 chains shift their pattern in exactly their length
   scan_shift: 22 of 22 chains shift their pattern in exactly their length
   reset_x: rtl: PASS
   reset_x: netlist: PASS
   flat_timing: slow setup WNS: flat 0.525 ns, on the block views 1.272 ns
   flat_timing: fast hold WNS: flat 0.101 ns, on the block views 0.123 ns
   flat_timing: slow clk: 18310 registers, insertion 1.563 to 1.993 ns (limit 4.6), skew 0.430 ns (limit 0.6)
   view_arcs: 187084 table points compared, 0 over 60 ps
   targets:   VDD: txbf_tile 0.060% + txbf_top 0.087% = 0.147% (limit 3%)
   handoff_clocking: PASS

The sign-off of each level took 9 minutes at 8 threads, and the layout of
both levels about 2 minutes. Nothing is listed in ``signoff/pending``.

Flow against sign-off
---------------------

The flow's final report of the functional mode and the sign-off's figures of
the same layout (ns):

=========  ===========  ===============  ==========  ==============
level      setup, flow  setup, sign-off  hold, flow  hold, sign-off
=========  ===========  ===============  ==========  ==============
tile       +0.525       +0.526           +0.089      +0.089
top        +1.272       +1.272           +0.123      +0.123
=========  ===========  ===============  ==========  ==============

Against run 009 the tile's hold rose from +0.046 to +0.089 ns and the top's
from +0.059 to +0.123 ns. The hold into the SRAMs is now at least +0.155 ns,
above the flow's 0.1 ns margin, and the top's worst hold is a fabric input.
Setup is unchanged in the tile. At the top the worst setup path is now the
access unit's decoded address into the table SRAM enables (+1.272 ns). The
core reset into the tiles, worst in run 009 at +1.152 ns, is no longer among
the three worst paths. The cause of that change was not traced.

Worst paths
-----------

The tables below were written by ``make worst-paths`` from this run's
sign-off reports (``scripts/worst_paths.py``). Their columns are explained
in run 010, which also gives the wire share of the worst paths. The cell and
wire split of a stage is not in the sign-off's reports.

Tile
~~~~

Setup in mode func at the slow corner (slow_1p08V_125C), the 3 worst paths of 10 that the report lists in 2 path groups:

=  ================================================  =======================================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
#  start                                             end                                                      check  slack   arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  ================================================  =======================================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
1  ``g_element[2].u_beam_sum.pair_sum[21]$_DFF_P_``  ``g_element[2].u_beam_sum.level_offset[43]$_DFF_P_``     setup  0.5259  7.2324   1.1171        0.0000       0.5079       37      5.6071       0.0003    1.0077         0.0523
2  ``g_element[3].u_beam_sum.pair_sum[16]$_DFF_P_``  ``g_element[3].u_beam_sum.error_threshold[58]$_DFF_P_``  setup  0.5460  7.1892   1.1512        0.0000       0.4468       37      5.5908       0.0006    1.0090         0.0247
3  ``g_element[2].u_beam_sum.pair_sum[21]$_DFF_P_``  ``g_element[2].u_beam_sum.level_offset[44]$_DFF_P_``     setup  0.5757  7.1869   1.1171        0.0000       0.5079       37      5.5617       0.0001    1.0077         0.0523
=  ================================================  =======================================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======

Hold in mode func at the fast corner (fast_1p32V_m40C), the 3 worst paths of 10 that the report lists in 2 path groups:

=  ===================  ==================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
#  start                end                                 check  slack   arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  ===================  ==================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
1  ``bus_in_word[71]``  ``u_bus.bus_out_word[71]$_DFF_P_``  hold   0.0886  0.5205   0.4445        0.0000       0.0022       2       0.0737       0.0002    0.4751         0.0000
2  ``bus_in_word[73]``  ``u_bus.bus_out_word[73]$_DFF_P_``  hold   0.0887  0.5212   0.4445        0.0000       0.0021       2       0.0744       0.0002    0.4756         0.0000
3  ``bus_in_word[70]``  ``u_bus.bus_out_word[70]$_DFF_P_``  hold   0.0896  0.5215   0.4445        0.0000       0.0022       2       0.0747       0.0003    0.4751         0.0000
=  ===================  ==================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======

Setup in mode shift at the slow corner (slow_1p08V_125C), the worst path of 10 that the report lists in 2 path groups:

=  ================================================  ====================================================  =====  =======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
#  start                                             end                                                   check  slack    arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  ================================================  ====================================================  =====  =======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
1  ``g_element[2].u_beam_sum.pair_sum[21]$_DFF_P_``  ``g_element[2].u_beam_sum.level_offset[43]$_DFF_P_``  setup  33.2562  7.2321   1.1171        0.0000       0.5076       37      5.6071       0.0003    1.0077         0.0523
=  ================================================  ====================================================  =====  =======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======

Hold in mode shift at the fast corner (fast_1p32V_m40C), the worst path of 10 that the report lists in 2 path groups:

=  ===================  ==================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
#  start                end                                 check  slack   arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  ===================  ==================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
1  ``bus_in_word[71]``  ``u_bus.bus_out_word[71]$_DFF_P_``  hold   0.0886  0.5205   0.4445        0.0000       0.0022       2       0.0737       0.0002    0.4751         0.0000
=  ===================  ==================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======

The sign-off lists no clock-domain crossings at txbf_tile in mode func.

Setup-side endpoints in mode func at the slow corner (slow_1p08V_125C), 8360 in all, each at its worst slack over every path group:

=============  ======
endpoints      count
=============  ======
under 0.66 ns  39
under 1.32 ns  611
worst          0.5259
=============  ======

Endpoints under 0.66 ns by register:

===========================================  =========  ===========
register                                     endpoints  worst slack
===========================================  =========  ===========
``g_element[2].u_beam_sum.level_offset``     8          0.5259
``g_element[3].u_beam_sum.error_threshold``  7          0.5460
``u_config.threshold_always``                1          0.5937
``g_element[1].u_beam_sum.pair_sum``         1          0.5968
``g_element[3].u_beam_sum.level_offset``     2          0.6083
``g_element[1].u_beam_sum.level_offset``     2          0.6092
``g_element[1].u_beam_sum.error_threshold``  4          0.6124
``g_element[3].u_quantizer.error``           5          0.6144
``g_element[0].u_beam_sum.level_offset``     2          0.6225
``u_config.threshold``                       1          0.6259
``g_element[2].u_beam_sum.error_threshold``  2          0.6304
``g_element[1].u_quantizer.error``           2          0.6407
``g_element[0].u_beam_sum.error_threshold``  1          0.6453
``g_element[2].u_beam_sum.pair_sum``         1          0.6590
===========================================  =========  ===========

The tile limits a faster clock, as in run 010, whose analysis still holds:
its setup paths are those of run 010, since the change stage only added hold
buffers. At 6.61 ns the 39 endpoints under 0.66 ns would miss, by up to
0.134 ns. The beam sum's two carry chains in series (pair sum total with
saturation, then the level and threshold differences) come first, then the
quantizer loop, which may not be pipelined, and the configuration path. The
first change would be one three-input add for each difference beside the
overflow detection.

Top
~~~

Setup in mode func at the slow corner (slow_1p08V_125C), the 3 worst paths of 20 that the report lists in 4 path groups:

=  ====================================  ==================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
#  start                                 end                                 check  slack   arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  ====================================  ==================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
1  ``u_access.address_q[10]$_DFFE_PP_``  ``u_table0.enable_q$_DFF_P_``       setup  1.2720  7.2013   1.9095        0.0000       0.4189       14      4.8604       0.0127    1.7105         0.1407
2  ``u_access.address_q[10]$_DFFE_PP_``  ``u_template2.u_data_gate.u_cell``  setup  1.3649  6.4170   1.9095        0.0000       0.4189       12      4.0788       0.0100    1.0130         0.0783
3  ``u_access.address_q[10]$_DFFE_PP_``  ``u_table1.enable_q$_DFF_P_``       setup  1.4250  7.0593   1.9095        0.0000       0.4189       14      4.7212       0.0099    1.7054         0.1407
=  ====================================  ==================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======

Hold in mode func at the fast corner (fast_1p32V_m40C), the 3 worst paths of 15 that the report lists in 3 path groups:

=  =================  ===================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
#  start              end                                  check  slack   arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  =================  ===================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
1  ``ahb_hwdata[4]``  ``u_ahb.held_wdata[4]$_DFFE_PP_``    hold   0.1230  0.3968   0.2955        0.0000       0.0152       1       0.0820       0.0041    0.3291         0.0000
2  ``ahb_haddr[5]``   ``u_ahb.held_address[3]$_DFFE_PP_``  hold   0.1249  0.4071   0.2955        0.0000       0.0018       2       0.1096       0.0003    0.3271         0.0000
3  ``ahb_haddr[4]``   ``u_ahb.held_address[2]$_DFFE_PP_``  hold   0.1262  0.4085   0.2955        0.0000       0.0025       2       0.1105       0.0001    0.3271         0.0000
=  =================  ===================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======

Setup in mode shift at the slow corner (slow_1p08V_125C), the worst path of 20 that the report lists in 4 path groups:

=  ====================================  ==================  ======  =======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
#  start                                 end                 check   slack    arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  ====================================  ==================  ======  =======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
1  ``u_ahb.ahb_hrdata[22]$_DFFE_PN0P_``  ``ahb_hrdata[22]``  output  27.3189  2.8567   0.7867        0.0000       0.8582       1       1.1518       0.0601    0.7756         0.0000
=  ====================================  ==================  ======  =======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======

Hold in mode shift at the fast corner (fast_1p32V_m40C), the worst path of 15 that the report lists in 3 path groups:

=  =================  =================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
#  start              end                                check  slack   arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  =================  =================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
1  ``ahb_hwdata[4]``  ``u_ahb.held_wdata[4]$_DFFE_PP_``  hold   0.1230  0.3968   0.2955        0.0000       0.0152       1       0.0820       0.0041    0.3291         0.0000
=  =================  =================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======

Bounded crossings in mode func at the slow corner (slow_1p08V_125C), the worst endpoint of each bound. Where that path is one the report lists, its split follows the bounds table.

==================  =========  =======================================  ==========================================================  ========  ======  =======================
bound               crossings  start                                    end                                                         check     slack   split
==================  =========  =======================================  ==========================================================  ========  ======  =======================
ahb_hclk to clk     48         ``u_ahb.held_address[8]$_DFFE_PP_/Q``    ``u_access.address_q[8]$_DFFE_PP_/D``                       setup     4.7789  not listed in setup.rpt
ahb_hresetn to clk  2          ``ahb_hresetn``                          ``u_access.u_fabric_reset_sync.first_q$_DFF_PN0_/RESET_B``  recovery  5.4594  not listed in setup.rpt
clk to ahb_hclk     36         ``u_access.response_error$_DFFE_PP_/Q``  ``u_ahb.ready_q$_DFF_PN1_/D``                               setup     5.6802  not listed in setup.rpt
rst_n to ahb_hclk   2          ``rst_n``                                ``u_ahb.u_core_reset_sync.first_q$_DFF_PN0_/RESET_B``       recovery  2.6902  path 1 below
rst_n to clk        2          ``rst_n``                                ``u_core_reset_sync.first_q$_DFF_PN0_/RESET_B``             recovery  2.6878  path 2 below
==================  =========  =======================================  ==========================================================  ========  ======  =======================

=  =========  =============================================  ================  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
#  start      end                                            check             slack   arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  =========  =============================================  ================  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
1  ``rst_n``  ``u_ahb.u_core_reset_sync.first_q$_DFF_PN0_``  recovery (bound)  2.6902  4.3575   1.8971        0.0000       0.0181       18      2.4354       0.0071    0.0000         0.0000
2  ``rst_n``  ``u_core_reset_sync.first_q$_DFF_PN0_``        recovery (bound)  2.6878  4.3565   1.8971        0.0000       0.0181       18      2.4354       0.0061    0.0000         0.0000
=  =========  =============================================  ================  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======

Setup-side endpoints in mode func at the slow corner (slow_1p08V_125C), 7332 in all, each at its worst slack over every path group:

=============  ======
endpoints      count
=============  ======
under 0.66 ns  0
under 1.32 ns  1
worst          1.2720
=============  ======

No top endpoint is under 0.66 ns, so the top meets 6.61 ns on the tile views.
Its next paths are the access unit's address decode into the table SRAM
enables and the template data gates (14 and 12 stages), which would keep
about 0.6 ns. The first change at the top would be to register the decoded
memory select in the access unit, at the cost of a cycle on each memory
access, which the bench's access timing would have to allow. The tile views
would have to be written again after any tile change.
