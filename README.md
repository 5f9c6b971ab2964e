# Bracketfungus-TXBF

Bracketfungus-TXBF is the transmit beamformer and pulser-level quantizer of a
cardiac ultrasound transmit ASIC. One block drives 16 transducer elements and
fires four beams at once. For every element it delays, interpolates and
weights four stored pulse templates, adds them, and quantizes the sum with
error feedback onto five programmable pulser levels, giving one 3-bit level
code per element in every cycle of a 137.5 MHz core clock. It is programmed
over AHB-Lite on a 50 MHz fabric clock and fired by a trigger input. The chip
uses four blocks for 64 elements.

The block is built on IHP SG13G2 as a top level (`txbf_top`: AHB-Lite slave,
registers, fire sequencer, feeder, six SRAMs, code output) and four identical
hardened tiles (`txbf_tile`, four elements each) abutted in a row.

![Top level: SRAM column, feeder column and four abutted tiles](doc/images/txbf_top.png)

## Releases

The E8 derivative (release 1.6) is release 1.5's function with two 512x32
table SRAMs that hold eight events each, built anew from synthesis in
release 1.0's die with release 1.0's pins and release 1.4's tiles.
Release 1.5 is release 1.4 with one new status bit, `STATUS.OVERRUN`, made
at the top in metal and vias alone from release 1.4's spare cells.
Release 1.4 is release 1.3 with spare cells in the base layers of both
levels, for changes in metal alone, with the same function, clock, pins,
footprint and port clocking.
Release 1.3 is a low-power build of release 1.1: the same function, clock,
pins and footprint, with 28% less power on the workload, built anew from
synthesis at both levels. Release 1.2 is a 150 MHz grade of release 1.1: the
same function, registers, pins and footprint, with the core clock at
6.666 ns in place of 7.27 ns, built anew from synthesis at both levels.
Release 1.1 is release 1.0 with an element mask at the top level, made as a
functional ECO on release 1.0's routed top. All seven are built by one
`make`: release 1.0 exactly as before, the ECO on top of it, the grade
and the low-power build from release 1.1's sources, release 1.4 from
release 1.3's, release 1.5's change on release 1.4's final top, and the
derivative from release 1.5's sources. Every level of releases 1.0 to 1.3 gives **SIGNOFF PASS**,
and every one of the project's own checks passes on their tops. Release
1.4's levels give **SIGNOFF PASS** too, and every project check passes on
its top, the port clocking against release 1.1 included. Release 1.5's
changed top gives **SIGNOFF PASS** with its recorded figures, and its own
checks pass. In one `make signoff` from a clean clone of commit 202ed39,
all eleven configurations gave **SIGNOFF PASS** with the release bars
(section E8 derivative). The derivative's top gives **SIGNOFF PASS** with its recorded
figures, and every project check passes on it but the targets check, which
finds one feeder register east of the tile row, and the pin comparison
with release 1.0, which finds four VSS straps 0.41 um longer (section E8
derivative).
Nothing is listed in `signoff/pending`.

| level | configuration | signed off |
| --- | --- | --- |
| `txbf_tile` | `signoff/txbf_tile.toml` | RTL, bench, coverage and mutants, equivalence, timing in `func` and `shift` at three corners, layout, power grid and drop, DRC and LVS, and the recorded figures (29 checks) |
| `txbf_top` (1.0) | `signoff/txbf_top.toml` | the same with its four tiles as hardened blocks and its six SRAMs (31 checks) |
| `txbf_top-element_mask` (1.1) | `signoff/txbf_top_element_mask.toml` | the same limits on the changed top, with its own bench run, five faults of the new logic, equivalence against the resynthesized patched RTL, a frozen table on release 1.0's top and goals on cells added, removed and moved (33 checks, and 33 with the release bars) |
| `txbf_tile-150` (1.2) | `signoff/txbf_tile_150.toml` | the tile's limits at the grade's 6.666 ns, with the bench's twelve runs at that period and a goal holding the core period at 6.666 ns or less (29 checks) |
| `txbf_top-150` (1.2) | `signoff/txbf_top_150.toml` | the top's limits at 6.666 ns with the grade's tiles, the element mask's five faults and the period goal (32 checks) |
| `txbf_tile-lp` (1.3) | `signoff/txbf_tile_lp.toml` | the tile's limits at 7.27 ns, the bench's twelve runs with the low-power checks bound in, seven planted faults of the held registers and the tile's power goal of 14.67 mW (30 checks with the record) |
| `txbf_top-lp` (1.3) | `signoff/txbf_top_lp.toml` | the top's limits with the low-power tiles, the element mask's five faults, four faults of the feeder's held registers and the block's power goal of 67.27 mW (32 checks with the record) |
| `txbf_tile-spare` (1.4) | `signoff/txbf_tile_spare.toml` | the tile's limits on the tile with spares, the bench's twelve runs with the low-power checks, release 1.3's seven tile faults and the power goal of 11.75 mW (30 checks with the record) |
| `txbf_top-spare` (1.4) | `signoff/txbf_top_spare.toml` | the top's limits with release 1.4's tiles, the element mask's five faults, release 1.3's four feeder faults and the block's power goal of 54.62 mW (32 checks with the record) |
| `txbf_top-overrun` (1.5) | `signoff/txbf_top_overrun.toml` | the top's limits on release 1.4's top changed in metal, with the bench's new run, the element mask's five faults, release 1.3's four feeder faults, eleven faults of the flag, a frozen table on release 1.4's final top with goals of no cell added, removed, moved or resized and 27 nets rerouted, and the power goal of 54.62 mW (32 checks with the record) |

| `txbf_top-e8` (1.6) | `signoff/txbf_top_e8.toml` | the top's limits on the derivative's new top with release 1.4's tiles, the bench with the derivative's run, the element mask's five faults, release 1.3's four feeder faults, release 1.5's eleven overrun faults (two as copies for the derivative's `STATUS` line), seven faults of the derivative and the block's power goal of 54.85 mW (31 checks, the record written with `--record`, and 32 with the release bars) |

### Core-domain clock of every top (figures of commit 9d779e2)

The flat insertion and skew figures count every core-domain sink of the
block: the top's registers, the tiles' registers and the six SRAM clock pins.
`make checks` and each release's checks give them from the sign-off's
parasitics on the final layouts, which `make` rebuilds byte for byte. The
SRAM clock pins lie inside the registers' range on every top, so each figure
equals the registers' own.

| top | SRAM clock pins, slow | insertion, slow | skew, slow | skew, fast |
| --- | --- | --- | --- | --- |
| release 1.0 | 1.762 to 1.781 ns | 1.563 to 1.993 ns | 0.430 ns | 0.194 ns |
| release 1.1 | 1.764 to 1.786 ns | 1.568 to 1.993 ns | 0.426 ns | 0.195 ns |
| release 1.2 | 1.805 to 1.862 ns | 1.647 to 1.989 ns | 0.343 ns | 0.154 ns |
| release 1.3 | 1.832 to 1.857 ns | 1.674 to 2.069 ns | 0.395 ns | 0.179 ns |
| release 1.4 | 1.781 to 1.855 ns | 1.585 to 2.015 ns | 0.429 ns | 0.185 ns |
| release 1.5 | 1.781 to 1.855 ns | 1.585 to 2.119 ns | 0.534 ns | 0.254 ns |
| E8 derivative | 1.672 to 1.871 ns | 1.586 to 1.975 ns | 0.389 ns | 0.173 ns |

The limits are 4.6 ns of insertion and 0.6 ns of skew. Run record 020 has
the fast corner's pin arrivals.

### E8 derivative, release 1.6 (figures of commit dec4ca7)

The derivative's two delay and apodization tables are
`RM_IHPSG13_1P_512x32_c2_bm_bist` in place of the 256x32, so each table holds
eight events and a sector scan swaps tables half as often. Software sees a
new map (`TABLE[t]` at `0x2000 + 0x800 t`, 512 words), `EVENTS` in bits 2:0
and `STATUS.EVENT` in bits 10:8 (interface document and integration notes,
section E8 derivative). Everything else is release 1.5's.

The RTL, model and bench change is one patch, `e8/txbf_e8.patch`, on a copy
of release 1.5's sources. The top takes the events per table as a parameter
(4 or 8) whose default, 4, comes from the define `TXBF_EVENTS_PER_TABLE`, and
the derivative's design description sets 8. At 4 the patched RTL is proven
equal to release 1.5's (`make e8-equiv-at4`), with the tables' new paths
under `g_tables` mapped to the old ones. The top is built by `make e8` with
release 1.4's spare step, window stage, scan stitching and tree, in release
1.0's die, with the SRAM column's bands derived from the macros (100.5 um
each). Its AHB-Lite and code outputs keep release 1.1's port clocking
because their registers and port buffers stand where release 1.4's top has
them and the tiles' clock pins are trimmed to release 1.4's arrival
(`runs/019-e8-derivative-16.rst`, section Port clocking).

| figure | release 1.5 | target | E8 derivative |
| --- | --- | --- | --- |
| sign-off of the top | PASS | PASS | PASS, 31 checks, the record written; 32 with the release bars |
| bench | twelve runs | release 1.5's runs, map and width expectations changed, and a run of eight events | twelve entries, `table_events` in the `pingpong` entry |
| planted faults caught | 20 | release 1.5's 20 (two as copies) and at least 4 new | 27 of 27 (7 new, 2 copies) |
| top setup at slow / hold at fast | +1.028 / +0.126 ns | >= 0 / >= 0 | +0.981 / +0.135 ns (flat +0.531 / +0.094 ns) |
| table reads, worst setup at slow | +8.232 ns | >= 0 | +7.022 ns |
| core skew, slow (flat) | 0.534 ns | <= 0.6 ns | 0.389 ns |
| top insertion, slow (flat) | | <= 4.6 ns | 1.586 to 1.975 ns |
| block power, workload | 54.31 mW | <= 54.85 mW | 54.18 mW (table SRAMs 0.012 mW) |
| static IR drop | | <= 3% a rail | 0.06% at the top on each rail |
| scan | 6 chains | 6 chains, full scan | 6 chains, 2,773 flops, 60 spare registers apart |
| spare clusters at the top | 29 | release 1.4's rule | 30, worst cell 192.3 um from one |
| port clocking against release 1.1, every corner | -42 to +59 ps | within 0.1 ns | -69 to +92 ps |
| pin lists and LEF against release 1.0 | equal | equal | signal pins equal; the four VSS straps over the SRAM column end 0.41 um higher |
| tile row: channels, feeder west of the row | 0 um, west | <= 20 um, west | 0 um, one feeder register 76 um east |

![E8 derivative: the top, spare clusters marked](doc/images/txbf_top_e8.png)

The targets check fails on one cell: the feeder register
`u_feeder.bus_word[28]` stands at x = 973.44 um, in the strip under the first
tile, 76 um east of the row's west edge. Three ways to keep the feeder west
were tried (an inclusive region, which stopped global placement, and two soft
placement blockages, which broke the port clocking by up to 148 ps); the
release keeps the build whose port clocking passes and lists this miss. The
bench's runs take 54 s together, over the 40 s that the sign-off command
advises. Its hand-off goes to `build/handoff-e8`. The figures are in
`runs/019-e8-derivative-16.rst`.

The bench runner binds the memory checks of the derivative's own copy into
its wrappers, the 512x32 tables included, and CI makes the derivative's twelve
runs so (`make e8-bench`, about 20 s). A table wrapper that captures one edge
early fails it (`make e8-bench-bad`). The core reset run sweeps a 1.5 ns
`rst_n` pulse across a template read and a read of each table, and every read
ends with ERROR or with the stored word (run record 020).

CI, which also runs the derivative's model tests, its lock and design checks
and its bench with the memory checks bound, passed in 9 min 28 s at 4 threads
in a clean clone of commit 202ed39 with an empty home folder, beside a
fresh-clone build.

A clean clone of commit 202ed39 with an empty build folder ran `make
THREADS=8 all signoff SIGNOFF_FLAGS=--release` once, without interruption,
in 108 min. All eleven configurations gave **SIGNOFF PASS** with the release
bars (the derivative's top with 32 checks, its record included), every
project check of releases 1.0 to 1.5 passed, `check-release-digests` held
releases 1.0 to 1.5 byte for byte, and the derivative's GDS, DEF and netlist
equalled the signed-off build's. The run then stopped, as expected, on the
derivative's targets check. The rest of `make e8-signoff-checks`, run with
`make -k` in the same clone, passed but for the pin comparison, and every
bad input failed as it should.

### Release 1.5: overrun flag as a metal-only change (figures of commit 1d9be08)

Release 1.5 is release 1.4 with one new status bit, `STATUS.OVERRUN` (bit 4),
made at the top in metal and vias alone from release 1.4's spare cells. A
fire pulse during a fire or its drain, whatever `ENABLE` is, sets it, so an
overrun can be told from the pulses that `MISSED` also counts while the
block is disabled or in setup (interface document, section Overrun). The
tile is release 1.4's, and every cell, fill cell and diffusion shape of
release 1.4's final top stays where it is.

The RTL, model and bench change is one patch, `eco/overrun.patch`, applied to
a copy of release 1.4's sources; its synthesis is the reference for
equivalence. The layout is release 1.4's final top changed by a scripted
stage (`make overrun`; specification, section Overrun flag as a metal-only
change). It finds each net it needs by function in release 1.4's netlist,
proven on every input pattern of its cone, takes eleven spares of the
nearest cluster (`spare_r07_c00`, in the feeder column), opens the cluster's
clock gate, stitches the two new registers into the chain from `scan_in[3]`,
and routes the 27 touched nets with every other net held as special wiring,
splicing only their wiring into the changed DEF. The change listing
(`build/txbf_top_overrun/final/change.txt`) gives each spare used with its
connections and every net touched, and the checks that name spares apart
read it.

| figure | release 1.4 | target | release 1.5 |
| --- | --- | --- | --- |
| sign-off of the changed top | | PASS | PASS, 32 checks with the record |
| bench | twelve runs | release 1.4's runs with only bit 4 expectations changed, and a run of the flag | twelve runs: the `sequencer` run's one bit 4 expectation changed, the `overrun` run in the same entry |
| planted faults caught | 9 | the element mask's 5, release 1.3's 4, at least 4 new | 20 of 20 (11 new) |
| cells added / removed / moved / resized | | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |
| nets rerouted | | the listing's touched nets | 27 of 27 |
| masks that change | | metal and via layers only | Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5 |
| top setup at slow / hold at fast | +1.102 / +0.126 ns | >= 0 / >= 0 | +1.028 / +0.126 ns |
| new paths, worst setup at slow / hold at fast | | >= 0 / >= 0 | +1.026 / +0.168 ns (flow's extraction) |
| block power, workload | 54.29 mW | <= 54.62 mW | 54.31 mW |
| core skew, slow / fast (new registers' arrival) | 0.429 / 0.185 ns | <= 0.6 ns | 0.534 / 0.254 ns (2.119 / 0.955 ns) |
| scan | 6 chains | the same 6, the new registers on one | 6 chains, `scan_in[3]` at 537 |
| port clocking against release 1.1, every corner | -42 to +59 ps | within 0.1 ns | the same as release 1.4's |
| pin lists and LEF against release 1.0 | equal | equal | equal |

![Release 1.5: the top with the change framed](doc/images/txbf_top_overrun.png)

![Release 1.5: the used spares (magenta) and the touched nets (blue)](doc/images/txbf_top_overrun_change.png)

The locked bench could not pass unchanged, since its `sequencer` run pulses
during a fire and then reads `STATUS` bit 4 as 0; the patch changes that one
expectation. Sign-off takes twelve bench runs at most, so one entry now
names several tests, each after a power-on reset of both domains, and the
`overrun` run follows the `sequencer` run. The project's equivalence run
proves the changed top against the patched RTL with the opened spare gate
taken as a buffer, since the checker left the registers behind it undecided
(tools notes, section Equivalence); sign-off's `equiv` proves it with the
gate in place. The figures come from the build of commit 1d9be08, signed off
with `--record` (`runs/018-overrun-flag-15.rst`, with the nets and spares,
the new paths, the power by group and the mask layers). Its hand-off goes to
`build/handoff-1.5`.

CI (`.ci/run`, `make ci`), which now also runs the patched model's tests and
the lock and design checks of `txbf_top-overrun`, passed in 15 min 12 s at 4
threads in a clean clone of commit 6730b78 with an empty home folder, beside
the fresh-clone build below (not on an idle machine).

A fresh clone of commit 1d9be08 with an empty build folder, with the locked
files beside it from the start, ran `make THREADS=8 all signoff
SIGNOFF_FLAGS=--release`: the nine configurations of releases 1.0 to 1.4
gave **SIGNOFF PASS** with the release bars, but `txbf_top-overrun` failed,
because `make overrun` did not build the patched sources and their synthesis
that its sign-off reads. After the fix (commit cbae6f2), pulled into the same
clone, `make overrun` built them and left release 1.5's layout byte for byte
as before; `signoff run --release` on `txbf_top-overrun` then gave **SIGNOFF
PASS** (33 checks), and the rest of `make signoff` (every project check of
releases 1.0 to 1.5, the digests of releases 1.0 to 1.4, release 1.5's checks
and bad inputs) passed (`runs/018-overrun-flag-15.rst`, section Times).

A clean clone of commit 3f8e11e, whose release 1.5 is that of the fixed
commit and whose digests hold release 1.5's top GDS, DEF and netlist, with an
empty build folder and the locked files beside it from the start, then ran
`make THREADS=8 all signoff SIGNOFF_FLAGS=--release` once without
interruption, at a lowered priority beside other work: it exited 0 after
4 h 17 min. All ten configurations of releases 1.0 to 1.5 gave **SIGNOFF
PASS** with the release bars (`txbf_top-overrun` 33 checks), every project
check and bad input passed, and `check-release-digests` held releases 1.0 to
1.5 byte for byte (`runs/019-e8-derivative-16.rst`, section Times).

### Release 1.4: spare cells in the base layers (figures of commits bc7eacf and f66ca15)

Release 1.4 is release 1.3 with spare cells placed in the base layers of the
tile and the top, so that a later change can be made in metal and vias alone
(specification, section Spare cells; integration notes, section Metal-only
changes on release 1.4). It takes release 1.3's patched sources, synthesis
and constraints as they are and changes no RTL. Each cluster holds 22 cells
(inverters, two-input gates, a multiplexer, AND-OR and OR-AND gates, a
buffer, two scan registers with reset behind a spare clock gate, and five
tie-low and one tie-high cells, no tie net over 7 loads). The tile has 20
clusters in a 4 x 5 grid and the top 29 in seven regions over its own logic,
so that every standard cell is within 200 um of a cluster's centre.

The spare step (`flow/spares.tcl`) runs in detailed placement only where a
level's settings define `spare_grid`, which only release 1.4's do, and
releases 1.0 to 1.3 rebuild byte for byte with it in place
(`make check-release-digests`). The spares are locked from the step on, the
logic gates and tie cells are marked against repair, and the spare clock
gates join the tree's leaf nets after the tree is built. The spare check
(`make spare-check`) holds both final layouts to the plan, and the project's
checks list the spares apart.

| figure | release 1.3 | target | release 1.4 |
| --- | --- | --- | --- |
| tile sign-off, with the release bars | PASS, 30 checks | PASS | PASS, 30 checks |
| top sign-off, with the release bars | PASS, 32 checks | PASS | PASS, 32 checks |
| tile power, its own run | 11.58 mW | <= 11.75 mW | 11.65 mW (+0.7%) |
| block power, workload | 53.82 mW | <= 54.62 mW | 54.29 mW (+0.9%) |
| tile setup at slow / hold at fast | +0.391 / +0.079 ns | >= 0 / >= 0 | +0.433 / +0.053 ns |
| top setup at slow / hold at fast | +0.715 / +0.125 ns | >= 0 / >= 0 | +1.102 / +0.126 ns |
| tile netlist with spares at the outline | 58.2% | 58% +-2 | 59.1% (spares 0.87%) |
| clusters, tile / top | | 4 x 5 at least / the bands, column and strips | 20 / 29 |
| farthest cell from a cluster's centre, tile / top | | <= 200 um | 198.6 / 191.2 um |
| port clocking against release 1.1, every corner (limit 0.1 ns) | within 42 ps | within 0.1 ns | insertion -42 to -6 ps, code bus +3 to +59 ps, AHB-Lite outputs -30 to +10 ps |
| tile / top cell area | 484,151 / 262,830 um2 | | 489,821 / 275,564 um2 |
| hold buffers, tile / top | 300 / 1,300 | | 167 / 1,518 |

![Release 1.4: the top with its 29 spare clusters marked](doc/images/txbf_top_spare.png)

The spare step moved the fabric bridge's output window, since each of its
read data registers drives one long wire to its port buffer. A stage between
detailed routing and the change stage (`flow/port_window.tcl`, only where a
level's settings give `port_window`) times those outputs as the hand-off's
clocking report does and puts buffers beside the drivers of the earliest and
the latest port (one on `ahb_hrdata[2]`, three on `ahb_hrdata[25]`), which
brings the window from -110 / -278 ps to -28 / +7 ps of release 1.1's at the
slow corner (`make spare-check-clocking`).

The tile's figures come from the build of commit bc7eacf and the top's from
that of commit f66ca15, which adds the output window stage and leaves the
tile as it was, each signed off with `--record` (`runs/017-spare-cells-14.rst`,
which also gives the attempts, the power by group and unit, the spare check
and the port clocking). Every target of the release holds. Its hand-off goes
to `build/handoff-1.4`.

A fresh clone of commit f66ca15 with an empty build folder ran
`make THREADS=8 all signoff SIGNOFF_FLAGS=--release` in 133 min 31 s: all
nine configurations gave **SIGNOFF PASS** with their recorded figures, and
the project's checks on every top, the spare check on both spare layouts,
the equivalence checks, the planted faults, the digests of releases 1.0 to
1.3 and release 1.4's port clocking check passed (`runs/017-spare-cells-14.rst`,
section Times). The locked files were placed beside that clone only after
the first five runs had started, so their lock check was made by
`signoff run --only lock` in the same clone, which passed on each.

CI (`.ci/run`, `make ci`) passed alone on an otherwise idle machine in
20 min 18 s at 4 threads, in a clean clone of commit c32022a with an empty
home folder. It took 36 min 13 s before the later releases' bench runs, the
element mask's coverage and mutants, the planted faults and the grade top's
early sign-off moved to `make signoff`, which runs each of them; the table
under Using it says which steps run where.

### Release 1.3: low-power build (figures of commit 3010b82)

The low-power build keeps release 1.1's function, element mask included,
its 7.27 ns core clock, its registers, both pin lists and the tile's LEF
(`make lowpower-check-pins` compares them with release 1.0's), and the
latency of 17 cycles with every element aligned. The mean insertion at the
top's `clk` pin and the clock to output of the code bus and of the AHB-Lite
outputs stay within 0.1 ns of release 1.1's at every corner
(`make lowpower-check-clocking`), so a chip balanced for release 1.1 takes
it unchanged.

Both levels are synthesized, placed and routed again from release 1.1's
sources with one RTL patch, `lowpower/low_power_13.patch`, each of whose
hunks names the line of the power table that calls for it (specification,
section Low-power build). Synthesis turns the existing enables into clock
gates of up to 64 registers (`tools/synth_lp.tcl`), and registers whose
value nothing reads in some cycles (the tile's bus word, the element-beam's
phase and sample, the beam sums' pair and sum registers, the quantizer's
error, the feeder's bus word, schedule and slot details) hold in those
cycles. The tile then has 3,797 of its 3,915 registers behind a gate,
against 2,609 in release 1.1. The equivalence checker proves both placed
netlists against their RTL, every compare point proven; against release
1.1's RTL the tile differs in exactly the 1,236 held register bits
(`make lowpower-equiv lowpower-equiv-bad`). The held registers are covered
by the low-power checks (`lowpower/txbf_lp_*_checker.sv`), which bind into
each held register's module and compare it with release 1.1's register in
every cycle that reads it; each of twelve planted faults fails a bench run
on them (`make lowpower-faults`). Releases 1.0 to 1.2 keep their sources,
patches, settings and scripts.

| figure | release 1.1 | release 1.3 |
| --- | --- | --- |
| sign-off verdict, tile / top, with the release bars | PASS, 29 / 33 checks | PASS, 30 / 32 checks |
| block power, workload, typical (target 67.27 mW) | 74.75 mW | 53.82 mW (-28.0%) |
| tile power, its own run (target 14.67 mW) | 16.31 mW | 11.58 mW (-29.0%) |
| top's own part (target 8.59 mW) | 9.50 mW | 7.51 mW (-20.9%) |
| tile setup at slow / hold at fast | +0.526 / +0.089 ns | +0.391 / +0.079 ns |
| top setup at slow / hold at fast | +0.844 / +0.125 ns | +0.715 / +0.125 ns |
| tile netlist at the outline (58% +-2) | 57.4% | 58.2% |
| tile / top cell area | 477,572 / 266,931 um2 | 484,151 / 262,830 um2 |
| insertion, slow, flat / core skew, flat | 1.568 to 1.993 / 0.426 ns | 1.674 to 2.069 / 0.395 ns |
| port clocking against release 1.1 (limit 0.1 ns) | | insertion +1 to +13 ps, code bus -19 to 0 ps, AHB-Lite outputs -42 to -32 ps |
| static IR drop, tile + top | 0.147% | 0.119% |
| coverage, lines / branches (top) | 99.3% / 98.2% | 99.4% / 98.4% |
| mutants caught, all / control (top) | 30 of 30 / 20 of 20 | 28 of 30 / 20 of 20 |

![Release 1.3: the low-power top, with release 1.0's floorplan](doc/images/txbf_top_lp.png)

The figures come from the build of commit 3010b82 signed off with
`--record` (`runs/016-low-power-13.rst`, which also gives the power table by
group and unit before and after, and the attempts that were dropped).
A fresh clone of commit 5ec476f (whose build inputs equal 3010b82's) with
an empty build folder then ran `make THREADS=8 all signoff
SIGNOFF_FLAGS=--release` in 162 minutes: SIGNOFF PASS with the release bars
for all seven configurations, every recorded figure equal, and every one of
the project's checks passed on every top. CI passed in a clean clone of
32b19bf at 4 threads in 32 minutes beside that build; it was not timed on a
quiet machine, so whether it stays near 20 minutes alone is open.
The low-power build's hand-off goes to `build/handoff-1.3`.

### Release 1.2: 150 MHz grade (figures of commit cec851f)

The grade's core clock runs at 150 MHz, so its delay quantum is 6.67 ns.
Every other limit is the specification's, unchanged, and the latency stays
17 cycles with every element aligned. A chip that places four release 1.1
blocks can place four of these in the same outlines: the tile's LEF and both
pin lists equal release 1.0's pin for pin (`make grade-check-pins`).

Both levels are synthesized, placed and routed again from release 1.1's
sources, with settings files beside the released ones (specification,
section 150 MHz grade). Synthesis at 6.666 ns met the clock without an RTL
change: the grade's tile reached global route with +0.37 ns, its four
critical stages within 30 ps of each other. The first two planned changes
were tried: a three-input add in the beam sum lost 0.27 ns at global route
for 3.5% more area, and a deeper synthesis search for the quantizer loop
lost 0.25 ns. So the grade's RTL is release 1.1's, its patch,
`grade/speed_150.patch`, is empty, and it is synthesized by the released
script. The equivalence checker proves the
grade's placed netlists against release 1.1's RTL (`make grade-equiv`).
Releases 1.0 and 1.1 keep their RTL, patch, settings and scripts.

| figure | release 1.1 | release 1.2 |
| --- | --- | --- |
| core clock | 7.27 ns (137.5 MHz) | 6.666 ns (150 MHz) |
| sign-off verdict, tile / top | PASS, 29 / 33 checks | PASS, 29 / 32 checks |
| tile setup at slow / hold at fast | +0.526 / +0.089 ns | +0.435 / +0.097 ns |
| top setup at slow / hold at fast | +0.844 / +0.125 ns | +0.524 / +0.128 ns |
| tile cell area, netlist at the outline | 477,572 um2, 57.4% | 478,183 um2, 57.7% |
| top cell area | 266,931 um2 | 265,087 um2 |
| insertion, slow, flat | 1.568 to 1.993 ns | 1.647 to 1.989 ns |
| core skew, flat, slow | 0.426 ns | 0.343 ns |
| code clock to output against release 1.1 | | 17 to 36 ps later (limit 0.1 ns) |
| power, workload, typical | 74.75 mW | 78.70 mW (+5.3%) |
| static IR drop, tile + top | 0.147% | 0.150% |
| coverage, lines / branches (top) | 99.3% / 98.2% | 99.3% / 97.5% |
| mutants caught, all / control (top) | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 |

![Release 1.2: the grade's top, with the same floorplan as release 1.0's](doc/images/txbf_top_150.png)

The figures come from the build of commit cec851f signed off with
`--record` (`runs/015-speed-grade-150.rst`). A fresh clone of cec851f with
an empty build folder then ran `make THREADS=8 all signoff` in 62 minutes:
SIGNOFF PASS for all five configurations, every figure equal to the
record, and every one of the project's checks passed on every top. Its GDS
and DEF of all five layouts, releases 1.0 and 1.1 included, equal the
recorded build's byte for byte, and so do the hand-off folders but for the
date line of each SPEF.
`signoff run --release` then passed on both grade levels of that build
(`txbf_tile-150`, 29 checks; `txbf_top-150`, 32 checks).
The grade's hand-off goes to `build/handoff-1.2`. This README's commit
differs from cec851f only in documents, run records and a bad-input target.

### Release 1.1: element mask (commit 5dc5a92)

`ELEMENT_MASK` at `0x3044` holds chosen elements at the idle code 2 for whole
fires, without rewriting their tables (see
[doc/interface.rst](doc/interface.rst), section Element mask). Setup copies
it with the configuration item, so a write during a fire changes only later
fires, and the latency of 17 cycles and the elements' alignment are
unchanged. The tiles, the SRAMs, the outline, every pin, the power grid and
the code register keep release 1.0's places.

The released RTL, model, testbench, flow and scripts are unchanged. The RTL,
model, testbench and case changes are one patch, `eco/element_mask.patch`,
which `make eco` applies to a copy under `build/`, resynthesizes, and brings
into release 1.0's final top database by a sequence of stages
(`flow/eco_*.tcl`): the changed cones come in by the router's netlist update,
the new cells are legalized with every start cell locked, the 32 new flops
join the core scan chains and hang on leaf nets of the core tree with no new
clock gate, the touched nets are rerouted, timing is repaired with new
buffers only, and the rows are filled again. The specification, section
Element mask ECO, gives the stages, and `runs/014-element-mask-eco.rst` the
run.

| figure | release 1.0 | release 1.1 |
| --- | --- | --- |
| sign-off verdict | PASS, 31 checks | PASS, 33 checks |
| cells added, removed, moved (frozen check) | | 360, 34, 0 (goals 450, 40, 0) |
| setup at slow, `func` | +1.272 ns | +0.844 ns |
| hold at fast | +0.123 ns | +0.125 ns |
| insertion, slow, flat | 1.563 to 1.993 ns | 1.568 to 1.993 ns |
| core skew, flat, slow | 0.430 ns | 0.426 ns |
| code clock to output, slow / typical / fast | 2.457-2.806 / 1.535-1.744 / 1.018-1.159 ns | 2.462-2.810 / 1.538-1.746 / 1.020-1.160 ns |
| top scan chains (core lengths) | 6 (529, 530, 528, 528, 529) | 6 (529, 530, 532, 544, 541) |
| cell area of the top | 262,473 um2 | 266,931 um2 (+1.7%) |
| power, workload, typical | 74.51 mW | 74.75 mW |
| static IR drop | 0.087% | 0.087% |
| coverage, lines / branches | 99.3% / 98.2% | 99.3% / 98.2% |
| mutants caught, all / control | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 |

![Release 1.1: the 300 um square that holds most of the new cells (red), south of the register block](doc/images/txbf_top_element_mask.png)

The figures of both releases come from one fresh clone of commit 5dc5a92
with an empty build folder. `make THREADS=8 all signoff` built release 1.0
and the ECO, signed off all three configurations and ran the project's checks
on both tops in 32 min 41 s, and `signoff run --release` then passed on the
changed top (`runs/014-element-mask-eco.rst`). The clone's layouts and
hand-off reports are identical, byte for byte, to those of the build that the
run record describes. This README's commit differs from 5dc5a92 only in the
documents and run records.
The hand-off of release 1.1 goes to `build/handoff-1.1`, and its pin list
equals release 1.0's.

### Release 1.0 (commit 39b47a3)

Release 1.0 is the base. It was built and signed off from a fresh clone of
commit fe99827 with an empty build folder (`make all signoff`), and then
passed the release bars (`signoff run --release`) at both levels on that
build (`runs/013-release-1.0.rst`). Commit 39b47a3 differs from fe99827 only
in this README and the run records. Its figures below come from that run,
and the release 1.1 run gave the same figures for the tile and release 1.0's
top. Open points, none of which fails a check, are listed under Open below.

## Targets and results of release 1.0

| target | specification | tile (`txbf_tile`) | top (`txbf_top`) |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 30 checks |
| core clock, setup at slow, 1.08 V, 125 C | 7.27 ns, slack >= 0 | +0.526 ns | +1.272 ns on the tile views; +0.525 ns flat |
| hold at fast | slack >= 0 | +0.089 ns | +0.123 ns; +0.101 ns flat |
| fabric clock, scan shift | 20 ns, 40 ns | met in both modes | met in both modes |
| clock insertion delay, slow | tile <= 2.7 ns, top <= 4.6 ns | 1.00 to 1.21 ns | 1.56 to 1.99 ns (flat, every core register and SRAM clock pin) |
| core-domain skew, flat | <= 0.6 ns | 0.19 ns | 0.430 ns over the whole block |
| fixed latency, fire to code | <= 18 cycles | 17 | 17 |
| throughput | 16 codes per cycle | 16 | 16 |
| cells | tile 20,000 estimated; top 6,500 planned (13,000 estimated) | 23,277 (3,915 flops) | 6,500 of its own |
| `TEMPLATE_DEPTH` | 5 to 8 | 8, as the feeder schedule needs | |
| outline | tile 1:2 at 58%, frozen | 620.64 x 1239.84 um (769,494 um2, goal 769,500), 58.03% at floorplan | 3389.76 x 1353.24 um (4,587,159 um2, goal 4,587,200), tiles abutted |
| static IR drop | 1.5% per level (3% total) | 0.060% | 0.087% (0.147% both levels) |
| DRC, LVS, antennas | none | 0, pass, 0 | 0, pass, 0 |
| scan chains | 4 per tile, 6 at the top | 4 | 6 (5 core, 1 fabric) |
| coverage, lines / branches | 90% / 90% | 100% / 100% | 99.3% / 98.2% |
| mutants caught, all / control | 85% / 70% | 29 of 30 / 20 of 20 | 30 of 30 / 20 of 20 |
| power, workload run, typical | | 16.31 mW | 74.51 mW with the tiles and SRAMs |

The project's own checks (`make checks`) on the same data: scan shift
through all 4 tile and 22 top chains; no control or scan output unknown after
reset in the four-state simulation of the RTL and of the routed netlists;
flat timing across the hierarchy against the top's timing on the tile views,
every tile boundary within 0.009 ns (tolerance 0.060 ns); the tile's views
against the routed, extracted tile, 0 of 187,084 table points over 60 ps;
insertion, skew, the abutted tile row and the drop of both levels against
their targets. The flow's own final timing agrees with the sign-off's to
1 ps at both levels (`runs/011-flow-signoff-correlation.rst`), and the flow
repairs hold to its margins (0.05 ns in the tile, 0.1 ns at the top). The
worst paths of each level and what limits a 10% faster clock are in
`runs/010-worst-paths.rst` and `runs/012-closure-signoff.rst`.

### Open

- The top's own count (6,500 cells) is half the 13,000 estimate. The
  specification, section Size of the first synthesis, counts the top by unit
  and plans it at 6,500 cells, since the estimate assumed logic that the top
  does not have. No logic was added to reach either figure.
- The locked cell ceilings are twice the estimates (tile 40,000, top 26,000),
  so sign-off's size check is looser than the specification's estimates; the
  counts above are against the estimates.
- One tile mutant survives: it forces the table-index compare of
  element-beam 15 true, and that element-beam always receives its own entry
  last, so no port can show it.
- The top's timing models leave out the exceptions that name `-through` or
  `-to` (the clock-domain crossing bounds), so they are tighter than the
  block on those paths.
- Capture cycles (`scan_en` at 0, `test_mode` at 1) are not timed, since the
  constraints have no capture mode.
- Release 1.0's tile netlist misses a 10% faster clock (6.61 ns) on 39
  endpoints of the beam sum, the quantizer loop and the configuration path;
  the specification's clock is met, and release 1.2's tile, synthesized
  anew at 6.666 ns, meets that with +0.435 ns.
- The change stage's hold repair overshoots: the tile's 4 endpoints that were
  4 ps short of the 0.05 ns margin took 197 buffers (0.3% of its area).
- The sign-off's path reports do not separate a stage's cell delay from its
  wire, so the worst-path tables give stages and end wires only. The wire
  shares in `runs/010-worst-paths.rst` come from one separate timing session
  on four paths.

- Release 1.1: a core reset clears the mask's setup copy, but no port can
  show it, since setup takes a new copy before any fire uses one. The fault
  that leaves the clear out passes the bench and is not among the change's
  planted faults.
- Release 1.1: the interface document's rule that a fire pulse in the cycle
  in which a write completes, or in the cycle after, still uses the earlier
  copies counts cycles after the fire input register. The bench cannot see
  the write's completion at the ports; it checks over a sweep of pulse
  cycles that no fire uses the new mask and that pulses after the write's
  bus response are missed. A fault that moves that boundary by one cycle
  would pass.
- Release 1.1: single code outputs moved by up to 21 ps against release 1.0
  (the bus's earliest and latest outputs by at most 5 ps), since the router
  rerouted wires near the change; the code register and its nets are
  unchanged.
- Release 1.1: the router padded 94 endpoints that met hold narrowly with 59
  buffers, and 17 nets that the new cones took over a fanout of 8 with 22.
- Release 1.1: the frozen check counts neither fillers nor new gates, so the
  572 removed and 345 new fillers and the new gates appear only in the
  change record and the run record.
- Release 1.1: the specification's scan chain lengths are release 1.0's; the
  hand-off scan listing and the run record give release 1.1's.

- Release 1.2: at 6.666 ns the fabric clock is almost exactly three core
  cycles, so the locked bench meets the crossing handshake in fewer phases.
  Two of its branches that the bench reaches at 7.27 ns are not reached at
  the grade's period (the access unit's orphan release and the slave's wait
  for the acknowledge to fall), and the top's branch coverage falls from
  98.2% to 97.5%, above the bar.
- Release 1.2: the specification's limits hold the core period only as an
  upper bound of 7.27 ns. The grade's 6.666 ns is held by the period goal of
  each grade configuration and by `make grade-check-period`, which reads it
  in the design descriptions, constraints, goals and sign-off reports.
- Release 1.2: the grade carries none of the planned RTL or synthesis
  changes. The three-input add and a deeper synthesis search for the
  quantizer loop were tried and dropped; the copy of the threshold bits and
  the apodization repair were not tried, since their stages met the clock
  (`runs/015-speed-grade-150.rst`).
- Release 1.2: the code bus's clock to output is 17 to 36 ps later than
  release 1.1's, and the tile's mean insertion delay is 0.2 ns longer
  (1.265 ns), within the limits.

- Release 1.3: two of the top's 30 mutants survive the locked bench, which
  can take no new test. Mutant 20 holds bit 1 of tile 0's position at 0,
  which tile 0's position already is. Mutant 30 has tile 0's bus word hold
  in start slots and load in idle ones; no decode reads a start slot's word,
  and the low-power checks, which compare every slot that is not idle, fail
  it as the planted fault `tile_bus_start_slot`, but they do not bind into
  the mutants' flattened top.
- Release 1.3: the beam sum's check takes the cycle in which the quantizer
  reads the sums as the cycle after its own sum load, with the order of the
  pair and sum loads checked. A wiring fault that moved both loads by the
  same cycle is left to the bench's codes.
- Release 1.3: sign-off's proof of the tile's netlist against its RTL rests
  on 20,000 random cycles for 296 of its 12,022 compare points, the beam
  sums' pair registers among them; the equivalence check proves every point.
- Release 1.3: of the plan's means, gates at their registers' centroid cost
  2.5% at global route and were dropped, and the router's power-aware
  repair (-1.1% at global route) was not taken, since it would change the
  flow's shared stage loader; sizing by hand and the hold buffers (0.07% of
  the block's power) were not worked (`runs/016-low-power-13.rst`).
- Release 1.3: the top's own registers see a mean insertion 0.11 ns longer
  than in release 1.1 at the slow corner (1.923 against 1.811 ns), with its
  tree built to a skew bound of 0.25 ns against 0.15 ns; the mean over every register
  at `clk`, which the chip balances to, is within the 0.1 ns of the port
  clocking check.
- Release 1.3: the specification's scan chain lengths are release 1.0's; the
  hand-off scan listing gives release 1.3's.

- Release 1.4: the fabric bridge's output window is held by four buffers
  that a stage of the flow puts ahead of two ports, not by the layout of the
  bridge's outputs: each read data register still drives one long wire to
  its port buffer, so a later layout change near them must time the window
  again (`make spare-check-clocking`).
- Release 1.4: the flow's timer carries the tie cells' constant through the
  spare clock gates and reads the spare registers as unclocked; the spare
  step accepts exactly those clock pins. Sign-off's clock and constraint
  checks pass them.
- Release 1.4: the spare clock gates are hung on the tree's leaf nets after
  the tree is built, not balanced by the tree builder, since balancing them
  cost the tile 0.34 mW; at the top the farthest gate is 501 um from its leaf
  buffer. Their registers never clock in the base, and a change that uses a
  register must time that gate's leaf again.
- Release 1.4: the tile's farthest cell is 198.6 um from its cluster's
  centre, 1.4 um inside the 200 um rule.
- Release 1.4: the top's hold buffers rose from 1,300 to 1,518, and the
  tile's fell from 300 to 167.
- Release 1.4: mutant 20 of the low-power top is not proven harmless. The
  equivalence checker, run on the sign-off's flattened mutated top with only
  mutant 20 switched on against the same top with none, ended undecided
  after 40 minutes: its search found no relation between the designs'
  registers, and 16,532 registers were left unknown. A second run compared
  the two copies from the reset instead (both resets held for two ticks of
  both clocks, scan and test mode held off, 25 minutes at 8 threads) and
  also ended undecided with no relation found. The reasoning stands (bit 1
  of tile 0's position is 0 already, loaded every cycle from a tied pin),
  but it is not a proof.

- Release 1.5: the project's equivalence run takes the opened spare clock
  gate as a buffer, after checking that its enable is tied high, because the
  checker left the registers behind the gate undecided under five settings.
  The gate's latch loads its enable in the clock's first low phase, so the
  two registers can miss the first clock edge after power-up; the core reset
  is held for longer. Sign-off's `equiv` proves the netlist with the gate.
- Release 1.5: the two new registers are the latest core registers, 2.119 ns
  at the slow corner, and bring the flat core skew to 0.534 ns, 66 ps inside
  the 0.6 ns limit. Their gate stays on the leaf that release 1.4 chose.
- Release 1.5: the `overrun` run's clear and read races are aligned for the
  7.27 ns core and 20 ns fabric clocks; at other periods their check that
  the result changes exactly once can fail with nothing wrong. The run is
  about 159,000 core cycles long, most of it the 65,536 pulses that saturate
  `MISSED`.
- Release 1.5: the sign-off command takes twelve bench runs at most, so the
  `overrun` run shares its entry with the `sequencer` run, each after a
  power-on reset of both domains, rather than having an entry of its own.
- E8 derivative: the targets check fails. The feeder register
  `u_feeder.bus_word[28]` stands 76 um east of the tile row's west edge, in
  the strip under the first tile. An inclusive region for the feeder stopped
  global placement, and two soft blockages over the strip kept the feeder
  west but left the port clocking up to 148 ps outside release 1.1's window;
  the release keeps the build whose port clocking passes.
- E8 derivative: the pin list and LEF differ from release 1.0's in the
  supply pins alone. The four VSS straps on TopMetal1 over the SRAM column
  end at y = 1342.53 um in place of 1342.12 um; every signal pin, the pin
  order and the outline are equal (`make e8-check-pins` fails on it). The
  straps' ends follow the power grid's trimming near the column's top
  macros, which the taller tables move; the derivative was signed off
  without a rebuild for this.
- E8 derivative: `make signoff` exits with an error, because the
  derivative's targets check fails (above) and `make e8-signoff-checks`
  stops there; the checks after it run with `make -k`.
- E8 derivative: the table wrappers stand in the generate block `g_tables`
  at either depth, so their paths differ from release 1.5's. The proof at four
  events maps them (`EQUIV_RENAME`), and the power table and unit sizes know
  both paths; `scripts/workload_dump.sv` still names release 1.5's paths and
  serves only releases 1.0 to 1.5.
- E8 derivative: the bench's runs take 54 s together on this machine, over
  the 40 s that the sign-off command advises, and `table_events` checks its
  codes against the bench's own model of the arithmetic, with delays of at
  most 39 samples; larger delays are covered by the locked cases alone.
- E8 derivative: the bench runner's Verilator engine does not build the
  derivative's bench, because its design description lists the unused
  256x32 wrapper but not that SRAM's model; the project's simulator builds
  it.
- E8 derivative: the port clocking holds by two means that follow release
  1.4's layout (its registers' and port buffers' places, and its tiles' clock
  arrival). The earliest AHB-Lite output is 8 ps inside the limit at the slow
  corner, and builds that moved the placement a little missed it by up to
  256 ps (run record 019).

RTL is frozen at ac22a96 (see the specification, section RTL freeze), and
both outlines are frozen with it.

## Using it

| command | what it does |
| --- | --- |
| `make test` | model unit tests, generated cases up to date, the eleven bench runs of release 1.0 on the RTL with the memory assertions bound in |
| `make ci` | the CI checks: the above, the patched models' tests and cases (releases 1.1 and 1.5 and the derivative), the derivative's twelve bench runs with the memory checks bound into its own wrappers and the bad input whose table wrapper captures early, the sign-off command's lock, design, bench, coverage and mutant checks at both levels, its lock, design and bench checks on the patched RTL of release 1.1, its lock and design checks on both levels of the grade, the low-power build, releases 1.4 and 1.5 and the derivative, the low-power build's power goals and period, the fault step's bad input, the tile flow to global placement with its floorplan and scan check at both grades and in the low-power build, the release 1.4 tile through the spare step with its floorplan check and spare check and their bad inputs, equivalence of both placed tile netlists, and early sign-off of release 1.0's tile and top and of the placed tiles of releases 1.2 and 1.4. The bench runs of releases 1.1 to 1.4 beyond these, the element mask's coverage and mutants, the planted faults and everything after placement run in `make signoff` |
| `make` | synthesis to routed GDS at both levels, with the tile's views, the floorplan checks, the layout pictures, and the hand-off views that the layout gives, then the ECO, the grade, the low-power build, release 1.4, release 1.5's change and the E8 derivative |
| `make handoff` | into `build/handoff`, for both levels: GDS, LEF, netlist, Liberty and SPEF at three corners, SDC of each mode, pin lists and scan chain listings, and the block's clocking report, which needs the sign-off's parasitics (see [doc/integration.rst](doc/integration.rst)) |
| `make eco` | release 1.1: the patched copy, its synthesis and the ECO stages on release 1.0's top, to GDS, with the frozen table checked against the change record and the picture of the changed region |
| `make grade` | release 1.2: the grade's patched copy, and synthesis to routed GDS of the grade's tile and top, with the tile's views, the floorplan checks and the pictures |
| `make signoff` | rebuilds every level, the ECO, the grade, the low-power build, releases 1.4 and 1.5 and the derivative, runs the sign-off command on the tile, the top, the changed top and both levels of the grade, the low-power build and release 1.4, release 1.5's top and the derivative's top, two runs at a time on 7 threads each with each top after its tile, then the project's own checks on every top, the hand-off of every release, the low-power build's faults, the power tables, the spare check and the digests of releases 1.0 to 1.5, release 1.4's port clocking check, release 1.5's checks, and last the derivative's (`SIGNOFF_FLAGS=--record SIGNOFF_JOBS=1` writes `runs/signoff.csv`) |
| `make lowpower` | release 1.3: the low-power patched copy, and synthesis to routed GDS of its tile and top, with the tile's views, the floorplan checks and the pictures |
| `make lowpower-signoff-checks lowpower-equiv lowpower-faults` | the project's checks on release 1.3, its hand-off into `build/handoff-1.3` with its pins held to release 1.0's and its port clocking to release 1.1's, the check of both power goals, the period and the absence of power settings, the equivalence of its placed netlists, and its twelve planted faults against the low-power checks |
| `make spare` | release 1.4: synthesis to routed GDS of the tile and top with spare cells, with the tile's views, the floorplan checks and the pictures with the clusters marked |
| `make spare-signoff-checks spare-equiv spare-check check-release-digests` | the project's checks on release 1.4, its hand-off into `build/handoff-1.4` with the spare listing of each level, its pins held to release 1.0's and its port clocking to release 1.1's, the power goals and period, the equivalence of its placed netlists with release 1.3's references, the spare check of both final layouts, and the GDS and DEF of releases 1.0 to 1.4 against their digests |
| `make overrun` | release 1.5: the patched copy, its synthesis, the change stage on release 1.4's final top to GDS, the change listing, the new paths' report and the pictures of the change |
| `make e8` | the E8 derivative: its patched copy, and synthesis to routed GDS of its top with the views, the floorplan check and the picture |
| `make e8-signoff-checks` | the project's checks on the derivative's top (scan shift, four-state simulation, flat timing, targets, floorplan, spare check), equivalence of its placed and final netlists and of the patched RTL at four events with release 1.5's, the hand-off into `build/handoff-e8`, its pins against release 1.0's, its power table, its port clocking against release 1.1's, and the bad inputs |
| `make overrun-signoff-checks` | the project's checks on release 1.5 with the change listing (scan shift, flat timing, floorplan, spare check, reset X), the rerouted-net goal, the mask comparison against release 1.4, the equivalence run, the hand-off into `build/handoff-1.5` with its pins held to release 1.0's and its port clocking to release 1.1's, and the bad inputs of each |
| `make power-table-1.1 power-table-1.3 power-table-1.4` | power by group and by unit from the sign-off reports, with the clock trunk, the gates with their subtrees and the hold buffers by path class as rows of their own, into `build/checks/power` |
| `make power-estimate LEVEL=... STAGE=...` | the workload's power at a flow stage, the port dump of the bench (`make workload-vcd`) played through the stage's netlist |
| `make grade-signoff-checks grade-equiv` | the project's checks on the grade, its hand-off into `build/handoff-1.2` with its pins held to release 1.0's and its code bus timing to release 1.1's, the check of its period, and the equivalence of its placed netlists with release 1.1's RTL |
| `make eco-checks eco-handoff` | the project's checks on the changed top, and its hand-off into `build/handoff-1.1` with its pin list and code bus timing held to release 1.0's |
| `make worst-paths` | tables of each level's worst paths from its sign-off reports, into `build/checks` |
| `make top-size` | the top's cells and flops by unit, into the specification's table |

The test command is `make ci` (`.ci/run` installs what it needs and calls
it). Build results go to `build/`, which you can point at a cache folder.

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts'
platform files (`$FLOW_HOME`), OpenROAD, Yosys, KLayout, Verilator, Python 3
with pytest, the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review |
| `eco/` | the element mask patch of release 1.1, the overrun patch of release 1.5, and their planted faults |
| `grade/` | the RTL patch of the 150 MHz grade (release 1.2), empty since the grade needs no RTL change |
| `lowpower/` | the RTL patch of the low-power build (release 1.3), its checks of the held registers and their planted faults |
| `spare.mk`, `spare_checks.mk` | the build and checks of release 1.4, whose spare step is `flow/spares.tcl` with the cluster in `flow/spare_cluster.tcl`, and whose top's output window stage is `flow/port_window.tcl` |
| `overrun.mk`, `overrun_checks.mk` | the build and checks of release 1.5, whose change stage is `flow/overrun_*` |
| `e8/`, `e8.mk`, `e8_checks.mk` | the E8 derivative's patch and planted faults, and its build and checks; its settings are `flow/txbf_top_e8.*`, the held places `flow/held_*` and the tiles' clock trim `flow/clock_trim.tcl` |
| `model/` | bit-exact Python reference model and the case generator |
| `rtl/` | SystemVerilog: `common/` wrappers, `tile/`, `top/` |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `constraints/` | SDC of each level, of each grade level (`*_150.sdc`) and of each low-power level (`*_lp.sdc`), modes `func` and `shift` |
| `flow/` | one script per layout stage, per-level settings (the grade's as `*_150.*`, the low-power build's as `*_lp.*`, release 1.4's as `*_spare.*`), the ECO stages (`eco_*`), release 1.5's change stage (`overrun_*`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records |
