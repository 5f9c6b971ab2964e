Integration notes
=================

Bracketfungus-TXBF is delivered as one hard block, ``txbf_top``, of
3,389.76 x 1,353.24 um on IHP SG13G2. It contains four hardened tiles,
``txbf_tile``, and six SRAMs, and serves 16 transducer elements. The chip uses
four blocks for its 64 elements. Every signal pin is on the south edge, and
the supply pins are TopMetal1 straps over the whole block. The behaviour at
the ports is specified in Interface, and the plan behind the numbers on this
page in the specification.

Hand-off
--------

``make handoff`` writes the views into ``build/handoff``. They are named
after the level and, where it applies, the corner or the mode (for example
``txbf_top_slow.lib`` or ``txbf_top_shift.sdc``). The tile's views are handed over too, so that
the tiles can be abutted again without their layout. The clocking report is
timed on the sign-off's extracted parasitics, so run ``make signoff`` before
``make handoff``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - the top with the tiles and SRAMs merged, and the tile alone
   * - LEF
     - abstracts of the top and of the tile, with their pins, supply pins
       and obstructions on every layer they use
   * - Liberty
     - timing models of the top and of the tile at the slow, typical and
       fast corners, written without the port drivers
   * - netlists
     - Verilog of the top, with the tiles as instances of ``txbf_tile``, and
       of the tile
   * - SPEF
     - parasitics of the top and of the tile at each corner
   * - SDC
     - one set of constraints for each mode, ``func`` and ``shift``, written
       out on the routed layout at the slow corner, with the port budgets as
       numbers against a register clock pin at the mean clock arrival
   * - pin lists
     - ``txbf_top_pins.csv`` and ``txbf_tile_pins.csv``, written from the
       final layout: every pin with its direction, edge, order along the
       edge, layer, centre and size, the supply straps, and for each tile
       edge pin its partner on the opposite edge
   * - scan chains
     - ``txbf_top_scan.rpt`` and ``txbf_tile_scan.rpt``, traced through the
       final netlists: each mode's clocks and test inputs, every chain with
       its pins, clock and length, and its flops in order from the scan
       input
   * - clocking
     - ``txbf_top_clocking.rpt``, the clock insertion delay and the code
       bus clock-to-output at each corner (section Clock arrival and code
       timing)
   * - RTL, model, testbench
     - the sources, the Python reference model and the self-checking
       testbench with its cases

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - extraction
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - maximum RC
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal RC
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - minimum RC

The timing models count every port budget from the mean clock arrival at the
block's registers. The top's models leave out the exceptions that name a
``-to`` or ``-through`` point, which are the bounds of the clock-domain
crossings, so those paths are tighter in the models than in the block. The budgets, drivers and loads are in the specification,
section Port budgets and the tile boundary.

Release 1.1
~~~~~~~~~~~

Release 1.1 adds the element mask to the top as a change on release 1.0's
routed layout. ``make signoff`` writes its views into ``build/handoff-1.1``,
with the same names and kinds as release 1.0's top views. Its outline, pins,
pin order, power grid and tiles are release 1.0's, and the build fails if its
pin list differs from release 1.0's. The code bus's earliest and latest clock
to output at each corner stay within 5 ps of release 1.0's (single outputs
moved by up to 21 ps), and the build fails beyond that. The core scan chains
2 to 4 are 532, 544 and 541 flops long; the other chains are unchanged. The
figures on this page are release 1.0's unless a section names release 1.1.

Release 1.2
~~~~~~~~~~~

Release 1.2 is a 150 MHz grade of release 1.1. Drive ``clk`` at up to
150 MHz (6.666 ns) with the uncertainty and I/O delays of release 1.0. The
fabric clock and the scan shift clock are unchanged. ``make signoff`` writes
its views into ``build/handoff-1.2``, with the same names and kinds as the
released views, for both levels. Its outline, pins, pin order, tile and SRAM
places and power grid are release 1.0's, and the build fails if a pin list or
a LEF's pins or outline differ from release 1.0's. The code bus's clock to
output is 17 to 36 ps later than release 1.1's at each corner (the build
fails beyond 0.1 ns), so the code bus's 2.6 ns output budget holds at the
faster clock. The block draws about 78.7 mW with the workload at the typical
corner, 5.3% more than release 1.1, and its static drop is 0.150% over both
levels.

Release 1.3
~~~~~~~~~~~

Release 1.3 is a low-power build of release 1.1, with the same function,
clocks, pins and footprint. Drive ``clk`` at 137.5 MHz (7.27 ns) with the
uncertainty and I/O delays of release 1.0. ``make signoff`` writes its views
into ``build/handoff-1.3``, with the same names and kinds as the released
views, for both levels. Its outline, pins, pin order, tile and SRAM places and
power grid are release 1.0's, and the build fails if a pin list or a LEF's
pins or outline differ from release 1.0's. The mean insertion at ``clk`` over
every register and the clock to output of the code bus and of the AHB-Lite
outputs stay within 0.1 ns of release 1.1's at every corner, and the build
fails beyond that:

Nominal delays in ns, from ``txbf_top_clocking.rpt`` of the fresh clone of
commit 5ec476f:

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

The block draws 53.82 mW with the workload at the typical corner, 28% less
than release 1.1: 11.58 mW for each tile at its own run and 7.51 mW for the
top's own part, 0.11 mW of it in the six SRAMs. Its static drop is 0.119% on
``VDD`` over both levels. The power is that of the workload run only; the
idle block's power was not measured.

Release 1.4
~~~~~~~~~~~

Release 1.4 is release 1.3 with spare cells in the base layers of the tile
and the top. Its function, clocks, pins, pin order, outlines, tile and SRAM
places and power grid are release 1.3's, and the same checks of pins, LEF and
port clocking against releases 1.0 and 1.1 bind it. ``make signoff`` writes
its views into ``build/handoff-1.4``, with the same names and kinds as the
released views, and a spare listing of each level (``txbf_tile_spares.csv``,
``txbf_top_spares.csv``) with every spare's instance, cell, place,
orientation and the net on each input.

The mean insertion at ``clk``, the code bus and the AHB-Lite outputs stay
within 0.1 ns of release 1.1's at every corner, so a chip balanced for
release 1.1 takes release 1.4 unchanged. The AHB-Lite outputs keep release
1.1's window by buffers ahead of two ports: a stage between detailed routing
and the change stage (``flow/port_window.tcl``) times the fabric bridge's
outputs as the hand-off's clocking report does and puts one ``sg13g2_buf_1``
beside the driver of ``ahb_hrdata[2]``, the earliest, and a chain of three
beside that of ``ahb_hrdata[25]``, the latest. Without them the window lay
110 ps (earliest) and 278 ps (latest) early at the slow corner, since each
read data register drives one long wire to its port buffer and the window's
edges follow the layout. The cells are named ``port_window_*`` in the
netlist and DEF and are kept from repair. Nominal delays from
``txbf_top_clocking.rpt`` of commit f66ca15:

======  =====================================  ================  ================  ==============
corner  figure                                 release 1.1 (ns)  release 1.4 (ns)  change
======  =====================================  ================  ================  ==============
slow    mean insertion at clk, every register  1.602             1.560             -42 ps
slow    code bus, earliest                     2.462             2.465             +3 ps
slow    code bus, latest                       2.810             2.869             +59 ps
slow    AHB-Lite outputs, earliest             1.627             1.599             -28 ps
slow    AHB-Lite outputs, latest               2.558             2.565             +7 ps
typ     mean insertion at clk, every register  1.030             1.010             -20 ps
typ     code bus, earliest                     1.538             1.567             +29 ps
typ     code bus, latest                       1.746             1.792             +46 ps
typ     AHB-Lite outputs, earliest             0.986             0.956             -30 ps
typ     AHB-Lite outputs, latest               1.532             1.542             +10 ps
fast    mean insertion at clk, every register  0.712             0.706             -6 ps
fast    code bus, earliest                     1.020             1.063             +43 ps
fast    code bus, latest                       1.160             1.197             +37 ps
fast    AHB-Lite outputs, earliest             0.647             0.618             -29 ps
fast    AHB-Lite outputs, latest               0.952             0.962             +10 ps
======  =====================================  ================  ================  ==============

The block draws 54.29 mW with the workload at the typical corner, 0.9% more
than release 1.3: 11.65 mW for each tile at its own run and 7.68 mW for the
top's own part.

Metal-only changes on release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change on release 1.4 keeps every cell, fill cell and diffusion shape where
it is and changes only signal wires and vias: Metal1 to Metal4 in the tile,
and Metal1 to TopMetal1 at the top. The supply grid stays as it is. Each level holds clusters of spares named
``spare_rRR_cCC_KIND_N``, found by query from the listing. Every standard cell
of a level is within 200 um (Manhattan) of a cluster's centre. A change is
made on the routed database of the level as follows:

#. Pick the nearest cluster with free cells of the kinds needed, from the
   listing.
#. Disconnect each input that the change uses from its tie net
   (``spare_rRR_cCC_lo_N`` or ``_hi_N``) and connect it to its new net. The
   tie cell and the other loads stay, so a tie net never floats. An unused
   tie cell may be left with no load.
#. Connect the spare's output to its loads. Spare outputs have no load in the
   base.
#. To use a spare register, connect its ``D`` and its ``Q``, and release its
   cluster's clock gate: take ``GATE`` off the tie-low net and tie it high, or
   connect it to the function's enable. Both registers of the cluster are then
   clocked. Tie a register's ``SCD`` and ``SCE`` as they are unless the change
   puts it into a scan chain, and then rebalance the chain and its listing.
   ``RESET_B`` is tied high in the base and may join the level's reset.
#. Reroute the touched nets incrementally, with every other wire kept, and
   write the GDS.

The sign-off of such a change compares its final layout with release 1.4's:
the same cells in the same places with fill (``[frozen]`` with
``base_layers``, ``pins`` and ``outline`` kept, and the supply-only layers
TopVia2 and TopMetal2 held), the function with the change's RTL, and every
other check of the level as for release 1.4. The spare check holds the base; a
change's run record lists the spares that it used.

Release 1.5
~~~~~~~~~~~

Release 1.5 is release 1.4 with ``STATUS.OVERRUN`` (bit 4), made at the top
in metal and vias alone as the section above describes (Interface, section
Overrun). Only the top changes. Its cells, fill, pins, pin order, outline and
supply wiring are release 1.4's, and the tile, its views and both pin lists
are release 1.4's, equal to release 1.0's. These masks change against release
1.4's top: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. Every
layer below Metal1, Metal1 itself, TopVia1, TopMetal1, TopVia2 and TopMetal2
are unchanged.

``make signoff`` writes release 1.5's hand-off into ``build/handoff-1.5``:
the top's GDS, netlist, SPEF at each corner and SDC of each mode, the LEF and
pin lists of both levels, the scan listing, the spare listing with the used
spares marked (``txbf_top_spares.csv``), the change listing
(``txbf_top_change.json`` and ``.txt``: each spare used with its
connections, and every net touched) and the mask comparison
(``txbf_top_masks.rpt``). The change uses eleven spares of cluster
``spare_r07_c00`` and touches 27 nets. Its two new registers are on the chain
from ``scan_in[3]``, which is two registers longer (537), and arrive 2.119 ns
after the ``clk`` pin at the slow corner, which brings the core skew to
0.534 ns against the limit of 0.6 ns.

The routing of the change holds every other net, so the port clocking is
release 1.4's to the picosecond. Nominal delays from
``txbf_top_clocking.rpt`` of commit 1d9be08:

======  =====================================  ================  ================  ==============
corner  figure                                 release 1.1 (ns)  release 1.5 (ns)  change
======  =====================================  ================  ================  ==============
slow    mean insertion at clk, every register  1.602             1.560             -42 ps
slow    code bus, earliest                     2.462             2.465             +3 ps
slow    code bus, latest                       2.810             2.869             +59 ps
slow    AHB-Lite outputs, earliest             1.627             1.599             -28 ps
slow    AHB-Lite outputs, latest               2.558             2.565             +7 ps
typ     mean insertion at clk, every register  1.030             1.010             -20 ps
typ     code bus, earliest                     1.538             1.567             +29 ps
typ     code bus, latest                       1.746             1.792             +46 ps
typ     AHB-Lite outputs, earliest             0.986             0.956             -30 ps
typ     AHB-Lite outputs, latest               1.532             1.542             +10 ps
fast    mean insertion at clk, every register  0.712             0.706             -6 ps
fast    code bus, earliest                     1.020             1.063             +43 ps
fast    code bus, latest                       1.160             1.197             +37 ps
fast    AHB-Lite outputs, earliest             0.647             0.618             -29 ps
fast    AHB-Lite outputs, latest               0.952             0.962             +10 ps
======  =====================================  ================  ================  ==============

The block draws 54.31 mW with the workload at the typical corner, 0.016 mW
more than release 1.4, for the two registers and their opened clock gate.

E8 derivative
~~~~~~~~~~~~~

The E8 derivative (``txbf_top-e8``) is the block with deeper delay and
apodization tables: each of the two table SRAMs holds eight events in place
of four (specification, section Eight-event tables). Its top is built anew
from synthesis in release 1.0's die, with release 1.0's pins and LEF, and its
tiles are release 1.4's, used through their views. Every other function is
release 1.5's.

Software that drives the derivative must change in three places:

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.0 to 1.5
     - E8 derivative
   * - ``TABLE[t]``
     - ``0x2000 + 0x400 t``, 256 words
     - ``0x2000 + 0x800 t``, 512 words, so table 1 starts at ``0x2800``
   * - ``EVENTS`` (``0x3008``)
     - bits 1:0, event count less one
     - bits 2:0
   * - ``STATUS.EVENT``
     - bits 9:8
     - bits 10:8

Entry ``a`` of a table is still 64 x event + 4 x element + beam, with events 0
to 7. A write to ``0x2400`` reaches entry 256 of table 0 in the derivative,
not table 1. With eight events a table lasts twice as many fires, so a sector
scan swaps tables half as often, with half the ``CONTROL`` writes and half
the setup restarts that a swap requested while armed causes. The table writes
stay 64 for each event, since each swap loads 512 words in place of 256.

``make e8`` builds the derivative into ``build/txbf_top_e8``, and ``make
signoff`` writes its hand-off into ``build/handoff-e8``: the top's GDS,
netlist, LEF, Liberty and SPEF at each corner, SDC of each mode, the pin list
(``txbf_top_pins.csv``), the spare listing (``txbf_top_spares.csv``), the scan
listing and the clocking report. The tiles' views are release 1.4's
(``build/handoff-1.4``). The pin list and LEF equal release 1.0's. The scan
chains are six at the top, as before, and the top holds 30 spare clusters.

The top's output registers and port buffers of the AHB-Lite and code outputs
stand where release 1.4 has them, and the tiles' clock pins are trimmed to
release 1.4's arrival, so the port clocking stays within 0.1 ns of release
1.1 at every corner. Nominal delays from the derivative's
``txbf_top_clocking.rpt`` of commit dec4ca7:

======  =====================================  ================  ================  ==============
corner  figure                                 release 1.1 (ns)  E8 (ns)           change
======  =====================================  ================  ================  ==============
slow    mean insertion at clk, every register  1.602             1.540             -62 ps
slow    code bus, earliest                     2.462             2.393             -69 ps
slow    code bus, latest                       2.810             2.885             +75 ps
slow    AHB-Lite outputs, earliest             1.627             1.719             +92 ps
slow    AHB-Lite outputs, latest               2.558             2.535             -23 ps
typ     mean insertion at clk, every register  1.030             0.998             -32 ps
typ     code bus, earliest                     1.538             1.517             -21 ps
typ     code bus, latest                       1.746             1.805             +59 ps
typ     AHB-Lite outputs, earliest             0.986             1.036             +50 ps
typ     AHB-Lite outputs, latest               1.532             1.530             -2 ps
fast    mean insertion at clk, every register  0.712             0.699             -13 ps
fast    code bus, earliest                     1.020             1.022             +2 ps
fast    code bus, latest                       1.160             1.206             +46 ps
fast    AHB-Lite outputs, earliest             0.647             0.674             +27 ps
fast    AHB-Lite outputs, latest               0.952             0.957             +5 ps
======  =====================================  ================  ================  ==============

The earliest AHB-Lite output at the slow corner is 8 ps inside the limit.
The block draws 54.18 mW with the workload at the typical corner, against
54.31 mW for release 1.5, the table SRAMs 0.012 mW of it.

Placing the block
-----------------

Place the block unmirrored (R0), with its south edge toward the pulser
interface and the fabric bridge. The pin order below matches the order in
which they present their buses, and a mirrored block would reverse it.

The block routes on every layer from Metal1 to TopMetal1 anywhere inside its
outline, so keep the chip's cells and wires on those layers outside it.
TopMetal2 over the block is free for the chip, and the chip's grid reaches the
block's supply pins from it. The block's own cells lie at least 10.08 um
inside its east and west edges and 11.34 um inside its north and south edges.
The signal pins are 0.2 x 0.72 um shapes on Metal2 at the south edge, so leave
routing room south of the block for its 197 signal wires.

The SRAMs' built-in test ports are tied off inside the block. The memories
can only be written and read through the AHB-Lite port, and their contents
are undefined after power-up.

Pin order
---------

The pins are listed west to east, with the x of each shape's centre measured
from the block's south-west corner. The positions are those of
``txbf_top_pins.csv`` for the layout built at commit b420572. Every signal pin
is a 0.2 x 0.72 um shape on Metal2 with its centre 0.36 um above the south
edge.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - position
     - pins
     - x (um)
   * - 1 to 48
     - ``code[0]`` to ``code[47]``, element e at ``code[3e+2:3e]``
     - 36.48 to 640.32, pitch about 12.85
   * - 49
     - ``ahb_hclk``
     - 647.04
   * - 50
     - ``ahb_hresetn``
     - 661.92
   * - 51
     - ``ahb_hsel``
     - 676.32
   * - 52 to 67
     - ``ahb_haddr[0]`` to ``ahb_haddr[15]``
     - 691.20 to 912.00
   * - 68, 69
     - ``ahb_htrans[0]``, ``ahb_htrans[1]``
     - 926.40, 941.28
   * - 70
     - ``ahb_hwrite``
     - 956.16
   * - 71 to 73
     - ``ahb_hsize[0]`` to ``ahb_hsize[2]``
     - 970.56 to 1,000.32
   * - 74 to 76
     - ``ahb_hburst[0]`` to ``ahb_hburst[2]``
     - 1,014.72 to 1,044.48
   * - 77 to 80
     - ``ahb_hprot[0]`` to ``ahb_hprot[3]``
     - 1,058.88 to 1,103.04
   * - 81
     - ``ahb_hmastlock``
     - 1,117.92
   * - 82
     - ``ahb_hready``
     - 1,132.80
   * - 83 to 114
     - ``ahb_hwdata[0]`` to ``ahb_hwdata[31]``
     - 1,147.20 to 1,603.20
   * - 115
     - ``ahb_hreadyout``
     - 1,618.08
   * - 116
     - ``ahb_hresp``
     - 1,632.96
   * - 117 to 148
     - ``ahb_hrdata[0]`` to ``ahb_hrdata[31]``
     - 1,647.36 to 2,103.84
   * - 149
     - ``clk``
     - 2,138.40
   * - 150
     - ``rst_n``
     - 2,162.88
   * - 151
     - ``fire``
     - 2,187.36
   * - 152
     - ``scan_en``
     - 2,211.84
   * - 153
     - ``test_mode``
     - 2,236.32
   * - 154 to 165
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]`` and
       so on to ``scan_in[5]``, ``scan_out[5]``
     - 2,260.80 to 2,530.56
   * - 166 to 197
     - ``tile_scan_in[0]``, ``tile_scan_out[0]``, ``tile_scan_in[1]``,
       ``tile_scan_out[1]`` and so on to ``tile_scan_in[15]``,
       ``tile_scan_out[15]``
     - 2,555.04 to 3,315.36

The AHB-Lite pins are about 14.7 um apart, and the pins from ``clk`` east
about 24.5 um apart. Within a bus the pitch is not exactly even, because each
pin sits on a routing track, so take every position from the pin list.

The code pins lie under the SRAM column at the west end. The AHB-Lite group
starts under the feeder column. ``clk`` sits at the middle of the tile row, so
that the block's trunk to its four tiles is symmetric.

Clocks, resets and test inputs
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - port
     - what you provide
   * - ``clk``
     - the core clock, 137.5 MHz in functional operation and 25 MHz in scan
       shift, balanced across the four blocks
   * - ``ahb_hclk``
     - the fabric clock, 50 MHz in functional operation and 25 MHz in scan
       shift, in any phase to ``clk``
   * - ``rst_n``
     - the core reset, active low, asserted and released at any time
   * - ``ahb_hresetn``
     - the fabric reset, active low, released synchronously to ``ahb_hclk``
       as AHB-Lite requires, within the 9 ns input budget
   * - ``fire``
     - the fire trigger, synchronous to ``clk``
   * - ``scan_en``, ``test_mode``
     - 0 in functional operation

The control logic's reset acts on clock edges, so keep ``clk`` running while
``rst_n`` is low and after it rises. Assert both resets at power-up. Either
reset can then be asserted alone, with the results given in Interface, section
Resets.

Four blocks
-----------

Each block has its own AHB-Lite slave, selected by its own ``ahb_hsel``, and
its own 48-bit code bus. The codes of all four blocks reach the pulser
interface aligned when these hold:

- Every element's first code follows the fire pulse by its programmed delay
  and the same fixed latency in every block (see the specification, section
  Fire sequence and latency). Deliver ``fire`` to the four blocks in the same
  ``clk`` cycle, within its 3.3 ns input budget.
- A block that is not armed ignores the pulse, counts it in ``MISSED`` and
  keeps code 2 on every element. Check ``ARMED`` in ``STATUS`` on all four
  blocks before you fire, and program the same ``FIRE_LENGTH`` in all four.
- The chip's clock tree must deliver ``clk`` to the four blocks' ``clk`` pins
  balanced. Inside each block the code register is clocked early, within the
  block's 0.6 ns skew limit, so that the code bus meets its 2.6 ns budget
  counted from the edge at the block's own ``clk`` pin. Any skew between the
  four pins adds to the pulser interface's capture window.

Clock arrival and code timing
-----------------------------

Use these figures to balance the chip's tree to the four blocks' ``clk`` pins
and to time the code bus at the pulser interface. The insertion delay runs
from the block's clock pin to the clock pins of its registers, with the
registers inside the four tiles counted flat. The SRAMs' clock pins are
listed apart. The clock-to-output runs from the edge at ``clk`` to each
``code`` pin. All figures are in ns and come from ``txbf_top_clocking.rpt``
for the layout built at commit b420572, timed on the sign-off's extracted
parasitics of both levels.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure, least / mean / most
     - slow
     - typical
     - fast
   * - ``clk`` to every register (18,304)
     - 1.343 / 1.600 / 1.752
     - 0.861 / 1.029 / 1.122
     - 0.591 / 0.711 / 0.776
   * - ``clk`` to the top's own registers (2,644)
     - 1.343 / 1.662 / 1.712
     - 0.861 / 1.071 / 1.105
     - 0.591 / 0.739 / 0.772
   * - ``clk`` to the tiles' registers (15,660)
     - 1.465 / 1.590 / 1.752
     - 0.938 / 1.022 / 1.122
     - 0.647 / 0.706 / 0.776
   * - ``clk`` to the SRAM clock pins (6)
     - 1.533 / 1.543 / 1.552
     - 0.984 / 0.988 / 0.992
     - 0.673 / 0.679 / 0.684
   * - ``ahb_hclk`` to every register (91)
     - 0.589 / 0.599 / 0.610
     - 0.378 / 0.385 / 0.389
     - 0.262 / 0.268 / 0.271
   * - ``clk`` to ``code[*]``, earliest / latest
     - 2.457 / 2.806
     - 1.535 / 1.744
     - 1.018 / 1.159

The delays are nominal, without the 5% derate of the constraints, and the
clock pins are driven with an ideal edge, as in the timing models. Add your
own variation, and the slew of your tree at the pin, which slows the block's
first clock buffer. The sign-off and the flat timing check count the derate
and an ``sg13g2_buf_4`` at the pin, which gives 1.56 to 1.99 ns for ``clk``
at the slow corner. The earliest registers are the code register's, which
are clocked early on purpose (see the specification, section Code register).
The spread of the clock-to-output within one block, 0.35 ns at the slow
corner, is part of the pulser interface's capture window, together with the
skew between the four ``clk`` pins.

Scan
----

The block has 22 scan chains. Chains 0 to 4 of the top and the 16 tile chains
shift on ``clk``, and chain 5 of the top shifts on ``ahb_hclk``, so keep chain
5 apart if you join chains. With ``test_mode`` at 1 the reset synchronizers
are bypassed, so ``rst_n`` and ``ahb_hresetn`` reset their flops directly and
the tester controls them. The scan pins have a budget of 2.0 ns against the
clock of their chain. The constraints define two modes:

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ahb_hclk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 7.27 ns
     - 20 ns
     - 0
     - 0
   * - ``shift``
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
     - 1
     - 1

The constraints have no capture mode, so a capture cycle (``scan_en`` at 0
and ``test_mode`` at 1) is not timed by the sign-off.

``txbf_top_scan.rpt`` lists every chain with its flops in order from the scan
input, the tiles' flops under their instance (for example
``u_tile0/code_chain[6]$_DFF_PN0_``). The last flop of a chain drives its
scan output, and no chain inverts the data. ``txbf_tile_scan.rpt`` lists the
tile's four chains alone. The lengths below are from the layout built at
commit b420572.

.. list-table::
   :header-rows: 1

   * - chains
     - pins
     - clock
     - flops per chain
   * - top 0 to 4
     - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``clk``
     - 529, 530, 528, 528, 529
   * - top 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``ahb_hclk``
     - 91
   * - chain c of tile k
     - ``tile_scan_in[4k+c]``, ``tile_scan_out[4k+c]``
     - ``clk``
     - 978 for c = 0, 979 for c = 1 to 3

Power
-----

The block draws 74.51 mW in the workload run of the testbench (``clk`` at
7.27 ns), as the sign-off computes it at the typical corner (1.20 V, 25 C).
Of this, 65.36 mW is in the four tiles and the six SRAMs, each tile counting
with the 16.31 mW of its own workload run. The activity comes from a run
without cell delays, so glitch power is left out.

The static IR drop, computed by the sign-off at 1.20 V from the workload's
power with ideal supplies at the level's own supply pins, is listed below.
Each level has a limit of 1.5%, so the block stays within 3% of the supply on
each rail, counted from its TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
     - ``VDD`` drop
     - ``VSS`` drop
   * - ``txbf_tile``
     - 24 Metal5 straps a net
     - 0.060% (0.72 mV)
     - 0.040% (0.48 mV)
   * - ``txbf_top``
     - 28 TopMetal1 straps a net
     - 0.087% (1.04 mV)
     - 0.087% (1.04 mV)

The drops add to 0.15% at most. The drop in the chip's grid down to the
block's straps comes on top of that, so the chip must hold it within its own
budget and feed every strap.

The block's supply pins are TopMetal1 straps, 10 um wide, running north to
south from y = 11.12 um (``VSS`` from 10.71 um) to y = 1,342.12 um. Their
centres lie at x = 130.08 + 120 n um for ``VDD`` and x = 70.08 + 120 n um for
``VSS``, with n = 0 to 27, as ``txbf_top_pins.csv`` gives them for the layout
built at commit b420572. TopMetal2 over the block is the chip's. Run your
TopMetal2 grid east to west across the block and join it to every strap with
TopVia2 at each crossing, so that every one of the 56 straps is fed. The
block has no other supply connection.

Tile abutment
-------------

The tile is 620.64 x 1,239.84 um. Tiles are placed unmirrored in a row at a
pitch of exactly their width, with no channel. ``bus_out_*`` and ``code_in*``
on a tile's east edge meet ``bus_in_*`` and ``code_out*`` of the next tile on
its west edge, on Metal3 at the same heights, so the row needs no routing
between tiles. The tiles learn their position from the bus and need no
straps. The last tile's bus outputs stay open and its ``code_in`` is tied to
0.

Each long edge holds 277 pins on Metal3, from y = 9.66 um to y = 1,230.18 um.
``txbf_tile_pins.csv`` names for each of them the partner on the opposite
edge, and the hand-off fails if a partner is missing or at another height.
The service pins are on the south edge, on Metal2, at these x positions for
the layout built at commit b420572:

.. list-table::
   :header-rows: 1

   * - pins
     - x (um)
   * - ``scan_in[0]`` to ``scan_in[3]``
     - 195.36 to 252.96, pitch 19.20
   * - ``rst_n``
     - 272.16
   * - ``test_mode``
     - 291.36
   * - ``clk``
     - 310.56
   * - ``scan_en``
     - 329.76
   * - ``scan_out[0]`` to ``scan_out[3]``
     - 348.96 to 406.56, pitch 19.20

The tile's supply pins are 24 Metal5 straps a net, 1.8 um wide and 612.96 um
long, running east to west at a pitch of 50 um. The lowest ``VSS`` strap is
centred at y = 32.56 um and the lowest ``VDD`` strap at y = 57.56 um. The top
reaches them from TopMetal1 where its straps cross.
