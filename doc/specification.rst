Bracketfungus-TXBF specification
================================

Bracketfungus-TXBF is the transmit beamformer and pulser-level quantizer of a
cardiac ultrasound transmit ASIC. It serves 16 transducer elements and fires
four beams at once. For each element it adds the four beams, each delayed,
interpolated and weighted on its own, and quantizes the sum with error
feedback onto five programmable pulser levels. It returns one 3-bit level code
per element every cycle of a 137.5 MHz core clock. The chip uses four of these
blocks for 64 elements.

The block is built on IHP SG13G2 as a top level, ``txbf_top``, and four
identical hardened tiles, ``txbf_tile`` (``u_tile0`` to ``u_tile3``, west to
east). Each tile serves four elements. The ports, registers and responses are
specified in the document Interface.

Arithmetic
----------

The model and the RTL follow these rules for every programmed value. All
values are two's complement unless stated. sat14(z) clamps z to -8192 to 8191,
and floor() rounds toward minus infinity.

Time origin
  An element-beam with coarse delay C and fine phase F starts at
  t_s = 8 C + F samples after the fire's origin. For m = t - t_s >= 0, the
  segment is k = m >> 3 and the phase is phi = m & 7. Before t_s the beam's
  product p is 0.

Interpolation
  y = s[k] + floor((s[k+1] - s[k]) x phi / 8), where s[i] is sample i of the
  beam's template and s[i] = 0 for i >= 4 x ``LENGTH``. y lies between s[k]
  and s[k+1], so it fits 12 bits.

Apodization
  p = floor(y x W / 16), with W unsigned. p fits 14 bits.

Beam sum
  x = sat14(p0 + p1 + p2 + p3).

Quantizer
  The state of each element is its code c, its error e and its dwell count n.
  At the fire's origin c = 2, e = 0 and n = 15. For each sample:

  1. v = sat14(x + e).
  2. For i = 0 to 3, with h_i = L[i] + L[i+1] (15 bits), the threshold m_i
     is ceil(h_i / 2) if h_i < 0 and floor(h_i / 2) + 1 otherwise. The
     compare u_i holds when v >= m_i.
  3. The request q is the number of compares u_i that hold (0 to 4). From
     sample ``FIRE_LENGTH`` + 1 on, q = 2.
  4. If n < D the code is held: c' = c. Otherwise c' = q, except that a step
     from 0 to 4 gives 3 and a step from 4 to 0 gives 1.
  5. e' = sat14(v - L[c']). n' = min(n + 1, 15) if c' = c, else 1.

  The code of the sample is c'. For ascending levels, step 3 picks the nearest
  level, and an exact midpoint goes to the level nearer zero (a midpoint of
  0 goes to the lower code). For other programmed levels the rule above still
  holds bit for bit.

Template and setup bus
----------------------

The feeder in the top drives a registered bus into tile 0. Each tile registers
it once and passes it east, so tile k receives an item k + 1 cycles after the
feeder's bus register. The bus carries one item per cycle:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use
   * - ``word``
     - 192
     - four 48-bit beam words, beam b at bits 48b+47 to 48b
   * - ``aux``
     - 32
     - item data
   * - ``kind``
     - 3
     - item kind
   * - ``pos``
     - 2
     - tile position: the feeder drives 0, each tile forwards its own + 1

A template word j holds samples s[4j + i] at bits 12i+11 to 12i (i = 0 to 3).

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - payload
   * - 0
     - idle
     -
   * - 1
     - table
     - ``word[5:0]`` element-beam n = 4 x element + beam (element 0 to 15);
       ``aux`` the table entry as stored (``COARSE``, ``FINE``, ``WEIGHT``).
       Taken by the tile whose position is n[5:4].
   * - 2
     - configuration
     - ``word[69:0]`` levels L0 to L4, 14 bits each, L[i] at bits 14i+13 to 14i;
       ``word[73:70]`` minimum dwell D. Taken by every tile.
   * - 3
     - preload
     - ``word`` template word j of each beam; ``aux[0]`` = j (0 or 1). Every
       element-beam of beam b writes word b into buffer half j.
   * - 4
     - start
     - the fire's origin
   * - 5
     - stream
     - ``word`` template words of element e = ``aux[3:0]``, one for each
       beam; ``aux[4+b]`` says that beam b's word is valid, ``aux[8+b]`` is
       the buffer half (j mod 2) it goes to. Taken by the tile whose position
       is e[3:2].
   * - 6
     - stop
     - the end of the fire
   * - 7
     - stream and stop
     - both of the above in one cycle

A stream word and the stop can fall in the same cycle for one parity of the
fire length, so kind 7 carries both and neither is lost.

Tile timing
~~~~~~~~~~~

Let B be the clock edge at which tile k's bus register takes the start. The
tile delays the start by 6 - 2k cycles, so sample 0 enters its pipeline at
edge G = B + 6 - 2k. The stop is delayed alike, so every sample from
``FIRE_LENGTH`` + 1 on asks for code 2. Sample t of the tile's elements is
taken into the tile's code chain register at edge G + 6 + t. The pipeline
stages, one edge each, are the delay counter (G + 1 + t), the segment register
(G + 2 + t), interpolation, apodization, the beam sum, and the quantizer
whose code register is the tile's part of the code chain register.

An item taken by the bus register at edge B_w is written into the
element-beam buffer at edge B_w + 1. The segment register of segment k is
loaded at edge G + 2 + t_s + 8k. It takes s[k+1] from the buffer as the buffer
was before that edge, and s[k] from the buffer for k = 0, otherwise from the
segment before.

The table item loads the element-beam's delay counter with the coarse delay C
and a phase of 7 - F, and the counter then holds until the fire's origin. From
sample 0 on it counts once a sample. The phase wraps to 0 at every sample
t_s + 8k, and the coarse count steps down at every wrap. The wrap that finds
the coarse count at 0 starts the element-beam. From then on the coarse count
holds -(k + 1), and its low three bits address s[k+1] in the buffer.

The segment register holds the two samples s[k] and s[k+1]. The
interpolation stage forms the slope s[k+1] - s[k] (13 bits) and y, and gives 0
until the element-beam has started. The apodization stage multiplies by W and
also adds the products of beams 0 and 1 and of beams 2 and 3, so that the
beam-sum stage holds one add and the saturation.

Quantizer loop
~~~~~~~~~~~~~~

The configuration item writes the levels, the thresholds m_i and two
constants for each level, sat14(8191 - L[i]) and sat14(-8192 - L[i]), into
the tile's configuration registers. A threshold of -8192 or 8192 is stored as
a flag that makes its compare always or never hold, so every stored threshold
lies in -8191 to 8191.

The beam-sum stage forms x - L[i] for the five levels and m_i - x for the four
thresholds. The quantizer then closes its loop in one cycle:

- The compare u_i is e >= m_i - x. For a threshold in -8191 to 8191 this
  equals v >= m_i whether or not x + e saturates.
- An add of x + e in parallel detects the overflow of v.
- The dwell hold and the outer swing rule select the code c'.
- The new error is sat14((x - L[c']) + e), or the constant of level c' for
  the direction of the overflow, through a five-way multiplexer.

Element-beam buffer window
~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer holds ``TEMPLATE_DEPTH`` = 8 samples, two words. Word j goes into
half j mod 2 and replaces word j - 2. Word j - 2 holds s[4j-8] to s[4j-5], and
its last sample is read as s[k+1] by the load of segment 4j - 6, at edge
G + t_s + 32j - 46. Word j is first needed by the load of segment 4j - 1, at
edge G + t_s + 32j - 6. So word j may be written at any edge from
G + t_s + 32j - 46 to G + t_s + 32j - 7, a window of 40 edges. The feeder
serves each element once every 32 cycles, so every delay phase has a round
whose word falls into the window.

For a depth D the window is 8 D - 24 edges. A depth of 7 leaves exactly 32
edges, with no margin for the schedule below, and a depth of 5 or 6 leaves
less than one round, so every depth below 8 needs another schedule. The RTL
builds the buffer from whole words, so 8 is the only depth in the accepted
range of 5 to 8 that it supports as written.

Fire sequence and latency
-------------------------

A fire pulse in core cycle c is taken by the ``fire`` input register at edge
E (the end of cycle c). The sequencer starts the fire at E + 1 and the
feeder's bus register holds the start at S = E + 2.

.. list-table::
   :header-rows: 1

   * - step
     - edges
   * - ``fire`` input register
     - 1
   * - sequencer start
     - 1
   * - feeder bus register
     - 1
   * - bus to tile k (k + 1), plus the start offset 6 - 2k
     - 7 - k
   * - tile pipeline to the code chain register
     - 6
   * - code chain through tiles k - 1 to 0
     - k
   * - top code register
     - 1
   * - fixed latency
     - 17

The code of sample t therefore leaves the top code register at edge E + 16 + t
and is on ``code`` in cycle c + 17 + t for every element of every tile. The
stop is on the feeder bus at S + ``FIRE_LENGTH`` + 1.

Feeder schedule
~~~~~~~~~~~~~~~

During a fire the feeder serves element e in slot 2e of a 32-cycle round.
In round r (r = 0, 1, ...) element e's slot reads all four template memories
at once, at edge S + 2 + 32r + 2e, each at its own address
``BASE[b]`` + j (modulo 256), where j = r - R(e,b). The read data is captured
two edges later and is on the feeder bus at S + 5 + 32r + 2e. Stream words
therefore take the odd cycles after S, and each template memory is read at
most every other cycle. Fabric writes use the other cycles.

For each beam, the word is sent only for j >= 2, since words 0 and 1 were
preloaded. For 2 <= j < ``LENGTH`` it is read from the memory. For
j >= ``LENGTH`` it is sent as zero without a read.

R(e,b) is computed at setup for each of the 64 element-beams and held in a
register array:

  R(e,b) = floor((t_s - 11 - 2e - 2k) / 32), with k = e >> 2.

Derivation: tile k takes the start at B = S + 1 + k and the stream word at
B_w = S + 5 + 32r + 2e + (1 + k) = B + 32r + 2e + 5, and writes it at
B_w + 1 = G + 32r + 2e + 2k. With v = t_s - 7 - 2e - 2k the window of word
j = r - R needs 32R to lie from v - 39 to v. The chosen R puts 32R from
v - 35 to v - 4, four edges inside either end of the window. R is signed. Its
least value is -2, for t_s = 0 in tile 3 (element 15: floor(-47 / 32)).

Setup
~~~~~

Setup sends, in this order: the 64 table items of the event (entries
64 x event to 64 x event + 63 of the active table), one configuration item,
and the preload items for words 0 and 1. Setup lasts 138 core cycles,
numbered from 0. The copies of ``BASE``, ``LENGTH`` and ``FIRE_LENGTH`` are
taken in cycle 0. The table is read in the even cycles from 2 to 128, and each
item is on the bus four cycles after its read, from cycle 6 to 132. The start
round R of each entry is written into the schedule array two cycles after its
item. The configuration item follows in cycle 133 and the preload items in
cycles 134 and 136. A preload word j is read from
``BASE[b]`` + j when j < ``LENGTH``, and is zero otherwise, so a short
template never plays data past its end. Each memory is read at most every
other cycle during setup too.

Drain gap
~~~~~~~~~

The last sample of a fire reaches tile 0's pipeline end at S + 13 + L, where L
is ``FIRE_LENGTH`` + 1. Its dwell tail can last 15 more samples, and the
latest tile (tile 0, offset 6) starts 6 cycles late. Setup changes the
element-beams and the levels and dwell, so no setup item may reach a tile
before that tile's tail is done. The sequencer leaves at least 27 idle bus
cycles after the stop (offset 6, pipeline 6, dwell 15) before the first setup
item. It stays in its drain state for 21 cycles after the stop is on the bus,
and the first table item follows 6 cycles into setup, so the gap is exactly
27 cycles.


Units and sizes
---------------

Every module is in a file of its own. The memories, clock gates and
synchronizers are instantiated only through their wrappers
(``txbf_sram_256x48``, ``txbf_sram_256x32``, ``txbf_clock_gate``,
``txbf_bit_sync`` and ``txbf_reset_sync``). The flop counts below are those
of the first synthesis.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 20 50 12

   * - unit
     - instance
     - contents
     - flops
   * - AHB-Lite slave
     - ``u_ahb``
     - transfer state on ``ahb_hclk``, the request, the held address,
       direction and write data, the fabric domain's copy of the core reset,
       the acknowledge synchronizer
     - 91
   * - core-side access
     - ``u_access``
     - request synchronizer, the core domain's copy of the fabric reset,
       access state, copy of the transfer, memory grants, setup restart,
       response register
     - 94
   * - registers
     - ``u_registers``
     - ``CONTROL``, ``FIRE_LENGTH``, ``EVENTS``, ``DWELL``, ``BEAM[0]`` to
       ``BEAM[3]``, ``LEVEL[0]`` to ``LEVEL[4]`` and the read-back
     - 164
   * - sequencer
     - ``u_sequencer``
     - ``fire`` input register and edge detect, state, setup and drain
       counters, fire sample counter, event index, active table, ``MISSED``
     - 94
   * - feeder
     - ``u_feeder``
     - setup copies of ``BASE`` and ``LENGTH``, setup items, start round
       computation, slot counter, three-stage slot pipeline, bus register
     - 626
   * - schedule array
     - ``u_feeder.u_schedule``
     - 64 start rounds R(e,b) of 13 bits, signed, one clock gate each
     - 832
   * - template memories
     - ``u_template0`` to ``u_template3``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist`` with its enables, address, data
       and mask registers, read tracking and capture register
     - 4 x 157
   * - table memories
     - ``u_table0``, ``u_table1``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``, as above without a mask
     - 2 x 77
   * - code register
     - ``code_q``
     - 48 bits, reset to code 2 in every element
     - 48
   * - core reset synchronizers
     - ``u_core_reset_sync``, ``u_control_reset_sync``
     - see Resets
     - 4

The sequencer has five states. It waits in IDLE until ``ENABLE`` is set, runs
SETUP for 138 cycles, stays ARMED until a fire pulse, is FIRING until the stop
and then in DRAIN for 21 cycles, after which it returns to SETUP, or to IDLE
when ``ENABLE`` is clear. A restart from the access unit sends ARMED back to
SETUP and SETUP back to its cycle 0. A fire pulse takes precedence over a
restart in the same cycle.

The feeder prepares each slot three stages ahead of its read request. Stage A
reads the four start rounds of the slot's element from the schedule array,
stage B forms j = r - R for each beam, and stage C decides whether the word is
sent and whether it is read, and forms the address ``BASE`` + j. A four-stage
delay carries the element, the send, half and read flags to the bus register
in step with the memory read. The feeder and the access unit never request one
memory in the same cycle.

The AHB-Lite slave moves through IDLE, CAPTURE, PENDING and WAIT for a
transfer that it passes to the core domain, and through ERROR_FIRST and
ERROR_SECOND for an ERROR response. The access unit moves through IDLE,
DECODE, MEMORY, READ_WAIT and RELEASE.

Tile units
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 24 46 12

   * - unit
     - instance
     - contents
     - flops
   * - bus stage
     - ``u_bus``
     - bus register (229 bits), item decode, start and stop offset
       (6 stages each)
     - 241
   * - configuration
     - ``u_config``
     - levels, thresholds m_0 to m_3 with their always and never flags, the
       saturated error constants, minimum dwell
     - 273
   * - element-beams
     - ``g_element_beam[0..15]``
     - weight, two-word template buffer, delay counter, segment register,
       interpolation register, apodization multiplier
     - 16 x 160
   * - beam sums
     - ``g_element[0..3].u_beam_sum``
     - pair sums, saturated sum, level and threshold differences
     - 4 x 179
   * - quantizers
     - ``g_element[0..3].u_quantizer``
     - error, code and dwell count
     - 4 x 21
   * - stage valid flags
     - ``txbf_tile``
     - fire window through the five stages before the quantizer
     - 5
   * - code chain
     - ``code_chain``
     - bits 35 to 0 of ``code_in``
     - 36

Size of the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the synthesis of commit 7cf0397.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - cell area (um2)
     - estimate (cells)
   * - ``txbf_tile``
     - 23,277
     - 3,915
     - 129
     - 378,671
     - 20,000
   * - ``txbf_top``, its own
     - 6,491 (6,481 standard cells, 6 SRAMs, 4 tiles)
     - 2,735
     - 111
     - 171,143 standard cells, 382,377 SRAMs
     - 13,000

The tile is 16% above its estimate. The template buffers hold 1,536 of its
flops (16 element-beams of 8 samples of 12 bits). A ``TEMPLATE_DEPTH`` of 5
would remove 576 of them with their read multiplexers and bring the count
nearer 20,000, but the feeder schedule needs a depth of 8 (see Element-beam
buffer window), so the depth stays 8.

The top's own count is half its estimate. No logic was added or removed to
reach either estimate.

Top by unit
^^^^^^^^^^^

The flow's netlist is flat, so the top is counted again in a synthesis that
keeps every module. Its settings are those of the flow, and logic is still
optimized across the module borders before the cells are grouped back into
their modules. ``make top-size`` runs it after ``synth-top`` and writes the
table below. Clock gates and synchronizers have rows of their
own, and the enable logic in front of a gate stays with its unit. The top level
row holds the code register, the selects between the feeder's and the access
unit's memory requests, and logic that synthesis shared between units.

.. include:: top_units.inc

The two netlists hold the same flops and the same cells of every kind except
the smallest buffer (``sg13g2_buf_1``), of which the kept modules have 285
more. They sit where a signal or a constant crosses a module border. The 249
at a module's own ports are counted on their own row. The other 36
cannot be told from the flat netlist's buffers, so the units overstate the flat
count by 36 cells (0.6%).

Every flop serves content that this specification or the Interface document
names.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - unit
     - content
     - flops
   * - AHB-Lite slave
     - held address, write data and direction of the crossing, read data and
       error toward the bus, transfer state, ready and request
     - 14 + 32 + 1 + 32 + 1 + 3 + 2 = 85
   * - core-side access
     - core copy of the transfer, response data and error held for the
       crossing, access state, acknowledge, wait count, orphan and restart
     - 47 + 33 + 3 + 1 + 2 + 1 + 1 = 88
   * - registers
     - ``CONTROL`` to ``LEVEL[4]`` (Interface, section Registers)
     - 2 + 18 + 2 + 4 + 4 x 17 + 5 x 14 = 164
   * - sequencer
     - state, setup cycle (138 cycles), drain count (21 cycles), fire sample
       and remaining counts, ``MISSED`` with its next value and pulse,
       ``fire`` register and edge, event, table, start and rewind flags
     - 3 + 8 + 5 + 2 x 19 + 2 x 16 + 1 + 2 + 2 + 1 + 2 = 94
   * - feeder
     - bus register, setup copies of ``BASE`` and ``LENGTH``, start round
       computation, setup items, stages A, B and C for four beams, four-stage
       delay, phase
     - 227 + 68 + 44 + 36 + 70 + 64 + 48 + 68 + 1 = 626
   * - schedule array
     - 64 start rounds R(e,b) of 13 bits
     - 64 x 13 = 832
   * - template memory wrappers
     - address, write data, mask and capture registers, enables and read
       tracking
     - 4 x (8 + 48 + 48 + 48 + 5) = 628
   * - table memory wrappers
     - as above without a mask
     - 2 x (8 + 32 + 32 + 5) = 154
   * - top level
     - code register
     - 48
   * - synchronizers
     - core and control resets at the top level, the fabric reset and its
       control copy, the core reset copy, request, acknowledge and core alive,
       two stages each
     - 8 x 2 = 16

The top holds little logic around its flops. The flat netlist holds 3,635 cells that
are neither flops nor clock gates, 1.3 for each flop. Most of it is in the
feeder (1,843 in the kept netlist), which picks four start rounds out of 64
and forms the memory addresses and bus words, in the access unit (771), which
decodes the address map, spreads halfword writes into masks and returns read
data, and in the sequencer (330), whose counters are 19 bits wide. The schedule
array, the register file and the memory wrappers hold 1,778 flops with 389
cells of logic, 0.2 for each flop.

Planned size of the top
^^^^^^^^^^^^^^^^^^^^^^^

The estimate of 13,000 has no split by unit. With the 2,735 flops and 111
clock gates that the content above needs, it leaves 10,154 cells of logic, 3.7
for each flop. That is near the tile's 4.9 (19,233 cells of logic around 3,915
flops), whose element-beams interpolate, multiply and sum in every cycle. The
top has no such datapath. Its arithmetic is a few counters, the start round
computation and four 8-bit address adders. The estimate therefore
overcounts the logic by about 6,500 cells, while the flops need no correction.

The planned size of the top is 6,500 cells of its own. It is the sum of the
flops (2,735), the clock gates (111) and the logic (3,635), rounded up, with
about 171,000 um2 of standard cells before the scan flops replace the plain ones.
The block then holds 4 x 23,277 + 6,481 = 99,589 cells against about 93,000 in
the first estimate.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in func
     - period in shift
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - ``clk``
     - 7.27 ns (137.5 MHz)
     - 40 ns
     - 0.22 ns
     - 0.05 ns
   * - ``ahb_hclk``
     - ``ahb_hclk``
     - 20 ns (50 MHz)
     - 40 ns
     - 0.6 ns
     - 0.05 ns

The two clocks are asynchronous. Every check uses derates of 5%, early and
late, on cells and nets. Setup and hold are met at the slow corner (1.08 V,
125 C) and at the fast corner (1.32 V, -40 C). The SRAMs' fast view is the
kit's at -55 C.

Clock trees
~~~~~~~~~~~

The insertion delay is at most 2.7 ns from a tile's ``clk`` pin to any of its
sinks, and at most 4.6 ns from the top's ``clk`` port to any sink of the
block. The skew over every core-domain sink of the block, the tiles' flops
included, is at most 0.6 ns. It is measured flat, across both levels.

Inside the tile the tree builder aims at 0.2 ns of skew and clusters at most 8
sinks on a buffer, because the cells' Liberty limits fanout to 8. At the top,
``clk`` enters at the middle of the tile row, so the trunk to the four tiles'
``clk`` pins is symmetric. The top's own registers and SRAM clock pins are
delayed to match the tiles' internal latency, with the code register as the
exception below. The fabric clock serves only the AHB-Lite slave and needs no
balance with ``clk``.

Code register
~~~~~~~~~~~~~

The code bus must be valid 2.6 ns before the pulser interface's edge. Counted
from the edge at the top's ``clk`` port, the code register must launch within
7.27 - 2.6 - 0.22 = 4.45 ns, less its clock-to-output, the port buffer and the
wire to the pin (about 0.85 ns at the slow corner). Its clock may therefore
arrive at most about 3.6 ns after the port. A code register balanced to the
tile flops, behind up to 2.7 ns of tile tree and the top's trunk, would arrive
later (Design review, case R9). The tree clocks the code register early, and
the skew limit bounds how early.

With the code register at 3.6 ns, every other core-domain sink must arrive by
4.2 ns. The trunk must then reach the tiles' ``clk`` pins within 4.2 ns less
the tiles' own insertion delay, which is 1.5 ns if a tile uses its full
2.7 ns. The early clock takes up to 0.6 ns from the path between tile 0's
``code_out`` pins and the code register.

Note that the constraints count the code outputs' hold from the mean clock
arrival at the top's registers, with a minimum output delay of 0. A code
register clocked earlier than that mean by more than its clock-to-output needs
hold delay on the code outputs at the fast corner, and the 2.6 ns budget must
still be met with that delay in place.

Memory reads
~~~~~~~~~~~~

Every memory is read at most every other cycle. The read access takes about
5.3 to 5.5 ns at the slow corner, so the read data goes straight into a
capture register whose clock gate opens only on the second edge after the read
edge. The constraints state this as a multicycle path of two cycles for setup
from every SRAM clock pin, and keep the hold check on the read edge itself.
Each memory wrapper asserts that no read is requested in the cycle after a
read and that a read and a write are never requested together, which keeps the
memory's output stable until it is captured. A write in the cycle between
leaves the output unchanged. The bench binds a memory check into every wrapper
that also requires the capture exactly two edges after each read and at no
other edge, the memory output held until then, and the captured word equal to
it. A core reset at the read edge or at the edge after it cancels that
capture, which the check accepts.

Clock gates
~~~~~~~~~~~

Every clock gate is the integrated gate ``sg13g2_slgcp_1`` behind the wrapper
``txbf_clock_gate``, with its test enable on ``scan_en``, so every gate is
open while the chains shift. In the tile the RTL gates the buffer word writes,
the delay counters, the segment loads, the weights and the configuration
registers. At the top it gates the schedule array, the setup copies, the
register fields and the memories' address, data and capture registers.
Synthesis adds gates for other wide enables, and the floorplan step moves
their test enable from a tie cell onto ``scan_en``.

.. list-table::
   :header-rows: 1

   * - level
     - in the RTL
     - added by synthesis
     - total
   * - ``txbf_tile``
     - 81
     - 48
     - 129
   * - ``txbf_top``
     - 94
     - 17
     - 111

Crossings
~~~~~~~~~

A transfer crosses from ``ahb_hclk`` to ``clk`` and back by a request and
acknowledge handshake. The address, direction and write data are held stable
from before the request until the acknowledge returns, and the response data
and error are held from before the acknowledge until the next transfer.

.. list-table::
   :header-rows: 1
   :widths: 30 16 34 20

   * - signal
     - from, to
     - scheme
     - bound
   * - request
     - ``ahb_hclk``, ``clk``
     - two-stage synchronizer ``u_access.u_request_sync``
     - 7.27 ns
   * - held address, direction, write data
     - ``ahb_hclk``, ``clk``
     - qualified by the synchronized request
     - 7.27 ns
   * - acknowledge
     - ``clk``, ``ahb_hclk``
     - two-stage synchronizer ``u_ahb.u_acknowledge_sync``
     - 7.27 ns
   * - response data and error
     - ``clk``, ``ahb_hclk``
     - qualified by the synchronized acknowledge
     - 7.27 ns
   * - ``rst_n``
     - port, both clocks
     - reset synchronizers (see Resets)
     - 7.27 ns from the port
   * - ``ahb_hresetn`` into the core domain
     - port, ``clk``
     - reset synchronizers (see Resets)
     - 9 + 7.27 = 16.27 ns

Every bound is a maximum delay without clock latency. One core period between
the clocks lets a held word settle before the synchronized signal that
qualifies it is seen. ``ahb_hresetn`` is an input of ``ahb_hclk`` with the
9 ns AHB-Lite input delay, and enters the core domain's synchronizer straight
from its port, so its bound adds one core period to that delay. Hold between
the two clocks and from ``rst_n`` is not checked, because the bounds replace
it and every release is synchronized.

Resets
------

There is one reset for each clock domain. Each is asserted asynchronously and
reaches each domain through reset synchronizers of that domain, with one
exception. The AHB-Lite slave's protocol registers take ``ahb_hresetn``
directly, timed as an input of ``ahb_hclk``, so that a transfer in the first
cycle after the fabric reset is served (Design review, case R4).

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - synchronizer
     - clock
     - input
     - assertion
     - feeds
   * - ``u_core_reset_sync``
     - ``clk``
     - ``rst_n``
     - asynchronous
     - tiles, code register
   * - ``u_control_reset_sync``
     - ``clk``
     - the one above
     - synchronous
     - registers, sequencer, feeder, access unit, memory enables
   * - ``u_access.u_fabric_reset_sync``
     - ``clk``
     - ``ahb_hresetn``
     - asynchronous
     - the one below
   * - ``u_access.u_fabric_control_sync``
     - ``clk``
     - the one above
     - synchronous
     - the access unit's handshake clear
   * - ``u_ahb.u_core_reset_sync``
     - ``ahb_hclk``
     - ``rst_n``
     - asynchronous
     - the request flop, and through a bit synchronizer the slave's state

Each synchronizer has two stages and releases on the second edge. A
synchronous-assert stage follows an asynchronous one of the same clock, which
stretches any reset pulse to two cycles, so it sees every reset. In test mode
every reset synchronizer passes its input straight through, so ``rst_n`` and
``ahb_hresetn`` reach every flop directly during scan.

Core reset alone
~~~~~~~~~~~~~~~~

When ``rst_n`` falls, the tiles and the code register are reset at once, so
every element shows code 2. The control logic's reset follows two edges later
and acts on a clock edge. Every register returns to its reset value, so
``ENABLE`` is clear and the block stays idle until it is programmed again, and
a fire in progress stops. The register fields behind clock gates
(``FIRE_LENGTH``, ``BEAM`` and ``LEVEL``) are reset through their gates, which
open while the reset is asserted. The template and table memories keep their
contents.

In the fabric domain, ``rst_n`` clears the request flop at once through the
slave's own synchronizer. The synchronized copy ends a transfer that waits for
the core domain with ERROR, and gives ERROR to every transfer until the core
domain is out of reset. A transfer that the core domain had taken is either
done once or not done, and is never repeated. The port timing of these
responses is given in Interface, section Resets.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

When ``ahb_hresetn`` falls, the slave's protocol registers and its request are
reset at once and the transfer in progress ends. The held address and data
have no reset and keep their values (Design review, case R3). The core domain
sees the fabric reset through its synchronizers. An access that it had already
taken is completed once but not acknowledged, its acknowledge is cleared, and
it takes no new request until its copy of the fabric reset is released. The
registers, the sequencer and a fire in progress are not affected. A transfer
in the first cycle after ``ahb_hresetn`` rises is accepted at once and waits,
if need be, until the core domain takes it.

Reset and the memories
~~~~~~~~~~~~~~~~~~~~~~

The address, data and mask registers in front of each memory have no reset,
so that a reset near a clock edge cannot move them inside the memory's hold
window. The memory enables, and the sequencer, feeder and core-side access
logic that drive them, take a reset whose assertion and release are both
synchronized to ``clk`` (Design review, case S2). An access therefore either
completes or never starts, whichever reset falls.

Modes and scan
--------------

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
     - 40 ns
     - 40 ns
     - 1
     - 1

Sign-off times both modes. The layout steps time a third constraint mode,
``implement``, with the functional clocks and ``test_mode`` at 0 but with
``scan_en`` left free under a 2.0 ns input budget, so that placement and
repair also see the scan paths.

Every flop is replaced by its scan twin (``sg13g2_sdfrbpq``, ``sg13g2_sdfrbp``)
after the floorplan, and the chains are stitched by location after global
placement. Each clock domain is cut into vertical strips of equal flop count,
one for each chain, and each strip is walked row by row in alternating
direction. A chain stays within one clock domain and never ends on the first
stage of a synchronizer. Each scan output is driven by a buffer placed at the
last flop of its chain. The repair step gives ``scan_en`` a buffer tree within
the slew, load and fanout limits.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - flops per chain
   * - ``txbf_tile``
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - ``clk``
     - 978 or 979
   * - ``txbf_top``
     - ``scan_in[4:0]`` to ``scan_out[4:0]``
     - ``clk``
     - 528 to 530
   * - ``txbf_top``
     - ``scan_in[5]`` to ``scan_out[5]``
     - ``ahb_hclk``
     - 91

At the top, chain c of tile k is reached through ``tile_scan_in[4k+c]`` and
``tile_scan_out[4k+c]``. The stitching by location sets the exact lengths,
which the Integration notes list for the released layout.

Port budgets and the tile boundary
----------------------------------

Port budgets count from the mean clock arrival at the level's registers, with
a minimum delay of 0 for hold. Every input is driven through a buffer no
stronger than ``sg13g2_buf_4``.

Tile ports
~~~~~~~~~~

Abutted tiles share a cycle of 7.27 - 0.22 = 7.05 ns between the register of
one and the register of the next. The wire across a tile is paid by the side
that crosses it. The bus register sits at the west edge and drives the east
edge, so the driving tile spends 5.05 ns and the receiving tile 2.0 ns. The
code chain register also sits at the west edge and takes ``code_in`` from the
east edge, so there the receiving tile spends 5.05 ns. The budgets of each
pair add up to 7.05 ns, so tiles that each meet their own budgets meet each
other.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - time left inside the tile
   * - ``bus_in_*``
     - 5.05 ns
     -
     - 2.0 ns, west pins to the bus register
   * - ``bus_out_*``
     -
     - 2.0 ns
     - 5.05 ns, bus register to the east pins
   * - ``code_in*``
     - 2.0 ns
     -
     - 5.05 ns, east pins to the code chain register
   * - ``code_out*``
     -
     - 5.05 ns
     - 2.0 ns, code registers to the west pins
   * - ``rst_n``
     - 2.0 ns
     -
     - released by the top's synchronizer, recovery within the rest
   * - ``scan_in*``, ``scan_out*``
     - 2.0 ns
     - 2.0 ns
     -

Each tile output sees the input buffer of an abutted neighbour and under
30 um of wire, about 6 fF, taken as 10 fF. At the top, the feeder's bus
register drives tile 0's ``bus_in`` pins within the 5.05 ns budget, and the
path from tile 0's ``code_out`` pins to the code register has the 5.05 ns of
that port less the code register's early clock.

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - load
   * - ``fire``
     - ``clk``
     - 3.3 ns
     -
     -
   * - ``code[47:0]``
     - ``clk``
     -
     - 2.6 ns
     - 10 fF
   * - AHB-Lite inputs, ``ahb_hresetn`` included
     - ``ahb_hclk``
     - 9.0 ns
     -
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - ``ahb_hclk``
     -
     - 10.0 ns
     - 20 fF
   * - ``scan_in[4:0]``, ``scan_out[4:0]``, ``tile_scan_in``,
       ``tile_scan_out``
     - ``clk``
     - 2.0 ns
     - 2.0 ns
     - 10 fF
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``ahb_hclk``
     - 2.0 ns
     - 2.0 ns
     - 10 fF
   * - ``rst_n``
     - none
     - bounded at 7.27 ns (see Crossings)
     -
     -

The code bus ends at the abutting pulser interface, whose input buffer and
under 50 um of wire are taken as 10 fF. The AHB-Lite outputs run to the
fabric bridge, taken as 20 fF. ``scan_en`` and ``test_mode`` are fixed in each
mode.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile outline was derived at the RTL freeze from the synthesized cell area
with every flop at the area of its scan twin (63.5 um2 for
``sg13g2_sdfrbpq_1``):

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - cell area with scan flops
     - 435,605 um2
   * - core area at 58% utilization
     - 751,043 um2
   * - core width at 1:2, sqrt(751,043 / 2)
     - 612.80 um, 1,277 sites of 0.48 um = 612.96 um
   * - die width, with 3.84 um margins
     - 620.64 um
   * - rows, (2 x 620.64 - 2 x 7.56) / 3.78
     - 324 rows of 3.78 um = 1,224.72 um
   * - die height, with 7.56 um margins
     - 1,239.84 um
   * - utilization, aspect
     - 58.03%, 1:1.998

Since the freeze the outline is a fixed figure in the tile's flow settings,
620.64 x 1,239.84 um, and no longer follows the synthesis. A later netlist
change therefore moves no pin of the abutted row. The floorplan step prints the
utilization that the netlist gives at this outline, and the floorplan check
holds it to 58% within 2 points (56% to 60%). The upper bound keeps room for
the clock tree, repair and hold buffers, which add about 5.4 points to the
tile (63.4% after routing at 58.0%), under the placement density of 66%. The
lower bound marks a netlist that has lost over 15,000 um2, for which the
frozen outline wastes area and should be derived again.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ac22a96. There the tile synthesizes to 23,277
cells and 378,671 um2 (435,605 um2 with scan flops), which gives the tile
outline of 620.64 x 1,239.84 um above, and the top die of 3,389.76 x
1,353.24 um follows from it (Top die). Both outlines are fixed from the freeze
on, with the pins and macros where the floorplan places them now. The
sign-off limits hold them as goals on the die area (at most 769,500 um2 for
the tile and 4,587,200 um2 for the top). A later change to the RTL needs a
reason from a report, a review finding or a failing test, and is recorded in
the run records.

Tile pins
~~~~~~~~~

The bus and the code chain use 277 pin slots on each long edge, on Metal3, at
a pitch of about 4.42 um. Each slot holds one bus bit or one code bit at the
same height on both edges, ``bus_in_*`` and ``code_out*`` on the west edge and
``bus_out_*`` and ``code_in*`` on the east edge, so abutted tiles connect pin
to pin. The edge is cut into four bands from the south, one for each element.
Band e holds a quarter of the bus bits in field order (``word``, ``aux``,
``kind``, ``pos``) and the code bits 3e to 3e+2 of every tile's 12, so that the
code chain of element e stays in its band.

The service pins are on the south edge, on Metal2, 19.2 um apart with ``clk``
at the middle. West to east they are ``scan_in[0]`` to ``scan_in[3]``,
``rst_n``, ``test_mode``, ``clk``, ``scan_en`` and ``scan_out[0]`` to
``scan_out[3]``. Placement is driven by timing, with no fences.

Top die
~~~~~~~

The top die was derived at the RTL freeze from the tile outline and the SRAM
sizes (the 256x48 macro is 596.48 x 118.78 um, the 256x32 macro 416.64 x
118.78 um), and is now a fixed figure in the top's flow settings. The
floorplan step places the columns and the tile row inside it as below, and
stops if they no longer fit. West to east it
holds the SRAM column, the feeder column and the four tiles abutted in a row,
over a south strip that carries the code bus west past the SRAMs to its pins
and the clock, reset and scan nets to each tile's south edge.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - core margins
     - east and west, north and south
     - 10.08 um, 11.34 um
   * - south strip
     -
     - 60.48 um
   * - SRAM column
     - 20.16 um halo each side of the 596.48 um macros, snapped to sites
     - x from 10.08 to 647.04 um
   * - feeder column
     -
     - 250.08 um, x from 647.04 to 897.12 um
   * - tile row
     - 4 x 620.64 um, no channel
     - x from 897.12 to 3379.68 um, y from 71.82 um
   * - die width
     - 897.12 + 4 x 620.64 + 10.08
     - 3,389.76 um
   * - die height
     - 71.82 + 1,239.84 + 30.24 north strip + 11.34, in rows of 3.78 um
     - 1,353.24 um

The SRAMs stand in three facing pairs, south to north: beams 0 and 1, beams 2
and 3, the two tables. The lower macro of a pair is mirrored (MX) and the
upper is not, so that both rows of pins face the band of feeder logic between
them. The column is as tall as the tile row, with 40.32 um between pairs, so
each band is (1,239.84 - 2 x 40.32) / 3 - 2 x 118.78 = 148.84 um high. Rows
are cut within the 20.16 um halo around every SRAM. The feeder column holds
the schedule array and the bus register against tile 0's west edge.

Top pins
~~~~~~~~

Every top pin is on the south edge, on Metal2. West to east:

1. ``code[0]`` to ``code[47]`` in element order, under the SRAM column.
2. The AHB-Lite group, from the feeder column east, in this order:
   ``ahb_hclk``, ``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr[0]`` to
   ``ahb_haddr[15]``, ``ahb_htrans[0]``, ``ahb_htrans[1]``, ``ahb_hwrite``,
   ``ahb_hsize[0]`` to ``ahb_hsize[2]``, ``ahb_hburst[0]`` to
   ``ahb_hburst[2]``, ``ahb_hprot[0]`` to ``ahb_hprot[3]``,
   ``ahb_hmastlock``, ``ahb_hready``, ``ahb_hwdata[0]`` to ``ahb_hwdata[31]``,
   ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[0]`` to ``ahb_hrdata[31]``.
3. ``clk`` at the middle of the tile row, then the narrow pins ``rst_n``,
   ``fire``, ``scan_en``, ``test_mode``, the top chains in pairs
   (``scan_in[0]``, ``scan_out[0]`` to ``scan_in[5]``, ``scan_out[5]``) and
   the tile chains in pairs (``tile_scan_in[0]``, ``tile_scan_out[0]`` to
   ``tile_scan_in[15]``, ``tile_scan_out[15]``).

The positions are given in Integration notes, section Pin order.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - supply
   * - ``txbf_tile``
     - Metal2 to Metal4 (Metal1 inside the cells)
     - Metal1 rails, Metal4 straps, Metal5 straps as the supply pins
   * - ``txbf_top``
     - Metal2 to TopMetal1
     - Metal1 rails, TopMetal1 straps as the supply pins, Metal5 straps over
       the SRAMs' Metal4 supply pins

TopMetal2 belongs to the chip.

Power
-----

The tile's grid has 0.44 um Metal1 rails on every row, and 1.8 um straps on
Metal4 (north to south) and Metal5 (east to west) at a pitch of 50 um. The
Metal5 straps are the tile's supply pins.

The top's grid has Metal1 rails and TopMetal1 straps 10 um wide at a pitch of
120 um (north to south) over the whole die, joined by via stacks. The SRAMs'
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run north to south on Metal4,
so each SRAM gets 4 um Metal5 straps at a pitch of 20 um across them, joined
to TopMetal1. The TopMetal1 straps drop onto the tiles' Metal5 straps where
they cross. The TopMetal1 straps are the top's supply pins.

The static IR drop is at most 3% of the supply on each rail. Drops add through
the hierarchy, so the limit is split between the levels. At most 1.5% is spent
inside the tile, from its Metal5 straps to its cells, and at most 1.5% at the
top, from its TopMetal1 straps to its cells and to the tiles' straps.

Verification plan
-----------------

The Python model is bit-exact to this specification and writes the expected
codes of every fire into the case files that the testbench plays. The
self-checking top-level testbench drives both clocks and the AHB-Lite port,
compares ``code`` with the model's codes in every cycle of every fire, and
checks code 2 in every element between fires and during a core reset. The
tiles are tested where they stand, through the top. Each run is named by its
``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - run
     - covers
     - review cases
   * - ``workload``
     - sustained fires of 1,200 to 2,000 samples over both tables and four
       events, a table written and swapped while armed. Gives the activity
       for power.
     -
   * - ``delay_phases``
     - every t_s modulo 32 in every tile, one- and two-word templates at zero
       and small delays
     - R7
   * - ``quantizer_edges``
     - ties below, at and above zero, saturation with a held full-scale sum
       and L4 below 8191, outer levels at and equal at the bounds, levels out
       of order, equal levels, dwells of 0 to 15, outer swings, a fire ending
       inside a dwell
     - R1, R5
   * - ``back_to_back``
     - fires as soon as armed, cut while pulses play, fire lengths of both
       parities with a template still playing, fires of 1 and 2 samples
     - R2, S4
   * - ``pingpong``
     - one to four events, swaps while armed and during a fire, idle table
       and ``STATUS`` writes while armed, disable and enable
     -
   * - ``config_while_armed``
     - reset values and bit masks, ERROR responses, ``MISSED``, templates,
       ``BASE``, levels, dwell, lengths and the table changed while armed
     - S1
   * - ``ahb_access``
     - every register and memory word, every ERROR case, IDLE and BUSY
       transfers, transfers back to back
     -
   * - ``sequencer``
     - ``MISSED`` counting in every state, arming time, setup restarted or
       not by each kind of write, register writes during a fire, event wrap,
       disable while armed and while firing, swaps, memory reads during setup
       and during a fire
     - S1
   * - ``fire_access``
     - during a fire of a case and a fire of 8,300 samples: template reads
       get ERROR, table reads are served, template writes in the free cycles
       land and read back while the codes still match the model; a template
       read in flight at the fire pulse, swept over the pulse's cycle
     - R8, S3
   * - ``reset_core``
     - a core reset at each phase of a write and a read, swept across
       transfers, during table and template writes with read-back of the
       neighbouring words, while transfers wait, mid-fire, a transfer in
       the first cycle after it, and fire pulses at the edges around the
       reset's release
     - R3, R10, S2
   * - ``reset_fabric``
     - a fabric reset at each phase of a transfer, swept across transfers,
       mid-fire, and a write and a read in the first cycle after it
     - R3, R4
   * - ``element_mask``
     - release 1.1: ``ELEMENT_MASK`` read-back and ERROR at ``0x3048``, one,
       alternate and all elements masked, mask writes while armed (the same
       value too) with fire pulses swept across them, a fire with ``DWELL``
       15 and ``FIRE_LENGTH`` 99 and a mask write during it in each
       direction for elements that step on the last sample, core resets
       with the mask set (between fires and mid-fire), and fabric resets
       while armed and mid-fire that leave the mask
     - E1

Every run reports ``BENCH PASS`` or ``BENCH FAIL``. The first fire with an
active code gives ``FIGURE latency_cycles``, which must be 17 (see Fire
sequence and latency). The workload gives ``FIGURE codes_per_cycle``, the
element codes that match the model per core cycle of its fires, which must be
16. The memory wrappers' own assertions (see Memory reads) are active in every
run. The bound memory checks run in every run of the project's bench runner,
which CI makes for release 1.0 and the E8 derivative, and not in the sign-off
command's bench runs, which take no binds.

Beyond the sign-off checks, the project's own scripts cover a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, flat timing across the tiles and the top, the
agreement of the tile's timing models with the routed, extracted tile within
60 ps, and the insertion delay and skew limits above.

Element mask ECO (release 1.1)
------------------------------

Release 1.1 adds an element mask to ``txbf_top``, made as a functional ECO on
the routed and signed-off top database of release 1.0. The tiles and their
views stay those of release 1.0, and the tile instances, the SRAMs, the
outline, every pin, the power grid and the code register's 48 flops keep
their places. The register ``ELEMENT_MASK`` and its rules are given in the
document Interface, section Element mask.

Logic
~~~~~

The mask is 16 flops in the register block at index 17, written through the
existing access path in the core domain, so the change adds no crossing. The
slave's address decode and the read-back admit index 17. Setup copies the
mask into 16 more flops when the feeder sends the configuration item (cycle
133, see Setup), long after the previous fire's dwell tail has left the code
register (Design review, case E1). For each element a multiplexer ahead of
the code register selects code 2 in place of the element's field of
``code_chain[0]`` while the copy's bit is set. The code register stays the
last stage before the pins, so the code bus's clock-to-output is unchanged
(see Code register).

The change is estimated at 32 flops and about 100 to 250 gates, against the
6,500 cells of the top's own. The run record of the ECO gives the cells that
were added, removed and moved, and the timing of the result.

Clocks and scan
~~~~~~~~~~~~~~~

The 32 new flops hold their value through a feedback multiplexer and have no
clock gate, so the gate counts in Clock gates stay those of release 1.0. They
are connected to existing leaf nets of the core tree, near the mean arrival of
the top's flops. The code register's own leaves, which arrive 0.3 ns early by
design, are not loaded, so that its clock-to-output stays that of release 1.0.
The copy therefore arrives about 0.3 ns after the code register, which only
adds hold margin on the short path from the copy to the code register.

A new gate would delay its flops by 0.3 to 0.4 ns, against 0.19 ns of headroom
under the 0.6 ns skew limit in release 1.0's flat check. Its test enable would
also stay on a tie cell, because only the floorplan step moves a synthesized
gate's test enable onto ``scan_en``, and the ECO does not run that step
(Design review, case E2). The same holds for the 17 gates that synthesis adds
on fabric registers, so the ECO's target netlist puts their test enable on
``scan_en`` before the netlist update.

The new flops join the top's core-clock chains, so the top keeps its six
chains. No chain ends on the first stage of a synchronizer, and the fabric
chain is untouched. The lengths in Modes and scan are those of release 1.0,
and the run record of the ECO gives the new ones. The project's flat
insertion and skew check and its scan shift simulation run on the ECO top.

ECO stages
~~~~~~~~~~

The released RTL, flow and scripts stay as they are, so make still rebuilds
release 1.0 exactly. The changes to the RTL, the model, the testbench and the
cases are one patch in ``eco/``, which make applies to a copy under the build
folder. ``make eco`` then runs a sequence of stages on release 1.0's final top
database, each from the checkpoint of the one before:

1. Resynthesize the patched RTL with the flow's synthesis settings.
2. Write a target netlist, the resynthesized one with the released scan cells
   and chains and with the synthesized clock gates' test enable on
   ``scan_en``, and update the database to it. Only the changed registers' cones
   come in: cells whose signals still serve stay, and the new gates take names
   beginning with ``eco_``.
3. Take the fill out, lock every start cell, and legalize the new cells next to
   the places that the update gave them, near their loads. The new flops take
   their scan twins first.
4. Insert each new flop into the core-clock chain after the nearest core-clock
   flop, which is never a synchronizer stage or a code register bit, and give
   it the scan enable net of a near flop.
5. Hang each new flop on a leaf net of the core tree whose buffer drives
   fewer than 8 sinks, all of them flops and none a code register bit, chosen
   by distance and by the leaf's clock arrival on the released layout's slow
   extraction: the copy near the code register's arrival, the register near
   the mean. A leaf of a clock gate is left alone, since a new load there
   delays a whole balanced branch.
6. Route the nets whose pins changed, incrementally, and repair antenna
   ratios with diodes, start cells locked.
7. Repair timing with new buffers only, start cells neither sized nor moved,
   to the top's hold margin of 0.1 ns. The nets from the code register to its
   ports get no buffer, so that the code bus keeps its clock-to-output.
8. Put back every filler whose place is still free and fill the rest, then
   write the final database, netlist, parasitics, GDS, views and hand-off.

The stages run at a fixed thread count, so the change repeats exactly.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO top has its own sign-off configuration, a variant of ``txbf_top``
with the same limits and die-area goal. Its frozen table compares the result
with release 1.0's final top database and keeps the ports, pins, pin order,
outline, placement and clock tree. The check counts start cells that move or
go, and sinks that the clock tree gains. Its except list therefore names the
32 new flops, which are new sinks of the core tree, and by name each start
gate that the patched cones replace: 18 gates of the read-back multiplexer,
and the 16 inverters ahead of the code register bits that reset to 1. The
slave's address decode keeps its gates and gains new ones. ``flow/eco_except.py`` writes the list from the change record, and
``make eco`` fails where the committed list differs from it. The new gates,
repair buffers and fillers are no start cells, and the fillers that give way
to the new cells are not counted by the check. Every other start cell keeps
its place and kind (Design review, case E3). The configuration's own goals
bound the cells added, removed and moved.

``make signoff`` builds release 1.0 at both levels, then the ECO, and signs
off the tile, the top and the ECO top.

150 MHz grade (release 1.2)
---------------------------

Release 1.2 is a faster grade of release 1.1. It has the same function,
element mask included, the same registers, pins and footprint, and its core
clock runs at 150 MHz (6.666 ns) in place of 137.5 MHz. Its delay quantum is
6.67 ns. A chip that places four release 1.1 blocks can place four of these
in the same outlines and wire them the same way. Both levels are built anew
from synthesis at 6.666 ns into their own build folders, from settings files
beside the released ones (``flow/txbf_tile_150.cfg.tcl``,
``flow/txbf_top_150.cfg.tcl``, ``constraints/txbf_tile_150.sdc`` and
``constraints/txbf_top_150.sdc``). The top of the grade instantiates the
grade's tile through the grade's own tile views.

Every limit of the specification holds unchanged: the uncertainties, the
I/O delays in ns, the fabric and shift clocks, insertion and skew, the drop
of each level, the routing layers, and the coverage and mutant bars. The
latency stays 17 cycles with every element aligned, and no stage is added on
the fire-to-code path.

Clock and port budgets
~~~~~~~~~~~~~~~~~~~~~~

Abutted tiles share 6.666 - 0.22 = 6.446 ns between the register of one and
the register of the next. The near side of each tile keeps its 2.0 ns, and
the side that crosses the tile gets the rest.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - time left inside the tile
   * - ``bus_in_*``
     - 4.446 ns
     -
     - 2.0 ns, west pins to the bus register
   * - ``bus_out_*``
     -
     - 2.0 ns
     - 4.446 ns, bus register to the east pins
   * - ``code_in*``
     - 2.0 ns
     -
     - 4.446 ns, east pins to the code chain register
   * - ``code_out*``
     -
     - 4.446 ns
     - 2.0 ns, code registers to the west pins

The other tile and top ports keep the budgets of Port budgets and the tile
boundary. The crossing bounds of one core period (see Crossings) follow the
grade's period, so the fabric-to-core and core-to-fabric paths are bounded to
6.666 ns and the fabric reset to 9.0 + 6.666 ns. The SRAM reads keep their
two-cycle capture (see Memory reads).

Implementation
~~~~~~~~~~~~~~

With release 1.1's netlist, four tile registers fall under 0 at 6.666 ns:
element 2's ``level_offset`` (8 endpoints), element 3's ``error_threshold``
(7), ``threshold_always`` (1) and element 1's ``pair_sum`` (1), at most 17 a
tile (Design review, case S5). The planned fixes, in order, were a
three-input add of the pair sums and each level or threshold beside the
overflow detection of the beam sum, a rebalanced quantizer loop, a copy of
the configuration bus register's threshold bits, and repair or a better
order of the apodization product. Each was to keep every register of release
1.1 and its meaning, and to be proven equivalent register for register.

Synthesis at 6.666 ns rebuilds these stages faster without any of them: the
grade's tile placed with +0.37 ns and reached global route with +0.37 ns,
the four stages within 30 ps of each other. The three-input add, tried at
global route, grew the tile netlist by 3.5% and took that margin to
+0.11 ns, and a synthesis with a deeper search for the quantizer loop's
restructuring took it to +0.13 ns, so neither was taken. The grade's RTL is therefore release 1.1's,
with an empty patch in ``grade/``, and the grade's placed netlists are proven
equal to release 1.1's RTL by the equivalence checker. The tile's outline
and the floorplan check (58% within 2 points) are unchanged.

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

The grade has two sign-off configurations, ``txbf_tile-150`` and
``txbf_top-150``, each including its level's limits, so every bar of the
specification binds. The limits hold the core period of 7.27 ns as an upper
bound, so the grade's own period stands in its design descriptions, its
constraints and a ``period_ns`` goal of at most 6.666 ns in each
configuration, and ``make grade-check-period`` compares all three with
6.666 ns (Design review, case S1). The project's own checks run on the grade
as on the released tops, and the grade's pin lists and tile LEF are compared
with release 1.0's, and its code bus clock-to-output with release 1.1's.
``make signoff`` builds and signs off releases 1.0 and 1.1 and the grade, and
writes the grade's hand-off into ``build/handoff-1.2``.

Low-power build (release 1.3)
-----------------------------

Release 1.3 is release 1.1 with less power. It has the same function, element
mask included, the same registers, pins and footprint, and its core clock
stays at 137.5 MHz (7.27 ns). A chip that places four release 1.1 blocks can
place four of these in the same outlines and wire them the same way, and sees
the same clock arrival and output timing at the ports. Both levels are built
anew from synthesis into their own build folders, from settings files beside
the released ones (``flow/txbf_tile_lp.cfg.tcl``, ``flow/txbf_top_lp.cfg.tcl``,
``constraints/txbf_tile_lp.sdc`` and ``constraints/txbf_top_lp.sdc``). The
top of release 1.3 instantiates its own tile through that tile's views.

Power targets
~~~~~~~~~~~~~

Power is measured as for release 1.1: the ``func`` mode at the typical
corner, the bench's ``workload`` run over its whole length, each tile with
its own run, and no power setting in the sign-off configurations. The block
counts four tiles and its own part.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.3
   * - block, workload
     - 74.75 mW
     - at most 67.27 mW (10% less)
   * - tile, its own workload run
     - 16.31 mW
     - at most 14.67 mW (10% less)
   * - top's own part, the block less four tiles
     - 9.50 mW
     - at most 8.59 mW with tiles at 14.67 mW

The tiles carry 87% of release 1.1's power, so tiles at their target with an
unchanged top would leave the block at 68.2 mW (Design review, case P1).
Both levels must lose about a tenth.

In release 1.1, 57% of the tile's power is its registers, and 8.3 of its
9.4 mW of register power is in the 1,354 registers that no clock gate
shields: every clock edge costs such a register about 4.5 uW of internal
power at its clock pin whether or not its value moves. At the top, 5.0 of the
5.3 mW of register power is in its 861 ungated registers, 558 of them in the
feeder. Clock gating of these registers is therefore the first means, and the
clock network the second.

Gated and held registers
~~~~~~~~~~~~~~~~~~~~~~~~

The registers below load in fewer cycles than in release 1.1. In every cycle
in which a later stage reads one of them it holds release 1.1's value, and in
the other cycles nothing reads it. Synthesis turns each enable into a clock
gate.

.. list-table::
   :header-rows: 1

   * - registers
     - loads when
     - not read in the other cycles, because
   * - tile bus ``bus_out_word``, ``bus_out_aux`` (224 bits)
     - ``bus_in_kind`` is not idle
     - every decode of the bus stage is qualified by ``bus_out_kind``, and
       the next tile loads only slots that are not idle
   * - feeder ``bus_word``, ``bus_aux`` (224)
     - the next item is not idle
     - the first tile loads only slots that are not idle
   * - element-beam ``segment_phase`` (48)
     - ``delay_valid``
     - the interpolation reads it only through ``sample_value`` while
       ``segment_started`` is set, which follows a valid delay stage
   * - element-beam ``sample_value`` (192)
     - ``segment_valid``, every cycle of the tile's fire window
     - inside the fire window it loads in every cycle and carries 0 outside
       its own window, since the beam sum adds it (Design review, case P3);
       outside the fire window the pair sums do not load
   * - beam sum ``pair_sum`` (120)
     - ``interpolate_valid``
     - only the sum registers read it, and they load on ``apodize_valid``
   * - beam sum ``sum_value``, ``level_offset``, ``error_threshold`` (596)
     - ``apodize_valid``
     - the quantizer reads them in valid samples only; outside, its code and
       dwell count depend on neither, and each fire's first sample clears its
       error
   * - quantizer ``error`` (56)
     - the fire's first sample or a valid sample
     - outside valid samples no code depends on it
   * - feeder ``schedule_time_q``, ``schedule_entry_q`` (23)
     - a table item
     - only the schedule round and index read them, two cycles later
   * - feeder ``schedule_index_q``, ``schedule_round_q`` (19)
     - the first stage after a table item
     - the schedule writes only in the stage after that
   * - feeder slot details ``meta_*_q`` (64)
     - firing, or a strobe in ``meta_strobe_q``
     - only a stream item reads them, when a strobe reaches the bus

The element mask and its copy (32 bits) keep their existing enables behind
the RTL's clock gate wrapper in place of a feedback multiplexer. Synthesis
gates up to 64 registers behind one inferred gate, and leaves registers
behind a gate of the RTL without a second gate in series. The tile then has
3,797 of its 3,915 registers behind a gate.

Clocking at the ports
~~~~~~~~~~~~~~~~~~~~~

The chip's clock tree and pulser interface were balanced for release 1.1, and
the block's own sign-off passes at any insertion delay, since its port
budgets count from the mean arrival at its registers. So the mean insertion
at the top's ``clk`` pin (over every register, flat) and the clock to output
of the code bus and of the AHB-Lite outputs must stay within 0.1 ns of
release 1.1's at every corner (Design review, case P2). A clock gate adds its
own delay and its subtree's in front of its registers. Gates in series
(a gate of the RTL with inferred gates behind it) put the tile's mean
insertion 0.23 ns above release 1.1's, so inferred gates stay out from behind
the RTL's gates. The top's tree is built with a skew bound of 0.25 ns, against
0.15 ns in release 1.1, which the flat skew limit of 0.6 ns allows.

Sign-off of the low-power build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The low-power build has two sign-off configurations, ``txbf_tile-lp`` and
``txbf_top-lp``, each including its level's limits, so every bar of the
specification binds. Each has a ``power_mw`` goal, at most 14.67 mW for the
tile and 67.27 mW for the block, and ``make lowpower-check-settings`` reads
both goals, the 7.27 ns period of both design descriptions and constraints,
and the absence of power settings. The held registers are checked by the
low-power checks (``lowpower/txbf_lp_tile_checker.sv`` and
``lowpower/txbf_lp_top_checker.sv``). The design descriptions list them among
the RTL files, from where each binds into the module of the registers that it
checks and reads no signal outside it; synthesis leaves them out. Each check
compares a held register with release 1.1's register, which loaded in every
cycle, in every cycle in which it is read, and the element-beam's check also
asserts the idle value in every fire cycle outside the element-beam's own
window. Each of twelve planted faults, one or more for every held register,
fails a bench run on a message of the checks (``make lowpower-faults``, and the
faults of both sign-off configurations). The placed tile is proven equal to its
own RTL, and the placed top to its own RTL
with release 1.1's element mask and copy. The project's checks run on
release 1.3 as on the grade, with the port clocking compared with release
1.1's. ``make signoff`` builds and signs off releases 1.0 to 1.3, and writes
release 1.3's hand-off into ``build/handoff-1.3``.

Spare cells (release 1.4)
-------------------------

Release 1.4 is release 1.3 with spare cells in the base layers of both
levels, so that a later change of function or timing can be made in metal and
vias alone. Its function, registers, pins, outlines, tile and SRAM places and
power grid are release 1.3's, and its port clocking stays within 0.1 ns of
release 1.1's at every corner as release 1.3's does. The fabric bridge's
outputs keep that window through buffers ahead of the ports that would
leave it, which a stage between detailed routing and the change stage puts
in (``flow/port_window.tcl``; four ahead of two ports in the build of commit
f66ca15). The stage times the outputs as the hand-off's clocking report does
(functional mode, nominal delays, no port drivers). Each port whose earliest
clock-to-output lies more than 40 ps below release 1.1's earliest bound gets a
chain of up to four buffer and delay cells beside its driver that brings it to
that bound, and the group's latest port gets one where the latest edge lies
more than 40 ps below the latest bound. No chain takes a port past the latest
bound by more than 40 ps. The chains are kept from later repair, and the
changed nets are routed again. Both levels are built from release 1.3's
patched sources, synthesis and constraints into ``build/txbf_tile_spare`` and
``build/txbf_top_spare``, with settings files that take release 1.3's and add
a spare grid (``flow/txbf_tile_spare.cfg.tcl``,
``flow/txbf_top_spare.cfg.tcl``). The top of release 1.4 instantiates release
1.4's tile through that tile's views.

The cluster
~~~~~~~~~~~

Spares stand in clusters of 22 cells, 85.92 um of row and 324.8 um2 in all:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - inputs tied
   * - ``sg13g2_inv_1``
     - 2
     - low
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - low
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``,
       ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_buf_4``
     - 1 each
     - low
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - D, SCD and SCE low, RESET_B high
   * - ``sg13g2_slgcp_1``
     - 1
     - GATE and SCE low
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 5 and 1
     - (drivers)

The 34 low inputs share five tie-low nets of 6 or 7 loads and the two reset
inputs one tie-high net, since the cells' Liberty limits every net to a
fanout of 8 (Design review, case Q5). No spare output has a load. The two
registers are clocked by the cluster's clock gate, whose clock input is a
sink of the core clock tree and whose enables are tied low. In the base they
are timed endpoints whose clock never pulses (case Q1), and a change that
uses one releases the gate's enable in metal. Cells are named by cluster,
kind and number (``spare_r03_c01_nand2_0``), and tie nets by cluster
(``spare_r03_c01_lo_0``, ``spare_r03_c01_hi_0``, ``spare_r03_c01_gclk``).

Grids
~~~~~

Every standard cell of a level must lie within 200 um (Manhattan) of a
cluster's centre. A grid cell of width w and height h meets this for every
point inside it when w/2 + h/2 <= 200 um.

The tile's core is 612.96 x 1,224.72 um, and its logic fills it. A grid of 4
columns by 5 rows gives cells of 153.24 x 244.94 um and a farthest point at
76.62 + 122.47 = 199.1 um. The tile gets 20 clusters: 440 cells and
6,496 um2, 1.40% of release 1.3's placed cell area of 463,532 um2.

The top's own logic lies around the SRAMs and tiles. The top gets 29
clusters in seven regions, each cut into a grid with a cluster at the centre
of every grid cell:

.. list-table::
   :header-rows: 1

   * - region
     - x, um
     - y, um
     - grid
   * - strip under the first template SRAM
     - 10.08 to 626.72
     - 11.34 to 51.66
     - 2 x 1
   * - band between template SRAMs 0 and 1
     - 30.24 to 626.72
     - 190.60 to 340.20
     - 3 x 1
   * - band between template SRAMs 2 and 3
     - 30.24 to 626.72
     - 617.74 to 767.34
     - 3 x 1
   * - rows east of table SRAM 0
     - 446.88 to 626.72
     - 886.12 to 1,044.88
     - 1 x 1
   * - band between the table SRAMs
     - 30.24 to 626.72
     - 1,044.88 to 1,194.48
     - 3 x 1
   * - feeder column
     - 626.72 to 897.12
     - 11.34 to 1,341.90
     - 1 x 9
   * - strip under the tiles
     - 897.12 to 3,379.68
     - 11.34 to 71.82
     - 8 x 1

Over release 1.3's 11,678 final standard cells of the top, the farthest cell
is 188 um from a cluster's centre. The bands hold the memory wrappers and
1,137 of the top's 1,300 hold buffers into the SRAM inputs, the likeliest
place of a change (Design review, case Q2). The top's spares are 638 cells
and 9,419 um2, 4.0% of release 1.3's placed cell area of 233,528 um2.

The tile's netlist with the spares fills 59.1% of the core, 0.87 points of it
spares, within the floorplan check's 2 points of 58%, and the outline does not
move.

Power of the spares
~~~~~~~~~~~~~~~~~~~

Tied inputs do not switch, so a cluster costs leakage (3.9 nW at the typical
corner) and the clock at its gate's clock pin. The typical Liberty gives
that pin 0.0073 pJ on each edge at a slew of 0.1 ns, 2.0 uW at 137.5 MHz, and
its 5.0 fF of input capacitance takes 5.0 fF x (1.2 V)^2 x 137.5 MHz =
0.99 uW from the tree. A cluster therefore costs about 3.0 uW before the
wire and the tree's share of a leaf buffer.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - estimate
     - release 1.3
     - bound (release 1.3 plus 1.5%)
   * - tile
     - 20
     - 0.06 mW
     - 11.58 mW
     - 11.75 mW
   * - block, four tiles and the top
     - 4 x 20 + 29
     - 0.33 mW
     - 53.82 mW
     - 54.62 mW

Build and checks
~~~~~~~~~~~~~~~~

The spare step runs in the detailed placement stage, after scan stitching and
before the clock tree, only where a level's settings define ``spare_grid``
(case Q4). It finds the core, rows and macros by query, places each cluster
as a block of rows centred on its grid point, fails where a block would leave
the rows or meet a macro, ties and connects the cells, and legalizes the
placed logic around the clusters, which stay locked from then on. The spare
logic gates and tie cells are then marked against repair, resizing and
removal. The registers and clock gates are left unmarked, since the tree
builder stops on a marked register, and the spare check shows them unchanged.
The clock tree stage takes the spare clock gates off the clock while the tree
is built and then hangs each on the nearest leaf net of the core clock's tree
with room under the fanout limit of 8. Built with the gates as sinks, the
tile's tree reached out to every grid point, and its clock power rose by
0.34 mW for 0.04 mW of gates, over the bound. The gates' registers never
clock, so the gates' arrival is of no concern. Releases 1.0 to 1.3 define no grid, and their GDS and DEF rebuild
byte for byte (``runs/release-digests.sha256``).

The spare check (``scripts/check_spares.py``) holds a layout to the plan:
every planned spare placed with its cell, each input on a tie net of its own
cluster, no output loaded, no spare in a chain, none resized or removed since
the spare step, each within a square of 50 um centred on its grid point,
every tie net at 8 loads or fewer, and every standard cell within 200 um of a
cluster's centre. It runs in CI on the placed tile and in ``make signoff`` on
both final layouts. The project's checks that count registers or cells list
the spares apart (case Q3).

Release 1.4 has two sign-off configurations, ``txbf_tile-spare`` and
``txbf_top-spare``, each including its level's limits, with ``power_mw``
goals of 11.75 and 54.62 mW and the planted faults of release 1.3 (the top
also the element mask's five). ``make signoff`` builds and signs off releases
1.0 to 1.4, and writes release 1.4's hand-off, with a spare listing of each
level, into ``build/handoff-1.4``.

Overrun flag as a metal-only change (release 1.5)
-------------------------------------------------

Release 1.5 is release 1.4 with one new status bit at the top, ``OVERRUN``
at bit 4 of ``STATUS``, made in metal and vias alone from release 1.4's spare
cells. It is the first change that uses the spares. Every cell of release
1.4's final top, fill cells included, keeps its place, kind and size, and only
the metal and via layers from Metal1 and Via1 up change. The tiles and their
views, the tile outline, the LEF and the pin lists are release 1.4's. The
flag's rules and cycles are given in Interface, section Overrun. Every other
bit at every port is release 1.4's in every cycle, and the latency stays 17
cycles.

Function
~~~~~~~~

``MISSED`` also counts the pulses while the block is disabled or in setup,
which are normal at start-up and after a table swap, so its count alone does
not show an overrun. ``OVERRUN`` is set by a pulse that the sequencer sees in
its FIRING or DRAIN state, whatever ``ENABLE`` is, and cleared by a
``STATUS`` write or a core reset (Design review, case M4). The RTL adds two
registers to the sequencer:

- ``overrun_pulse_q`` loads the edge detect's ``fire_pulse`` while the state
  is FIRING or DRAIN. It stands beside ``missed_pulse_q``, so the flag is set
  at the edge at which ``MISSED`` counts the same pulse.
- ``overrun`` is set by ``overrun_pulse_q`` and cleared by the core reset or
  by ``missed_clear``, the ``STATUS`` write strobe. The clear wins over the
  set, as it does for ``MISSED``.

The flag enters the register block's read multiplexer at bit 4 of
``STATUS``, where register data is chosen, ahead of the access unit's choice
between register and memory data. Template and table reads at ``0x0040`` and
``0x2040``, whose register index is also 16, therefore return their memory
word, and the access unit's response register takes both fields of a
``STATUS`` read in one cycle and holds them (case M2). Both registers take the
control reset through their data input, as the sequencer's other registers
do.

Change stage
~~~~~~~~~~~~

The changes to the RTL, the model, the testbench with its new run, the cases
and the planted faults are one patch, ``eco/overrun.patch``, which make
applies to a copy of release 1.3's patched sources, the RTL of release 1.4.
Release 1.4's sources, settings and scripts stay as they are, so make still
rebuilds its database. Synthesis of the patched RTL with the flow's settings
gives the reference netlist for equivalence and nothing else. The layout is
release 1.4's final routed top, changed by a scripted stage:

1. Read release 1.4's final top and find the nets by the registers and pins
   that drive them: the two ``fire`` input registers, the sequencer's state
   register, the ``STATUS`` write strobe, and bit 4 of the register block's
   read data where register data is chosen.
2. Pick the spares from the nearest cluster that has free cells of every kind
   needed: its two registers, its clock gate, and the logic gates of the two
   next-state functions and of the read-back term. The feeder column's
   clusters lie about 148 um apart.
3. Take each used input off its tie net and connect it. Open the cluster's
   clock gate in metal, and join its test enable to the ``scan_en`` net of the
   design's other clock gates, so that the new registers shift in scan mode.
   The registers' reset inputs stay on the tie-high net, because the reset
   comes through the data input as in the RTL.
4. Stitch the two registers into the nearest core-clock chain by rewiring two
   scan data inputs. The top keeps its six chains.
5. Measure the new registers' clock arrival. The opened gate adds its own
   delay, about 0.2 ns at the slow corner, on a leaf that release 1.4 chose
   for room and not for arrival. If the registers fall outside the core skew
   limit of 0.6 ns or the top's insertion limit, the gate's clock pin moves to
   an earlier leaf net, which is a change in metal (case M3).
6. Meet hold on the new paths, the scan path into the new registers included,
   with spare buffers, inverter pairs or a longer route, since a hold buffer
   would be a new cell. An antenna on a new net is fixed by a change of layer
   in routing, since a diode would be a new cell.
7. Route the touched nets alone. The router moves neighbouring wires and
   clock trunks of any wire type, fixed ones included, so every net that the
   change does not touch is held: a session from the changed DEF makes each
   such net special, with its wires and vias as special wiring, routes the
   touched nets globally and in detail, and gives the held nets back. Only
   the touched nets' wiring is then spliced into the changed DEF, which
   gives the final views, the extraction and the GDS (case M5). The listing
   script compares every net's pins and wiring with release 1.4's and fails
   unless exactly the touched nets differ.
8. Write the change listing: each spare used with its new connections, and
   every net touched.

In the build of release 1.5 the stage (``flow/overrun_nets.py``,
``flow/overrun_connect.tcl``, ``flow/overrun_route.tcl``,
``flow/overrun_splice.py``, ``flow/overrun_final.tcl``) finds each net by
simulating release 1.4's final netlist from its register outputs and inputs
and then proving the candidate on every input pattern of its cone:

.. list-table::
   :header-rows: 1

   * - signal
     - net, driver
   * - state bit 0 and bit 1
     - ``u_sequencer.state_q[0]``, ``u_sequencer.state_q[1]``
   * - state IDLE or SETUP
     - ``_01659_``, ``_05397_``
   * - state FIRING
     - ``_01666_``, ``_05404_``
   * - no fire pulse (``!(fire_q & !fire_previous_q)``)
     - ``_01706_``, ``_05444_``
   * - control reset asserted
     - ``net5664``, ``fanout5666``
   * - control reset released and no ``STATUS`` write
     - ``_02597_``, ``_06337_``
   * - register index 16
     - ``_02105_``, ``_05845_``
   * - register read data bit 4, inverted, where register data is chosen
     - pin A1 of ``_05970_`` (``sg13g2_a21o_1``, qualified on B1)
   * - ``scan_en``, on a net of other clock gates' test enables
     - ``net3038``, ``rebuffer3038``

It takes eleven spares of cluster ``spare_r07_c00`` in the feeder column,
34 um from the centre of those drivers: ``reg_0`` holds ``overrun_pulse_q``
and ``reg_1`` holds ``overrun``, behind the cluster's clock gate, whose enable
moves to the cluster's tie-high net and whose test enable to ``net3038``. The
gate keeps its clock pin on ``clknet_leaf_80_clk``, where release 1.4 hung it.
``nor2_0`` and ``mux2_0`` decode FIRING or DRAIN from the state, ``nor2_1``
and ``and2_0`` give the pulse register's next state, ``o21ai_0`` and ``inv_0``
the flag's, and ``inv_1`` with ``a21oi_0`` puts the flag's term, qualified by
the register index, into input A1 of ``_05970_``. The two registers are
stitched into the chain from ``scan_in[3]`` between
``u_sequencer.event_index[0]`` and ``u_registers.events[1]``, so that chain is
two registers longer. The change touches 27 nets: 10 new ones, the 9 nets of
the table that gain a load, the chain's net and the read point's net, whose
loads move, and the cluster's five tie-low and one tie-high nets. No spare
buffer or inverter pair was needed for hold: the worst new path has +0.168 ns
of hold at the fast corner and +1.026 ns of setup at the slow corner, in the
flow's extraction
(``build/txbf_top_overrun/final/overrun_paths_corners.rpt``).

The project's checks that list the spares apart read the change listing: flat
timing's insertion and skew, the floorplan check's chain count, the hand-off
scan listing and the scan shift simulation. A used spare then counts as a
function register, and every unused spare keeps release 1.4's rule (case M3).
The new registers' arrival and the chain's length are given in run record
018.

The two registers now take every core clock edge behind the opened gate.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
   * - function
     - release 1.4's at every port in every cycle, plus ``OVERRUN``, with a
       latency of 17 cycles
   * - base layers
     - release 1.4's final top, with no cell added, removed, moved or resized
   * - mask layers that change
     - metal and via layers only, from Metal1 and Via1 up, with no change to
       a supply shape
   * - core clock
     - 7.27 ns, with setup slack at least 0 at the slow corner with 220 ps of
       uncertainty and hold slack at least 0 at the fast corner with 50 ps,
       the new paths and the new scan path included
   * - block power, workload
     - at most 54.62 mW
   * - scan
     - the same 6 chains at the top, with the new registers stitched in
   * - clocking at the ports
     - within 0.1 ns of release 1.1's at every corner
   * - footprint
     - the tile of release 1.4, with LEF and pin lists equal to release 1.0's

Verification and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - check
     - covers
     - review cases
   * - bench, new run ``overrun``
     - a pulse in the first and the last cycle of the window and in the first
       cycle after it, a pulse after ``ENABLE`` is cleared during a fire, a
       ``STATUS`` write with a pulse in the same cycle and in the next,
       saturation of ``MISSED``, each reset alone with a read in the first
       cycle after it, a ``STATUS`` read that races a pulse, and template and
       table reads at ``0x0040`` and ``0x2040`` with bit 4 set while the flag
       is set
     - M2, M4
   * - bench, release 1.4's runs
     - every run, ``element_mask`` included, on the changed top, with only
       the expectations of ``STATUS`` bit 4 changed by the patch and no mask
       or check loosened. Sign-off takes twelve runs at most, so one entry
       may name several tests, each after a power-on reset of both domains,
       and the ``overrun`` run follows the ``sequencer`` run in its entry
     - M1
   * - planted faults
     - the element mask's five faults, release 1.3's four feeder faults and
       at least four faults of the new logic (the flag set while armed, the
       clear lost, the flag on another bit, a pulse during the drain not
       counted), each caught by the bench
     -
   * - equivalence
     - the changed top's netlist against the resynthesized patched RTL, in
       sign-off and by the project's own equivalence run
     -
   * - spare check with the change listing
     - the listed spares connected as listed and every other spare as in the
       base, failing on a used spare that the listing omits
     - M3
   * - mask comparison
     - release 1.5's GDS against release 1.4's, layer by layer, giving the
       layers that change for the mask order, failing on a GDS with one cell
       moved
     -
   * - frozen check
     - release 1.4's final top as the base, with its base layers, pins, pin
       order and outline kept, goals of 0 cells added, removed, moved and
       resized, and ``nets_rerouted`` no more than the listing's touched nets
     - M5
   * - port clocking
     - the mean insertion at ``clk`` and the clock to output of the code bus
       and the AHB-Lite outputs, against release 1.1's at every corner
     - M5
   * - project checks
     - scan shift through every chain, the four-state reset simulation on
       the patched RTL and the changed netlist, flat timing with the change
       listing, the floorplan checks, and the pin lists and LEF against
       release 1.0's
     - M3

The changed top has its own sign-off configuration, ``txbf_top-overrun``,
which includes the top's locked limits with release 1.4's tile views, the
bench with the new run, the faults above and a ``power_mw`` goal of at most
54.62 mW. Its ``[frozen]`` table keeps the base layers, pins, pin order and
outline of release 1.4's final top, and holds only TopVia2 and TopMetal2,
which carry supply alone, among the layers, so that the signal metal and via
layers are the ones that may change. The check prints nothing that needs an
``except`` entry. ``make signoff`` builds and signs off
releases 1.0 to 1.5 from one clean checkout, and releases 1.0 to 1.4 still
rebuild their GDS and DEF byte for byte. Release 1.5's hand-off in
``build/handoff-1.5`` adds the change listing, the list of changed mask
layers and the spare listing with the used spares marked. The results stand
in run record 018.

Eight-event tables, the E8 derivative (release 1.6)
---------------------------------------------------

The E8 derivative, ``txbf_top-e8``, is the block with deeper delay and
apodization tables. Each of the two table memories holds eight events in
place of four, so a sector scan with many transmit lines per frame swaps
tables half as often. The swaps, their ``CONTROL`` writes and the setup
restarts that a swap requested while armed causes are halved, while the
table writes stay 64 per event (Design review, case D5). The two table
SRAMs become ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (416.64 x 191.34 um) in
place of ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.64 x 118.78 um). Every
other function is release 1.5's, and the tiles are release 1.4's hardened
tile, used through its views without change.

Function
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.5
     - E8 derivative
   * - table SRAMs
     - 2 x 256x32
     - 2 x 512x32
   * - ``TABLE[t]``
     - ``0x2000 + 0x400 t``, 256 entries
     - ``0x2000 + 0x800 t``, 512 entries
   * - table entry a
     - 64 x event + 4 x element + beam, event 0 to 3
     - 64 x event + 4 x element + beam, event 0 to 7
   * - ``EVENTS`` (``0x3008``)
     - bits 1:0
     - bits 2:0
   * - ``STATUS.EVENT``
     - bits 9:8
     - bits 10:8
   * - ``STATUS.OVERRUN``, ``ELEMENT_MASK``, every other register and port
     - release 1.5's
     - release 1.5's

In the derivative ``0x2400`` to ``0x27FC`` are entries 256 to 511 of table 0,
and table 1 starts at ``0x2800`` and ends at ``0x2FFC``. Every address from
``0x3000`` up decodes as in release 1.5, the ERROR responses included.

A fabric write into the table that is not firing, the swap, the event order
modulo ``EVENTS`` + 1, lowering ``EVENTS`` below the current event, and
setup's read of the event's 64 entries follow release 1.5's rules in the
same cycles. Setup still takes 138 core cycles, under the limit of 200, and
the latency from a fire pulse to the first code stays 17 cycles.

The top has one parameter for the depth, ``EVENTS_PER_TABLE`` (4 or 8). Its
default is the project define ``TXBF_EVENTS_PER_TABLE``, 4 unless the design
description sets it, and the derivative's description sets 8. The register
block, the sequencer, the feeder, the access unit and the AHB-Lite slave's
address decode take it from the top, and the table wrapper is chosen by it:
``txbf_sram_256x32`` at 4 and ``txbf_sram_512x32`` at 8. At 4 the RTL has
release 1.5's registers and logic. The table wrappers sit in the generate
block ``g_tables`` at either depth, so their paths are ``g_tables.u_table0``
and ``g_tables.u_table1`` in place of ``u_table0`` and ``u_table1``. An
equivalence check against release 1.5's RTL, and every script that names the
wrappers by path, must map these two paths.

Table read
~~~~~~~~~~

Every SRAM read already takes two core cycles (see Memory reads). The
512x32 wrapper keeps the 256x32's pipeline with a 9-bit address, capturing
on the second edge after the read edge and asserting the read spacing, and
the constraints' multicycle of two from every SRAM clock pin covers it by
name (Design review, case D4).

The kit's Liberty gives the clock-to-``A_DOUT`` delay below, the rising
output, which is the later one, from the smallest to the largest clock slew
and load of its tables (0.008 to 0.595 ns and 0.8 to 64 fF):

.. list-table::
   :header-rows: 1

   * - corner
     - 256x32
     - 512x32
   * - slow (1.08 V, 125 C)
     - 5.13 to 5.44 ns
     - 6.38 to 6.69 ns
   * - typical (1.20 V, 25 C)
     - 3.05 to 3.25 ns
     - 3.81 to 4.01 ns
   * - fast (1.32 V, -55 C)
     - 1.88 to 2.00 ns
     - 2.34 to 2.46 ns

At the slow corner the two-cycle budget is 2 x 7.27 ns less the 0.22 ns
uncertainty, 14.32 ns. With the constraints' 5% late derate the 512x32's
access is 6.70 ns at the smallest slew and load, which leaves 7.62 ns for
the wire and the capture register's setup. At the largest slew and load it
is 7.02 ns and leaves 7.30 ns. The hold check stays on the read edge, where
the slower memory only adds margin at the fast corner.

Floorplan
~~~~~~~~~

The derivative keeps release 1.0's die (3389.76 x 1353.24 um), tile row,
feeder column and pins. The SRAM column keeps its order from south to north:
beams 0 and 1, beams 2 and 3, then the two tables. The lower macro of each
pair is mirrored, so both rows of pins face the band between them and the
feeder. The column is as tall as the tile row (1239.84 um from y = 71.82 um),
and the three bands share what the macros and the two 40.32 um gaps leave:

.. math::

   b = (1239.84 - 2 \cdot 40.32 - 4 \cdot 118.78 - 2 \cdot 191.34) / 3 = 100.47 \text{ um}

The floorplan script derives this from the macros' sizes and stops when a
band would fall under 60.48 um or the column would end above the tile row.
After each macro is snapped to the 3.78 um rows:

.. list-table::
   :header-rows: 1

   * - pair
     - lower macro (MX), y
     - upper macro (R0), y
     - band
   * - beams 0 and 1
     - 71.82 um
     - 291.06 um
     - 100.46 um
   * - beams 2 and 3
     - 449.82 um
     - 669.06 um
     - 100.46 um
   * - tables
     - 827.82 um
     - 1118.88 um
     - 99.72 um

The upper table ends 1.44 um inside the tile row. The tables are 416.64 um
wide, so the rows east of them, up to the feeder at x = 646.88 um, hold feeder
logic and spare cells as in release 1.4.

The netlist is new, so the fabric bridge's 34 output registers (the drivers of
``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp``) are placed at release
1.4's places and fixed before global placement. Their wires to the pins then
match release 1.4's, and the output window stage only has to add delay
(Design review, case D1). The spare clusters follow release 1.4's rule on the
new column: the strip under the first template SRAM, the three bands, the
rows east of each table, the feeder column and the strip under the tiles, 30
clusters in all (release 1.4: 29, with none east of the shorter upper table).
