Element mask as a functional ECO on release 1.0's top
=====================================================

Release 1.1 adds ``ELEMENT_MASK`` to ``txbf_top`` as a change on the routed,
signed-off top of release 1.0 (commit 39b47a3). ``make eco`` applies
``eco/element_mask.patch`` to a copy of the sources, resynthesizes it and runs
the stages of the specification, section Element mask ECO, on
``build/txbf_top/final/txbf_top.odb``. Four builds of the change were made on
the way. Each was judged by the change's own sign-off configuration and by
the project's checks. The figures below are those of the fourth, on commit
5dc5a92, which the fresh-clone run at the end repeated.

Cells and nets
--------------

=====================================  ==========  =====================================
figure                                 value       from
=====================================  ==========  =====================================
cells added                            360         sign-off ``frozen``, ``cells_added``
cells removed                          34          sign-off ``frozen``, ``cells_removed``
cells resized                          0           sign-off ``frozen``
cells moved                            0           sign-off ``frozen``, ``cells_moved``
nets rerouted                          799         sign-off ``frozen``, ``nets_rerouted``
fillers removed, fillers added         572, 345    change record of the fill stage
cell area                              +4,458 um2  262,473 to 266,931 um2 (+1.7%)
=====================================  ==========  =====================================

The 360 added cells are the 32 flops, 209 gates of the patched cones, 38 tie
cells (one for each reset pin of the new flops and each constant input, as
synthesis writes them), 22 buffers on 17 nets whose fanout the new cones took
over 8, and 59 hold buffers. The netlist update reported 464 nets with other
pins; it proved 226 nets of the old and new netlists equal, brought in 142
gates of the new netlist and mended 6 signals with a few gates each. The 34
removed cells are 18 gates of the read-back multiplexer that feed
``u_access.response_data`` and the 16 inverters ahead of the code register
bits that reset to 1. The frozen check counts neither the new gates (they
are no start cells) nor fillers, so its except list holds the 32 flops, as
new sinks of the core tree, and the 34 removed gates. A first table that also
named the removed fillers and the new cells failed with "660 frozen.except
names that match no change".

Legalization took the new cells 9.6 um on average from the places that the
update gave them, and one flop 97.9 um (``DPL-9537``: no nearer place free).
The 32 flops went into the core chains after their nearest core flops, which
made chains 2 to 4 longer by 4, 16 and 12 flops (532, 544 and 541); the
fabric chain keeps its 91.

Timing
------

Sign-off, mode ``func`` unless named, release 1.0 against the change:

===============================  ===========  ===========
figure                           release 1.0  release 1.1
===============================  ===========  ===========
setup, slow                      +1.272 ns    +0.844 ns
setup, typical                   +3.023 ns    +3.034 ns
setup, fast                      +3.289 ns    +3.296 ns
hold, slow                       +0.360 ns    +0.360 ns
hold, typical                    +0.225 ns    +0.226 ns
hold, fast                       +0.123 ns    +0.125 ns
setup, ``shift``, slow           +27.319 ns   +27.344 ns
hold, ``shift``, fast            +0.123 ns    +0.125 ns
power, workload, typical         74.51 mW     74.75 mW
static IR drop                   0.087%       0.087%
===============================  ===========  ===========

The new worst setup path at the slow corner runs from
``u_sequencer.state_q[2]`` through the feeder's existing decode of the
configuration item, which the update reused with its repair buffers, to the
copy flops (15 stages, 5.32 ns of cell and wire delay, +0.844 ns). The flow's
repair stage saw setup +0.367 ns and hold +0.109 ns at the fast corner before
its repair, and +0.849 ns and +0.126 ns after it; the router padded 94
endpoints that met hold narrowly with 59 buffers, as it does in release 1.0.

Clock and code bus, from the project's flat check and the hand-off's
clocking reports on the sign-off's parasitics:

=========================================  ==================  ==================
figure                                     release 1.0         release 1.1
=========================================  ==================  ==================
insertion, slow, every core register       1.563 to 1.993 ns   1.568 to 1.993 ns
insertion, fast, every core register       0.666 to 0.860 ns   0.668 to 0.863 ns
core skew, flat, slow / fast               0.430 / 0.194 ns    0.426 / 0.195 ns
code clock to output, slow                 2.457 to 2.806 ns   2.462 to 2.810 ns
code clock to output, typical              1.535 to 1.744 ns   1.538 to 1.746 ns
code clock to output, fast                 1.018 to 1.159 ns   1.020 to 1.160 ns
=========================================  ==================  ==================

The code register's clock arrives 4.6 to 5.7 ps later at the slow corner,
from the new loads on the tree's upper branches. Single code outputs moved by
up to 21 ps (17 ps earlier to 21 ps later at the slow corner, flow's
extraction), because the router rerouted wires near the change: 1,072 nets
changed their capacitance by more than 0.5 fF. The bus's earliest and latest
outputs stay within 5 ps.

What failed on the way
----------------------

* The router's netlist update, given the plain resynthesized netlist, would
  have swapped all 2,735 scan flops back to plain ones and removed 771 cells,
  most of them hold buffers of the chains. ``flow/eco_target.py`` writes a
  target netlist with the released scan cells and chains, and the update then
  touched only the changed cones.
* The update gave one start gate (an ``o21ai`` of the read-back) another
  kind of cell in place, which overlapped its neighbours: 67 Metal1 faults in
  detailed routing at (716, 335). Such a gate is now a new cell under a new
  name, placed like the others.
* Build 2 passed sign-off, but the scan shift simulation saw no pattern
  through the fabric chain. The update had moved the test enable of the 17
  clock gates that synthesis adds on fabric registers from ``scan_en`` to new
  tie cells, as the resynthesized netlist has them (Design review, case E2).
  The target netlist now puts them on ``scan_en``.
* Build 3 passed sign-off, but the flat check measured 0.708 ns of skew at
  the slow corner against 0.6 ns. Three mask register flops had joined the
  leaf that alone clocks the gate of ``LEVEL`` 4, whose 14 flops then arrived
  at 2.104 ns instead of 1.919 ns, and one flop joined a leaf at 1.395 ns. The
  clock stage now reads the released slow extraction and takes only leaves
  that drive flops alone and no code register bit, by distance and arrival.
* Build 4's first hand-off put the code bus's earliest output 12 to 16 ps
  late: hold repair had padded five code outputs with a buffer each (up to
  100 ps). The repair now keeps the code bus's nets.

Sign-off
--------

::

   SIGNOFF PASS txbf_top-element_mask: 32 passed; not applicable: rebuilt, record
   PASS  frozen       7 of 7 items passed
   PASS  goals        5 of 5 items passed   (cells_moved 0 of 0, cells_added 360 of 450, cells_removed 34 of 40)
   PASS  faults       5 of 5 items passed
   PASS  coverage     3 of 3 items passed   (lines 99.28%, 554 of 558)
   PASS  mutants      2 of 2 items passed   (30 of 30, 20 of 20)
   PASS  equiv        6 of 6 items passed   (against the resynthesized patched RTL)

The five faults are planted in the patched copy and each fails the bench's
``element_mask`` run: a copy taken in setup cycle 0 (samples 109 to 113 of
the E1 fires wrong), a masked field at code 0, ``0x3044`` left out of the
slave's decode, the mask cleared by the fabric reset, and the mask left out
of the read-back. A sixth, the copy not cleared by a core reset, passes the
bench: setup takes a new copy before any fire can use it, so no port shows
it.

The project's checks on the changed top: scan shift through all 22 top
chains and 4 tile chains; no control or scan output unknown after reset in
the patched RTL and the changed netlist; flat timing as above; the tile row
and the drop of both levels (0.147%); the pin list equal to release 1.0's;
and the code bus as above.

.. image:: ../doc/images/txbf_top_element_mask.png
   :width: 600

The picture frames the 300 um square that holds most of the new cells (red),
south of the register block and west of the tile row; the rest lie along the
repaired nets.

Times
-----

A fresh clone of commit 5dc5a92, with ``build/`` pointed at an empty cache
folder, built and signed off everything in one call::

   make THREADS=8 all signoff

   SIGNOFF PASS txbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS txbf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS txbf_top-element_mask: 33 passed; not applicable: rebuilt
   eco-check-pins: PASS  the pin lists of both releases are equal
   compare_clocking: PASS  clock to output within 5 ps of the base at every corner

Its GDS, DEF and hand-off reports equal those of the build above, byte for
byte, and the record check matched every figure of ``runs/signoff.csv``. The
release bars then passed on the changed top::

   signoff run signoff/txbf_top_element_mask.toml --release -j 8 --out build/signoff-release/txbf_top_element_mask
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txbf_top-element_mask: 33 passed; not applicable: rebuilt

==========================================  ==============
step, 8 threads                             time
==========================================  ==============
patched copy and its design description     0.5 s
synthesis of the patched RTL                2.3 s
target netlist                              1.8 s
netlist update                              1.5 s
legalization                                1.3 s
scan insertion                              1.4 s
clock hook-up                               1.7 s
incremental routing                         2.5 s
repair, rerouting and extraction            10.4 s
fill, final views and extraction            10.1 s
GDS merge                                   5.3 s
frozen table check, picture                 7.7 s
sign-off of the tile, in ``make signoff``   8 min 42 s
sign-off of the top, in ``make signoff``    8 min 37 s
sign-off of the changed top                 10 min 55 s
release bars on the changed top             8 min 53 s
``make all signoff``, whole                 32 min 41 s
==========================================  ==============

The stage times come from a rebuild of the change alone on the same
machine. The change's sign-off is the longest of the three, since its five
faults each rerun the bench.
