Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below was
shown with a concrete failing case. The table gives the fix and the test or
run that covers it. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Levels (-6000, -3000, 0, 3000, 6000), e = 1000, then x = 8000. The
       rule gives v = 8191, code 4 and e = 2191. A loop that adds e to a
       precomputed x - L[4] gives e = 3000, and the codes diverge.
     - serious
     - The loop detects the overflow of x + e with a parallel add and then
       takes sat14(8191 - L[i]) or sat14(-8192 - L[i]), computed when the
       levels are written. The same flag corrects the compares at the range
       ends.
     - ``quantizer_edges`` (held full-scale sum, L4 below 8191, outer
       levels equal at the bound); model unit test of the case
   * - R2
     - Back-to-back fires. The first setup item for the next event reaches
       tile 0 while its last samples are still in the pipeline and
       overwrites a weight and delay.
     - serious
     - The stop carries the same per-tile offset as the start. Setup waits
       at least 27 idle bus cycles after the stop (offset 6, pipeline 6,
       dwell 15).
     - ``back_to_back`` (fires cut while pulses are active)
   * - R3
     - One domain is reset alone while the other samples a held transfer.
       Held address and data change under the sampling edge, or a stale
       acknowledge completes the next transfer, or a waiting transfer is
       executed twice.
     - serious
     - Held address, data and direction have no reset. Both sides reset
       their handshake flops when either domain is in reset. A waiting
       transfer ends with ERROR when the core enters reset. No request
       starts until the acknowledge is idle.
     - ``reset_core``, ``reset_fabric`` (each reset at each phase of a
       write and a read, with read-back)
   * - R4
     - The fabric reset is released before edge n and the first address
       phase is sampled at n + 1. A synchronized slave reset is still active
       and loses the transfer.
     - serious
     - The slave's protocol flops take ``ahb_hresetn`` directly, timed as an
       input of ``ahb_hclk``. Only the copy for the core domain is
       synchronized.
     - ``reset_fabric`` (write and read in the first cycle after the reset)
   * - R5
     - Minimum dwell 8, fire length 1000, an element-beam starting at
       t_s = 995. Code 4 is chosen at 995, and forcing code 2 at 1000 cuts it
       after 5 samples.
     - serious
     - The end of the fire requests code 2 under the dwell rule, so an
       element reaches code 2 at most 15 samples later. The model does the
       same.
     - ``quantizer_edges`` (fire ending inside a dwell)
   * - R6
     - The plan's flops alone take 204,000 um2, leaving 9.3 um2 for each
       other cell of a 20,000-cell tile.
     - serious
     - The outline is derived from the first synthesis (flops at 63.5 um2,
       other cells at about 11.5 um2), and the top floorplan follows it.
     - the first synthesis's cell count and area in the run records; the
       outline derivation in the specification
   * - R7
     - All t_s = 0 and a one-word template. Tile 3's elements have R = -2,
       never receive word 1 and play the preloaded word that lies past the
       template.
     - minor
     - The past-end rule applies to the preload too. R is signed.
     - ``delay_phases`` (one- and two-word templates at zero delay in every
       tile)
   * - R8
     - A fabric read of a template memory during a fire changes the output
       before the feeder's capture, and waiting instead stalls the bus for
       the whole fire.
     - minor
     - Such a read gets an ERROR response. Writes use the cycles that the
       feeder leaves free.
     - ``fire_access`` (template reads and writes during a fire)
   * - R9
     - With the tiles' trees at 2.7 ns and 1 ns of top trunk, a code
       register balanced to the tile flops misses the 2.6 ns output budget.
     - minor
     - The code register is clocked early, within the 0.6 ns skew limit.
     - sign-off timing of the code outputs; the insertion and skew script
   * - R10
     - ``rst_n`` falls inside the address hold window of a table memory
       during a write. An address register with a reset moves and a wrong
       word is written.
     - minor
     - No reset on the memory address, data and mask registers.
     - ``reset_core`` (core reset during table writes, read-back of the
       neighbouring words)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A template or ``BASE`` is changed while armed. The next fire plays the
       preloaded old words 0 and 1 and then new data.
     - serious
     - Setup takes copies of the beam registers. A write to a template, the
       active table or a setup register while armed or in setup restarts
       setup.
     - ``config_while_armed``
   * - S2
     - ``rst_n`` asserts just after an edge during a template write. The
       enable registers clear asynchronously inside the memory's hold
       window.
     - serious
     - The memory enables and the logic that drives them take a reset whose
       assertion and release are both synchronized to ``clk``.
     - ``reset_core`` (core reset during table writes, read-back)
   * - S3
     - A fabric template read is granted one cycle before a fire starts. The
       feeder's first read changes the output before the fabric's capture.
     - serious
     - Template reads are no longer granted once the registered fire is
       seen while armed. The feeder's first read of a fire is four edges
       after the fire register. Setup starts only after a granted read is
       captured.
     - ``fire_access`` (template read in flight at the fire pulse)
   * - S4
     - For one parity of the fire length the stop falls on a stream word.
       Either the word is lost or the fire is one cycle too long.
     - serious
     - Bus kind 7 carries a stream word and the stop in one cycle.
     - ``back_to_back`` (both parities of fire length with a template still
       playing)

Element mask review (release 1.1)
---------------------------------

The ECO plan of release 1.1 got the same review before the change was made.
The review was given the requirements, the ECO plan and the released design's
interface, specification, top RTL, constraints and flow scripts, and worked
cases through the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``DWELL`` 15, ``FIRE_LENGTH`` 99, element 0 masked and stepping to
       code 3 on the last sample. A mask of 0 written during the fire and
       copied in setup cycle 0 (edge S + L + 22) takes effect while the dwell
       tail is still in the code register (until S + L + 27), so element 0
       shows code 3 for five cycles of a masked fire. The opposite write cuts
       an unmasked element's code 3 to 2 after 10 samples and breaks the
       dwell at the pulser.
     - serious
     - Setup copies the mask when it sends the configuration item, long
       after the tail has left the code register.
     - ``element_mask`` (this fire, with the mask written in both
       directions, against the model)
   * - E2
     - The 16 copy flops behind a clock gate of their own on a leaf net at
       the 1.66 ns mean arrive at about 1.95 to 2.0 ns, against 1.34 ns at
       the code register, which gives 0.61 to 0.68 ns of skew against the
       0.6 ns limit. The test enable of a gate that synthesis adds stays on
       a tie cell, because only the floorplan step moves it onto
       ``scan_en``, so the gated flops miss shift clocks and the chain
       breaks.
     - serious
     - The 32 new flops hold their value through a feedback multiplexer,
       with no new clock gate, on existing leaf nets near the code
       register's arrival. The netlist update would also have put the 17
       gates that synthesis added in release 1.0 back on tie cells; the
       ECO's target netlist keeps their test enable on ``scan_en``.
     - the flat insertion and skew check and the scan shift simulation on
       the ECO top
   * - E3
     - The released top is filled, so the new cells need fillers removed.
       The read-back multiplexer and the slave's address decode are replaced
       by the patched cones, with the repeaters on the replaced nets. The
       frozen placement check counts every removed start cell, so a frozen
       table that excepts only the added cells fails.
     - minor
     - The except list names the removed and resized start cells with their
       reason, and every other start cell is locked around detailed
       placement.
     - the frozen check of the ECO's sign-off configuration, with
       ``cells_added``, ``cells_removed`` and ``cells_moved`` in the ECO's
       run record

150 MHz grade review (release 1.2)
----------------------------------

The plan of the 150 MHz grade got the same review before the grade was
built. The review was given the requirements, the block's plan, the grade's
plan and the released design's constraints, RTL and worst-path and ECO
records, and worked the grade's budgets and limits at 6.666 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The grade's sign-off configurations include the specification's
       limits, whose core period of 7.27 ns is an upper bound. With the
       grade's constraints, design descriptions and period goal all at
       6.80 ns, every locked bar would still pass, and a 147 MHz design
       would sign off as the grade.
     - serious
     - The grade's period stands in three places of the project (the design
       descriptions, the constraints and a ``period_ns`` goal of at most
       6.666 ns in both configurations), and a check compares all three
       with 6.666 ns, and the signed-off ``period_ns`` figure where it
       exists.
     - the ``period_ns`` goal of ``txbf_tile-150`` and ``txbf_top-150``,
       and ``make grade-check-period`` with its bad input
   * - S2
     - The released tile netlist fills 58.03% of its core and the floorplan
       check allows 58% within 2 points, so the tile netlist can grow by
       about 3.4%. Registered saturation constants (150 flops) and a full
       copy of the configuration word (70 flops) alone reach 59.9% before
       any adder.
     - serious
     - No new registers: saturation constants are formed from the existing
       level and threshold registers, only threshold bits would be copied,
       and the grade's tile netlist grows by at most about 3.3%. The grade
       was synthesized anew at 6.666 ns before any RTL change and met its
       clock, so it carries none. The three-input add alone, tried at
       global route, grew the netlist by 3.5% and lost 0.27 ns.
     - the floorplan check on the grade's tile in CI, and cell area and
       utilization in the grade's run record
   * - S3
     - Copy flops and registered constants that release 1.1 lacks are
       unmatched key points, so each compare point that they feed
       (``threshold``, ``threshold_always``, each element's
       ``level_offset`` and ``error_threshold``) is left unproven. Logic
       moved across a stage changes a register's meaning in the same way.
     - serious
     - No register beyond a duplicate of an existing one, each declared
       equal to its original or proven sequentially, and no logic moved
       across a register. The grade's RTL is release 1.1's, so its placed
       netlists are proven against release 1.1's RTL with every compare
       point.
     - the equivalence proof of the grade's placed tile in CI, and of both
       grade levels by ``make grade-equiv``
   * - S4
     - The plan took the top's own worst path from release 1.0 (+1.272 ns,
       +0.668 ns at 6.666 ns). Release 1.1's worst path, from
       ``u_sequencer.state_q[2]`` through the feeder's decode to the mask
       copy flops, is +0.844 ns and keeps only +0.240 ns.
     - minor
     - The top's baseline is release 1.1's, and that path is read again
       after the grade's synthesis.
     - the grade's top worst-path table against release 1.1's in the run
       record
   * - S5
     - Only four tile registers fall under 0 at 6.666 ns with release 1.1's
       netlist: element 2's ``level_offset`` (8 endpoints), element 3's
       ``error_threshold`` (7), ``threshold_always`` (1) and element 1's
       ``pair_sum`` (1), at most 17 a tile. The ``pair_sum`` endpoint, the
       apodization multiply into the pair add, misses by 7 ps, and no
       planned RTL change touches it.
     - minor
     - The count is corrected, and the apodization stage is in the plan
       with setup repair, or a better order of its partial products, as
       its fix.
     - the grade's endpoint table by register in its run record

Low-power build review (release 1.3)
------------------------------------

The plan of the low-power build got the same review before the build was
made. The review was given the requirements, the block's plan, the low-power
plan and release 1.1's sign-off figures, and worked the power targets and the
clocking of both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The top counts each tile at its own run's power, so the block is four
       tiles and the top's own part: 74.75 - 4 x 16.31 = 9.51 mW. Tiles at
       the tile's goal with the top unchanged give 68.2 mW, over the block's
       67.27 mW, and hold buffers alone, at the scan nets' toggle rate, are
       worth far less than the 0.95 mW missing.
     - serious
     - The top's own part has a target of its own, at most 8.59 mW with
       tiles at 14.67 mW, and the clock means apply to the top's registers
       too. The power table by unit ranks the means at both levels.
     - the block's ``power_mw`` goal in ``txbf_top-lp``, and the top's own
       part against release 1.1's in the run record
   * - P2
     - The block's port budgets count from the mean arrival at its own
       registers, so its sign-off passes at any insertion delay. A tree that
       takes 0.3 ns from the top's mean insertion at the slow corner moves
       the code bus's clock to output from 2.462 to about 2.16 ns, and the
       chip, balanced for release 1.1, loses about 0.13 ns of hold on the
       code bus, while every check of the plan passes.
     - serious
     - The mean insertion at the top's ``clk`` pin and the clock to output
       of the code bus and of the AHB-Lite outputs stay within 0.1 ns of
       release 1.1's at every corner.
     - ``make lowpower-check-clocking`` with its bad inputs, against release
       1.1's hand-off report and the AHB-Lite outputs of release 1.1 timed
       again
   * - P3
     - Element 0 fires with beam 0 at a coarse delay of 10 and beam 1 at 200,
       after a fire that was cut while beam 1 was playing (``back_to_back``).
       In cycles 10 to 199 the beam sum adds beam 1's product, which release
       1.1 gives as its idle value. A product register that holds outside
       its window keeps the cut fire's last value, and element 0's codes are
       wrong for 190 cycles.
     - serious
     - The element-beam's sample register loads in every cycle of the
       tile's fire window and holds only outside it, and the bound check
       asserts that it carries the idle value in every fire cycle outside
       its own window.
     - ``back_to_back``, and the low-power checker with its planted fault
       ``sample_value_own_window``
   * - P4
     - 16.31 x 0.9 = 14.679 mW, so a tile at 14.68 mW would have passed the
       plan's first goal at 9.99% less.
     - minor
     - The tile's goal is 14.67 mW.
     - the ``power_mw`` goal of ``txbf_tile-lp``, read by
       ``make lowpower-check-settings``
   * - P5
     - The kit's only gate with a test enable, ``sg13g2_slgcp_1``, has a
       fanout limit of 8, so a gate of a 48-bit word drives a subtree of at
       least six buffers whatever is done to the gate.
     - minor
     - Gate sizing is dropped from the means. Each gate's subtree counts in
       the clock's share, and gates are placed at their registers'
       centroid.
     - the rows of clock gates with their subtrees in the power table by
       unit; the centroid placement was judged at global route and dropped
       (below)

Found while building release 1.3:

- The beam sum's check first asserted that the sums load exactly one cycle
  after the pair. The bench's core reset during a fire (``reset_core``, and
  ``element_mask``) clears the whole valid pipeline at once, which the beam
  sum cannot see, and failed it. The check now allows a pair load that
  neither load follows, which only a reset makes.
- The beam sum's check takes its read cycle as the cycle after its own sum
  load, with the two loads' order checked, since a check that reads the
  tile's valid pipeline from inside the beam sum would not build on the
  mutants' flattened tile. A wiring fault that moved both loads by the same
  cycle, or a sum load dropped in a cycle that a reset could also explain,
  is left to the bench's codes.
- Clock gates at their registers' centroid, the placement that P5 asks for,
  cost the tile 2.5% at global route (the ungated trunk must reach each gate
  inside its registers) and were dropped; the placer's gates already sit
  within their registers' spread.

Spare cell review (release 1.4)
-------------------------------

The plan of the spare cells got the same review before the build was made.
The review was given the requirements, the block's plan, the spare cell plan,
release 1.3's specification, run record, flow and check scripts, and the
kit's LEF and Liberty, and worked a hold fix into an SRAM input, the flow
steps after the spares are made, the project's checks, and the power and area
budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - A 4 x 5 tile grid has 40 spare registers. Clocked from the tree, their
       clock pins cost about 3.4 uW each, 0.3 mW a tile with the leaf buffers,
       2.6% of 11.58 mW. With the clock tied low they are unclocked, which the
       placement stage's setup check and sign-off's constraint check reject.
     - major
     - Each cluster's two registers are clocked by a spare clock gate whose
       clock pin is a tree sink and whose enables are tied low. The power
       bound is release 1.3 plus 1.5%.
     - the ``power_mw`` goals of ``txbf_tile-spare`` and ``txbf_top-spare``;
       the setup check after the spare step, in CI on the placed tile
   * - Q2
     - A hold fix into ``A_DIN[0]`` of the beam 2 template SRAM at
       x = 33.5 um is over 580 um from the feeder column and the south strip,
       and 1,137 of the top's 1,300 hold buffers are on SRAM inputs.
     - major
     - The top's clusters also cover the three bands between the SRAM pairs,
       the strip under the first template SRAM and the rows east of the
       first table SRAM: 29 clusters.
     - the spare check's 200 um rule over the top's final cells
       (``make spare-check``)
   * - Q3
     - The floorplan check requires every instance with a scan data pin on a
       chain, and the hand-off scan listing fails on scan cells on no chain.
     - major
     - Both, and the other checks that count registers or cells, list the
       spares apart by name.
     - the floorplan check on the placed spare tile in CI, and the hand-off of
       release 1.4 in ``make signoff``
   * - Q4
     - A spare step in a script that every release shares changes the stage
       stamps of releases 1.0 to 1.3 and reruns their levels.
     - minor
     - The step runs only where a level's settings define a spare grid, and
       releases 1.0 to 1.3 are shown to rebuild byte for byte.
     - ``make check-release-digests`` on the GDS and DEF of releases 1.0 to
       1.3, in ``make signoff``
   * - Q5
     - One tie-low cell for a cluster's 34 tied inputs exceeds the Liberty's
       fanout limit of 8, which sign-off applies.
     - major
     - Five tie-low nets of 6 or 7 loads and one tie-high net a cluster.
     - sign-off's fanout check on both spare layouts, and the spare check's
       tie loads

Found while building release 1.4:

- The flow's timer carries the tie cells' constant through each spare clock
  gate and reads the two registers behind it as unclocked. The setup check
  after the spare step therefore accepts exactly those clock pins, named by
  cluster, and fails on any other gap. Sign-off's ``clocks`` and
  ``constrained`` checks time the spare registers and pass.
- In the first build the clock tree stage's repair placed every movable cell
  again, and 245 of the tile's 440 spares ended up to 188 um from their grid
  points, found by the spare check's region rule on the final tile. The
  spares are now locked from the spare step on.
- The tree builder gave some spare clock gates leaf buffers of their own,
  which the spares' clock power in the run record includes.
- The tile's farthest cell is 198.6 um from its cluster's grid point, 1.4 um
  inside the 200 um rule, as the 4 x 5 grid's 199.1 um allows.
- The spare step moved the fabric bridge's output window: each read data
  register drives one long wire to its port buffer, and three builds left
  the AHB-Lite outputs up to 278 ps early against release 1.1. A stage
  behind detailed routing now puts buffers ahead of the earliest and the
  latest port, timed as the hand-off's clocking report times them, which
  brings the window within 30 ps of release 1.1's at every corner
  (``make spare-check-clocking``, in ``make signoff``).

Metal-only change review (release 1.5)
--------------------------------------

The plan of the overrun flag got the same review before the change was made.
The review was given the requirements, the block's plan, the spare cell plan,
the metal-only change plan, the released top's RTL, interface,
specification, integration notes, spare scripts and sign-off configurations,
run record 017, the sign-off command's notes and the kit's Liberty. It worked
a pulse during a fire, a ``STATUS`` clear and read, both resets, scan shift,
the equivalence proof, the frozen check, the new paths' timing and the spares
near the logic through the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The locked bench's ``sequencer`` run pulses during a fire and then
       checks ``STATUS`` with bits 7:4 at 0 under a full mask. With the flag
       bit 4 reads 1, so the twelve runs cannot pass unchanged.
     - major
     - The change's patch sets the bench's bit 4 expectations of ``STATUS``
       to the flag's value and loosens no mask or check.
     - the bench of ``txbf_top-overrun`` (all thirteen runs), and the bench
       hunks of ``eco/overrun.patch``
   * - M2
     - The only ``STATUS`` select decodes the register index (address bits
       5:0 = 16), which is also 16 for a template read at ``0x0040`` and a
       table read at ``0x2040``. Tapped behind the access unit's choice, the
       flag would replace bit 4 of those words; tapped behind the response
       register, the word would reload after the read.
     - major
     - The flag joins the register read data's bit 4 inside the register
       branch, qualified as that branch is, ahead of the choice between
       register and memory data. The response register takes both fields in
       one cycle and holds them.
     - the ``overrun`` run's reads at ``0x0040`` and ``0x2040`` with bit 4
       set while the flag is set, and its ``STATUS`` read that races a pulse
   * - M3
     - Opened, a spare clock gate adds 0.18 to 0.26 ns at slow on a leaf
       chosen for room, near the 0.6 ns core skew limit. Flat timing leaves
       every spare register out of insertion and skew, and the scan listing,
       the floorplan check and scan shift fail on spares on a chain.
     - major
     - The project's checks read the change listing, so a used spare counts
       as a function register. The new registers' arrival is measured, with
       a move of the gate's clock pin to an earlier leaf in reserve.
     - flat timing, the floorplan check, the hand-off scan listing and scan
       shift on the changed top with the listing, and their bad listings
   * - M4
     - With ``ENABLE`` cleared during a fire the fire goes on, so "a pulse
       during a fire" and "a pulse while disabled" overlapped, and the drain
       gap of 27 cycles ends with cycles of setup.
     - major
     - The window is the sequencer's FIRING and DRAIN states, whatever
       ``ENABLE`` is, with its first and last cycle in Interface, section
       Overrun.
     - the ``overrun`` run's pulses in the first and last cycle of the window,
       the first cycle after it, and during a fire with ``ENABLE`` cleared
   * - M5
     - Incremental routing moves wires that the change does not touch, clock
       trunks included, which could shift the port clocking that release
       1.4 holds within 10 ps.
     - major
     - Every other net is held as special wiring from the DEF while the
       touched nets are routed, and their wiring is spliced into the changed
       DEF.
     - the frozen check's ``nets_rerouted`` goal equal to the listing's
       touched nets, the listing's own comparison of every net's wiring with
       release 1.4's, and ``make overrun-check-clocking``

E8 derivative review (release 1.6)
----------------------------------

The plan of the E8 derivative got the same review before the derivative was
built. The review was given the requirements, the block's plan, the
derivative's plan, the top's RTL, interface, floorplan script and settings,
constraints, release 1.5's patch and faults, run records 016 and 017, the
project's check scripts and make files, and the kit's LEF, Liberty and models
of both table SRAMs. It worked the address map's edges, eight events with a
wrap, a lowered ``EVENTS``, swaps, the table read, the column's fit, power and
the port clocking through the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A new top netlist moves the fabric bridge's output registers. Run
       record 017's new netlist put the latest AHB-Lite output 166 ps late
       at the slow corner, the fabric tree at the bridge 0.19 ns longer and
       a feeder cell east of the tile row, and the window stage can only add
       delay.
     - major
     - The floorplan holds the bridge's output registers where release
       1.4's final top has them, and the port window, the fabric tree at the
       bridge and the targets check are judged at the first placement.
     - ``make e8-check-clocking`` against release 1.1 and the targets check
       on the derivative's top, first at placement (run record 019)
   * - D2
     - The timing session of flat timing, the view-arc check and the
       clocking report, the checks' SRAM view and model lists, the power
       table's Liberty list, and the views and GDS merge name the 256x32
       macro, so the derivative's top fails to link or loses the tables.
     - major
     - These take the level's SRAM macros from its settings
       (``SRAM_NAMES``, the design description's ``macros``, the level's
       make variables); releases 1.0 to 1.5 rebuild byte for byte.
     - flat timing, scan shift, four-state simulation, the power table and
       the GDS check on the derivative, and ``make check-release-digests``
   * - D3
     - With a three-bit event the ``STATUS`` read line changes its padding,
       so the released faults ``overrun_wrong_bit`` and
       ``element_mask_readback_15`` no longer apply.
     - minor
     - Copies of both faults for the derivative's line, in ``e8/faults``.
     - the faults check of ``txbf_top-e8``
   * - D4
     - The plan's table read risk took a one-cycle budget, though every
       SRAM read already takes two core cycles, and left out the 5% late
       derate.
     - minor
     - The wrapper keeps its two-cycle read with a 9-bit address. The
       512x32's derated access of 6.70 ns leaves about 7.6 ns of the
       two-cycle budget.
     - the table read paths in the derivative's sign-off timing (run record
       019)
   * - D5
     - Eight events take 512 table writes a swap and four take 256, so the
       table writes per event stay 64.
     - minor
     - The plan and the integration notes state the gain as half the swaps,
       their ``CONTROL`` writes and the setup restarts that they cause.
     - Integration notes, section E8 derivative
