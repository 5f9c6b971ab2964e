E8 derivative
=============

Release 1.6 adds the E8 derivative, ``txbf_top-e8``: release 1.5's function
with two 512x32 table SRAMs that hold eight events each, built anew from
synthesis in release 1.0's die with release 1.0's pins, and release 1.4's
tile through its views, into ``build/txbf_top_e8`` (specification, section
Eight-event tables). The figures below are those of the build of commit
dec4ca7, whose top was signed off with ``--record``; the layout scripts and
settings are those of commit 7960c75, and later commits changed only the
bench, the faults, the checks and the documents.

Column and bands
----------------

The floorplan script derives the column from the macros' sizes. With the
taller tables (191.34 um) the three bands share 301.40 um, 100.47 um each
before row snapping:

==============  ==================  ==================  =========
pair            lower (MX), y (um)  upper (R0), y (um)  band (um)
==============  ==================  ==================  =========
beams 0 and 1   71.82               291.06              100.46
beams 2 and 3   449.82              669.06              100.46
tables          827.82              1118.88             99.72
==============  ==================  ==================  =========

The upper table ends 1.44 um inside the tile row. The top holds 30 spare
clusters of release 1.4's kind, one more than release 1.4, east of the taller
upper table; the spare check passes at placement and on the final layout with
the worst cell 192.3 um from a cluster (limit 200 um). The floorplan stops on
tables 60 um taller, which the check ``make e8-floorplan-bad`` confirms.

First placement
---------------

The first placement was judged before the tree was built. Clock to output
from an ideal clock edge, on the placement's wire estimate
(``make e8-placed-ports``), against release 1.4's placement:

======  ==================  ======================  ======================
corner  outputs             release 1.4 (ns)        E8 (ns)
======  ==================  ======================  ======================
slow    AHB-Lite outputs    1.135 to 1.944          1.144 to 1.956
slow    code bus            0.543 to 1.402          0.660 to 1.611
fast    AHB-Lite outputs    0.487 to 0.857          0.491 to 0.867
fast    code bus            0.227 to 0.584          0.274 to 0.674
======  ==================  ======================  ======================

Setup at placement was -0.033 ns on the address decode into the memory
wrappers' enables, which the tree stage's repair closed. The targets check at
placement found the tile row and its channels as release 1.0's, and one
feeder register (``u_feeder.bus_word[28]``) at x = 973.44 um, 76 um under the
first tile, east of the row that starts at x = 897.12 um. That miss stays on
the final layout (see Open items).

Port clocking
-------------

A new netlist moves the registers that drive the ports, and the window stage
can only add delay (case D1). Five builds were made, each judged by sign-off's
timing and ``make e8-check-clocking`` on sign-off's parasitics. Changes
against release 1.1 at the slow corner, limit 100 ps:

=====  ==================================================  ==========  ==========  ===========  ============
build  change of the flow                                   setup (ns)  insertion   code bus     AHB-Lite
=====  ==================================================  ==========  ==========  ===========  ============
1      bridge's output registers to be held (lost by the    +0.039      -78 ps      +25/-19 ps   -39/+152 ps
       scan swap, which makes new instances)
2      the same, held after the swap                        +0.486      +84 ps      +189/+157    +67/-28
3      code registers asked for 0.45 ns of lead             +1.055      +0 ps       +124/+113    +94/+256
4      registers and port buffers of the AHB-Lite outputs   +0.665      -144 ps     -56/+52      +59/+40
       and the code bus held at release 1.4's places
5      build 4, and the tiles' clock pins trimmed to        +0.981      -62 ps      -69/+75      +92/-23
       release 1.4's arrival
=====  ==================================================  ==========  ==========  ===========  ============

Build 3 showed that the code bus's lead fights the hold repair at its
outputs: an earlier register clock makes repair pad the outputs with delay
cells, which cost twice as much at the slow corner. Build 4 made the outputs
repeat release 1.4's wires, but the tree reached the tiles 0.09 ns sooner
than release 1.4's at the tree stage, so the mean insertion came out early.
Build 5 puts one ``sg13g2_buf_8`` ahead of each tile's clock pin after the
tree, which brings the four pins to within 30 ps of release 1.4's arrival
(flow's estimate), and every figure then lies within the limit at every
corner. Build 5 is the release.

Two later builds tried to keep the feeder register out of the strip under the
tiles. An inclusive region for the feeder's cells stopped global placement
(``GPL-0301``, utilization 121.6% outside the region). A soft placement
blockage over the strip, with every port buffer held at release 1.4's place,
kept the feeder west of the row but brought the tiles' clock pins 0.3 ns late;
a narrower blockage under the first tile alone passed the targets check with
the tree on time, but left the code bus 148 ps and the AHB-Lite outputs 101 ps
late at the slow corner. Both were set aside for build 5.

Table read
----------

The 512x32's read stays a two-cycle path. The worst read path of each table
at the slow corner, on sign-off's parasitics with the constraints' derates:

==========  =================  ==================  ============
table       access (derated)   slack, E8 (ns)      release 1.5
==========  =================  ==================  ============
table 0     6.79 ns            +7.039              +8.233
table 1                        +7.022              +8.232
==========  =================  ==================  ============

Worst paths
-----------

From the sign-off's reports (``scripts/worst_paths.py``). The worst setup
paths are the access unit's address decode into the read data and the memory
wrappers' enables, which the deeper map widens by one address bit; release
1.5's worst was +1.028 ns. Hold is the fabric's write data inputs, as in
release 1.4.

Setup in mode func at the slow corner (slow_1p08V_125C), the 3 worst paths of 20 that the report lists in 4 path groups:

=  ====================================  ========================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
#  start                                 end                                       check  slack   arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  ====================================  ========================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
1  ``u_access.address_q[11]$_DFFE_PP_``  ``u_access.response_data[24]$_DFFE_PP_``  setup  0.9813  7.5791   1.8831        0.0000       0.4330       9       5.2628       0.0003    1.7138         0.1630
2  ``u_access.address_q[9]$_DFFE_PP_``   ``u_template0.u_data_gate.u_cell``        setup  1.0033  6.9089   1.8880        0.0000       0.5451       11      4.4512       0.0249    1.2126         0.1071
3  ``u_access.address_q[9]$_DFFE_PP_``   ``u_template0.enable_q$_DFF_P_``          setup  1.0571  7.5253   1.8880        0.0000       0.5451       13      5.0923       0.0001    1.7238         0.1297
=  ====================================  ========================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======

Hold in mode func at the fast corner (fast_1p32V_m40C), the 3 worst paths of 15 that the report lists in 3 path groups:

=  ==================  ==================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
#  start               end                                 check  slack   arrival  launch clock  input delay  first stage  stages  stage delay  end wire  capture clock  CRPR
=  ==================  ==================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======
1  ``ahb_hwdata[5]``   ``u_ahb.held_wdata[5]$_DFFE_PP_``   hold   0.1354  0.3812   0.2790        0.0000       0.0049       1       0.0904       0.0069    0.3051         0.0000
2  ``ahb_hwdata[20]``  ``u_ahb.held_wdata[20]$_DFFE_PP_``  hold   0.1376  0.3816   0.2790        0.0000       0.0152       1       0.0826       0.0048    0.2998         0.0000
3  ``ahb_hwdata[1]``   ``u_ahb.held_wdata[1]$_DFFE_PP_``   hold   0.1379  0.3990   0.2790        0.0000       0.0056       2       0.1140       0.0003    0.3056         0.0000
=  ==================  ==================================  =====  ======  =======  ============  ===========  ===========  ======  ===========  ========  =============  ======

Power and cells
---------------

Power on the workload at the typical corner, each tile at its own run's
11.654 mW:

==========================  ===========  ============
group                       release 1.5  E8
==========================  ===========  ============
four tiles                  46.615 mW    46.615 mW
top's own cells and macros  7.694 mW     7.562 mW
of that, table SRAMs        0.010 mW     0.012 mW
of that, template SRAMs     0.100 mW     0.101 mW
block                       54.31 mW     54.18 mW
==========================  ===========  ============

The deeper tables draw 0.002 mW more; the new top's logic draws 0.13 mW less
than release 1.5's, whose netlist was release 1.3's. The top holds 2,773 scan
flops in six chains and 30 spare clusters of 22 cells.

Sign-off
--------

``signoff run signoff/txbf_top_e8.toml --record`` gave SIGNOFF PASS with 31
checks, the record written (90 min at 10 threads beside other runs). Excerpts of the report::

    PASS  slack        48 of 48 items passed
    PASS  bench        16 of 16 items passed
            note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
    PASS  power        4 of 4 items passed
            note: each txbf_tile counts with the 11.65 mW of its own run
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       27 of 27 items passed
    figures: ... cell_area_um2=2.7914e+05 ... power_mw=54.176 period_ns=7.27 setup_slack_ns=0.98132 hold_slack_ns=0.13545
    SIGNOFF PASS txbf_top-e8: 31 passed; not applicable: frozen, rebuilt, record

The project's checks on the derivative's top (``make e8-signoff-checks``):
flat timing (setup +0.531 ns, hold +0.094 ns, skew 0.389 ns at slow, top
insertion 1.586 to 1.975 ns), scan shift through the six chains, four-state
simulation of the RTL and the netlist, the floorplan check, the spare check,
equivalence of the placed and final netlists with the RTL at eight events and
of the patched RTL at four with release 1.5's, and port clocking against
release 1.1 pass. The targets check and the pin comparison with release 1.0
fail (Open items).

Times
-----

A clean clone of commit 3f8e11e, whose releases 1.0 to 1.5 are those of
commit cbae6f2 and whose digests hold release 1.5's top GDS, DEF and netlist,
ran ``make THREADS=8 all signoff SIGNOFF_FLAGS=--release`` once without
interruption, with the locked files beside it from the start and an empty
build folder. It ran at a lowered priority beside the derivative's work and
exited 0 after 4 h 16 min 49 s (build 32 min). Every configuration of
releases 1.0 to 1.5 gave SIGNOFF PASS with the release bars (``txbf_tile`` 29
checks, ``txbf_top`` 31, ``txbf_top-element_mask`` 33, ``txbf_tile-150`` 29,
``txbf_top-150`` 32, ``txbf_tile-lp`` 30, ``txbf_top-lp`` 32,
``txbf_tile-spare`` 30, ``txbf_top-spare`` 32, ``txbf_top-overrun`` 33), and
every project check that follows passed, among them::

    check-release-digests: PASS  releases 1.0 to 1.5 rebuilt byte for byte
    masks-check-bad: PASS  the comparison failed on every bad copy and passed the metal-only one

The derivative changed scripts that every level runs (the scan trace's bound,
the port buffers' hold in global placement, the tree stage's trim and the
synthesis script's defines), each of which
does nothing without the derivative's settings. In the working build each
released level whose stages these touch ran them again and wrote databases
equal to the earlier ones, so no later stage ran again, and the recorded digests of release 1.3's tile DEF and release 1.4's GDS and
DEF held.

A clean clone of commit dec4ca7, the derivative's, with an empty build
folder ran ``make THREADS=8 all`` in 36 min and then ``make eco`` (release
1.1's layout, which ``all`` leaves to ``make signoff``). ``make
check-release-digests`` then passed on releases 1.0 to 1.5, and the
derivative's final GDS, DEF and netlist equalled those of the working build
that was signed off. One uninterrupted ``make signoff`` of all eleven
configurations from a clean clone was not run for this commit: it took over
four hours for ten configurations, longer than the time left.

Open items
----------

- The targets check fails on the final layout: one feeder register stands
  76 um east of the tile row's west edge, under the first tile, where the
  placer put it. Three ways to bar it were tried (above); each either stopped
  placement or broke the port clocking.
- The pin list and LEF differ from release 1.0's in four VSS straps on
  TopMetal1 over the SRAM column, which end at y = 1342.53 um in place of
  1342.12 um. Every signal pin, the pin order and the outline are equal.
- The bench's runs take 54 s together on this machine, over the 40 s that the
  sign-off command advises; release 1.5's took 45 s. Each run is under 40 s.
- One uninterrupted ``make signoff`` of all eleven configurations from a clean
  clone was not run (section Times).
