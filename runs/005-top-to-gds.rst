Top from placement to GDS
=========================

The top was taken through the same stages as the tile, with the tile's abstract and its
timing views from the routed, extracted tile, and the SRAMs' views at the slow and the fast
corner. Four faults came up on the way. Each was fixed before the next run.

Clock tree
----------

The first tree (skew limit 0.25 ns) reached the four tiles' clock pins between 0.39 and
0.61 ns at the slow corner, while the top's registers sat at 1.76 to 1.86 ns. The tiles add
0.94 to 1.13 ns inside (their views' clock tree paths), so the tiles' registers were matched
to the top's within about 0.2 ns, but the 0.22 ns between the tiles' own pins came straight off
the tile-to-tile paths of the template bus. A limit of 0.15 ns brought the tiles' pins to
0.67 to 0.73 ns.

The code register is clocked 0.3 ns ahead of the rest of the tree. Its clock pins get a
latency of -0.3 ns before the tree is built, which the tree builder turns into skew. Sign-off
reads the code register 0.28 ns before the mean arrival (``port_skew_ns``), inside the 0.5 ns
that it allows for a port register beside macros. The SRAMs hang on the same tree as the
registers, 0.08 ns before them.

=========================  ===================  ===================
Slow corner, after repair  Skew limit 0.25 ns   Skew limit 0.15 ns
=========================  ===================  ===================
Top registers              1.76 to 1.86 ns      1.92 to 1.99 ns
Code register              1.76 to 1.81 ns      1.65 to 1.67 ns
SRAM clock pins            1.64 ns              1.87 ns
Tile clock pins            0.39 to 0.61 ns      0.67 to 0.73 ns
=========================  ===================  ===================

SRAM output load limit
----------------------

Placement left 192 load violations, all at SRAM data outputs::

   [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met at 192 driver(s),
   such as u_template0.u_sram/A_DOUT[24].

The platform's Liberty of the 256x48 macro gives ``A_DOUT`` a ``max_capacitance`` of
``"6.4e-14"`` in a library whose unit is the picofarad, where the kit's own copy gives 0.064.
The flow now reads the SRAMs' Liberty from the kit at every corner and their LEF and GDS from the
platform. The violations went to none, and sign-off's electrical check passes on the top.

Antennas across the tile edge
-----------------------------

The first routed top had 15 antenna violations, all on nets between two abutted tiles, which
have no wire of their own::

   Net: _00435_
     Pin:   u_tile1/bus_in_word[161] (txbf_tile)
       Layer: Metal3
         Cumulative area ratio:  237.71
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The abstract gives the driving tile's ``bus_out`` pin its diffusion on Metal4 only
(``ANTENNADIFFAREA 0.7086 LAYER Metal4``), because the driver reaches its Metal3 pin through
Metal4. The Metal3 of both pins then hangs on the next tile's gate until Metal4 is made. The
tile now gets a diode beside each input port, so its abstract states diffusion on Metal3 at
every input (``ANTENNADIFFAREA 2.0154 LAYER Metal3``). The top also puts a diode beside each
tile input that a top wire reaches and beside each gate that a tile drives (373 diodes).
The tile's setup slack fell from 0.573 to 0.370 ns with its 285 port diodes, which load the
bus inputs, and was 0.538 ns in the rebuild with the scan input buffers below.

===========================  ======  =====
Routed top                   Before  After
===========================  ======  =====
Antenna violations           15      0
Router violations            0       0
===========================  ======  =====

GDS merge and scan inputs
-------------------------

KLayout takes relative LEF paths from the DEF's folder, so the tile's abstract was not found
and the tile came out as an empty cell; the merge script now makes every path absolute, and
stops on any cell without a layout other than the SRAMs' placeholder cells.

A first sign-off run with ``--only slack,electrical,clocks`` failed one item::

   FAIL  electrical   18 of 19 items passed, 50 s
           fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[1],
           scan_in[2], scan_in[3], scan_in[4], scan_in[5]

Scan stitching joined each scan input straight to its first flop. Each chain now starts at a
buffer placed at its input pin, in both levels, and the floorplan check walks through it.
The next run passed slack, electrical, clocks and structure, with 0.408 ns of setup and
0.055 ns of hold slack.
