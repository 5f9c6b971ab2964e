Sign-off at the frozen outlines
===============================

The sign-off limits now hold the outlines of the RTL freeze as goals on the
die area: at most 769,500 um2 for the tile (620.64 x 1239.84 um) and
4,587,200 um2 for the top (3389.76 x 1353.24 um). The flow settings of both
levels now give these outlines as fixed figures (commit a5ecafe), where the
tile's floorplan used to derive its outline from each synthesis. The tile's
floorplan step prints the netlist's utilization at the outline, and the top's
stops if the columns and the tile row no longer fit the die::

   floorplan: die 620.64 x 1239.84 um, core 1277 sites x 324 rows, aspect 1:1.998, utilization 58.03% (target 58%)
   floorplan: die 3389.76 x 1353.24 um, the columns and tile row need 3389.76 x 1353.24 um
   floorplan: cell area 171176 um2 in 686045 um2 of rows, utilization 24.95%

The floorplan check holds the tile's netlist to 58% within 2 points. CI takes
a tenth off each side of the tile's core and sees the check fail::

   check: FAIL  utilization of the netlist 71.8% (target 58% +-2), with placement buffers 71.8%
   ci-floorplan-bad: the check failed on the bad input with: FAIL  utilization of the netlist

The outlines equal those that the floorplan derived before, so ``make`` at
8 threads rebuilt both levels from the floorplan on to the same DEF and GDS,
byte for byte, in 65 s.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit a5ecafe ran the
tile and then the top on that build, every check and the goals included.
Both passed::

   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS txbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   figures: ... die_area_um2=7.6949e+05 core_area_um2=7.507e+05 cell_area_um2=4.7614e+05 ... setup_slack_ns=0.52585 hold_slack_ns=0.045904
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS txbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... die_area_um2=4.5872e+06 core_area_um2=4.4835e+06 cell_area_um2=2.5983e+05 ... setup_slack_ns=1.1518 hold_slack_ns=0.059422

The project's own checks then stopped on a half-merged include file in the
same make call, and passed when run again on the same build (``make checks
handoff``, 39 s): scan shift through 4 tile and 22 top chains, four-state
reset on the RTL and the routed netlists, flat timing (skew 0.192 ns at fast),
the view arcs (0 of 187,220 points over 60 ps), and the tile row and drop
(0.147% of both levels against 3%).

=====================  ==================  ==================
item                   txbf_tile           txbf_top
=====================  ==================  ==================
die area               769,494 um2         4,587,198 um2
goal                   769,500 um2         4,587,200 um2
setup, slow            +0.526 ns           +1.152 ns
hold, fast             +0.046 ns           +0.059 ns
verdict                PASS, 28 checks     PASS, 30 checks
=====================  ==================  ==================

Nothing is open in signoff/pending. The two whole runs took 17 minutes
together at 8 threads.
