Low-power build of both levels
==============================

Release 1.3 builds release 1.1's function anew from synthesis at both
levels, at the same 7.27 ns, pins and footprint, into
``build/txbf_tile_lp`` and ``build/txbf_top_lp``, with one RTL patch
(``lowpower/low_power_13.patch``), a synthesis script that infers clock
gates (``tools/synth_lp.tcl``) and settings files beside the released ones
(specification, section Low-power build). The figures below are those of the
build of commit 3010b82 signed off with ``--record``; a fresh clone of that
commit rebuilt them (section Times).

Targets and result
------------------

From sign-off, the bench's ``workload`` run at the typical corner, each tile
at its own run, no power setting in either configuration:

=======================================  ============  ============  ===============
figure                                   release 1.1   target        release 1.3
=======================================  ============  ============  ===============
block power (``txbf_top-lp``)            74.75 mW      <= 67.27 mW   53.82 mW (-28.0%)
tile power (``txbf_tile-lp``)            16.31 mW      <= 14.67 mW   11.58 mW (-29.0%)
top's own part (block less four tiles)   9.50 mW       <= 8.59 mW    7.51 mW (-20.9%)
=======================================  ============  ============  ===============

The top's own part is the block's figure less its four tiles, each at its own
run's power, as the power table reads it from the top's report (46.31 mW in
the macro group for the tiles and 0.11 mW for the six SRAMs).

Power of release 1.1, and the order of the work
-----------------------------------------------

``make power-table-1.1`` reads release 1.1's sign-off reports (the tile's
and the top with the element mask's ``power/instances.tsv``) and gives the
power by group and by unit, with the clock tree's trunk, each clock gate
with its subtree, the clock leaves without a gate and the hold buffers by
path class as rows of their own. Its largest rows:

=====  ==========================================  =========  ==========  =========
level  unit                                        registers  total (mW)  share (%)
=====  ==========================================  =========  ==========  =========
tile   beam sums                                   716        4.9990      30.6
tile   clock leaves without a gate                 0          3.2118      19.7
tile   element-beam interpolation and apodization  336        1.9460      11.9
tile   bus stage                                   241        1.6771      10.3
tile   quantizers                                  84         1.1623      7.1
tile   clock trunk above the gates                 0          0.9961      6.1
top    tiles                                       0          65.2519     87.3
top    feeder                                      626        3.5303      37.2
top    clock leaves without a gate                 0          2.1982      23.1
top    clock trunk above the gates                 0          1.2855      13.5
top    access unit                                 90         0.4932      5.2
top    memory wrappers                             782        0.4511      4.8
=====  ==========================================  =========  ==========  =========

The top's shares are of its own part, the block less its four tiles.

Registers carry most of both levels' power, and most of that is in
registers that no clock gate shields, whose clock pins take their internal
power in every cycle whether or not their value moves. So the first means
is gating those registers from their existing enables (at both levels), the
second the clock network that feeds them, and the hold buffers, at 0.07% of
the block, come last. Sizing on paths with slack would work on the combinational
share, 19% of the tile in release 1.3.

The changes
-----------

``lowpower/low_power_13.patch`` changes ``rtl/`` alone, and names before
each file the line of the power table that calls for its hunks:

- the tile's bus word and aux (224 bits) and the feeder's (224) load in
  slots that are not idle;
- the element-beam's segment phase (48) loads while the delay stage is
  valid, and its sample (192) in every cycle of the tile's fire window,
  carrying 0 outside its own window (Design review, case P3);
- the beam sums' pair registers (120) load in valid interpolation cycles,
  and their sum registers (596) in valid apodization cycles;
- the quantizer's error (56) loads at the fire's first sample and in valid
  samples;
- the feeder's schedule pipeline (49) loads only for table items, and its
  slot details (64) shift while a strobe can enter or is in flight;
- the element mask and its copy (32) take the RTL's clock gate wrapper from
  their existing write enables, in place of a feedback multiplexer.

``tools/synth_lp.tcl`` is the released synthesis script with inferred
clock gates of the kit's ``sg13g2_slgcp_1``, 4 to 64 registers a gate, and
none behind a gate of the RTL. The tile's netlist has 155 inferred gates for
1,236 registers, 3,797 of its 3,915 registers behind a gate (2,609 in
release 1.1), and 23,892 cells (23,277 in release 1.1) at 58.2% of the
outline, against the floorplan check's 58% within 2 points (57.4% in
release 1.1). The top has 52 inferred gates for 409 registers.

Attempts, by the rank of the power table
----------------------------------------

Each idea was judged first at global route with the workload's activity
played through the stage's netlist (``make power-estimate LEVEL=...
STAGE=5_2_groute``), then at sign-off. The estimate reads the port dump of
the workload run (``make workload-vcd``) and prices the flops' clock pins as
sign-off does; on the tile it came within 1.3% of sign-off at the final
stage and 2.2% at global route, and 4% under it at the top.

1. Registers not behind a gate, gated from their existing enables, with
   inferred gates of up to 64 registers: the largest share of both levels
   (the tile's ungated clock leaves and its beam sums, the top's feeder). A
   first build nested inferred gates behind the RTL's gates. It gave the
   tile 11.43 mW at sign-off, but put the tile's mean insertion 0.23 ns
   above release 1.1's, and the code bus's clock to output 0.24 ns later at
   the slow corner, over the 0.1 ns of the port clocking check. Keeping
   inferred gates out from behind the RTL's gates (``-not_behind_gates``)
   brought the tile's insertion to within 37 ps of release 1.1's at global
   route, for about 0.1 mW. A gate size of 32 registers gave the
   same netlist as 64.
2. The top's clock tree. Its tree with release 1.1's skew bound of 0.15 ns
   put the port clocking 0.18 ns late on ``clk``, the code bus 0.15 ns late
   and the AHB-Lite outputs 0.25 ns early. A bound of 0.25 ns keeps all
   three within 42 ps; 0.3 and 0.4 ns failed the check again, at 0.4 ns with
   the code bus 0.12 ns and the AHB-Lite outputs 0.14 ns early. The
   released synthesis script (no inferred gates at the top) with a bound of
   0.25 or 0.3 ns failed the port clocking on three or four figures, so the
   top keeps the inferred gates and the 0.25 ns bound, inside the flat skew
   limit of 0.6 ns.
3. Clock gates at their registers' centroid (the clock network's rows, the
   second share of the low-power tile). Before the tree, each of the tile's
   236 gates was moved to the centroid of the registers on its gated clock,
   32 mm of moves in all, and legalized. At global route the tile came to
   12.275 mW against 11.970 mW as placed by the flow (+2.5%): the tree had
   fewer cells (956 against 1,024) but more of its largest buffers (29
   ``sg13g2_buf_16`` against 12, 91 ``sg13g2_buf_8`` against 64), since the
   ungated trunk must now reach every gate in the middle of its registers,
   and the clock's internal power rose by 0.38 mW while its switching fell
   by 0.06 mW. It was dropped: the placer's gates sit inside their
   registers' spread (``scripts/gate_centroid.py`` on the final layout: the
   inferred gates a median 51 um from their centroid, at a median radius of
   46 um), where the ungated trunk already runs.
4. Power-aware placement and repair, the router's ``set_power_test`` with
   the workload's port dump at every stage from global placement on, which
   sizes down where slack allows: 11.833 mW at global route against 11.970
   (-1.1%), with 28 ps less setup slack and 0.35% less cell area. It was not
   taken: the flow's stage loader, where the test would be set, is shared
   with releases 1.0 to 1.2, whose scripts stay as released, and the tool
   reports no slack spent per change, which the plan asks of sizing.
5. Hold buffers, in release 1.1: 379 in the tile (0.027 mW, 373 of them on the tile row's
   abutted paths) and 1,605 at the top (0.021 mW: 1,136 into the SRAMs'
   inputs, 360 on scan shift paths, 76 at outputs and 31 at inputs), 0.07%
   of the block's power in all. They rank last and were not worked.

Flow stages
-----------

Setup at slow and hold at fast from the flow's own reports, with release
1.1's tile (that of release 1.0) and top (release 1.0's, on which release
1.1's change was made) beside them:

=====================  ==========================  ==========================  ==========================  ==========================
stage                  tile, release 1.1           tile, release 1.3           top, release 1.0            top, release 1.3
=====================  ==========================  ==========================  ==========================  ==========================
synthesis              23,277 cells, 378,671 um2   23,892 cells, 386,137 um2
detailed placement     +0.184 / +0.087 ns          +0.144 / +0.086 ns          +0.810 / -0.298 ns          +0.330 / -0.298 ns
clock tree             +0.379 / +0.048 ns          +0.223 / +0.050 ns          +0.561 / +0.094 ns          +0.240 / +0.093 ns
global route           +0.400 / +0.057 ns          +0.389 / +0.060 ns          +0.773 / +0.100 ns          +0.477 / +0.100 ns
detailed route         +0.525 / +0.046 ns          +0.391 / +0.079 ns          +0.720 / +0.040 ns          +0.386 / +0.060 ns
final, after repair    +0.525 / +0.089 ns          +0.391 / +0.079 ns          +0.719 / +0.123 ns          +0.386 / +0.125 ns
cell area, final       477,572 um2                 484,151 um2                 262,473 um2                 262,830 um2
=====================  ==========================  ==========================  ==========================  ==========================

The top's hold figures before the tree are on ideal clocks. The low-power
tile's worst setup path at sign-off runs from ``bus_in_kind[0]`` into the
enable of an inferred gate of the bus stage (``clockgate$_18/GATE``,
+0.391 ns at slow). At the top, the worst path runs from the access unit's
address into a template enable (+0.715 ns on the tile views), as in the
150 MHz grade. Both levels routed with no violation.

Power of release 1.3
--------------------

``make power-table-1.3``, on the sign-off folders of the build above. By
group, against release 1.1:

=====  =============  ================  ================  ======
level  group          release 1.1 (mW)  release 1.3 (mW)  change
=====  =============  ================  ================  ======
tile   clock          4.628             4.081             -11.8%
tile   sequential     9.376             5.339             -43.1%
tile   combinational  2.309             2.157             -6.6%
tile   macro          0.000             0.000
tile   total          16.313            11.576            -29.0%
top    clock          3.736             3.441             -7.9%
top    sequential     5.318             3.639             -31.6%
top    combinational  0.332             0.324             -2.5%
top    macro          65.362            46.417            -29.0%
top    total          74.749            53.821            -28.0%
=====  =============  ================  ================  ======

The top's macro group holds its four tiles, each at its own run's power, and the six SRAMs.

By unit, the rows over 0.3 mW, against release 1.1's same rows:

=====  ==========================================  ================  ================  ===========
level  unit                                        release 1.1 (mW)  release 1.3 (mW)  change (mW)
=====  ==========================================  ================  ================  ===========
tile   beam sums                                   4.999             2.760             -2.239
tile   clock leaves without a gate                 3.212             0.493             -2.718
tile   element-beam interpolation and apodization  1.946             1.152             -0.794
tile   bus stage                                   1.677             0.591             -1.086
tile   quantizers                                  1.162             1.008             -0.155
tile   clock trunk above the gates                 0.996             1.366             +0.370
tile   element-beam template buffers               0.723             0.545             -0.178
tile   element-beam delay counters                 0.512             0.824             +0.312
tile   clock gates and their subtrees              0.420             2.221             +1.801
top    feeder                                      3.530             2.053             -1.478
top    clock leaves without a gate                 2.198             1.413             -0.785
top    clock trunk above the gates                 1.286             1.515             +0.230
top    access unit                                 0.493             0.493             +0.000
top    memory wrappers                             0.451             0.448             -0.003
top    sequencer                                   0.428             0.425             -0.003
top    code output register                        0.324             0.320             -0.005
top    clock gates and their subtrees              0.252             0.513             +0.261
=====  ==========================================  ================  ================  ===========

The power moves from the registers and the clock leaves without a gate into
the gates and their subtrees, which switch only while their gate is open.
The tile's clock trunk above the gates grew by 0.37 mW; it now feeds
236 gates against 129. The element-beam delay counters grew by 0.31 mW; the counters'
rise was not analysed further.

The tile's 716 beam-sum registers now take 2.10 mW behind 90 gates, and
its 118 ungated registers 0.66 mW (the code chain, 28 of the quantizers',
17 of the bus stage's, 16 of the delay counters', 16 of the segment
registers' and the five fire-window valids). The clock gates with their subtrees are now the
tile's second row (2.22 mW, 1,160 cells), and the trunk above the gates the
third (1.37 mW, 69 cells). At the top, the feeder falls from 3.53 to
2.05 mW, and its 228 registers still without a gate take 1.31 mW of it. The top keeps 1,300 hold buffers,
1,137 of them into the SRAMs' inputs, for 0.02 mW.

Held registers, proofs and faults
---------------------------------

``make lowpower-equiv`` proves the placed tile against its own RTL and the
placed top against its own RTL with release 1.1's register file and top
module, so that the gated element mask and copy are proven against release
1.1's feedback multiplexers; both passed with every compare point proven.
``make lowpower-equiv-bad`` proves the low-power tile against release 1.1's
tile RTL and fails on 1,236 compare points, the held registers' bits and no
other. The registers gated from their existing enables are therefore
proven equal to release 1.1's.

The held registers, the cycles in which they now hold and why nothing reads
them there, are listed in the specification (section Low-power build, Gated
and held registers). The low-power checks compare each of them with release
1.1's register in every cycle that reads it, and the element-beam's sample
with its idle value in every fire cycle outside the element-beam's own
window. Twelve planted faults (``lowpower/faults``), at least one for every
held register, each fail a run of the bench on a message of the checks
(``make lowpower-faults``; the clean runs pass), and a change that plants
nothing fails the fault step (``make lowpower-faults-bad``):

=============================  =============  ================================================
fault                          run            check that fails
=============================  =============  ================================================
``sample_value_own_window``    back_to_back   ``sample_value_read``, ``sample_value_idle`` (P3)
``segment_phase_early``        workload       ``segment_phase_read``
``tile_bus_stream_stop``       back_to_back   ``bus_word_read``
``tile_bus_start_slot``        workload       ``bus_word_read``
``pair_sum_late``              back_to_back   ``load_order``
``sum_late``                   workload       ``load_order``
``quantizer_error_no_clear``   back_to_back   ``error_read``
``quantizer_error_late``       workload       ``error_read``
``feeder_bus_config``          workload       ``bus_word_read`` (feeder)
``meta_strobes_only``          sequencer      ``meta_read``
``schedule_round_stage``       workload       ``schedule_round_read``
``schedule_entry_late``        workload       ``schedule_entry_read``
=============================  =============  ================================================

Eleven of them are also planted faults of the two sign-off configurations,
seven in the tile's and four in the top's, each caught by the bench with the
checks bound in. The checks first asserted that the sums load exactly one
cycle after the pair, and the bench's core reset during a fire
(``reset_core``, ``element_mask``) failed that in the first sign-off of the
tile, since the reset clears the whole valid pipeline at once; the check now
allows a pair load that neither load follows, which only a reset makes
(Design review, section Low-power build review). The top's first sign-off failed one
fault: the element mask's released fault ``element_mask_fabric_reset`` names
the feedback multiplexer of release 1.1's mask register, and its hunk does
not apply to the gated register. A copy made for the gated register
(``lowpower/faults/element_mask_fabric_reset.patch``) plants the same
fault, and the ``element_mask`` run catches it (``signoff run --only
faults``: 9 of 9).

The fault ``sample_value_own_window`` has the sample load only in the
element-beam's own window, so that it keeps the cut fire's last value in the
fire cycles outside it (Design review, case P3); the ``back_to_back`` run
fails on both of the sample's checks, and on its codes. ``tile_bus_start_slot``
is the top's surviving mutant 30 (below) planted as a fault: no decode reads
a start slot's word, so the bench alone passes it, and the checks, which
compare every slot that is not idle, fail it.

Project's checks
----------------

On the low-power build's final netlists and sign-off parasitics (``make
lowpower-signoff-checks``), against release 1.1 where it has the figure:

=========================================  ==================  ==================
figure                                     release 1.1         release 1.3
=========================================  ==================  ==================
insertion, slow, every core register       1.568 to 1.993 ns   1.674 to 2.069 ns
insertion, fast, every core register       0.668 to 0.863 ns   0.702 to 0.881 ns
insertion inside a tile, slow              under 1.21 ns       1.061 to 1.228 ns
core skew, flat, slow / fast               0.426 / 0.195 ns    0.395 / 0.179 ns
flat timing against the tile views         within 9 ps (1.0)   within 23 ps
view arcs over 60 ps, three corners        0 of 187,084        0 of 187,052
static drop, tile + top, VDD               0.147%              0.119%
=========================================  ==================  ==================

Scan shift passed through all 4 tile chains (978 and three of 979 flops) and
22 top chains (536, 534, 535, 534 and 537 core flops and 91 fabric flops,
and the sixteen tile chains through the tiles), the four-state reset
simulation of the low-power RTL, with the checks bound in, and of its
netlists showed no unknown control or scan output, the tile row is abutted,
and both power goals, the 7.27 ns in both design descriptions and both
constraint files and the absence of power settings in both configurations
and both reports were read (``make lowpower-check-settings``).

Clocking at the ports
---------------------

``make lowpower-check-clocking`` times release 1.3's final netlists on
its sign-off parasitics (``build/handoff-1.3/txbf_top_clocking.rpt``) and
compares them with release 1.1's hand-off report and with release 1.1 timed
again with the AHB-Lite outputs, which the earlier reports leave out. All
figures are nominal, from the fresh clone of section Times:

======  =====================================  ================  ================  ======
corner  figure                                 release 1.1 (ns)  release 1.3 (ns)  change
======  =====================================  ================  ================  ======
slow    mean insertion at clk, every register  1.602             1.615             +13 ps
slow    AHB-Lite outputs, earliest             1.627             1.585             -42 ps
slow    AHB-Lite outputs, latest               2.558             2.516             -42 ps
slow    code bus, earliest                     2.462             2.453             -9 ps
slow    code bus, latest                       2.810             2.791             -19 ps
typ     mean insertion at clk, every register  1.030             1.037             +7 ps
typ     AHB-Lite outputs, earliest             0.986             0.945             -41 ps
typ     AHB-Lite outputs, latest               1.532             1.499             -33 ps
typ     code bus, earliest                     1.538             1.538             +0 ps
typ     code bus, latest                       1.746             1.743             -3 ps
fast    mean insertion at clk, every register  0.712             0.713             +1 ps
fast    AHB-Lite outputs, earliest             0.647             0.611             -36 ps
fast    AHB-Lite outputs, latest               0.952             0.920             -32 ps
fast    code bus, earliest                     1.020             1.017             -3 ps
fast    code bus, latest                       1.160             1.160             +0 ps
======  =====================================  ================  ================  ======

Every figure is within 42 ps of release 1.1's (limit 0.1 ns); the AHB-Lite
outputs come 32 to 42 ps earlier. Each of the check's bad inputs, release
1.1's report with 150 ps added to the insertion, to the latest code output
or taken from the earliest AHB-Lite output, fails it.

Mutants
-------

The top's mutants are drawn anew from its netlist, with the tiles' RTL
flattened in, and two of the 30 survive the locked bench (28 of 30, 93%,
against a bar of 85%; control 20 of 20):

- mutant 20 holds bit 1 of ``u_tile0.u_bus.position`` at 0 in the table
  decode; tile 0's position is 0, so nothing changes;
- mutant 30 inverts bit 2 of the slot kind in tile 0's bus load enable, so
  that the bus word and aux hold in start slots (kind 4) and load in idle
  ones. No decode reads a start slot's word, so no port shows it. The
  low-power checks compare every slot that is not idle and fail it, as the
  planted fault ``tile_bus_start_slot`` shows, but the mutants' bench runs
  on the flattened top, into whose modules the checks do not bind.

The bench is locked, so neither gets a new test. The tile keeps release
1.0's one survivor (29 of 30), the table-index compare of element-beam 15.

Sign-off
--------

::

   signoff run signoff/txbf_tile_lp.toml -j 8 --record --out build/signoff/txbf_tile_lp
   PASS  power        3 of 3 items passed   (11.58 mW on the run test=workload, mode func, corner typ_1p20V_25C)
   PASS  goals        2 of 2 items passed   (die area, power_mw 11.577 of 14.67)
   PASS  faults       7 of 7 items passed
   figures: ... power_mw=11.577 period_ns=7.27 setup_slack_ns=0.39056 hold_slack_ns=0.078713 ...
   SIGNOFF PASS txbf_tile-lp: 29 passed; not applicable: frozen, macros, rebuilt, levels, record

   signoff run signoff/txbf_top_lp.toml -j 8 --record --out build/signoff/txbf_top_lp
   PASS  levels       1 of 1 items passed   (txbf_tile: build/signoff/txbf_tile_lp/report.json says PASS)
   PASS  goals        3 of 3 items passed   (codes per cycle 16, die area, power_mw 53.821 of 67.27)
   ERROR faults       8 of 9 items passed   (element_mask_fabric_reset: the fault's build failed)
   figures: ... power_mw=53.821 period_ns=7.27 setup_slack_ns=0.71527 hold_slack_ns=0.12497 ...
   SIGNOFF FAIL txbf_top-lp: 30 passed; failed: faults

   signoff run signoff/txbf_top_lp.toml --only faults -j 8
   PASS  faults       9 of 9 items passed

The top's whole run then passed in the fresh clone, with the release bars (section Times).

Times
-----

A fresh clone of commit 5ec476f, whose build inputs equal 3010b82's, with
``build/`` pointed at an empty cache folder, built and signed off everything
with the release bars in one call::

   make THREADS=8 all signoff SIGNOFF_FLAGS=--release

   SIGNOFF PASS txbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS txbf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS txbf_top-element_mask: 33 passed; not applicable: rebuilt
   SIGNOFF PASS txbf_tile-150: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS txbf_top-150: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS txbf_tile-lp: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS txbf_top-lp: 32 passed; not applicable: frozen, rebuilt
   lowpower-check-pins: PASS  both levels' pin lists, pins and outlines equal release 1.0's
   compare_clocking: PASS  mean insertion and clock to output within 100 ps of the base at every corner
   lowpower_settings: PASS  2 power goals without power settings, and 7.27 ns in 8 places
   equiv: PASS (txbf_tile_lp)
   equiv: PASS (txbf_top_lp)
   lowpower-faults: PASS  12 faults, each failing its run on the low-power checker

The record check of every configuration passed (the low-power levels' 17
and 19 figures equal those recorded above), so the fresh clone rebuilt the
low-power build's figures exactly. The whole call took 161 min 35 s at 8
threads; the low-power tile's sign-off took 23 min 52 s and the top's
24 min 21 s. CI (``.ci/run``) passed in a clean clone of 32b19bf with an
empty home folder at 4 threads in 32 min 14 s, while the fresh-clone build
ran beside it; a run on a quiet machine was not made, so whether CI stays
near 20 minutes alone is not known.

