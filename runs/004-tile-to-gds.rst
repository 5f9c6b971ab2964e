Tile from placement to GDS
==========================

The tile was taken from its detailed placement through the clock tree, global and detailed
routing, the change stage, fill and the GDS merge, with the slow and the fast corner loaded in
every step. The tree was built with clusters of at most 8 registers, for the fanout limit of
the cells' Liberty, and a skew limit of 0.2 ns. After the tree the constraints were read again
with ``::clock_tree_built`` set, so that the port budgets count from the mean arrival at the
registers, and setup and hold were repaired with a hold margin of 0.05 ns.

====================  =========  =========  =========  =========  ==========  =====
Stage                 WNS slow   TNS slow   Hold slow  Hold fast  Overflow    DRC
====================  =========  =========  =========  =========  ==========  =====
Detailed placement    +0.184     0          +0.196     +0.048     n/a         n/a
Clock tree, repair    +0.505     0          +0.194     +0.050     n/a         n/a
Global route, repair  +0.489     0          +0.213     +0.061     0           n/a
Routed, extracted     +0.573     0          +0.218     +0.058     0           0
====================  =========  =========  =========  =========  ==========  =====

The tree has 948 buffers, an insertion delay of 1.14 to 1.30 ns at the slow corner (limit
2.7 ns) and 161 ps of skew by its own estimate. Global routing held back 65% of Metal2 and
15% of Metal3 and Metal4. It ended without overflow, and the detailed router left no
violation and no antenna fault. The change stage found nothing to repair.

First sign-off run
------------------

Every layout, timing and deck check passed on the first whole run (DRC 634 s, LVS, routing,
antenna, slack with 0.503 ns of setup and 0.057 ns of hold slack). The run failed on its
configuration::

   ERROR bench        the bench does not build: %Error-MODMISSING: rtl/common/txbf_sram_256x32.sv:70:3:
                      Cannot find file containing module: 'RM_IHPSG13_1P_256x32_c2_bm_bist'
   FAIL  structure    fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input":
                      code_in[36], code_in[37], code_in[38], code_in[39], code_in[40] and 8 more
   ERROR record       runs/signoff.csv has no row for txbf_tile

The tile is tested through the top's bench, which instantiates the SRAM wrappers, so the
tile's configuration needs the two SRAMs as macros for their models. The unread inputs are
``code_in[47:36]``, which the code chain never forwards, and ``test_mode``, which has no load
inside the tile. Both are now listed, with their reasons. The bench, coverage, mutants,
gatesim, power and ir checks did not run in this first run.

Second run
----------

With the two SRAMs listed as macros and the unread inputs allowed, the next whole run of the
same layout passed every check (``SIGNOFF PASS txbf_tile: 27 passed``), and its figures were
recorded in ``runs/signoff.csv``::

   PASS  slack        42 of 42 items passed, 247 s
   PASS  drc          3 of 3 items passed
   PASS  lvs          9 of 9 items passed, 507 s
   PASS  ir           2 of 2 items passed, 577 s
   figures: ... power_mw=16.301 period_ns=7.27 setup_slack_ns=0.37557 hold_slack_ns=0.053937

=========================  ======================  ==========
Tile sign-off              First run               Second run
=========================  ======================  ==========
Verdict                    FAIL                    PASS
Failed checks              bench, coverage,        none
                           mutants, gatesim,
                           structure, power, ir,
                           record
Setup slack (slow)         0.503 ns                0.376 ns
Hold slack (fast)          0.057 ns                0.054 ns
Clock latency, skew        not reported            1.13 ns, 0.175 ns
=========================  ======================  ==========

The second run's layout already had the diodes at the tile's input ports (run 005), which
cost the setup slack between the two runs. The mutants check left one survivor in the bus
stage's table address compare, within its bar.
