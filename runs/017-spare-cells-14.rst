Spare cells in the base layers
==============================

Release 1.4 places spare cells in the base layers of release 1.3's tile and
top, into ``build/txbf_tile_spare`` and ``build/txbf_top_spare``, from
release 1.3's patched sources, synthesis and constraints (specification,
section Spare cells). The figures below are those of the build of commit
bc7eacf, signed off with ``--record``, but for the top's output window
(section Port clocking), which commit f66ca15 added; the fresh-clone build
of that commit (section Times) gave the same figures.

Grids and cost
--------------

=====================================  ===============  ===============
figure                                 tile             top
=====================================  ===============  ===============
clusters                               20 (4 x 5)       29 (7 regions)
spare cells                            440              638
spare area                             6,496 um2        9,419 um2
share of release 1.3's placed cells    1.40%            4.0%
tie nets, most loads                   120, 7           174, 7
farthest cell from a cluster's centre  198.6 um         191.2 um
spares' clock power, estimate          0.06 mW          0.33 mW (block)
spares' clock power, measured          0.077 mW         0.47 mW (block)
=====================================  ===============  ===============

The estimate counts each spare clock gate's clock pin, 2.0 uW of internal
power and 1.0 uW to charge its input, and leaves out the wire. The measured
figure is the sign-off power less release 1.3's: it holds the gates, their
wires on the leaf nets and whatever the tree and repair did otherwise.

Attempts
--------

Each attempt was judged at global route with the workload's power estimate
(``make power-estimate``), then built to the end and checked.

#. Spares left movable after their step, gates as tree sinks. The tile's
   clock tree stage placed every movable cell again, and the spare check
   found 245 of the 440 tile spares out of their regions, up to 188 um from
   their grid points. Locked from the step on.
#. Spares locked, gates as tree sinks. The tile signed off on every check but
   its power goal: 11.926 mW against 11.75. At global route its estimate was
   12.340 mW against release 1.3's 11.970, with 4.924 mW of clock against
   4.547: the spare gates took 0.041 mW, and the tree, reaching out to all
   20 grid points, took 22 instead of 12 of its largest buffers
   (``sg13g2_buf_16``, 0.998 against 0.475 mW).
#. Spares locked, gates taken off the clock while the tree is built and hung
   on the nearest leaf net with room after it. The tile's estimate fell to
   12.047 mW (clock 4.632 mW) and its sign-off to 11.654 mW.

For the top, three builds were timed at the ports against release 1.1, all
at the slow corner on the flow's extraction, which gives release 1.3's
sign-off figures exactly when run on release 1.3's top:

=============================================  ==============  ==============  ==============  ==============  ==============
build                                          mean insertion  code bus,       code bus,       AHB-Lite,       AHB-Lite,
                                               at clk          earliest        latest          earliest        latest
=============================================  ==============  ==============  ==============  ==============  ==============
release 1.1                                    1.602           2.462           2.810           1.627           2.558
release 1.3                                    1.615           2.453           2.791           1.585           2.516
synthesized on release 1.4's tile view         1.567           2.541           2.844           1.585           2.724
synthesized on release 1.3's tile view         1.560           2.465           2.869           1.517           2.280
also placed on release 1.3's view              1.767           2.634           2.909           1.578           2.338
=============================================  ==============  ==============  ==============  ==============  ==============

Synthesized against release 1.4's tile view, the top's netlist differed from
release 1.3's, and the placer took eight cells of the bridge and the feeder,
registers among them, under the first tile, towards the bus pins; the fabric
clock's tree followed them (0.648 ns against 0.456 ns at the registers) and a
feeder cell east of the tile row fails the targets check. Synthesized
against release 1.3's view, the netlist is release 1.3's and the bridge stays
in the feeder column, but the bridge's outputs spread otherwise: each output
register drives one long wire to its port buffer under the tiles, and the
outputs moved by -0.68 to +0.45 ns one by one. Placed also against release
1.3's view, the global placement equals release 1.3's, yet after the spare
step the top's tree came out 0.11 ns later and the tiles' registers 0.16 ns
later. The second build is kept: its insertion and code bus stay within
0.1 ns, and its bridge outputs miss (below).

Power by group and unit
-----------------------

``make power-table-1.3 power-table-1.4`` read both releases' sign-off
reports (typical corner, workload):

=====  ==============================  ===========  ===========  ==========
level  group or unit                   1.3 (mW)     1.4 (mW)     change
=====  ==============================  ===========  ===========  ==========
tile   clock                           4.0807       4.1277       +0.0470
tile   sequential                      5.3388       5.3375       -0.0013
tile   combinational                   2.1569       2.1885       +0.0316
tile   total                           11.5765      11.6536      +0.0771
tile   spare cells (unit)                           0.0408
top    clock                           3.4411       3.5220       +0.0809
top    sequential                      3.6389       3.6431       +0.0042
top    combinational                   0.3240       0.4016       +0.0776
top    tiles, four at their own run    46.3060      46.6145      +0.3085
top    total                           53.8209      54.2919      +0.4710
top    clock trunk above the gates     1.5152       1.4882       -0.0270
top    clock leaves without a gate     1.4129       1.5210       +0.1081
top    hold buffers                    0.0205       0.0261       +0.0056
top    spare cells (unit)                           0.0595
=====  ==============================  ===========  ===========  ==========

Sign-off books a spare clock gate, whose output never switches, in the
combinational group, so the spare gates' 0.041 and 0.059 mW show there and
in the unit spare cells.

Sign-off and checks
-------------------

Both levels give SIGNOFF PASS, the tile with 30 checks and the top with 31
(``--record``, which wrote their rows of ``runs/signoff.csv``), and again
with the release bars (``--release``: tile 30 checks in 15 min 53 s, top 32
in 19 min 7 s at 14 threads)::

    SIGNOFF PASS txbf_tile-spare: 30 passed; not applicable: frozen, macros, rebuilt, levels
    PASS  power        4 of 4 items passed, 376 s
            note: each txbf_tile counts with the 11.65 mW of its own run
    PASS  mutants      2 of 2 items passed, 622 s
            note: survivor 20 (all): ...txbf_tile_bus.sv:78: u_tile0.u_bus.position[1] stuck at 0 ...
            note: survivor 30 (all): ...txbf_tile_bus.sv:55: u_tile0.u_bus.bus_in_kind[2] inverted ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS txbf_top-spare: 31 passed; not applicable: frozen, rebuilt, record

===========================================  ====================  ====================
figure                                       release 1.3           release 1.4
===========================================  ====================  ====================
tile power, its own run (bound 11.75 mW)     11.577 mW             11.654 mW (+0.7%)
block power (bound 54.62 mW)                 53.821 mW             54.292 mW (+0.9%)
top's own part                               7.51 mW               7.68 mW
tile clock power                             4.081 mW              4.128 mW
top clock power                              3.441 mW              3.522 mW
spare cells in the power tables, tile / top                        0.041 / 0.059 mW
tile setup at slow / hold at fast            +0.391 / +0.079 ns    +0.433 / +0.053 ns
top setup at slow / hold at fast (views)     +0.715 / +0.125 ns    +1.102 / +0.126 ns
top setup / hold, flat                                             +0.531 / +0.274 ns (slow)
tile clock latency / skew, slow              1.108 / 0.147 ns      1.195 / 0.184 ns
top clock latency / skew, slow               1.923 / 0.375 ns      1.844 / 0.401 ns
flat insertion / core skew, slow             1.674 to 2.069 /      1.585 to 2.015 /
                                             0.395 ns              0.429 ns
tile utilization at the outline              58.2%                 59.1% (spares 0.87%)
tile / top cell area                         484,151 / 262,830     489,821 / 275,535 um2
global route overflow, tile / top            1 / 10 edges          1 / 7 edges
hold buffers, tile / top                     300 / 1,300           167 / 1,518
static drop, VDD, tile + top                 0.119%                0.118%
===========================================  ====================  ====================

The spares' clock costs the tile 0.077 mW and the block 0.47 mW, against the
estimate's 0.06 and 0.33 mW: the gates' own share, which the power tables
give as the unit spare cells, is 0.041 and 0.059 mW (0.20 mW for the block),
and the rest is the leaf wires to the gates and the differences of the trees.
Both stay under the 1.5% bound.

The spare check passes on both final layouts (``make spare-check``): every
planned spare placed, 680 and 986 tied low, 40 and 58 tied high, no output
loaded, none in a chain, none changed since the spare step, each within its
region (at least 10.18 um inside), at most 7 loads a tie net, and every
standard cell within 200 um of a cluster's centre, the farthest 198.6 um in
the tile and 191.2 um at the top. It fails on a spare output put on a net of
the function, a cluster taken out and a tie net of 9 loads
(``make spare-check-bad``).

The project's checks pass on release 1.4's top (``make spare-checks``):
scan shift through every chain with the 40 and 218 spare registers listed
apart, reset X on the RTL and the netlists, flat timing, the tile views' arcs,
the targets with the static drop, the floorplan checks (``3915 of 3915 scan
flops on a chain``, ``40 spare registers, 0 of them on a chain``), the pin
lists and LEF against release 1.0's, the power goals and period, and the
equivalence of both placed netlists with release 1.3's references
(``make spare-equiv``: 520 and 2,684 points, the spares as stores of the
netlist alone). Releases 1.0 to 1.3 rebuild byte for byte with the spare
step and the clock tree stage's change in place (``make
check-release-digests``, on the GDS and DEF of all seven configurations).

Port clocking
-------------

On the build of commit bc7eacf, ``make spare-check-clocking`` failed on the
fabric bridge's outputs::

    compare_clocking: slow clk mean insertion: 1.602 ns in the base, 1.560 ns changed, -42 ps, ok
    compare_clocking: slow code* earliest: 2.462 ns in the base, 2.465 ns changed, +3 ps, ok
    compare_clocking: slow code* latest: 2.810 ns in the base, 2.869 ns changed, +59 ps, ok
    compare_clocking: slow ahb_hreadyout ahb_hresp ahb_hrdata* earliest: 1.627 ns in the base, 1.517 ns changed, -110 ps, differs by more than the limit
    compare_clocking: slow ahb_hreadyout ahb_hresp ahb_hrdata* latest: 2.558 ns in the base, 2.280 ns changed, -278 ps, differs by more than the limit
    compare_clocking: typ ahb_hreadyout ahb_hresp ahb_hrdata* latest: 1.532 ns in the base, 1.365 ns changed, -167 ps, differs by more than the limit
    compare_clocking: fast ahb_hreadyout ahb_hresp ahb_hrdata* latest: 0.952 ns in the base, 0.844 ns changed, -108 ps, differs by more than the limit
    compare_clocking: FAIL  4 figures differ by more than 100 ps

Each of the bridge's 32 read data registers in the feeder column drives one
wire of 400 to 1,300 um to its port buffer under the tiles, so its clock to
output follows its place and that wire's buffering. The window of these 34
outputs is set by their extremes, which moved by up to 0.68 ns output by
output in the three builds above, while release 1.3's happened to stay within
42 ps. A registered path of fixed length to the pins would need an RTL and
floorplan change, which release 1.4 does not allow.

The fourth build (commit 48feec7) holds the window in the layout instead. A
stage between detailed routing and the change stage (``5_3_window``,
``flow/port_window.tcl``, only where a level's settings give
``port_window``) times the 34 outputs as the hand-off's clocking report does
(functional mode, nominal delays, no port drivers, the clock edge at its
pin), on the flow's extraction at the slow and fast corners, against release
1.1's bounds. Each port whose earliest arrival lies more than 40 ps below
release 1.1's earliest bound, and the latest port where the group's latest
edge lies more than 40 ps below release 1.1's, gets the chain of up to four
cells (``sg13g2_buf_1`` and the three delay cells) whose delays, measured on
that port one by one and taken back, bring it nearest that bound at both
corners without taking its latest arrival past the latest bound plus 40 ps.
The chains go beside the port's driver and are marked against repair; the
changed nets are routed again and the top extracted anew::

    port_window: as routed, slow corner: earliest 1.517 ns (window 1.627, -110 ps), latest 2.280 ns (window 2.558, -278 ps)
    port_window: as routed, fast corner: earliest 0.592 ns (window 0.647, -55 ps), latest 0.844 ns (window 0.952, -108 ps)
    port_window: ahb_hrdata[2], min arrival to rise by slow 110 ps (at least 70, latest at most +988); fast 55 ps (at least 15, latest at most +368): sg13g2_buf_1
    port_window: ahb_hrdata[25], max arrival to rise by slow 278 ps (at least 238, latest at most +318); fast 108 ps (at least 68, latest at most +148): sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_1
    port_window: after routing, slow corner: earliest 1.599 ns (window 1.627, -28 ps), latest 2.565 ns (window 2.558, +7 ps)
    port_window: after routing, fast corner: earliest 0.618 ns (window 0.647, -29 ps), latest 0.962 ns (window 0.952, +10 ps)

The stage's report times the functional mode without port drivers and
derates, so its slack figures are not those of the other stages. Every
stage before it gives the figures of the third build (global route +0.482 /
+0.100 ns, 7 edges of overflow), and the change stage then repaired hold at
the fast corner as before. Sign-off with ``--record`` passed (31 checks;
cell area 275,564 um2, 29 more than the third build, and every other
recorded figure unchanged: 54.292 mW, setup +1.102 ns, hold +0.126 ns). On
sign-off's parasitics the hand-off's clocking report of that build gives,
against release 1.1 (integration notes, section Release 1.4):

======  ==============================  ==============  ==============  ==============
corner  figure                          release 1.1     release 1.4     change
======  ==============================  ==============  ==============  ==============
slow    mean insertion at clk           1.602           1.560           -42 ps
slow    code bus, earliest / latest     2.462 / 2.810   2.465 / 2.869   +3 / +59 ps
slow    AHB-Lite, earliest / latest     1.627 / 2.558   1.599 / 2.565   -28 / +7 ps
typ     mean insertion at clk           1.030           1.010           -20 ps
typ     code bus, earliest / latest     1.538 / 1.746   1.567 / 1.792   +29 / +46 ps
typ     AHB-Lite, earliest / latest     0.986 / 1.532   0.956 / 1.542   -30 / +10 ps
fast    mean insertion at clk           0.712           0.706           -6 ps
fast    code bus, earliest / latest     1.020 / 1.160   1.063 / 1.197   +43 / +37 ps
fast    AHB-Lite, earliest / latest     0.647 / 0.952   0.618 / 0.962   -29 / +10 ps
======  ==============================  ==============  ==============  ==============

The typical corner, which the layout steps do not time, lands within 30 ps
as well. The AHB-Lite outputs have 20 ns of fabric period and an output
budget of 10 ns, so the 0.29 ns added on ``ahb_hrdata[25]`` costs no slack
that binds. The fresh-clone build (section Times) ran ``make spare-check-clocking`` as
the last step of ``make signoff``, and it passed on the same figures.

Also from the review of release 1.3
-----------------------------------

Mutant 20 of the low-power top (bit 1 of tile 0's position held at 0) was
taken to the equivalence checker: the sign-off's flattened mutated top with
only mutant 20 on, against the same top with none on, with both clocks, scan
held off and the scan outputs taken off. The run ended undecided after
2,396 s of search: it found no relation between the two designs' registers
and left 16,532 registers unknown. A second run, on the build of commit
f66ca15, compared the two copies from the reset (``rst_n`` and
``ahb_hresetn`` low for two ticks of ``clk`` and ``ahb_hclk``, ``scan_en``
and ``test_mode`` held at 0; the unmutated copy as the word-level reference
that synthesis writes, the mutant as gates) and ended the same way after its
1,500 s budget, with 16,532 registers unknown. The settings and the checker's
verdicts of both runs are in the tools notes (section Equivalence). Mutant 20
therefore stays unproven.

CI (``.ci/run``) was timed alone on a quiet machine, in a clean clone with an
empty home folder at 4 threads: 36 min 13 s on commit 8c90c8f, with release
1.4's steps added. Most of it is the benches with coverage and mutants
(tile 3.1 min, top 5.3 min, element mask 5.6 min), the other releases' bench
runs (about 2 min each) and the routing of the 1.0 and 1.2 tiles, whose
views the tops' early sign-off needs. The later releases' bench runs, the
element mask's coverage and mutants, the planted faults and the grade top's
early sign-off moved to ``make signoff``, which runs each of them already.
CI then passed on commit 6293128 in 22 min 21 s at 4 threads, in a clean
clone with an empty home folder, with one equivalence run of about four
cores beside it on the 15-core machine. Timed again alone, with nothing else running on the
machine, CI passed in a clean clone of commit c32022a with an empty home
folder in 20 min 18 s at 4 threads (1,218 s), under the 25 minutes.

Times
-----

A fresh clone of commit f66ca15, with ``build/`` pointed at an empty cache
folder, built and signed off all nine configurations with the release bars
in one call, at 8 threads for the flow and two sign-off runs at a time on 7
threads each::

   make THREADS=8 all signoff SIGNOFF_FLAGS=--release

   SIGNOFF PASS txbf_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS txbf_tile-lp: 29 passed; not applicable: lock, frozen, macros, rebuilt, levels
   SIGNOFF PASS txbf_tile-spare: 29 passed; not applicable: lock, frozen, macros, rebuilt, levels
   SIGNOFF PASS txbf_tile-150: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS txbf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS txbf_top-element_mask: 33 passed; not applicable: rebuilt
   SIGNOFF PASS txbf_top-lp: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS txbf_top-spare: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS txbf_top-150: 32 passed; not applicable: frozen, rebuilt
   check_spares: PASS   (tile and top, every rule)
   check-release-digests: PASS  releases 1.0 to 1.3 rebuilt byte for byte
   compare_clocking: PASS  mean insertion and clock to output within 100 ps of the base at every corner

The first five runs started before the locked files were placed beside the
clone, so their lock check had nothing to read; ``signoff run --only lock``
on each of those five configurations in the same clone then passed, and the
other four runs include it. Every run's record check passed, so the fresh
clone rebuilt the recorded figures of every configuration within 2%; those
of release 1.4 equal the working build's (tile 11.654 mW, +0.433 / +0.053
ns; top 54.292 mW, +1.102 / +0.126 ns, 275,564 um2). The project's checks
passed on every top, the spare check on both spare layouts, the equivalence
of the placed netlists and the low-power build's faults, and the call ended
with exit code 0 after 133 min 31 s. The flow to every GDS took about 21
minutes; the sign-off runs took 11 to 30 minutes each.

