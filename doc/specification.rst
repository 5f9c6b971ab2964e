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
in the interface page.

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
  2. For i = 0 to 3, with h_i = L[i] + L[i+1] (15 bits), the compare u_i is
     2v >= h_i if h_i < 0, and 2v > h_i otherwise.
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

Element-beam buffer window
~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer holds ``TEMPLATE_DEPTH`` = 8 samples, two words. Word j goes into
half j mod 2 and replaces word j - 2. Word j - 2 holds s[4j-8] to s[4j-5], and
its last sample is read as s[k+1] by the load of segment 4j - 6, at edge
G + t_s + 32j - 46. Word j is first needed by the load of segment 4j - 1, at
edge G + t_s + 32j - 6. So word j may be written at any edge from
G + t_s + 32j - 46 to G + t_s + 32j - 7, a window of 40 edges. The feeder
serves each element once every 32 cycles, so every delay phase has a round
whose word falls into the window. A depth below 8 shrinks the window below
32 edges and needs another schedule.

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
and the preload items for words 0 and 1. A preload word j is read from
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
item.

Reset and the memories
----------------------

The address, data and mask registers in front of each memory have no reset,
so that a reset near a clock edge cannot move them inside the memory's hold
window. The memory enables, and the sequencer, feeder and core-side access
logic that drive them, take a reset whose assertion and release are both
synchronized to ``clk``. An access therefore either completes or never
starts, whichever reset falls.

Each memory's read data is captured exactly two cycles after its read edge,
which the constraints state as a multicycle path and the testbench checks by
assertion.
