Sign-off of the tile and the top
================================

Both levels were rebuilt from synthesis by ``make`` and signed off one after the other, the
tile first, since the top's ``levels`` check needs the tile's whole run on the same GDS.

Top fixes
---------

The first whole run of the top failed three checks::

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 103 crossings with no [[crossing]] entry
   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 831 of 12226 loaded nets have no or partial parasitics
           (unrouted or open?): _00274_, _00275_, _00276_, _00277_, _00278_ and 826 more
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[4]

The 831 nets join two abutted tiles (bus and code chain) and have no metal of their own, since
their pins touch. After detailed routing each now gets a Metal3 wire that lies inside both pin
shapes, so that extraction finds it. Setup repair had removed the buffer of ``scan_in[4]``,
which scan stitching had placed by hand. The scan port buffers are now marked dont_touch at
both levels. The handshake, the held data and response words and the two resets are listed
as crossings with the schemes of the specification's table.

=================================  ==========  ==========
Top sign-off                       First run   Second run
=================================  ==========  ==========
Checks passed                      27          29
Unlisted crossings                 103         5
Nets without parasitics            831         0
Ports without a buffer             1           0
=================================  ==========  ==========

The remaining 5 crossings run from ``ahb_hresetn`` to ``u_access.address_q`` and
``u_access.wdata_q``. Synthesis merges the test-mode bypass multiplexers of the two fabric
reset synchronizers into the capture enable of these registers, so the port reaches them
through gates that ``test_mode`` = 0 no longer cuts for the timer. The synthesized netlist
has the same 5 paths. They stand in ``signoff/pending`` until the reset synchronizer keeps its
bypass as one cell.

Results
-------

::

   SIGNOFF PASS txbf_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL txbf_top (not signed off): 29 passed; failed: crossings; not applicable: frozen, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 595 s
           note: black boxes, not checked inside: txbf_tile (passed in .../txbf_tile/report.json)
   PASS  levels       1 of 1 items passed, 0 s

=========================  ===============  ===============
Figure                     Tile             Top
=========================  ===============  ===============
Setup slack, slow          0.626 ns         1.455 ns
Hold slack, fast           0.054 ns         0.055 ns
Setup slack, shift mode    33.36 ns         27.44 ns
Clock latency (slow)       1.06 ns          1.83 ns
Register skew              0.182 ns         0.389 ns
Port register skew         0.052 ns         0.316 ns
Clock slew (typical)       56 ps            60 ps
Router violations          0                0
DRC, LVS, antenna          pass             pass
Static IR drop             0.07 %           0.09 %
Power                      16.6 mW          75.7 mW
=========================  ===============  ===============

The top's slack is timed through the tile's Liberty views, not flat, and its latency and skew
count only the top's own registers. The top's register skew holds the code register, clocked
0.3 ns early, and its port register skew is that register's offset from the mean arrival.
Flat timing and the whole-block skew are left to the project's own scripts.
