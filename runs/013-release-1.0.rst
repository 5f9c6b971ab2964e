Release 1.0 from a fresh clone
==============================

Release 1.0 was built from a fresh clone of commit fe99827 with an empty
build folder. The only step outside make was pointing ``build/`` at an empty
cache folder. One call built every result and ran the sign-off::

   make THREADS=8 SIGNOFF_FLAGS=--record all signoff

It synthesized and laid out both levels, wrote the tile's views, the
floorplan checks, the pictures and the hand-off, ran the whole sign-off of
the tile and then the top, and then the project's own checks and the
clocking report. Both levels passed::

   SIGNOFF PASS txbf_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   figures: ... synth_cells=23277 die_area_um2=7.6949e+05 ... cell_area_um2=4.7757e+05 ... power_mw=16.313 period_ns=7.27 setup_slack_ns=0.52585 hold_slack_ns=0.088567
   SIGNOFF PASS txbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... synth_cells=6500 die_area_um2=4.5872e+06 ... cell_area_um2=2.6247e+05 ... power_mw=74.509 period_ns=7.27 setup_slack_ns=1.272 hold_slack_ns=0.12302

   scan_shift: PASS   (4 tile chains, 22 top chains)
   reset_x: rtl: PASS
   reset_x: netlist: PASS
   flat_timing: PASS
   view_arcs: PASS
   targets: PASS
   handoff_pins: PASS
   handoff_scan: PASS
   handoff_clocking: PASS

The sign-off with the release bars then ran on the same build, the tile and
then the top, each with its own output folder::

   signoff run signoff/txbf_tile.toml --release -j 8 --out build/signoff-release/txbf_tile
   signoff run signoff/txbf_top.toml --release -j 8 --out build/signoff-release/txbf_top

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txbf_top: 31 passed; not applicable: frozen, rebuilt, faults

The release bars compare every recorded figure with ``runs/signoff.csv``,
and all of them matched. The clone's ``runs/signoff.csv`` and pictures came
out identical to the committed ones, and the GDS of both levels and every
hand-off file that was compared (clocking report, pin lists, scan listings,
the top's SDC and slow timing model) are identical, byte for byte, to those
of the build that run 012 signed off.

=======================================  ==============  ==============
run, 8 threads                           txbf_tile       txbf_top
=======================================  ==============  ==============
sign-off in ``make signoff``             9 min 15 s      9 min 35 s
sign-off with the release bars           6 min 23 s      6 min 55 s
=======================================  ==============  ==============

The whole ``make all signoff`` call took 22 min 50 s, of which synthesis,
layout, views, checks and hand-off took the 4 minutes that the two sign-offs
leave.

Both release runs note that the kit's extra rule decks were not run, since
each level has over 10,000 cells, and the top's DRC notes that density was
not checked. The tile and the SRAMs are black boxes in the top's DRC and LVS,
and the tile's own runs passed them. The remaining notes are those of the
earlier whole runs. The open points of the README stand: the top's timing
models leave out the crossing bounds, capture cycles are not timed, one tile
mutant survives that no port can show, and the tile would miss a 10% faster
clock on 39 endpoints.
