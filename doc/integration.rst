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
the tiles can be abutted again without their layout.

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
   * - pin order
     - the section Pin order below, and the tile's in the specification,
       section Tile pins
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

The pins are listed west to east. The positions are those of the first
floorplan, measured from the block's south-west corner, and follow the tile
outline, so they will be refreshed with it. The LEF gives the exact
positions.

.. list-table::
   :header-rows: 1
   :widths: 14 46 16 24

   * - position
     - pins
     - first x (um)
     - pitch (um)
   * - 1 to 48
     - ``code[0]`` to ``code[47]``, element e at ``code[3e+2:3e]``
     - 36.48
     - about 12.85
   * - 49
     - ``ahb_hclk``
     - 647.04
     - about 14.71, to position 148
   * - 50
     - ``ahb_hresetn``
     -
     -
   * - 51
     - ``ahb_hsel``
     -
     -
   * - 52 to 67
     - ``ahb_haddr[0]`` to ``ahb_haddr[15]``
     -
     -
   * - 68, 69
     - ``ahb_htrans[0]``, ``ahb_htrans[1]``
     -
     -
   * - 70
     - ``ahb_hwrite``
     -
     -
   * - 71 to 73
     - ``ahb_hsize[0]`` to ``ahb_hsize[2]``
     -
     -
   * - 74 to 76
     - ``ahb_hburst[0]`` to ``ahb_hburst[2]``
     -
     -
   * - 77 to 80
     - ``ahb_hprot[0]`` to ``ahb_hprot[3]``
     -
     -
   * - 81
     - ``ahb_hmastlock``
     -
     -
   * - 82
     - ``ahb_hready``
     -
     -
   * - 83 to 114
     - ``ahb_hwdata[0]`` to ``ahb_hwdata[31]``
     -
     -
   * - 115
     - ``ahb_hreadyout``
     -
     -
   * - 116
     - ``ahb_hresp``
     -
     -
   * - 117 to 148
     - ``ahb_hrdata[0]`` to ``ahb_hrdata[31]``
     -
     -
   * - 149
     - ``clk``
     - 2,138.40
     - about 24.52, to position 197
   * - 150
     - ``rst_n``
     -
     -
   * - 151
     - ``fire``
     -
     -
   * - 152
     - ``scan_en``
     -
     -
   * - 153
     - ``test_mode``
     -
     -
   * - 154 to 165
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]`` and
       so on to ``scan_in[5]``, ``scan_out[5]``
     -
     -
   * - 166 to 197
     - ``tile_scan_in[0]``, ``tile_scan_out[0]``, ``tile_scan_in[1]``,
       ``tile_scan_out[1]`` and so on to ``tile_scan_in[15]``,
       ``tile_scan_out[15]``
     -
     - ends at 3,315.36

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

Scan
----

The block has 22 scan chains. Chains 0 to 4 of the top and the 16 tile chains
shift on ``clk``, and chain 5 of the top shifts on ``ahb_hclk``, so keep chain
5 apart if you join chains. Shift with ``scan_en`` and ``test_mode`` at 1 and
both clocks at 25 MHz. With ``test_mode`` at 1 the reset synchronizers are
bypassed, so ``rst_n`` and ``ahb_hresetn`` reset their flops directly and the
tester controls them. The scan pins have a budget of 2.0 ns against the clock
of their chain.

.. list-table::
   :header-rows: 1

   * - chains
     - pins
     - clock
     - flops per chain
   * - top 0 to 4
     - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``clk``
     - 528 or 529
   * - top 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``ahb_hclk``
     - 91
   * - chain c of tile k
     - ``tile_scan_in[4k+c]``, ``tile_scan_out[4k+c]``
     - ``clk``
     - 978 or 979

The chain lengths are those of the first placement.

Power
-----

The supply pins are straps on TopMetal1, 10 um wide, running north to south
from about 11 um above the south edge to about 11 um below the north edge.
``VDD`` straps lie at x = 130.08 + 120 n um and ``VSS`` straps at
x = 70.08 + 120 n um (n = 0 to 27), as placed in the first floorplan. Connect
every strap to the chip's TopMetal2 grid at each crossing.

The block keeps its own static IR drop within 3% of the supply on each rail,
counted from its TopMetal1 straps, with 1.5% inside the tiles and 1.5% at the
top. The drop in the chip's grid down to those straps comes on top of that,
so the chip must hold it within its own budget and feed every strap.

Tile abutment
-------------

The tile is 620.64 x 1,239.84 um. Tiles are placed unmirrored in a row at a
pitch of exactly their width, with no channel. ``bus_out_*`` and ``code_in*``
on a tile's east edge meet ``bus_in_*`` and ``code_out*`` of the next tile on
its west edge, on Metal3 at the same heights, so the row needs no routing
between tiles. The tiles learn their position from the bus and need no
straps. The last tile's bus outputs stay open and its ``code_in`` is tied to
0. The service pins (``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the
four chains) are on the south edge, on Metal2. The tile's supply pins are
Metal5 straps, 1.8 um wide at a pitch of 50 um, running east to west, which
the top reaches from TopMetal1.
