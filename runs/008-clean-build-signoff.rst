Sign-off from an empty build folder
===================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run with an empty build
folder on commit ac3e499 (RTL as frozen at ac22a96, flow as of 4295a4f). It
synthesised and laid out both levels, wrote the tile's views, and ran the
sign-off of the tile and then of the top.

The tile passed with the figures of run 007::

   SIGNOFF PASS txbf_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   figures: ... synth_cells=23277 ... cell_area_um2=4.7663e+05 ... power_mw=15.975 period_ns=7.27 setup_slack_ns=0.64201 hold_slack_ns=0.06253

The top failed one check::

   FAIL  crossings    6 of 7 items passed, 23 s
           fail reset/rst_n: rst_n to u_core_reset_sync.first_q: stage 1 of 2 (u_core_reset_sync.first_q) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[4], u_core_reset_sync.second_q
   SIGNOFF FAIL txbf_top (not signed off): 29 passed; failed: crossings; not applicable: frozen, rebuilt, faults, record
   figures: ... synth_cells=6504 ... cell_area_um2=2.5871e+05 ... power_mw=72.845 period_ns=7.27 setup_slack_ns=1.2079 hold_slack_ns=0.064838

Cause
-----

Chain 4 of the top ended on the first stage of the core reset synchronizer.
The scan stitcher tells a first stage by the driver of its data pin: a port,
a tie cell or a flop of another clock. The synchronizer's data is a constant
one, and repair during floorplanning had put a buffer (``rebuffer1433``)
between the tie cell and the data pin, so the stitcher saw a buffer and took
the flop for an ordinary one. The project's own checks were not reached,
since make stops at the failed sign-off.

Fix
---

``flow/scan.tcl`` now follows a data or reset net back through buffers and
inverters before it judges the driver, as it already did for reset pins.
The layout of both levels is rebuilt from global placement on.

Sign-off after the fix
----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run again with an
empty build folder, on commit 6589763. Both levels passed every check, and
the project's own checks passed after them::

   SIGNOFF PASS txbf_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   figures: ... synth_cells=23277 ... cell_area_um2=4.7614e+05 ... power_mw=16.296 period_ns=7.27 setup_slack_ns=0.52585 hold_slack_ns=0.045904
   SIGNOFF PASS txbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... synth_cells=6481 ... cell_area_um2=2.5983e+05 ... power_mw=74.346 period_ns=7.27 setup_slack_ns=1.1518 hold_slack_ns=0.059422

Chain 4 of the top now ends on the synchronizer's second stage::

   sg13g2_buf_2 scan_out_4_buffer (.A(\u_core_reset_sync.second_q ), .X(scan_out_4_port));

The tile's chain ends moved with the same change, so its layout differs
from run 007: setup slack fell from +0.642 to +0.526 ns and hold slack from
+0.063 to +0.046 ns. The top's synthesis reads the tile's slow timing model,
so the top's synthesized count moved from 6,504 to 6,481 cells with it.

Selected items of the two reports:

=====================================  ==============================  ==============================
item                                   txbf_tile                       txbf_top
=====================================  ==============================  ==============================
setup, slow                            +0.526 ns                       +1.152 ns (tiles by views)
hold, fast                             +0.046 ns (bus input to         +0.059 ns (table SRAM
                                       bus register)                   address)
clock port skew, slow                  0.075 ns (limit 0.3)            0.336 ns (limit 0.5)
static drop, VDD                       0.060%                          0.087%
coverage, lines / branches             100% / 100%                     99.3% / 98.2%
mutants, all / control                 29 of 30 / 20 of 20             30 of 30 / 20 of 20
DRC, LVS, antennas                     0, pass, 0                      0, pass, 0
=====================================  ==============================  ==============================

The project's own checks on the same data::

   scan_shift: 4 of 4 chains shift their pattern in exactly their length      (tile)
   scan_shift: 22 of 22 chains shift their pattern in exactly their length    (top with its tiles)
   reset_x: rtl: PASS
   reset_x: netlist: PASS
   flat_timing: slow setup WNS: flat 0.525 ns, on the block views 1.155 ns
   flat_timing: fast hold WNS: flat 0.054 ns, on the block views 0.059 ns
   flat_timing: slow clk: 18310 registers, insertion 1.773 to 2.188 ns (limit 4.6), skew 0.415 ns (limit 0.6)
   flat_timing: slow u_tile0: clock port at 0.922 ns, insertion inside 1.012 to 1.209 ns (limit 2.7)
   view_arcs: 187220 table points compared, 0 over 60 ps
   targets: VDD: txbf_tile 0.060% + txbf_top 0.087% = 0.147% (limit 3%)
   targets: PASS

Every tile boundary group agreed between flat timing and the top's timing
on the tile views within 0.032 ns (tolerance 0.060 ns, 0.120 ns for paths
through two tiles). The flat setup WNS lies inside a tile, where the top on
the views does not look.

Release bars
------------

On the same build, ``signoff run --release`` of each level, with its own
output folder, also passed. It adds the comparison of the figures with
``runs/signoff.csv``::

   SIGNOFF PASS txbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS txbf_top: 31 passed; not applicable: frozen, rebuilt, faults

Both reports note that the kit's extra DRC rules were not run, since each
level has over 10,000 cells.
