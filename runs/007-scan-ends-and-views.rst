Crossings, scan chain ends and tile views
=========================================

Three faults remained after the first whole sign-off of both levels (run 006).

Reset bypass merged by synthesis
--------------------------------

The top failed ``crossings`` with five paths from ``ahb_hresetn`` to bits of
``u_access.address_q`` and ``u_access.wdata_q``. Synthesis had merged the
test-mode bypass of the two fabric reset synchronizers into the capture
enable, where holding ``test_mode`` low no longer cut the path. The bypass is
now a kept net in ``txbf_reset_sync`` (commit ac22a96), and the crossing
check passes with no open row::

   PASS  crossings    7 of 7 items passed, 34 s

Scan outputs unknown after reset
--------------------------------

The four-state check of the routed netlists found ``scan_out[5:0]`` and 8 of
the 16 ``tile_scan_out`` bits unknown for all 212 cycles after reset, because
the chains ended on flops without reset. Only 92 of the top's 2,735 flops
have an asynchronous reset, and the two western strips have none, so a chain
whose strip has no such flop now borrows one from the nearest chain::

   scan: chain 0 on clk ends on code_q\[31\]$_DFF_PN1_, taken from chain 2
   scan: chain 1 on clk ends on code_q\[34\]$_DFF_PN1_, taken from chain 2
   reset_x: code 492492492492, ahb_hreadyout 1, ahb_hresp 0, scan_out 000000, tile_scan_out 0000000000000000
   reset_x: netlist: PASS

The scan shift check still passes on all chains.

Tile views against the extracted tile
-------------------------------------

The views were written from the flow's nominal extraction at every corner.
Sign-off extracts with the kit's rules, scales capacitance by 1.12 at the
slow and 0.88 at the fast corner, and gives every via its resistance.

==================================  ==============  ==========================
Views from                          Points > 60 ps  Worst arc (layout - view)
==================================  ==============  ==========================
nominal extraction (run 006)        58,456          +0.361 ns, bus_out_word
corner RC, no via resistance        7,211           +0.125 ns, code_out, fast
corner RC and via resistance        0               +0.028 ns, bus_out_word
==================================  ==============  ==========================

Sign-off after the first two fixes
----------------------------------

Both levels passed, on the layout built from 11e5489 (views before the via
resistance)::

   SIGNOFF PASS txbf_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   figures: synth_cells=23277 cell_area_um2=4.7663e+05 power_mw=15.975 setup_slack_ns=0.64201 hold_slack_ns=0.06253
   SIGNOFF PASS txbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: synth_cells=6504 cell_area_um2=2.5828e+05 power_mw=73.051 setup_slack_ns=0.83585 hold_slack_ns=0.067897

The layout was then rebuilt with the via resistance in every extraction of
the flow. The flow's own report of the rebuild at the slow and fast corners:

=========  =========  =========  ==========
Level      Setup      Hold slow  Hold fast
=========  =========  =========  ==========
txbf_tile  +0.663 ns  +0.218 ns  +0.044 ns
txbf_top   +0.522 ns  +0.251 ns  +0.069 ns
=========  =========  =========  ==========

The whole sign-off of this rebuild follows below.

The tile's whole sign-off of the rebuild passed with the same figures::

   SIGNOFF PASS txbf_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   figures: synth_cells=23277 cell_area_um2=4.7663e+05 power_mw=15.975 setup_slack_ns=0.64201 hold_slack_ns=0.06253

The top's whole sign-off of the rebuild was not run: the session ended first.
Until it is, the top's figures are those of the run above, on the earlier
layout.
