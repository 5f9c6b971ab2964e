Overrun flag as a metal-only change
===================================

Release 1.5 adds ``STATUS.OVERRUN`` (bit 4) to release 1.4's final top in
metal and vias alone, from release 1.4's spare cells, into
``build/txbf_top_overrun`` (specification, section Overrun flag as a
metal-only change). The figures below are those of the build of commit
1d9be08, whose top was signed off with ``--record`` before that commit took
the record; the fresh-clone build of the same commit (section Times) rebuilt
it.

Nets and spares
---------------

The stage reads release 1.4's final netlist and DEF and finds each net by its
function over register outputs and inputs. A first pass simulates 4,096
random patterns and keeps every net that agrees with the wanted function; a
second pass proves each candidate on every input pattern of its cone and
drops the rest. The first build took the first pass alone and chose
``_02790_`` for the control reset: random patterns had never reached the one
register write that also drives it, so the pulse register's next state
differed from the RTL's there. The project's equivalence run found it
(``registers without partner: golden overrun_pulse_q, candidate
spare_r07_c00_reg_0``), and 4 of the 14 candidates for that net fell to the
proof.

=========================================  ===========================  ===============
signal                                     net (driver)                 from the cluster
=========================================  ===========================  ===============
state bits 0 and 1                         ``state_q[0]``, ``[1]``      50.4, 32.0 um
state IDLE or SETUP                        ``_01659_`` (``_05397_``)    43.1 um
state FIRING                               ``_01666_`` (``_05404_``)    55.6 um
no fire pulse, from the two fire registers ``_01706_`` (``_05444_``)    154.5 um
control reset asserted                     ``net5664`` (``fanout5666``) 18.7 um
reset released and no ``STATUS`` write     ``_02597_`` (``_06337_``)    71.9 um
register index 16                          ``_02105_`` (``_05845_``)    25.2 um
``scan_en`` of other clock gates           ``net3038`` (``rebuffer3038``) 27.7 um
register read data bit 4, inverted         ``_05970_`` pin A1 (``_02229_``), qualified by ``_01581_``
=========================================  ===========================  ===============

No single net holds the register read data's bit 4: synthesis folds it into
the access unit's choice, where the AND-OR gate ``_05970_`` gives the
inverse of the bit ORed with a qualifier that is low when register data is
chosen. The stage finds that gate by proving both forms on every pattern,
and the flag's term, ANDed with the register index, joins its AND input A1
through ``inv_1`` and ``a21oi_0``. Memory reads at the same index therefore
keep their own bit 4 (case M2).

Cluster ``spare_r07_c00`` lies 33.6 um from the centre of the drivers and has
a cell of every kind needed. Eleven of its 22 cells are used: both
registers, the clock gate, both two-input NORs, the multiplexer, the AND,
the OR-AND-invert, both inverters and the AND-OR-invert. Its NAND gates, OR,
XOR and buffer stay unused, with release 1.4's ties. No spare buffer or
inverter pair was needed for hold.

The change touches 27 nets: 10 new nets, the 9 nets of the table above that
gain a load, the chain net ``u_sequencer.event_index[0]`` and the read point
``_02229_``, whose loads move, and the cluster's five tie-low and one
tie-high nets. The
listing script compares every net of the final DEF with release 1.4's and
finds pins changed on those 27 alone and wiring changed on those 27 alone.

Routing
-------

The touched nets were unwired on release 1.4's final database and routed in a
session of their own from its DEF, in which the 13,376 other signal nets
(216,995 shapes) were made special. Global and detailed routing took 3 s and
left no violation and no antenna. Only the touched nets' wiring was spliced
into the changed DEF, so every other net keeps release 1.4's wires and vias:
sign-off's frozen check gives ``nets_rerouted`` 27.

================================  ========================================
mask layer                        release 1.5 against release 1.4
================================  ========================================
below Metal1 (Activ to Cont)      equal
Metal1                            equal (new vias land on cell pins)
Via1 to Metal5                    differ: Via1, Metal2, Via2, Metal3, Via3,
                                  Metal4, Via4, Metal5
TopVia1 to TopMetal2              equal
supply wiring (VDD, VSS)          equal
cells, instances                  equal in name, cell, place and orientation
================================  ========================================

New paths
---------

Setup and hold of every path through a new net and into the new registers'
data and scan data pins, in the functional and shift modes
(``build/txbf_top_overrun/final/overrun_paths_corners.rpt``, flow
extraction):

================================================  ============  ===========
path                                              setup, slow   hold, fast
================================================  ============  ===========
index to the response register through the term   +1.026 ns     +0.573 ns
fire, state and reset to ``overrun_pulse_q``      +3.480 ns     +0.257 ns
``overrun_pulse_q`` to ``overrun``                +5.993 ns     +0.274 ns
``overrun`` to the response register              +4.501 ns     (row 1)
scan: ``event_index[0]`` to ``reg_0``/SCD         +6.273 ns     +0.168 ns
scan: ``reg_0`` to ``reg_1``/SCD                  +6.304 ns     +0.189 ns
scan: ``reg_1`` to ``events[1]``/SCD              --            +0.261 ns
================================================  ============  ===========

The opened gate hangs on ``clknet_leaf_80_clk``, where release 1.4 put it.
Flat timing on the sign-off parasitics with the change listing
(``make overrun-checks``):

==========  ========================  ==========================
corner      new registers' arrival    core skew (release 1.4)
==========  ========================  ==========================
slow        2.119 ns                  0.534 ns (0.429), limit 0.6
fast        0.955 ns                  0.254 ns (0.185), limit 0.6
==========  ========================  ==========================

The two registers are now the latest of the 18,344 core registers at both
corners, 66 ps inside the skew limit at slow, so the gate's clock pin stays
on its leaf.

Sign-off
--------

``signoff run signoff/txbf_top_overrun.toml --record`` (55 min, 7 threads):

::

    PASS  frozen       6 of 6 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  faults       20 of 20 items passed, 1489 s
    figures: ... power_mw=54.308 period_ns=7.27 setup_slack_ns=1.0278 hold_slack_ns=0.12594 ...
    SIGNOFF PASS txbf_top-overrun: 32 passed; not applicable: rebuilt, record

The frozen figures are 0 cells added, removed, resized and moved, and 27
nets rerouted. The first whole run failed the design check (``bench/runs: 13
runs (at most 12)``), since the new run had an entry of its own. The bench
now takes several tests in one entry, each after a power-on reset of both
domains, and the ``overrun`` run follows the ``sequencer`` run.

Power by group on the workload, at the typical corner:

==============  =============  =============  ==========
group           release 1.4    release 1.5    change
==============  =============  =============  ==========
clock           3.522 mW       3.529 mW       +0.007 mW
sequential      3.643 mW       3.655 mW       +0.012 mW
combinational   0.402 mW       0.400 mW       -0.002 mW
macros          46.725 mW      46.725 mW      0
block           54.292 mW      54.308 mW      +0.016 mW
==============  =============  =============  ==========

Equivalence
-----------

Sign-off's ``equiv`` proves the changed netlist against the resynthesized
patched RTL with the gate in place. The project's equivalence run
(``make overrun-equiv``) proves it against the patched RTL with release
1.1's mask registers, as release 1.4's proof does. With the opened spare
gate in place the checker ended undecided under five settings (tools notes,
section Equivalence); with the two registers on the gate's clock input it
proved the netlist in 15 s. The script now takes each gate that the listing
marks as opened for a buffer, after checking that its enable is on a
tie-high net. Release 1.4's top against the same reference fails, and so
does an unused gate named as opened.

Times
-----

A fresh clone of commit 1d9be08 with an empty build folder and the locked
files beside it from the start ran ``make THREADS=8 all signoff
SIGNOFF_FLAGS=--release``: the flow of every level took 21 min, and the nine
configurations of releases 1.0 to 1.4 gave **SIGNOFF PASS** with the release
bars, each with its lock check passing. ``txbf_top-overrun`` failed there, in
25 min: its design, bench, synthesis, equivalence, power and fault checks
found no patched sources and no synthesized netlist (``there is no file
build/overrun_15/src/...``), since ``make overrun`` built the layout alone and
nothing else asked for them; the working build had both from earlier steps.
Commit cbae6f2 makes ``make overrun`` build them. Pulled into the same clone,
``make overrun`` built them in 22 s and rebuilt nothing else: release 1.5's
GDS, DEF, netlist and synthesized netlist there are byte for byte those of
the working build, and its pictures those of the repository. The rest of
``make signoff`` then ran on that clone:

``signoff run signoff/txbf_top_overrun.toml --release`` gave **SIGNOFF PASS**
with 33 checks (47 min at 10 threads), every recorded figure within 2%; the
project's checks of releases 1.0 to 1.4, their hand-offs, equivalence runs,
faults, power tables, the spare check and ``check-release-digests`` (releases
1.0 to 1.4 byte for byte) passed (12 min); and ``make
overrun-signoff-checks`` passed with its bad inputs (10 min).
