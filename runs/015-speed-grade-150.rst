150 MHz grade of both levels
============================

Release 1.2 builds release 1.1 anew from synthesis with the core clock at
6.666 ns (150 MHz), at both levels, into ``build/txbf_tile_150`` and
``build/txbf_top_150``. The settings are the released ones with the grade's
constraints (specification, section 150 MHz grade). The closure plan named
four RTL and synthesis changes, to be judged in order at placement or global
route from the paths of release 1.1's netlist, which would miss 6.666 ns on
17 endpoints a tile. The first synthesis at 6.666 ns met the clock without
any of them, and the two changes that were tried lost margin, so the grade's
RTL is release 1.1's and its synthesis the released script's. The figures below are those of
the build of commit cec851f with the grade's settings, signed off with ``--record``. A fresh
clone of that commit rebuilt them exactly.

Baseline and the three-input add
--------------------------------

Synthesis reads the clock, so at 6.666 ns it builds the beam sum, the
quantizer loop and the configuration path with more parallel carry networks
than at 7.27 ns, for 0.8% more cell area. The tile's flow figures, setup at
slow and hold at fast, with release 1.1's tile (that of release 1.0) at
7.27 ns beside them:

=====================  ==========================  ==========================  ==========================  ==========================
stage                  release 1.1, 7.27 ns        grade, 6.666 ns             three-input add             high-effort synthesis
=====================  ==========================  ==========================  ==========================  ==========================
synthesis              23,277 cells, 378,671 um2   23,544 cells, 381,769 um2   24,977 cells, 395,213 um2   23,206 cells, 379,210 um2
detailed placement     +0.184 / +0.087 ns          +0.367 / +0.086 ns          +0.030 / +0.086 ns          +0.006 / +0.088 ns
clock tree             +0.379 / +0.048 ns          +0.430 / +0.050 ns                                      +0.283 / +0.051 ns
global route           +0.400 / +0.057 ns          +0.373 / +0.058 ns          +0.105 / +0.064 ns          +0.126 / +0.059 ns
cell area, global rt.  476,142 um2                 476,503 um2                 494,045 um2                 476,710 um2
detailed route         +0.525 / +0.046 ns          +0.435 / +0.037 ns
final, after repair    +0.525 / +0.089 ns          +0.435 / +0.093 ns
=====================  ==========================  ==========================  ==========================  ==========================

The two experiments ran at 4 threads in a build of their own, from the
grade's settings with the one change each.

At global route the grade's worst paths were the apodization multiply into
``pair_sum`` (+0.37 ns), the beam sum into ``level_offset`` and
``error_threshold`` (+0.38 ns), the quantizer loop (+0.38 ns) and the
configuration bus register into ``threshold_always`` (+0.40 ns), all four
stages of the plan within 30 ps of each other and none under 0.

The first planned change, each level and threshold difference as one
three-input add of the two pair sums beside the overflow detection, with the
saturated differences formed from the level and threshold registers, was
built in a patch and taken to global route. Nine adds an element in place of
one shared total grew the synthesized netlist by 3.5% (more than the 3.3%
that the floorplan check leaves), each ``pair_sum`` bit then fed ten adders,
and the denser placement slowed every stage: the worst path fell to +0.10 ns
at the beam sum and +0.14 ns at the quantizer loop. The change was dropped.

For the quantizer loop, synthesis already collapses every late cone of a few
signals into its function and rebuilds it as a balanced sum of products for
the clock, which is the restructuring that the reference document on delay
optimization using SOP balancing describes (sections SOP-balancing and
Implementation); its loop at the grade's period came out at +0.38 ns at
global route. The synthesis tool's deeper search (high effort), which spends
longer on that restructuring and the sizing, was tried at global route as
the second idea: it rated its netlist better (23,206 cells, 379,210 um2,
0.7% less area) but placed with +0.006 ns and reached global route with
+0.126 ns, the quantizer loop of element 3 and the apodization of element 0
worst. It was dropped too. The copy of the configuration bus register's
threshold bits would take only the register's first buffer (0.37 ns) off a
path that met with +0.40 ns, and the apodization stage met with +0.37 ns, so
neither was tried (Design review, cases S2 and S5). The grade's patch is therefore empty, and
the equivalence checker proved the grade's placed tile against release 1.1's
tile RTL and the grade's placed top against release 1.1's top RTL, every
compare point proven.

The grade's top reached global route with +0.533 ns and +0.100 ns of hold.
Its global route went over the adjusted capacity (the share of each layer
held back for detailed routing) on 78 gcell edges by 221 tracks, mostly on
Metal2 and tightest at the south-east corner (3355, 72 um), against 5 tracks
in release 1.0's top; every edge kept free tracks, and detailed routing
ended with no violations.

Worst paths
-----------

Sign-off, mode ``func``, slow corner, from ``make worst-paths``' script on
the grade's reports:

======  =============================================  =============================================  ======  =======
level   start                                          end                                            stages  slack
======  =============================================  =============================================  ======  =======
tile    ``g_element[2].u_quantizer.error[1]``          ``g_element[2].u_quantizer.error[6]``          31      +0.435
tile    ``g_element[1].u_quantizer.error[0]``          ``g_element[1].u_quantizer.error[4]``          28      +0.444
tile    ``g_element_beam[3].u_element_beam.weight[2]`` ``g_element[0].u_beam_sum.pair_sum[29]``       28      +0.447
top     ``u_access.address_q[9]``                      ``u_template0.enable_q``                       13      +0.524
top     ``u_access.address_q[9]``                      ``u_template1.enable_q``                       13      +0.568
======  =============================================  =============================================  ======  =======

Tile endpoints under 0.66 ns (a tenth of the period), by register, against
none under 0 in the grade and 17 under 0 with release 1.1's netlist at
6.666 ns (Design review, case S5):

==========================================  =========  ===========
register                                    endpoints  worst slack
==========================================  =========  ===========
``g_element[2].u_quantizer.error``          11         +0.435
``g_element[1].u_quantizer.error``          9          +0.444
``g_element[0].u_beam_sum.pair_sum``        5          +0.447
``u_config.threshold``                      3          +0.459
``g_element[2].u_beam_sum.level_offset``    11         +0.462
``g_element[3].u_beam_sum.pair_sum``        5          +0.463
``g_element[0].u_quantizer.error``          12         +0.482
==========================================  =========  ===========

142 of the tile's 8,360 setup endpoints lie under 0.66 ns. At the top, only
the two template enable flops do; 69 lie under 1.32 ns. Release 1.1's worst
top path, from ``u_sequencer.state_q[2]`` through the feeder's decode to the
mask copy flops (+0.844 ns at 7.27 ns, Design review, case S4), was read
again after the grade's synthesis and is no longer among the endpoints under
0.66 ns.

Figures against release 1.1
---------------------------

From sign-off, the workload at the typical corner for power:

=======================================  ===================  ===================
figure                                   release 1.1          grade
=======================================  ===================  ===================
tile setup, slow / typical / fast        +0.526 / +1.212 / +1.510 ns  +0.435 / +1.254 / +1.529 ns
tile hold, fast                          +0.089 ns            +0.097 ns
tile cell area                           477,572 um2          478,183 um2 (+0.13%)
tile netlist at the outline              57.4%                57.7%
tile utilization, placed                 63.6%                63.7%
tile insertion (mean) / skew             1.066 / 0.187 ns     1.265 / 0.174 ns
tile hold buffers (flow)                 379                  440
tile power, workload                     16.31 mW             17.15 mW
tile static IR drop                      0.060%               0.058%
top setup, slow / typical / fast         +0.844 / +3.034 / +3.296 ns  +0.524 / +2.439 / +2.696 ns
top hold, fast                           +0.125 ns            +0.128 ns
top cell area                            266,931 um2          265,087 um2 (-0.7%)
top utilization, placed                  83.1%                83.1%
top insertion (mean) / skew              1.811 / 0.367 ns     1.814 / 0.326 ns
top hold buffers (flow)                  1,546 (release 1.0)  1,553
block power, workload                    74.75 mW             78.70 mW (+5.3%)
top static IR drop                       0.087%               0.092%
coverage, lines / branches (top)         99.3% / 98.2%        99.3% / 97.5%
mutants, all / control (top)             30 of 30 / 20 of 20  30 of 30 / 20 of 20
=======================================  ===================  ===================

The block's power rises by 5.3% against the clock's 9.1%. The review had
estimated about 81.5 mW.

At 6.666 ns the fabric clock (20 ns) is almost exactly three core cycles, so
the locked bench's accesses meet the core clock in fewer phases. Two branches
of the handshake that release 1.1's bench reached at 7.27 ns are not reached
at the grade's period: the orphan path of the access unit's release state,
and the slave's wait for the acknowledge to fall. Branch coverage falls from
98.2% to 97.5%, above the bar, and the bench, which is locked, leaves these
two branches unexercised at the grade's period.

Sign-off
--------

::

   signoff run signoff/txbf_tile_150.toml -j 8 --record --out build/signoff/txbf_tile_150
   figures: ... period_ns=6.666 setup_slack_ns=0.43499 hold_slack_ns=0.097214 ...
   SIGNOFF PASS txbf_tile-150: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

   signoff run signoff/txbf_top_150.toml -j 8 --record --out build/signoff/txbf_top_150
   PASS  goals        3 of 3 items passed   (die area, period_ns 6.666 of 6.666)
   PASS  faults       5 of 5 items passed
   SIGNOFF PASS txbf_top-150: 31 passed; not applicable: frozen, rebuilt, record

The goals check of each configuration reads ``period_ns`` 6.666 (at most
6.666), which is the core clock's: the top's report gives ``period_clk_ns``
6.666 and ``period_ahb_hclk_ns`` 20.0. ``make grade-check-period`` found the
grade's period at 6.666 ns in all eight places that it reads (both design
descriptions, both constraint files, both period goals and both sign-off
reports), and its bad input, the top's constraints at 6.8 ns, fails.

The first sign-off of the tile was started while ``make`` was copying the
grade's sources anew (the copy had changed), and a second run was started on
the same output folder before the first had ended. Its ``bench``, ``design``,
``coverage``, ``gatesim``, ``power`` and ``ir`` checks failed on missing
sources; the clean run above replaced it.

Project's checks
----------------

On the grade's final netlists and sign-off parasitics (``make
grade-signoff-checks``), against release 1.1 where it has the figure:

=========================================  ==================  ==================
figure                                     release 1.1         grade
=========================================  ==================  ==================
insertion, slow, every core register       1.568 to 1.993 ns   1.647 to 1.989 ns
insertion, fast, every core register       0.668 to 0.863 ns   0.701 to 0.855 ns
insertion inside a tile, slow              under 1.21 ns       under 1.392 ns
core skew, flat, slow / fast               0.426 / 0.195 ns    0.343 / 0.154 ns
flat timing against the tile views         within 9 ps (1.0)   within 8 ps
view arcs over 60 ps, three corners        0 of 187,084        0 of 186,764
static drop, tile + top, VDD               0.147%              0.150%
code clock to output against release 1.1                       +17 to +36 ps
=========================================  ==================  ==================

The code bus is later by 30 to 36 ps at the slow corner, 24 ps at the
typical and 17 ps at the fast one, within the check's 0.1 ns. Scan shift
passed through all 4 tile chains and 22 top chains, the four-state reset
simulation of the grade's RTL and netlists showed no unknown control or scan
output, the tile row is abutted, and both pin lists and both LEFs (pins,
shapes and outline) equal release 1.0's. Every bad input of these checks
failed as it should (``make grade-checks-bad``), and so did the grade's top
proven against release 1.0's RTL, which lacks the element mask (``make
grade-equiv-bad``: ``code[0]`` not equivalent).

.. image:: ../doc/images/txbf_top_150.png
   :width: 600

Times
-----

A fresh clone of commit cec851f, with ``build/`` pointed at an empty cache
folder, built and signed off everything in one call::

   make THREADS=8 all signoff

   SIGNOFF PASS txbf_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS txbf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS txbf_top-element_mask: 33 passed; not applicable: rebuilt
   SIGNOFF PASS txbf_tile-150: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS txbf_top-150: 32 passed; not applicable: frozen, rebuilt
   grade-check-pins: PASS  both levels' pin lists, pins and outlines equal release 1.0's
   compare_clocking: PASS  clock to output within 100 ps of the base at every corner
   grade_period: PASS  8 files give 6.666 ns
   equiv: PASS (txbf_tile_150)
   equiv: PASS (txbf_top_150)

The record check of each configuration matched every figure of
``runs/signoff.csv``. The GDS and DEF of all five layouts equal those of the
build above byte for byte, so releases 1.0 and 1.1 rebuild unchanged, and
the three hand-off folders differ only in the date line of each SPEF.
The release bars then passed on both grade levels::

   signoff run signoff/txbf_tile_150.toml --release -j 8 --out build/signoff-release/txbf_tile_150
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txbf_tile-150: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

   signoff run signoff/txbf_top_150.toml --release -j 8 --out build/signoff-release/txbf_top_150
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txbf_top-150: 32 passed; not applicable: frozen, rebuilt

==========================================  ==============
step, 8 threads                             time
==========================================  ==============
sign-off of the tile                        10 min 58 s
sign-off of the top                         8 min 41 s
sign-off of the changed top                 12 min 19 s
sign-off of the grade's tile                8 min 48 s
sign-off of the grade's top                 12 min 16 s
``make all signoff``, whole                 61 min 58 s
release bars on the grade's tile            6 min 12 s
release bars on the grade's top             10 min 29 s
==========================================  ==============

CI (``.ci/run``) passed in a clean clone of cec851f with an empty home
folder at 4 threads in 17 min 9 s, while the fresh-clone build ran beside
it, and again on commit a782a73, which differs from cec851f only in
documents and a bad-input target, in 15 min 34 s.
