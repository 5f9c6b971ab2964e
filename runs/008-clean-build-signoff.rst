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
