Flow timing against sign-off timing
===================================

The flow aims for 0.1 ns of hold slack into the SRAMs at the top and 0.05 ns
in the tile, yet the clean build of run 008 signed off with less at the fast
corner::

   slack  min  hold  0  0.059442  u_table1.u_sram/A_ADDR[0]     u_table1.address_q[0]$_DFF_P_/Q
   slack  min  hold  0  0.045904  u_bus.bus_out_word[139]$_DFF_P_/D  bus_in_word[139]

The change stage saw no miss and left both layouts as they were, since it
repaired only a negative slack. The flow's own figures also disagreed with
sign-off's on the same layout, in both directions.

The table SRAM's address path, point by point
---------------------------------------------

The flow's final timing and sign-off's, of the same path on the same layout at
the fast corner (ns):

=====================================  ========  ========  ==========
Point                                  Flow      Sign-off  Difference
=====================================  ========  ========  ==========
Launch clock at ``address_q[0]/CLK``   0.8742    0.8216    +0.0526
``address_q[0]`` clock to Q            0.2816    0.2576    +0.0240
``rebuffer2006``                       0.1399    0.1282    +0.0117
Wire to ``A_ADDR[0]``                  0.0021    0.0020    +0.0001
Data arrival                           1.2978    1.2093    +0.0885
Capture clock at ``A_CLK``             0.9161    0.8550    +0.0611
Clock reconvergence pessimism          -0.0765   -0.0718   -0.0047
SRAM hold time                         0.3146    0.3166    -0.0020
Data required                          1.2042    1.1499    +0.0543
Slack                                  0.0936    0.0594    +0.0342
=====================================  ========  ========  ==========

Every delay of the flow is longer, and the launch side, which is longer than
the capture side, gains more, so the flow saw 34 ps more hold slack than
sign-off. The load of the clock port was 60.3 fF in the flow and 51.7 fF in
sign-off, and the load of ``address_q[0]`` 100.3 fF against 85.1 fF.

Cause
-----

Given sign-off's own parasitics, the flow's timer gives this path exactly
sign-off's slack (0.0594 ns). The Liberty of each corner (the kit's SRAM views at -55 C
for the fast corner, and the tile views of the same build), the 5% derates
(which the constraints set in every mode, the implementation mode included)
and the propagated clock with its early code register are therefore the same
in both. The whole difference lies in the wires, and it has three parts:

- The flow extracted once and read the nominal file at both corners. Sign-off
  scales the capacitance by 1.12 at the slow and by 0.88 at the fast corner.
  This accounts for 27 of the 34 ps on the path above.
- The router's own extraction is not OpenRCX, although it reads the same rules.
  On the top's layout it gave the clock nets 10.5% and the other nets 2.0% more
  capacitance than sign-off's OpenRCX (6.1% and 2.3% in the tile). That is the
  other 7 ps on the path, and it makes setup pessimistic once each corner has
  its own scale.
- The constraints were read before the wires, so the port budgets were counted
  from a reference register chosen on arrivals without wires. The code outputs
  took ``u_feeder.u_schedule.g_entry[47].round_q[1]`` in the flow and
  ``u_feeder.b_word_q[14]`` in sign-off, which made hold to ``code[34]``
  +0.040 ns in the flow and +0.102 ns in sign-off.

The flow's stage reports also time the implementation mode, in which
``scan_en`` is a data input with a 2.0 ns budget. Sign-off never times those
paths, so the top's worst setup in the flow's report (+0.247 ns, from
``scan_en``) has no counterpart there. The figures below are of the functional
mode.

The flow's figures with each change, on the layout of run 008 (ns). The last
two rows read the constraints after the wires.

=======================================  =============  ============  ===============
Wires in the flow                        Tile setup     Top setup     Table address
                                         (slow)         (slow)        hold (fast)
=======================================  =============  ============  ===============
One nominal file, constraints first      +0.585         +1.212        +0.094
Router's extraction at each corner's RC  +0.460         +1.071        +0.067
OpenRCX at each corner's RC              +0.525         +1.155        +0.059
Sign-off                                 +0.526         +1.152        +0.059
=======================================  =============  ============  ===============

Fix
---

``extract_wires`` in ``flow/settings.tcl`` now writes a DEF of the layout and
runs OpenRCX in OpenROAD on it with the kit's rules and the via resistance of
the technology LEF, as sign-off does. Each corner of the session reads its own
copy with the capacitance scaled (1.12 slow, 0.88 fast), and the constraints
are then read again, so that the port budgets count from the extracted clock
arrival. The extraction takes 4 s on the top and 7 s on the tile. A missing
rules file stops the stage (seen once). The final stage reports the
functional mode as well (``final/LEVEL.func.rpt``).

The change stage (``flow/eco.tcl``) now also repairs when hold at any corner
is short of the level's margin, not only when it is negative.

Both levels were rebuilt with ``make THREADS=4 gds-tile abstract-tile gds-top``
on the flow of commit b59500a, and ``signoff run ... --only timing`` was run on
each. The tile's layout up to detailed routing is that of run 008 (routed
setup +0.525 ns, hold +0.046 ns). The tile's views changed with its repair, so
the top was synthesized and laid out again, and its layout differs from run 008
beyond the repair.

=============================  ==========================  ==========================
Change stage                   Tile (margin 0.05 ns)       Top (margin 0.1 ns)
=============================  ==========================  ==========================
Endpoints under the margin     4                           116
Hold buffers added             197                         516 (and 159 cells resized)
Cell area                      476,142 to 477,572 um2      259,828 to 262,473 um2
Setup, slow (implementation)   +0.525 to +0.525 ns         +0.720 to +0.719 ns
Hold, fast                     +0.046 to +0.089 ns         +0.040 to +0.123 ns
Router check after the change  0 violations, 0 antennas    0 violations, 0 antennas
=============================  ==========================  ==========================

Results
-------

::

   SIGNOFF PARTIAL txbf_tile (not signed off): 8 passed; not run: lock, design, ...
   figures: period_ns=7.27 setup_slack_ns=0.52585 hold_slack_ns=0.088567 timed_endpoints=16720 ...
   SIGNOFF PARTIAL txbf_top (not signed off): 8 passed; not run: lock, design, ...
   figures: period_ns=7.27 setup_slack_ns=1.272 hold_slack_ns=0.12302 timed_endpoints=14666 ...

The flow's final report of the functional mode against sign-off (ns). The
flow had no such report before, so that column is its final layout timed in
the functional mode the old way, from one nominal file with the constraints
read first.

=========  =======================  ===============  ==========  ==============
Level      Figure                   Flow before      Flow after  Sign-off after
=========  =======================  ===============  ==========  ==============
txbf_tile  setup, slow              +0.585 (+0.526)  +0.525      +0.526
txbf_tile  hold, fast               +0.057 (+0.046)  +0.089      +0.089
txbf_top   setup, slow              +1.212 (+1.152)  +1.272      +1.272
txbf_top   hold, fast               +0.040 (+0.059)  +0.123      +0.123
txbf_top   hold into an SRAM, fast  +0.060 (+0.059)  +0.156      +0.155
=========  =======================  ===============  ==========  ==============

Sign-off's figure of the earlier layout is in parentheses. The flow now agrees
with sign-off within 1 ps on every figure above. The worst hold into an SRAM is
now on ``u_table1.u_sram/A_MEN``, and the table address of the path above has
+0.275 ns.

Not checked
-----------

Only sign-off's timing groups were run. The project's view-arc and flat-timing
checks were run on the parasitics of those runs
(``make check-view-arcs check-flat-timing`` with ``TILE_SPEF`` and ``TOP_SPEF``
set to them) and pass::

   view_arcs: 187084 table points compared, 0 over 60 ps
   flat_timing: slow clk: 18310 registers, insertion 1.563 to 1.993 ns (limit 4.6), skew 0.430 ns (limit 0.6)
   flat_timing: PASS

Every view arc is within -0.004 to +0.011 ns of the extracted tile, and every
tile boundary of the flat timing within -0.004 to +0.009 ns of the timing on
the views. DRC, LVS, antennas, static drop, the scan and reset simulations and
the rest of sign-off were not run on the new layouts, and the router's own
check is the only evidence on their wires. The router's hold repair pads ends
that already meet the margin, so the tile received 197 buffers for 4 endpoints
that were 4 ps short and ended 39 ps over its margin.
