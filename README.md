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

## Targets and results

Figures are from the whole sign-off runs of both levels on the layout built
from commit f7429b2 (`signoff run`, records in `runs/signoff.csv` and
`runs/007-scan-ends-and-views.rst`), and from the project's own checks.
Both levels gave **SIGNOFF PASS**. The layout was then rebuilt with via
resistance in the flow's extraction so that the tile's timing models agree
with the routed tile; the sign-off of that rebuild is recorded in
`runs/007-scan-ends-and-views.rst`.

| target | specification | tile (`txbf_tile`) | top (`txbf_top`) |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS, 27 checks | PASS, 30 checks |
| core clock, setup at slow, 1.08 V, 125 C | 7.27 ns, slack >= 0 | +0.642 ns | +0.836 ns (tiles by their views) |
| hold at fast | slack >= 0 | +0.063 ns | +0.068 ns |
| fabric clock, scan shift | 20 ns, 40 ns | met in both modes | met in both modes |
| clock insertion delay | tile <= 2.7 ns, top <= 4.6 ns | 1.06 ns | 1.83 ns |
| core-domain skew, flat | <= 0.6 ns | 0.18 ns | 0.39 ns (own registers); flat in own check |
| fixed latency, fire to code | <= 18 cycles | 17 | 17 |
| throughput | 16 codes per cycle | 16 | 16 |
| cells (estimate) | tile 20,000, top 13,000 | 23,277 (3,915 flops) | 6,504 of its own |
| `TEMPLATE_DEPTH` | 5 to 8 | 8, as the feeder schedule needs | |
| outline | tile 1:2 at 58% | 620.64 x 1239.84 um, 58.03% at floorplan | 3389.76 x 1353.24 um |
| static IR drop | 1.5% per level (3% total) | 0.07% | 0.09% |
| DRC, LVS, antennas | none | 0, pass, 0 | 0, pass, 0 |
| scan chains | 4 per tile, 6 at the top | 4 | 6 (5 core, 1 fabric) |
| coverage, mutants | 90% lines and branches; 85% / 70% | 100% / 100%; 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |

The project's own checks (`make checks`): scan shift through all 4 tile and
22 top chains passes; no control or scan output is unknown after reset in the
four-state simulation of the RTL and the routed netlists; the tile's views
agree with the routed, extracted tile within 28 ps (limit 60 ps) after the
via-resistance change. Flat timing across the hierarchy and the whole-block
skew are measured by `scripts/flat_timing.py`; its result on the final
layout is in the run record.

### Open

- After the via-resistance change the tile passed its whole sign-off again;
  the top's whole sign-off of that rebuild has not been run, so the top's
  figures above are those of the previous layout. Flat timing on the final
  sign-off extraction has not been re-run since.
- `make signoff` has not been run end to end from a clean checkout; every
  stage was rebuilt by make from committed files.
- The top's own cell count (6,504) is about half the 13,000 estimate. No
  logic was added to reach it.
- The locked cell ceiling of the tile configuration is 40,000, twice the
  specification's estimate, so sign-off's size check is looser than the
  estimate; the count above is against the estimate.
- One tile mutant and one top mutant survive: each forces a bit that the
  design already holds (the table-index compare of element-beam 15, which
  always receives its own entry last, and tile 0's position bit 1). No port
  can show them.
- Hold into the SRAMs at the fast corner is positive but under the 0.1 ns
  margin that the flow aims for.
- The hand-off SDC sources the sign-off helper and picks its mode from the
  environment; a standalone SDC per mode for integration is not yet written.

RTL is frozen at ac22a96 (see the specification, section RTL freeze).

## Using it

| command | what it does |
| --- | --- |
| `make test` | model unit tests, generated cases up to date, the eleven bench runs on the RTL with the memory assertions bound in |
| `make ci` | the CI checks: the above, the sign-off command's lock, design, bench and mutant checks at both levels, the tile flow to global placement with its floorplan and scan check, equivalence of the placed tile netlist, and early sign-off of both levels |
| `make` | synthesis to routed GDS at both levels, with the tile's views, and the hand-off views |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF at three corners, and SDC of each mode, of both levels, into `build/handoff` |
| `make signoff` | rebuilds every level and runs the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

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
| `model/` | bit-exact Python reference model and the case generator |
| `rtl/` | SystemVerilog: `common/` wrappers, `tile/`, `top/` |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | one script per layout stage, per-level settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table and records |
