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
     - core clock, 133.3 MHz (7.5 ns)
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
was 0. Trigger events act only while ``CTRL.TRIG_EN`` is 1. See Playback
control for what an event does.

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
4. The block lowers ``reg_ack`` on the edge after it sees ``reg_req`` low. You
   can raise ``reg_req`` again once ``reg_ack`` is low.

``reg_rdata`` is zero whenever ``reg_ack`` is low, and after a write. Addresses
are word addresses. An access takes about 2 ``reg_clk`` cycles plus 3 ``clk``
cycles each way, so its length is not fixed.

Resets of the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request and acknowledge handshake has one end in each clock domain. Either
reset clears both ends at once, since each end is reset by ``rst_n`` and
``reg_rst_n`` together, asserted asynchronously and released through its own
domain's synchronizer. So:

- While ``rst_n`` is low, and until the core domain has left reset,
  ``reg_ack`` stays low and no request is taken. A request that you hold
  through the reset is carried out once, after both domains have left reset,
  and then acknowledged. A request that was acknowledged before the reset is
  never repeated.
- While ``reg_rst_n`` is low, ``reg_ack`` and ``reg_rdata`` are low and the
  core registers keep their values. A request that was pending when
  ``reg_rst_n`` fell is dropped if the core had not yet started it, and is
  carried out but not acknowledged if it had.
- A reset pulse of any length that reaches the flip-flops clears both ends,
  because the clear is asynchronous in both domains.

Register map
~~~~~~~~~~~~

Unlisted addresses read as zero and ignore writes.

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
     - bits 4:0 symbols in the elastic FIFO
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
is not running. Any other write to such a register is ignored, is still
acknowledged, and sets ``STATUS.WRITE_REJECTED``.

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
     - sticky: a write was ignored
   * - 4
     - ``TRIG_EARLY``
     - sticky: a trigger event came while armed and not yet ready
   * - 5
     - ``SLIP_DROPPED``
     - sticky: a slip was written while another was pending, or while not running
   * - 6
     - ``RATE_PENDING``
     - a rate written with ``TRIG_EN`` set waits for a trigger event
   * - 7
     - ``SLIP_PENDING``
     - a slip waits to be applied
   * - 8
     - ``MBIST_REFUSED``
     - sticky: MBIST was started while armed, and did not run

Write 1 to a sticky bit to clear it. Bits 0, 1, 6 and 7 ignore writes.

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
255) of bank *b*. Bank 0 holds taps 0 to 3 and bank 1 taps 4 and 5, in its two lower fields. Half 0 is
bits 31:0 of the 64-bit word and half 1 bits 63:32. A write goes to every lane
and to both the I and the Q copy of the bank (``I0`` and ``Q0`` for bank 0,
``I1`` and ``Q1`` for bank 1), so all lanes hold one table.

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
     - stop: ``dac_valid`` falls, the FIFO and pending slip are cleared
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
     - used from the next cycle, with the phase kept
   * - ``RATE`` written, ``TRIG_EN`` 1
     - stored
     - stored
     - stored and pending until the next trigger event
   * - ``SLIP`` written
     - ``SLIP_DROPPED``
     - ``SLIP_DROPPED``
     - pending, then applied as the specification states
   * - MBIST start
     - run MBIST
     - refused, ``MBIST_REFUSED``
     - refused, ``MBIST_REFUSED``

``CTRL.PLAY`` written 1 while MBIST runs, or while ``mbist_mode`` is 1, is
ignored and sets ``WRITE_REJECTED``. When the timing starts to run, it takes
``RATE`` as its rate, and any pending rate is cleared.

With ``TRIG_EN`` set, every change that moves the output is tied to a trigger
event, so the output is a fixed function of the trigger's cycle. The first
valid sample appears on ``dac_data`` 12 rising edges of ``clk`` after the edge
that samples ``trig_in`` high for the starting event.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A rate change and a slip on one trigger event both take effect. The rate is
  used from the next cycle and the slip applies to the next fetch, as for each
  alone.
- A second slip written while one is pending is dropped and sets
  ``SLIP_DROPPED``.
- A stop (``CTRL.PLAY`` written 0) that lands in the cycle of the starting
  trigger event wins: playback ends stopped and does not start.
- A register write and a trigger event in the same ``clk`` cycle: the write is
  seen by the next event, not this one.
- Coefficient and pattern writes never meet the lanes' or the reader's reads,
  because they are taken only while stopped.
- MBIST and playback never meet, because each refuses to start while the other
  is active.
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
     - every core register and the lanes: playback stops, ``dac_valid`` and
       ``dac_data`` go to zero, MBIST stops with ``mbist_done`` and
       ``mbist_fail`` low; both ends of the register handshake
     - the through bus, the SRAM contents
   * - ``reg_rst_n``
     - both ends of the register handshake, ``reg_ack`` and ``reg_rdata``
     - every core register, playback, MBIST, the through bus

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The core domain then takes one more register,
so it leaves reset on the third rising edge of ``clk`` after ``rst_n`` rises,
and the register domain on the second rising edge of ``reg_clk`` after
``reg_rst_n`` rises. ``test_mode`` bypasses the synchronizers and that
register.

Memory test
-----------

MBIST runs March C- on all 20 SRAMs in parallel, at speed on ``clk``:
ascending write 0; ascending read 0 and write 1; ascending read 1 and write 0;
descending read 0 and write 1; descending read 1 and write 0; descending read
0. It starts on a write of 1 to ``MBIST`` bit 0, or when ``mbist_mode`` rises.
``mbist_mode`` is synchronized to ``clk``. A start while playback is armed or
running is refused and sets ``STATUS.MBIST_REFUSED``.

``mbist_done`` rises when the test ends and stays high until the next start or
a core reset. ``mbist_fail`` is high while ``mbist_done`` is high and any SRAM
failed. ``MBIST_FAIL`` holds a flag for each SRAM: bits 3:0 for pattern SRAMs
0 to 3, and bit 4 + 4 *k* + *b* for lane *k*, with *b* = 0 for ``I0``, 1 for
``I1``, 2 for ``Q0`` and 3 for ``Q1``. A run takes 2,560 operation cycles plus
a few cycles at each end. Both ports of every SRAM are idle for at least one
cycle on each side of a change of ``A_BIST_EN``.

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
     - clock and synchronized reset from the top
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
     - 45
     - table write; ``tbl_bank`` enables ``I0``, ``I1``, ``Q0``, ``Q1`` (bits 0
       to 3), ``tbl_half`` picks bits 63:32 of the word
   * - ``bist_en``, ``bist_men``, ``bist_we``, ``bist_addr[7:0]``, ``bist_data``, ``bist_cmp``, ``bist_clear``
     - in
     - 15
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

The table write port writes ``tbl_wdata`` into half ``tbl_half`` of word
``tbl_addr`` of every bank whose ``tbl_bank`` bit is set. The top issues table
writes only while playback is stopped. If a table write and a valid input meet
in one cycle, the write is done and the sample computed from that cycle is
undefined.

A lane MBIST command present at the ports in cycle *c* reaches the SRAMs' BIST
ports in cycle *c* + 1. ``bist_en`` drives ``A_BIST_EN`` of all four SRAMs.
``bist_men`` and ``bist_we`` select a read (``bist_we`` 0) or a write at
``bist_addr``, with every data bit equal to ``bist_data``. With ``bist_cmp``
set, the data read by that command is compared with ``bist_data`` in every bit,
and a mismatch sets the SRAM's flag in ``bist_fail`` from cycle *c* + 4.
``bist_clear`` clears the flags. A valid input while ``bist_en`` is high is not
a legal input: the top never issues one, because playback and MBIST never
meet.
