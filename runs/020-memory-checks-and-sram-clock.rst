Memory checks and SRAM clock pins
=================================

Three checks did less than the constraints and the specification claim. The
memory check bound into every memory wrapper stopped on a legal core reset, the
derivative's table wrappers carried no bound check in any run, and the flat
clock figures left out the SRAM clock pins. No RTL, constraint or layout
changed; the layouts below are the ones that `make` rebuilds byte for byte.

Capture check after a short core reset
--------------------------------------

A core reset may be asserted and released at any time, and the reset stage of
the control logic stretches any pulse to two ``clk`` cycles. An ``rst_n``
pulse of 1.5 ns, inside one ``clk`` period, while a fabric read of a template
word or a table entry waits in the core domain can put the control reset low
at the read edge and the edge after it, or at the two edges after it. That
clears the wrapper's ``read_edge_q`` or ``capture_q`` and cancels the capture,
and the access unit, reset at the same edges, never uses the word. The
property ``capture == $past(read_access, 2)`` was disabled only while
``reset_n`` was low at the edge it judged, so at the first edge after the
reset it still expected the cancelled capture. The locked check now also
requires ``reset_n`` high at both edges before the one it judges. The other
bound properties and the wrappers' own asserts have no such window:
``output_held`` and ``capture_data`` judge the memory output and the capture
register, which the reset does not touch, and the wrappers' asserts sample
their reset with the same edge as the registers they read. The low-power
checks bound into the feeder and the tiles take no reset in their disable
condition, only seven edges of settling after power-up, and they stayed silent
through the sweep below and the run's other core resets.

The derivative's ``reset_core`` run now sweeps a 1.5 ns pulse across a
template read (beam 3, word 201) and a read of each table in event 7, which
only the eight-event map has. The pulses start 1.04 ns apart, a seventh of the
core period, from the transfer's address phase until one starts after the
transfer has ended, so every core edge of the wait is the first edge after
some pulses and lies inside others. Each read must end with ERROR, or with
OKAY and the stored word, the register written before it must read back
reset, and the word must read back unchanged. With the memory checks bound
(``make e8-bench``):

====================  ======  =====  ====
read                  pulses  ERROR  OKAY
====================  ======  =====  ====
template 3, word 201  193     134    59
table 0, entry 461    194     133    61
table 1, entry 486    194     134    60
====================  ======  =====  ====

The same run with the check before the change fails, 12 times in each of
the three wrappers read::

  test=reset_core              FAIL     2.9 s
    ERROR: .../tb/sram_checks.sv:37: txbf_tb.dut.u_template3.u_checks.capture_timing:
      capture not exactly two cycles after a read

The run simulates 147,276 core cycles in place of 69,573, 71% of its watchdog,
and takes 4.3 s in place of 1.7 s with the simulator's cache warm.

Bound checks on the derivative's tables
---------------------------------------

The bench runner bound ``tb/sram_checks.sv`` and ``tb/sram_binds.sv`` of the
checkout, whose binds name only the 256x48 and 256x32 wrappers. The binds of
``txbf_sram_512x32`` sit in the derivative's patched copy, which nothing read,
so ``capture_timing``, ``output_held`` and ``capture_data`` never ran on
``g_tables.u_table0`` and ``g_tables.u_table1``. The runner now takes both
files from the folder of the bench's top file, and its log names no longer
carry the cases folder, whose slashes had stopped every run of a patched
design.

``make e8-bench`` makes the derivative's twelve runs with the checks bound,
and CI runs it (``ci-e8-bench``, about 20 s). ``make e8-bench-bad`` loads the
table wrapper's capture register from ``read_q`` in place of ``read_edge_q``,
one edge early, and expects the check to stop the ``pingpong`` run::

  test=pingpong,table_events   FAIL     3.9 s
    ERROR: .../tb/sram_checks.sv:38: txbf_tb.dut.g_tables.u_table0.u_checks.capture_timing:
      capture not exactly two cycles after a read
  e8-bench-bad: the check failed on the bad input with: u_table0.u_checks.capture_timing: ...

SRAM clock pins in the flat clock figures
-----------------------------------------

``scripts/flat_timing.tcl`` skipped every macro's clock pin, so the six SRAM
clock pins entered neither the flat insertion nor the skew. The script now
lists each SRAM of the level by its ``A_CLK`` pin and fails if it finds none,
and the insertion and skew count them with the registers. The check was run
again on every top's final layout with sign-off parasitics extracted anew
(``signoff run ... --only parasitics``), in the build of commit 9d779e2:

=============  =====================  =====================  ==========  ==========
top            SRAM pins, slow (ns)   SRAM pins, fast (ns)   skew, slow  skew, fast
=============  =====================  =====================  ==========  ==========
release 1.0    1.762 to 1.781         0.752 to 0.764         0.430       0.194
release 1.1    1.764 to 1.786         0.753 to 0.765         0.426       0.195
release 1.2    1.805 to 1.862         0.773 to 0.798         0.343       0.154
release 1.3    1.832 to 1.857         0.775 to 0.790         0.395       0.179
release 1.4    1.781 to 1.855         0.785 to 0.804         0.429       0.185
release 1.5    1.781 to 1.855         0.785 to 0.804         0.534       0.254
E8 derivative  1.672 to 1.871         0.740 to 0.824         0.389       0.173
=============  =====================  =====================  ==========  ==========

On every top the SRAM pins lie inside the registers' range at both corners,
so the insertion and skew equal the figures without them, and every top is
within 0.6 ns. The derivative's lower table is the earliest SRAM at 1.672 ns,
86 ps after the earliest register.

The bad input ``make check-flat-timing-memory-bad`` scales the resistance of
``u_template0``'s clock wire by 300 in the top's parasitics. The check then
fails on the skew::

  flat_timing: slow clk: 18348 registers and 6 SRAM clock pins, insertion 1.586 to 2.912 ns
    (limit 4.6), skew 1.326 ns (limit 0.6)
  flat_timing: failed: skew 1.326 ns at slow over 0.6

The same wire also breaks hold into that SRAM, which the check reports as
well.

Fresh clone
-----------

A clean clone of commit 202ed39, with the locked files beside it and an empty
build folder, ran ``make THREADS=8 all signoff SIGNOFF_FLAGS=--release`` in
108 min. Each sign-off run gave SIGNOFF PASS with the release bars:

=====================  ======  ==============
configuration          checks  time (min:s)
=====================  ======  ==============
txbf_tile              29      6:51
txbf_tile-lp           30      11:08
txbf_tile-spare        30      9:59
txbf_tile-150          29      6:40
txbf_top               31      7:00
txbf_top-element_mask  33      10:51
txbf_top-lp            32      12:29
txbf_top-spare         32      12:31
txbf_top-150           32      10:12
txbf_top-overrun       33      23:00
txbf_top-e8            32      38:46
=====================  ======  ==============

The project's checks of releases 1.0 to 1.5 and their bad inputs passed, and
``check-release-digests`` held releases 1.0 to 1.5 byte for byte. The
derivative's GDS, DEF and netlist equalled those of the build signed off with
``--record``. The run stopped on the derivative's targets check, the miss of
run record 019. The rest of ``make e8-signoff-checks`` and ``make e8-bench
e8-bench-bad``, run with ``make -k`` in the same clone, passed but for
``e8-check-pins``, the other miss of run record 019, and each bad input
failed as it should. CI passed in 9 min 28 s at 4 threads in a second clean
clone of the same commit with an empty home folder, beside the first clone's
build.
