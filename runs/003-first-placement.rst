First placement from the RTL
============================

The tile and the top were synthesized from the RTL as first committed (463f040),
floorplanned, given their grids and scan flops, placed globally, stitched and placed in
detail by ``make``. The top placed the four tiles as hard macros from the tile's placed abstract, so its
figures rest on an estimated tile model.

Tile
----

Synthesis gave 23,277 cells with 3,915 registers and 378,671 um2. With every flop at the area
of its scan twin the cells take 435,600 um2, so the floorplan step derived::

   floorplan: core 751043 um2 at 58% = 1277 sites x 324 rows, die 620.64 x 1239.84 um, aspect 1:1.998, utilization 58.03%

The placed tile met the 7.27 ns clock with scan flops, clock gates, 5% derates and 0.22 ns
uncertainty at the slow corner. The paths that limit it are in the RTL::

   0.184  g_element[3].u_quantizer.error[1]$_DFF_P_/Q -> g_element[3].u_quantizer.error[7]$_DFF_P_/D
   0.521  g_element_beam[15].u_element_beam.weight[2]$_DFF_P_/Q -> g_element[3].u_beam_sum.pair_sum[29]$_DFF_P_/D
   0.617  u_bus.bus_out_word[29]$_DFF_P_/Q -> u_config.threshold[27]$_DFF_P_/D

The quantizer's error loop is the closest. A working copy of the RTL before that commit also
met the clock and was limited by the beam sum (``product`` to ``level_offset``, 0.15 ns).

Top
---

The die came out at 3389.76 x 1353.24 um from the tile outline, the 596.48 um SRAM column, the
250 um feeder column and the 60 um south strip. The worst setup paths are ``scan_en`` into the
tiles' own ``scan_en`` pins (0.46 ns), which only the implementation mode times. The worst hold
slack (-0.72 ns) is the hold time of the template SRAMs' mask inputs under ideal clocks; hold
is repaired after the clock tree.

=========  ==============  =========  =======  ========  ===============
Level      Stage           WNS (ns)   TNS      Hold      Cell area (um2)
=========  ==============  =========  =======  ========  ===============
txbf_tile  global place    +0.218     0        +0.196    453,919
txbf_tile  detailed place  +0.184     0        +0.196    456,643
txbf_top   global place    +0.489     0        -0.726    226,579
txbf_top   detailed place  +0.460     0        -0.724    231,409
=========  ==============  =========  =======  ========  ===============

The floorplan check passed at both levels. To see it fail, bus pin ``bus_out_word[5]`` of a
copy of the placed tile was moved up by one track; the check then reported
``FAIL 229 pins bus_in_* at the same offsets as bus_out_*, wrong: {bus_in_word[5]}`` and
exited with 1.

Not checked here: routing, clock tree, hold at the fast corner, and the top's timing through
the tiles (the abstract comes from a placed tile without a tree).
