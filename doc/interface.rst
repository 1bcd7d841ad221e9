Interface
=========

This page specifies what you see at the ports and registers of Delphinus-MOD
(``delphinus_mod``) and of its filter lane (``filter_lane``). It is complete
enough to verify the block from. The algorithms behind the registers are in the
specification, under Symbol path and Filter lane.

Top-level ports
---------------

Every port is on the core clock ``clk`` unless the table names ``reg_clk``.
Input and output budgets are given against the clock's mean arrival at the
registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     -
     - core clock, at most 133.3 MHz (7.5 ns) in operation and MBIST
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     -
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     -
     - register port clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     -
     - register port reset, active low
   * - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - 46
     - ``reg_clk``
     - south
     - 18 ns in
     - register request
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - 33
     - ``reg_clk``
     - south
     - 18 ns out
     - register acknowledge and read data
   * - ``trig_in``
     - in
     - 1
     - ``clk``
     - south
     - 2.7 ns in
     - trigger
   * - ``thru_in_data[127:0]``, ``thru_in_valid``
     - in
     - 129
     - ``clk``
     - west
     - 4.1 ns in
     - through bus from the neighbouring channel
   * - ``thru_out_data[127:0]``, ``thru_out_valid``
     - out
     - 129
     - ``clk``
     - east
     - 3.0 ns out
     - through bus, two cycles after ``thru_in_``
   * - ``dac_data[95:0]``, ``dac_valid``
     - out
     - 97
     - ``clk``
     - east
     - 3.4 ns out
     - four samples a cycle
   * - ``scan_en``, ``test_mode``
     - in
     - 2
     - static
     - south
     -
     - scan shift enable, test mode
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - in, out
     - 42
     - ``clk`` or ``reg_clk``
     - south
     -
     - scan chains
   * - ``mbist_mode``
     - in
     - 1
     - async
     - south
     -
     - memory test mode
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 2
     - ``clk``
     - south
     -
     - memory test result

Samples
~~~~~~~

``dac_data`` carries one sample of each lane per cycle. Lane *k* (``u_lane0``
to ``u_lane3``) drives I on ``dac_data[24k+11:24k]`` and Q on
``dac_data[24k+23:24k+12]``, both 12-bit two's complement. Lane 0 holds the
earliest sample of the cycle and lane 3 the latest, so the sample stream in
time order is lane 0, 1, 2, 3 of one cycle, then lane 0 of the next.
``dac_valid`` is high while the samples are playback output. While it is low,
``dac_data`` is zero.

Through bus
~~~~~~~~~~~

``thru_out_data`` and ``thru_out_valid`` repeat ``thru_in_data`` and
``thru_in_valid`` exactly two ``clk`` cycles later, whatever the state of
Delphinus-MOD. The two stages have no reset, so neither ``rst_n`` nor
``reg_rst_n`` interrupts the other channel's stream. After power-up the bus
output is undefined for two cycles.

Trigger
~~~~~~~

``trig_in`` is sampled on every rising edge of ``clk``. A trigger event is a
cycle in which the sampled value is 1 and the value sampled one edge earlier
was 0. A core reset clears both samples. Trigger events act only while
``CTRL.TRIG_EN`` is 1. See Playback control for what an event does.

Register port
-------------

Protocol
~~~~~~~~

The register port is a four-phase request and acknowledge on ``reg_clk``:

1. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable.
2. The block raises ``reg_ack`` when the access is done. For a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high.
3. You lower ``reg_req``. You must keep the request inputs stable until you see
   ``reg_ack`` high.
4. The block lowers ``reg_ack`` on the first ``reg_clk`` edge that samples
   ``reg_req`` low. You can raise ``reg_req`` again once ``reg_ack`` is low.

The block takes a request on the first ``reg_clk`` edge that samples
``reg_req`` high while ``reg_ack`` is low and no request is pending.
``reg_rdata`` is zero whenever ``reg_ack`` is low, and after a write. Addresses
are word addresses.

The length of an access is not fixed, because the request and the acknowledge
each cross a two-stage synchronizer. The core answers on the fifth ``clk`` edge
after the ``reg_clk`` edge that takes the request, and ``reg_ack`` rises on the
third ``reg_clk`` edge after that answer. At 25 MHz and 133.3 MHz, where five
``clk`` periods fit in one ``reg_clk`` period, ``reg_ack`` therefore rises on
the third ``reg_clk`` edge after the edge that takes the request, and falls on
the next edge if you lower ``reg_req`` at once. From raising ``reg_req`` to
seeing ``reg_ack`` low, the accesses of run ``test=registers`` of the top's
bench took at most 27 ``clk`` cycles with ``reg_clk`` at 40 ns.

Register timing
~~~~~~~~~~~~~~~

The core carries out each access in one ``clk`` cycle. In this guide, the
cycle in which an access lands is the next one: a written register holds its
new value from that cycle on, a read returns the values that the registers
hold in that cycle, and the playback control acts on a command written to
``CTRL``, ``RATE`` or ``SLIP`` in that cycle. So a read always sees every write
that was acknowledged before it.

An access lands in the cycle that starts at the fourth ``clk`` edge after the
``reg_clk`` edge that takes it. Whether a write is taken, refused or ignored
depends on the state of the cycle that carries it out.

Resets of the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request and acknowledge handshake has one end in each clock domain. Either
reset clears both ends at once, since each end is reset by ``rst_n`` and
``reg_rst_n`` together, asserted asynchronously and released through its own
domain's synchronizer. So:

- While ``rst_n`` is low, and until the core domain has left reset,
  ``reg_ack`` stays low and no request is taken. A write that the core had
  carried out before ``rst_n`` fell is undone by the reset, except a write to
  ``COEF`` or ``PATTERN``, which stays in the SRAM. Such a write reaches the
  SRAMs on the second ``clk`` edge after the edge that starts its landing
  cycle, also while ``rst_n`` is low, and no other word of any SRAM changes.
- While ``reg_rst_n`` is low, ``reg_ack`` and ``reg_rdata`` are low and the
  core registers keep their values. A request that was pending when
  ``reg_rst_n`` fell is dropped if the core had not yet carried it out, and
  stays done without an acknowledge if it had. A write that the core carries
  out in the cycle in which ``reg_rst_n`` falls is done whole. One whose
  carrying out would start at the edge at which the reset arrives is done
  whole or not at all.
- The handshake keeps nothing across a reset. After either reset, a
  ``reg_req`` that is still high when the ``reg_clk`` end leaves reset is taken
  as a new request, carried out once and acknowledged, whether or not the same
  request was carried out or acknowledged before the reset. So a request that
  you hold through a reset is done after it, and a request whose acknowledge
  you saw before the reset is done again unless you lower ``reg_req`` before
  the ``reg_clk`` end leaves reset.
- A reset pulse of any length that reaches the flip-flops clears both ends,
  because the clear is asynchronous in both domains.

Register map
~~~~~~~~~~~~

Unlisted addresses read as zero. A write to a read-only or unlisted address
is ignored and sets no status bit. Bits that the register map does not name
read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - R
     - 0x444D0601
     - bits 31:16 0x444D, bits 15:8 the filter span ``SPAN``, bits 7:0 version 1
   * - 0x001
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``PLAY``, bit 1 ``TRIG_EN``
   * - 0x002
     - ``FORMAT``
     - RW, stopped
     - 0x002
     - bits 3:0 ``BITS`` (1 to 8), bit 4 ``TABLE``, bit 5 ``OFFSET``
   * - 0x003
     - ``RATE``
     - RW
     - 0
     - symbols per sample, unsigned 0.32, at most 0x80000000
   * - 0x004
     - ``SLIP``
     - RW
     - 0
     - write bit 0 for a +1 slip or bit 1 for a -1 slip; reads the pending slip
   * - 0x005
     - ``PATLEN``
     - RW, stopped
     - 0xFFFF
     - bits 15:0 pattern length in bits minus 1, at least 23
   * - 0x006
     - ``STATUS``
     - R, W1C
     - 0
     - see below
   * - 0x007
     - ``MBIST``
     - RW
     - 0
     - write bit 0 to start; reads bit 0 busy, bit 1 done, bit 2 fail
   * - 0x008
     - ``MBIST_FAIL``
     - R
     - 0
     - one fail flag for each SRAM, bits 19:0
   * - 0x009
     - ``FIFO_LEVEL``
     - R
     - 0
     - bits 4:0 symbols in the elastic FIFO: 16 once ready, and at ``RATE``
       0x80000000 falling by 2 a cycle from the start to 4 in the seventh
       running cycle, then holding 4
   * - 0x020 to 0x03F
     - ``CONST[n]``
     - RW, stopped
     - 0
     - constellation entry *n*: bits 7:0 I, bits 15:8 Q
   * - 0x400 to 0x7FF
     - ``COEF``
     - W, stopped
     -
     - coefficient table, see below; reads as zero
   * - 0x800 to 0xFFF
     - ``PATTERN``
     - W, stopped
     -
     - pattern memory, see below; reads as zero

"Stopped" means that a write is taken only while ``CTRL.PLAY`` is 0 and MBIST
is not running. Any other write to such a register is refused, is still
acknowledged, and sets ``STATUS.WRITE_REJECTED``. Reads are served in every
state.

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``RUNNING``
     - the symbol timing is running and ``dac_valid`` will follow
   * - 1
     - ``READY``
     - armed with the FIFO filled to its reserve of 16 symbols
   * - 2
     - ``UNDERFLOW``
     - sticky: the timing popped more symbols than the FIFO held
   * - 3
     - ``WRITE_REJECTED``
     - sticky: a write was refused
   * - 4
     - ``TRIG_EARLY``
     - sticky: a trigger event came while armed and not yet ready. Its event
       is the cycle after the trigger event.
   * - 5
     - ``SLIP_DROPPED``
     - sticky: a slip was dropped, as Requests that meet states, or written
       while not running
   * - 6
     - ``RATE_PENDING``
     - a rate written with ``TRIG_EN`` set while running waits for a trigger
       event
   * - 7
     - ``SLIP_PENDING``
     - a slip waits for a trigger event or for its fetch
   * - 8
     - ``MBIST_REFUSED``
     - sticky: MBIST was started while ``CTRL.PLAY`` was 1 or playback was
       armed or running, and did not run

Write 1 to a sticky bit to clear it. If the bit's event comes in the cycle in
which the core carries out the clear, the bit stays set. Bits 0, 1, 6 and 7
ignore writes.

Field rules:

- ``FORMAT.BITS`` written as 0 is stored as 1, and a value above 8 as 8.
- ``RATE`` written above 0x80000000 is stored as 0x80000000 (0.5 symbols per
  sample). Reads return the stored value.
- ``PATLEN`` written below 23 is stored as 23, so a pattern has at least 24
  bits.
- ``SLIP`` with both bits or neither bit set is ignored.

Coefficient table
~~~~~~~~~~~~~~~~~

Address 0x400 + 512 *b* + 2 *p* + *h* writes half *h* of word *p* (phase 0 to
255) of bank *b*. Bank 0 holds taps 0 to 3, and bank 1 holds taps 4 and 5 in
its two lower fields. Half 0 is bits 31:0 of the 64-bit word and half 1 bits
63:32. A write goes to every lane and to both the I and the Q copy of the bank
(``I0`` and ``Q0`` for bank 0, ``I1`` and ``Q1`` for bank 1), so all lanes hold
one table.

Pattern memory
~~~~~~~~~~~~~~

Address 0x800 + 2 *w* + *h* writes half *h* of pattern word *w* (0 to 1023).
Bit *i* of the pattern is bit *i* mod 64 of word *i* div 64.

Playback control
----------------

Playback has three states: stopped, armed and running.

.. list-table::
   :header-rows: 1

   * - Event
     - Stopped
     - Armed
     - Running
   * - ``CTRL.PLAY`` written 1
     - arm: reader at bit 0, FIFO and window cleared, phase 0
     - no effect
     - no effect
   * - ``CTRL.PLAY`` written 0
     - no effect
     - stop
     - stop: ``dac_valid`` falls, the FIFO and the pending rate and slip are
       cleared
   * - FIFO holds 16 symbols and ``TRIG_EN`` is 0
     -
     - run
     -
   * - trigger event with ``TRIG_EN`` 1
     - ignored
     - run if ready, else ``TRIG_EARLY``
     - apply the pending rate and slip
   * - ``RATE`` written, ``TRIG_EN`` 0
     - stored
     - stored
     - used from the cycle in which the write lands, with the phase kept
   * - ``RATE`` written, ``TRIG_EN`` 1
     - stored
     - stored
     - stored and pending until the next trigger event; a later write replaces
       the pending rate
   * - ``SLIP`` written
     - ``SLIP_DROPPED``
     - ``SLIP_DROPPED``
     - pending, then applied as the specification states
   * - MBIST start
     - run MBIST, or ignored while MBIST runs
     - refused, ``MBIST_REFUSED``
     - refused, ``MBIST_REFUSED``

``CTRL.PLAY`` written 1 while MBIST runs, or while the synchronized
``mbist_mode`` is 1, is refused and sets ``WRITE_REJECTED``. The ``TRIG_EN``
bit of that write is still taken. ``CTRL.PLAY`` written 1 while it is 1 has no
effect and sets no status bit. When the timing starts to run, it takes
``RATE`` as its rate, and any pending rate is cleared. If ``TRIG_EN`` is
cleared while a rate or a slip waits for a trigger event, the written
``RATE`` is used from the cycle in which that write lands, and the slip
applies to the first fetch after that cycle.

With ``TRIG_EN`` set, a rate or slip written while it is set takes effect at a
trigger event, so the output is a fixed function of the trigger cycles while
no slip is dropped. A slip that is already pending when ``TRIG_EN`` is set
still applies to the next fetch. The first valid sample appears on
``dac_data`` 12 rising edges of ``clk`` after the edge that samples
``trig_in`` high for the starting event. Without ``TRIG_EN``, it
appears 12 edges after the first edge at which ``STATUS.READY`` is 1. After a
stop, ``dac_valid`` falls on the 12th rising edge after the edge at which
``CTRL.PLAY`` becomes 0, and the last valid sample is that of the timing's
state in the cycle in which the stop lands.

Requests that meet
~~~~~~~~~~~~~~~~~~

Cycles below are those in which a write lands, as Register timing defines
them.

- A rate change and a slip on one trigger event both take effect. The rate is
  used from the next cycle and the slip applies to the next fetch, as for each
  alone.
- A ``RATE`` or ``SLIP`` write that lands in cycle *a* is seen by trigger
  events from cycle *a* + 1 on. An event in cycle *a* or earlier acts on what
  was pending before, with one exception: if a rate was already pending, an
  event in cycle *a* takes the ``RATE`` just written, and ``RATE_PENDING``
  then stays set until the next event, which changes nothing. A write of
  ``TRIG_EN`` acts on an event in the cycle in which it lands.
- A slip that lands while another waits or is pending, or in the cycle after
  the fetch that applied the one before, is dropped and sets
  ``SLIP_DROPPED``. ``SLIP`` then reads the direction of the one before, or 0.
- A stop (``CTRL.PLAY`` written 0) that lands in cycle *a* and the starting
  event in cycle *m*, or the start without ``TRIG_EN`` in cycle *m*: if
  *m* >= *a*, the stop wins and playback ends stopped without starting. If
  *m* < *a*, playback runs for *a* - *m* cycles, so ``dac_valid`` is high for
  *a* - *m* cycles from the 12th edge after the event's edge.
- Writes to ``FORMAT``, ``PATLEN``, ``CONST``, ``COEF`` and ``PATTERN`` never
  meet the lanes', the mapper's or the reader's reads, because they are taken
  only while ``CTRL.PLAY`` is 0. The lanes make their last read two cycles
  after a stop lands, and the reader its last one in the cycle in which it
  lands, while the next access lands at least five cycles later at any clock
  ratio. A ``COEF`` write reaches every lane in the same cycle.
- MBIST and playback never meet, because each refuses to start while the other
  is active. A write of 1 to ``CTRL.PLAY`` that lands in the first cycle in
  which the synchronized ``mbist_mode`` is 1 is taken, and MBIST is refused.
  One that lands later is refused, and MBIST runs.
- While MBIST runs, the register port serves reads, refuses writes that need
  playback stopped and ``CTRL.PLAY`` written 1 (``WRITE_REJECTED``), drops a
  slip (``SLIP_DROPPED``), takes ``TRIG_EN``, ``RATE`` and ``STATUS`` writes,
  and ignores a second start. Lowering ``mbist_mode`` does not stop a run.
- A register write that lands while a reset of the core domain is asserted is
  not taken. It is carried out after the reset, as described under Resets of
  the register port.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it leaves
   * - ``rst_n``
     - every core register and the lanes at once: playback stops, ``dac_valid``
       and ``dac_data`` go to zero before the next edge, MBIST stops with
       ``mbist_done`` and ``mbist_fail`` low, ``CONST`` and ``STATUS`` clear;
       both ends of the register handshake
     - the through bus, the SRAM contents, and a ``COEF`` or ``PATTERN``
       write that the core carried out before ``rst_n`` fell, which still
       reaches the SRAMs
   * - ``reg_rst_n``
     - both ends of the register handshake, ``reg_ack`` and ``reg_rdata``
     - every core register, playback, MBIST, the through bus

Each reset is asserted asynchronously. ``rst_n`` is released through a
two-stage synchronizer and then through a register beside each group of core
registers: the register bank with the MBIST engine, the symbol path, each lane
and the sample registers. Every group leaves reset on the third rising edge of
``clk`` after ``rst_n`` rises, so the fourth edge is the first at which a core
register can change. The register handshake has a synchronizer of its own at
each end, which takes ``rst_n`` and ``reg_rst_n`` together. Its core end
leaves reset on the second rising edge of ``clk``, and its ``reg_clk`` end on
the second rising edge of ``reg_clk``, after the later of the two resets
rises. A request that the core end takes reaches the register bank no earlier
than the bank leaves reset. ``test_mode`` bypasses every synchronizer and
register of both resets, so each group then follows its reset input directly
and the core leaves reset three ``clk`` edges earlier.

Memory test
-----------

MBIST runs March C- on all 20 SRAMs in parallel, at speed on ``clk``:
ascending write 0; ascending read 0 and write 1; ascending read 1 and write 0;
descending read 0 and write 1; descending read 1 and write 0; descending read
0. It starts on a write of 1 to ``MBIST`` bit 0, or when ``mbist_mode`` rises.
``mbist_mode`` is synchronized to ``clk`` through two stages. The synchronized
``mbist_mode`` is 1 from the cycle after the edge that first samples the pin
high. Its rise starts MBIST as a start written to ``MBIST`` that lands in the
next cycle. A start is refused while ``CTRL.PLAY`` is 1 or playback is armed
or running, which includes the cycle in which a stop lands, and sets
``STATUS.MBIST_REFUSED``. A start while MBIST runs is ignored, and lowering
``mbist_mode`` does not stop a run. Only ``rst_n`` ends a run early.

A run takes 2,560 operation cycles, eight cycles before them and six after.
``mbist_done`` is high in exactly the cycles in which ``MBIST`` reads done. It
rises when the test ends and stays high until the next start or a core reset.
A refused or ignored start leaves ``mbist_done`` and the result as they were.
``mbist_done`` rises on the 2,576th rising edge of ``clk`` after the edge
that first samples ``mbist_mode`` high, and ``MBIST`` reads done from the
2,574th cycle after the cycle in which a start written to ``MBIST`` lands. Run
``test=resets`` of the top's bench measures 2,580 edges from the release of
``rst_n`` to ``mbist_done`` with ``mbist_mode`` held high, which are these
2,576 edges and the four of the reset's release.

``mbist_fail`` is high while ``mbist_done`` is high and any SRAM failed.
``MBIST_FAIL`` holds a flag for each SRAM: bits 3:0 for pattern SRAMs 0 to 3,
and bit 4 + 4 *k* + *b* for lane *k*, with *b* = 0 for ``I0``, 1 for ``I1``, 2
for ``Q0`` and 3 for ``Q1``. Both ports of every SRAM are idle for at least
one cycle on each side of a change of ``A_BIST_EN``.

Scan
----

``scan_in[n]`` and ``scan_out[n]`` form chain *n*. Chains 0 to 3 hold the top's
``clk`` registers, chain 4 its ``reg_clk`` registers, and chain 5 + 4 *k* + *c*
is chain *c* of lane *k*. Every chain holds at most 800 flip-flops of one clock
domain. Shift with ``scan_en`` and ``test_mode`` at 1, at up to 25 MHz on both
clocks.

Filter lane ports
-----------------

All lane ports are on the lane's south edge, on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, and reset from the top's registered copy for this lane
   * - ``win_sym``
     - in
     - 16 (``SPAN`` + 3)
     - window of symbols; symbol *i* at bits 16 *i* + 15 to 16 *i*, I in the low
       byte and Q in the high byte; symbol 0 is the oldest
   * - ``win_offset``
     - in
     - 2
     - lane offset into the window, 0 to 2
   * - ``win_frac``
     - in
     - 16
     - lane fraction
   * - ``win_valid``
     - in
     - 1
     - the inputs are playback data
   * - ``win_mode``
     - in
     - 1
     - offset mode: Q lags I by half a symbol
   * - ``tbl_we``, ``tbl_bank[3:0]``, ``tbl_addr[7:0]``, ``tbl_wdata[31:0]``, ``tbl_half``
     - in
     - 46
     - table write; ``tbl_bank`` enables ``I0``, ``I1``, ``Q0``, ``Q1`` (bits 0
       to 3), ``tbl_half`` picks bits 63:32 of the word
   * - ``bist_en``, ``bist_men``, ``bist_we``, ``bist_addr[7:0]``, ``bist_data``, ``bist_cmp``, ``bist_clear``
     - in
     - 14
     - MBIST command
   * - ``bist_fail[3:0]``
     - out
     - 4
     - sticky fail flags of ``I0``, ``I1``, ``Q0``, ``Q1``
   * - ``smp_i[11:0]``, ``smp_q[11:0]``, ``smp_valid``
     - out
     - 25
     - output sample, zero while ``smp_valid`` is low
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 10
     - scan

Every input is registered at the lane's ports and every output comes from a
register. A sample leaves ``smp_i`` and ``smp_q`` 9 cycles after its inputs
were at the lane's ports: inputs present in cycle *c* give the output in cycle
*c* + 9.

``rst_n`` is asserted asynchronously and must be released synchronously to
``clk``. It clears ``smp_i``, ``smp_q``, ``smp_valid`` and ``bist_fail`` before
the next edge, drops every sample and MBIST compare in flight, and keeps the
SRAM contents. The first inputs taken after the reset are those present at
the first edge after its release: a valid input or an MBIST compare present at
an edge while ``rst_n`` is low gives no sample and no flag. The registers that
drive the SRAM pins have no reset and are outside ``rst_n``, so the pins
change only on ``clk`` edges, and a table write or an MBIST read or write
present at any edge, before or during the reset, reaches the SRAMs at the next
edge. The top presents a table write during its core reset only where it took
the write before the reset.

The table write port writes ``tbl_wdata`` into half ``tbl_half`` of word
``tbl_addr`` of every bank whose ``tbl_bank`` bit is set. A write present at
the ports in cycle *c* is written into the SRAMs at the end of cycle *c* + 1,
so inputs present in cycle *c* + 1 or later read the new word. The top issues
table writes only while playback is stopped. If a table write and a valid
input are present in one cycle, the write is done and the sample computed
from that cycle is undefined.

A lane MBIST command present at the ports in cycle *c* reaches the SRAMs' BIST
ports in cycle *c* + 1. ``bist_en`` drives ``A_BIST_EN`` of all four SRAMs.
``bist_men`` and ``bist_we`` select a read (``bist_we`` 0) or a write at
``bist_addr``, with every data bit equal to ``bist_data``. With ``bist_cmp``
set, the data read by that command is compared with ``bist_data`` in every bit,
and a mismatch sets the SRAM's flag in ``bist_fail`` from cycle *c* + 4.
``bist_clear`` clears the flags from cycle *c* + 4, in order with the
compares, and a mismatch of a compare in the same command keeps its flag set.
A valid input while ``bist_en`` is high is not a legal input: the top never
issues one, because playback and MBIST never meet.
