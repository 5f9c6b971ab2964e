Interface
=========

Bracketfungus-TXBF is programmed over an AHB-Lite slave on the fabric clock
``ahb_hclk`` and fired by the ``fire`` input on the core clock ``clk``. It
returns one 3-bit level code for each of its 16 elements every core cycle on
``code``. This page gives what you see at the ports and in the registers. The
arithmetic behind the codes is in the specification, section Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 137.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``fire``
     - in
     - 1
     - ``clk``
     - fire trigger, a pulse starts a fire when the block is armed
   * - ``code``
     - out
     - 48
     - ``clk``
     - level code of element e at bits 3e+2 to 3e, registered
   * - ``ahb_hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - ``ahb_hclk``
     - fabric reset, active low, released synchronously to ``ahb_hclk``
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hmastlock``, ``ahb_hready``, ``ahb_hwdata[31:0]``
     - in
     -
     - ``ahb_hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - ``ahb_hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode (0 in functional operation)
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - 6
     -
     - top-level scan chains (chain 5 is on ``ahb_hclk``)
   * - ``tile_scan_in[15:0]``, ``tile_scan_out[15:0]``
     - in, out
     - 16
     -
     - tile scan chains, chain c of tile k at bit 4k+c

``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are accepted and ignored.
Every beat of a burst is handled as a single transfer.

Address map
-----------

Every transfer is 32 bits wide and word aligned. Byte addresses:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - contents
   * - ``0x0000`` + ``0x0800`` b
     - ``TEMPLATE[b]``
     - template of beam b (b = 0 to 3), 256 words of four samples
   * - ``0x2000``
     - ``TABLE[0]``
     - delay and apodization table 0, 256 entries
   * - ``0x2400``
     - ``TABLE[1]``
     - delay and apodization table 1, 256 entries
   * - ``0x2000`` + ``0x800`` t
     - ``TABLE[t]``, E8 derivative
     - delay and apodization table t (t = 0 or 1), 512 entries, in place of
       the two rows above
   * - ``0x3000`` to ``0x3044``
     - registers
     - see Registers

Any other address gets an ERROR response. This includes the gap from
``0x3034`` to ``0x303C`` and every address from ``0x3048`` up. In the E8
derivative ``0x2400`` to ``0x27FC`` are entries 256 to 511 of table 0, and
``0x2800`` to ``0x2FFC`` are table 1, where release 1.5 gives ERROR. In release 1.0
the register block ends at ``0x3040``, so ``0x3044`` gets ERROR there too.

Templates
~~~~~~~~~

Template word j of beam b holds the samples s[4j] to s[4j+3], each 12 bits in
two's complement. It is reached at ``0x0800 b + 8 j`` (samples 4j and 4j+1)
and ``0x0800 b + 8 j + 4`` (samples 4j+2 and 4j+3):

.. list-table::
   :header-rows: 1

   * - bits
     - write
     - read
   * - 11:0
     - first sample of the pair
     - first sample
   * - 15:12
     - ignored
     - sign of the first sample
   * - 27:16
     - second sample of the pair
     - second sample
   * - 31:28
     - ignored
     - sign of the second sample

A write sets the two samples through the memory's bit mask and leaves the
other two alone.

Delay tables
~~~~~~~~~~~~

Entry a of table t is at ``0x2000 + 0x400 t + 4 a``. A table holds up to four
events of 64 entries each, entry a = 64 x event + 4 x element + beam. In the
E8 derivative entry a is at ``0x2000 + 0x800 t + 4 a``, and a table holds up
to eight events (event 0 to 7) with the same entry order. All 32 bits are
stored and read back. The sequencer uses these fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 13:0
     - ``COARSE``
     - coarse delay C, in units of 8 samples
   * - 18:16
     - ``FINE``
     - fine phase F, in samples
   * - 29:24
     - ``WEIGHT``
     - apodization weight W, unsigned, full scale 16

The element-beam starts t_s = 8 C + F samples after the fire's origin.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x3000``
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``; bit 1 ``SWAP``, write 1 to request a table swap,
       reads 1 until the swap is taken
   * - ``0x3004``
     - ``FIRE_LENGTH``
     - RW
     - 0
     - bits 17:0, fire length in samples minus one
   * - ``0x3008``
     - ``EVENTS``
     - RW
     - 0
     - bits 1:0, events in each table minus one; E8 derivative: bits 2:0
   * - ``0x300C``
     - ``DWELL``
     - RW
     - 0
     - bits 3:0, minimum dwell D in samples
   * - ``0x3010`` + 4 b
     - ``BEAM[b]``
     - RW
     - 0
     - bits 7:0 ``BASE``, first template word; bits 24:16 ``LENGTH``, template
       length in words (0 to 511)
   * - ``0x3020`` + 4 i
     - ``LEVEL[i]``
     - RW
     - 0
     - bits 13:0, pulser level L[i] in two's complement (i = 0 to 4)
   * - ``0x3040``
     - ``STATUS``
     - R, write clears ``MISSED`` and ``OVERRUN``
     - 0
     - bit 0 ``ARMED``; bit 1 ``FIRING``; bit 2 ``BUSY`` (setup or drain);
       bit 3 ``TABLE``, the active table; bit 4 ``OVERRUN``, a pulse came
       during a fire or its drain (see Overrun), present from release 1.5 on;
       bits 9:8 ``EVENT``, the event that setup prepares, that is armed, or
       that the fire in progress and its drain play (E8 derivative: bits
       10:8). While the block is idle it holds its value, and a core reset or
       a drain that ends with ``ENABLE`` clear sets it to 0; bits 31:16
       ``MISSED``, fire pulses ignored, saturating at 65535
   * - ``0x3044``
     - ``ELEMENT_MASK``
     - RW
     - 0
     - bits 15:0, bit e masks element e (``code[3e+2:3e]``); bits 31:16 read
       0. Present from release 1.1 on.

Unused register bits read as 0 and are ignored on writes. ``LEVEL`` reads
back its 14 bits without sign extension. Template word addresses wrap: word j
of a beam is read at ``BASE + j`` modulo 256, so a ``LENGTH`` above 256 plays
stored words again. Writing 0 to ``SWAP`` leaves a pending request in place.

Operation
---------

Firing
~~~~~~

After you set ``ENABLE``, the sequencer runs setup for the first event and
then sets ``ARMED``. Setup takes less than 200 core cycles. A ``fire`` pulse
while ``ARMED`` is set starts a fire. A pulse is a core cycle in which
``fire`` is high after a cycle in which it was low. The ``fire`` input register
resets high, so a trigger held high through a reset is not a pulse. A pulse while the block is
not armed, including while it is disabled, in setup or firing, is ignored and
counted in ``MISSED``. A pulse during a fire or its drain also sets
``OVERRUN`` (see Overrun).

If a pulse is in core cycle c, the code of sample t of the fire is on
``code`` in cycle c + 17 + t, for every element. The fire plays
``FIRE_LENGTH`` + 1 samples. From then on each element asks for code 2 under
the dwell rule, and reaches it at most 15 samples later. Between fires every
element shows code 2. After the fire the sequencer waits a drain gap of at
least 27 cycles, advances the event (modulo ``EVENTS`` + 1), runs setup again
and arms.

Setup takes a copy of ``BASE``, ``LENGTH``, ``FIRE_LENGTH``, ``LEVEL`` and
``DWELL`` and of the event's 64 table entries. The fire uses these copies, so
a register write during a fire changes only later fires.

Clearing ``ENABLE`` while armed or in setup disarms at once. Clearing it during
a fire lets the fire and its drain finish, and the block then stays idle.
Setting it again (from 0 to 1) starts at event 0, also during a fire or its
drain. Writing 1 while it is already set restarts setup for the same event.
When ``EVENTS`` is lowered below the current event, the current event is still
played once and the sequencer then returns to event 0.

Overrun
~~~~~~~

``MISSED`` counts every ignored pulse, including those that come while the
block is disabled or in setup, which are normal at start-up and after a table
swap. ``OVERRUN`` lets you tell an overrun, a trigger period shorter than the
fire, from these, because only a pulse during a fire or its drain sets it. It
is present from release 1.5 on, and bit 4 of ``STATUS`` reads 0 in earlier
releases.

The sequencer sees a pulse one cycle late, through the ``fire`` input
register. A pulse that it sees in its firing or drain state sets
``OVERRUN``, whatever ``ENABLE`` is, since a fire and its drain run to the end
after ``ENABLE`` is cleared. With the fire's own pulse in core cycle c, and n
the value of ``FIRE_LENGTH`` that setup copied for that fire (the fire plays
n + 1 samples):

.. list-table::
   :header-rows: 1

   * - next pulse in cycle
     - sequencer state that sees it
     - ``MISSED``
     - ``OVERRUN``
   * - c + 1 to c + n + 2
     - firing
     - counted
     - set
   * - c + n + 3 to c + n + 23
     - drain
     - counted
     - set
   * - c + n + 24 until the block is armed again
     - setup, or idle if ``ENABLE`` is clear
     - counted
     - unchanged

The window is therefore c + 1 to c + n + 23. Because ``fire`` must be low for
a cycle between two pulses, the earliest pulse in it is in cycle c + 2. Note
that the drain gap (see Firing) ends in setup, so a pulse in its last cycles
does not set ``OVERRUN``. Neither does a pulse while the block is idle, in
setup or armed.

A pulse in cycle p that sets ``OVERRUN`` is counted in ``MISSED`` at the same
clock edge, and both fields show it from core cycle p + 3 on. A pulse in the
window still sets ``OVERRUN`` when ``MISSED`` has saturated at 65535. The flag
then holds until a write to ``STATUS`` or a core reset.

You clear ``OVERRUN`` together with ``MISSED`` by writing ``STATUS``, with any
data. The write does not restart setup. Like every register write, it takes
effect at the end of one core cycle w. A pulse in cycle w - 2 or earlier is
cleared from both fields. A pulse in cycle w - 1 or later is counted after the
clear and, if it is in a window, sets ``OVERRUN`` again. The two fields
therefore never disagree about a pulse.

A read of ``STATUS`` takes all its fields from one core cycle and holds that
word while the response crosses to ``ahb_hclk``. A read that shows
``OVERRUN`` set therefore also counts in ``MISSED`` the pulse that set it,
even when a pulse arrives while the read is in flight.

Only a read of ``STATUS`` returns ``OVERRUN``. Template and table words at
addresses with the same low bits (``0x0040``, ``0x2040``) read back with
their own bit 4, whatever the flag is.

Writes while armed or in setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While setup runs or the block is armed, a write to ``CONTROL``,
``FIRE_LENGTH``, ``EVENTS``, ``DWELL``, ``BEAM``, ``LEVEL``, ``ELEMENT_MASK``,
a template or the active table clears ``ARMED`` and restarts setup once the
write is done. The next fire therefore always uses one consistent set of
templates, tables and registers. A fire pulse during the restarted setup is
counted in ``MISSED``. Register writes take effect at once. A template or
active-table write that arrives during setup waits until setup is done and
then restarts it. A fire pulse in the cycle in which a write completes while
armed, or in the cycle after, still fires with the copies taken before the
write, and the setup of the next event follows that fire as usual. Writes to
the idle table and to ``STATUS``, reads, and transfers that get an ERROR
response do not restart setup.

Table swap
~~~~~~~~~~

Writing 1 to ``SWAP`` requests a swap. The next setup takes the other table as
the active one in its first cycle, starts at event 0 and clears ``SWAP``.
Clearing ``ENABLE`` later in that setup leaves the swap taken. Because a write
to ``CONTROL`` while armed restarts setup, a swap requested while armed takes
effect before the next fire. A swap requested during a fire takes effect at
the setup after it. You can write the idle table at any time.

Element mask
~~~~~~~~~~~~

``ELEMENT_MASK`` holds an element at the idle code without changing its
tables, levels or templates, for example an element that is shorted or open,
or one outside a reduced aperture. While bit e is set in the copy that setup
took for a fire, element e shows code 2 in every cycle of the fire, its drain
and its dwell tail. The other elements' codes are those of release 1.0, bit
for bit and in the same cycles. Between fires every element shows code 2 as
before. The mask adds no latency: the code of sample t is still on ``code`` in
cycle c + 17 + t, with every element aligned.

Setup copies ``ELEMENT_MASK`` late, in the cycle in which it sends the
configuration item (see the specification, section Setup), by which time the
previous fire's dwell tail has left the code register. A fire and its tail
therefore use one mask. A write during a fire or its drain changes only later
fires, and never the codes of the fire in progress or of its tail. A write
while armed or in setup restarts setup (see Writes while armed or in setup),
and a fire pulse in the cycle in which that write completes, or in the cycle
after, fires with the earlier copy.

Weights of 0 are no substitute for the mask. They take a write to every event
of both tables, and with levels that are not symmetric about zero the error
feedback can quantize a zero sum away from code 2.

Templates during a fire
~~~~~~~~~~~~~~~~~~~~~~~

During a fire (``FIRING`` set) the feeder reads every template memory in every
other cycle. A template write is done in one of the free cycles, and a word of
the running template that the feeder has not read yet is played with its new
samples. To change a template without affecting a fire, write it to words
that the firing beams do not use and then change ``BASE``. A template read
during a fire gets an ERROR response and leaves the fire unchanged. A
template or table read during setup waits until setup is done. Table reads
during a fire are served at once.

AHB-Lite responses
------------------

Each transfer crosses to the core domain, one at a time, so ``ahb_hreadyout``
stays low for several cycles of both clocks on every transfer. Transfers
complete in the order they were issued. An ERROR response takes two cycles,
as AHB-Lite requires.

.. list-table::
   :header-rows: 1

   * - case
     - response
   * - ``ahb_hsize`` not 2 (32 bits), or ``ahb_haddr[1:0]`` not 0
     - ERROR, nothing is written
   * - address outside the address map
     - ERROR, nothing is written
   * - template read while ``FIRING`` is set
     - ERROR
   * - transfer while the core domain is in reset
     - ERROR, nothing is written
   * - core reset asserted while a transfer waits for the core domain
     - ERROR, or OKAY if the core domain had already answered (see Resets);
       the write may or may not have been done, and is never done twice
   * - anything else
     - OKAY

IDLE and BUSY transfers get a zero-wait OKAY response.

Resets
------

The two resets are independent. Neither clears the template or table
memories.

A core reset (``rst_n`` low) clears every register to its reset value, stops a
fire, and sets every element's code to 2. It also clears the setup's copy of
``ELEMENT_MASK``, so no element is masked after it, and clears ``OVERRUN``
with ``MISSED``. The slave sees the core reset through a two-flop
synchronizer. A transfer that waits for the core domain when ``rst_n`` falls
ends with ERROR within five fabric cycles, or with OKAY and its data if the
core domain's answer reaches the slave first. Every transfer while the core
domain is in reset gets ERROR. Once ``rst_n`` has been high for four fabric
cycles, transfers are served again. The core control logic is released through
two synchronizer stages of two edges each.
A ``fire`` pulse is first seen when it is sampled at the sixth ``clk`` edge
after ``rst_n`` rises, and is then counted in ``MISSED`` because the block is
not armed. Such a pulse finds the block idle, so it leaves ``OVERRUN`` clear.
A pulse sampled at an earlier edge is ignored and not counted. A core reset
during a memory write either completes the write or never starts it. It never
writes another word.

A fabric reset (``ahb_hresetn`` low) resets the AHB-Lite slave and ends the
transfer in progress. A transfer that the core domain had already taken is
completed there once but never acknowledged, and the next transfer waits until
it is done. The core domain keeps its registers, ``ELEMENT_MASK`` and its copy
included, and keeps firing. ``MISSED`` and ``OVERRUN`` keep their values, and
pulses go on counting and setting them as usual. The first transfer after
``ahb_hresetn`` rises, in the very first cycle, is served.

Scan
----

With ``test_mode`` high the reset synchronizers are bypassed, so ``rst_n`` and
``ahb_hresetn`` reset every flip-flop directly. With ``scan_en`` high every
chain shifts one bit per clock from ``scan_in`` to ``scan_out``. Chains 0 to 4
of the top and all tile chains are on ``clk``, chain 5 of the top on
``ahb_hclk``. In functional operation hold ``scan_en`` and ``test_mode`` low.
