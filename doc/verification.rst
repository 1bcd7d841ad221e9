Verification
============

Delphinus-MOD is verified at both levels by self-checking testbenches that
compare the RTL cycle by cycle with the reference model. The top's bench
(``tb/delphinus_mod_tb.sv``) drives the register port, the trigger, the resets,
``mbist_mode`` and the through bus, and checks every output. The lane's bench
(``tb/filter_lane_tb.sv``) drives one ``filter_lane`` at its ports. Both benches
are run by sign-off, once for each run in the level's ``designs/`` file, on RTL
and on the netlists, and are judged there for coverage and mutants.

How the benches are built
-------------------------

The reference model (``model/delphinus_mod.py`` and ``model/filter_lane.py``)
follows the specification bit for bit. ``tests/generate_cases.py`` uses it to
write every case into ``tests/cases/``, and checks the model against a few known
values first. Run it again after you change the model or a case:

.. code-block:: sh

   python3 tests/generate_cases.py

The generator writes these files:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``coef.hex``
     - four coefficient tables in register order: root-raised-cosine,
       full-scale fields of alternating sign, random fields, and the rounding
       table, whose sums lie on a rounding step for symbols of +1 and -1 in
       turn
   * - ``NAME.cmd.hex``
     - the command list of top-level run ``NAME``: register accesses with
       expected read data, polls, trigger pulses on given edges, reset pulses,
       ``mbist_mode`` changes and the start of each sample check
   * - ``NAME.dac.hex``
     - the model's ``dac_data`` for every checked cycle of run ``NAME``
   * - ``NAME.in.hex``, ``NAME.out.hex``
     - lane inputs for each cycle, and the lane outputs due 9 cycles later

The top's bench is a command interpreter. Register accesses use the four-phase
handshake on ``reg_clk``, and a trigger placed on an edge fails the run if the
accesses before it take too long. Playback is compared with the model from the
first valid sample, which must come exactly 12 edges after a starting trigger.
In every cycle the bench also checks that ``dac_data`` is zero while
``dac_valid`` is low, that ``thru_out_`` repeats ``thru_in_`` two cycles later,
and that ``reg_rdata`` is zero while ``reg_ack`` is low and after a write. The
through bus carries random data, or data that toggles every bit in every
cycle in the virus run.

The lane's bench loads a table through the ``tbl_`` port, then drives one
vector a cycle and compares ``smp_valid``, ``smp_i`` and ``smp_q`` with the
model's output 9 cycles later. Samples must be zero whenever ``smp_valid`` is
low.

Runs of the top
---------------

All twelve runs together simulate about 2.9 ms and take about 3 s (run ``release-7``, sign-off's bench check).

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - sustained 256-QAM at rate 0.5 from a 1,024-bit random pattern, 4,000
       cycles checked, ``FIFO_LEVEL`` and ``RATE`` read while running, the
       sample rate, symbol rate and through-bus latency figures and the
       activity window for power
   * - ``test=virus``
     - offset 256-QAM corners in pairs of one sign on the alternating table, at
       a rate that moves every lane by one table row a cycle, with pattern reads
       in every cycle and a through bus that toggles every bit, 2,400 cycles
       checked
   * - ``test=virus_half``
     - the same virus at rate 0.5, where the phase stands
   * - ``test=formats``
     - computed QAM at 1 to 8 bits a symbol with every code, table
       constellations (16-APSK, 32-APSK, offset QPSK, random tables at 8 and 1
       bits), symbols of +1 and -1 in turn on the rounding table, plain and
       offset, so that nearly every sample of every lane and rail lies exactly
       on a rounding step and a product one LSB low changes it, and full-scale
       symbols in turn on the alternating table, which saturate every lane and
       rail both ways
   * - ``test=offset_rates``
     - offset 16-QAM through seven rate changes taken at trigger events, rates
       written above 0.5, and offset 8-QAM with a free start
   * - ``test=slips``
     - +1 and -1 slips at rate 0.1, a slip dropped while another waits, slip
       writes swept across the fetch that applies the one before, and many
       slips at rate 0.5 with the FIFO level held at 4 and no underflow
   * - ``test=loops``
     - symbols that straddle the loop's end, the shortest pattern of 24 bits,
       and the whole 65,536-bit pattern memory through its loop end
   * - ``test=registers``
     - identity and reset values, field rules, ``CONST`` readback, sticky
       status bits, unmapped addresses, writes refused while armed and while
       running with the stream unchanged, and trigger events that act on
       nothing, with ``reg_clk`` at 40 ns
   * - ``test=resets``
     - ``rst_n`` in mid-playback with the tables kept and the outputs cleared
       before the next edge, ``reg_rst_n`` in mid-playback with the stream
       undisturbed, each reset in mid-access at swept times and as a 15 ns
       pulse, and an access in the first cycle after each reset. Both resets in
       mid-playback are then repeated with ``test_mode`` high and ``scan_en``
       low. With ``mbist_mode`` held high through a reset, ``mbist_done`` must
       rise exactly 3 edges earlier with ``test_mode`` high than without it,
       and a read raised during a short pulse of each reset must return the
       right data.
   * - ``test=reset_write``
     - a ``COEF`` and a ``PATTERN`` write with ``rst_n`` falling 1.5 to 4.5 ns
       into the cycle in which each lands and into the cycle after, each
       played back from a fresh table and pattern, and ``RATE`` and
       ``CTRL.PLAY`` writes with ``reg_rst_n`` falling in the cycle that
       carries them out, which must be done whole
   * - ``test=trigger``
     - an early trigger that is flagged and does not start, a start exactly 12
       edges after its trigger, ``rst_n`` in mid-stream, a rate change and a
       slip on one event, and a stop written across the starting event
   * - ``test=mbist``
     - MBIST started from the register and from ``mbist_mode``, writes and
       ``PLAY`` refused while it runs, ``mbist_done``, ``mbist_fail`` and
       ``MBIST_FAIL``, starts refused while armed and while running with the
       stream unaffected, and a core reset that clears the result

Runs of the lane
----------------

All six runs together simulate 177 us in about 0.07 s of Verilator's wall
time, by its reports for the lane bench of this change.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=vectors``
     - impulses at every window position, offset, six fractions and both
       modes, full-scale windows that saturate both ways, sums within a few LSB
       of a rounding step and random inputs with invalid cycles, with the
       root-raised-cosine table in the I pairs and the random table in the Q
       pairs, and the lane latency figure. Before them, ``rst_n`` falls
       between two edges in mid-stream, which must clear the outputs at once
       and drop every sample in flight. After them, the random table in the
       I pairs takes both rails to, just past and far past both limits.
   * - ``test=mbist``
     - March C- through the ``bist_`` port, flags from cycle *c* + 4 on a
       compare with the wrong background, ``bist_clear``, two rows set to ones
       and read as coefficients in both modes, and table writes read back
       through the BIST port, then the vectors above
   * - ``test=workload``
     - lane 0's inputs from the top model's throughput workload, 2,560 valid
       samples in a row, and the activity window for power
   * - ``test=virus``
     - lane 0's inputs from the top model's power virus at 0x7FC00000
   * - ``test=virus_half``
     - lane 0's inputs from the top model's power virus at 0x80000000
   * - ``test=reset_inputs``
     - ``rst_n`` low for two to seven edges with random inputs at every edge,
       ``win_valid`` high or random at the last edge R, then the model's
       vectors from edge R + 1: the first valid sample must come in cycle
       R + 9 and match the model, and no sample may come before it. Then MBIST
       compares at every edge of a reset, which may set no flag. On commit
       12b72ad's RTL it fails with a sample in cycle R + 8.

The BIST readback is the only check of the table data bits that no sample
uses. At ``SPAN`` = 6 the upper half of bank 1 holds no tap, so only a compare
on the BIST port sees a fault on those bits of ``A_DIN``.

Power virus
-----------

The power virus is a legal register setting and stimulus under which the most
power is drawn. Its activity, like the workload's, comes from the final
netlist in sign-off's power check, and the static IR-drop limit applies at
1.25 times its power. It follows one rule: every part of the datapath that
playback can keep busy switches in every cycle.

.. list-table::
   :header-rows: 1

   * - Part
     - How the virus keeps it busy
   * - coefficient SRAMs
     - offset mode (``FORMAT.OFFSET`` = 1), so every lane reads both bank
       pairs in every cycle, the Q pair at its own phase
   * - pattern SRAMs, mapper and symbol timing
     - the highest rate, so the reader fetches and the timing pops two symbols
       in nearly every cycle
   * - symbols
     - full-scale 256-QAM corners, (120, 120) and (-120, -120), in pairs of
       one sign, so that every window symbol changes sign as the window moves
       two symbols a cycle
   * - coefficients
     - the alternating table in ``coef.hex``: coefficient 1023 and slope 15,
       or -1024 and -16, with the sign changing from tap to tap and from row
       to row
   * - through bus
     - every bit, ``thru_in_valid`` included, inverted in every cycle

"The highest rate" can be read in two ways, which keep different parts busy,
so the virus is run at both and the higher power is the one signed off.

.. list-table::
   :header-rows: 1

   * - Run
     - ``RATE``
     - What switches
   * - ``test=virus``
     - 0x7FC00000 (0.5 - 1/1024)
     - every lane's phase moves one table row a cycle, so the coefficient SRAM
       outputs and interpolators switch. The window changes sign in 255
       cycles of 256, the one that pops a single symbol aside (71.9 of lane
       0's 144 window bits toggle a cycle).
   * - ``test=virus_half``
     - 0x80000000 (0.5)
     - the phase stands, so every lane reads the same rows and its
       coefficients hold. The window changes sign in every cycle (72 of 144
       bits).

Where a coefficient and its symbol change sign together, the product keeps
its value, but the multiplier's inputs and partial products still switch.
Corners whose sign changes every symbol would hold the window still instead
(0.3 bits a cycle), and they draw less. Sign-off's power check alone, on the
first pass's netlists (runs ``route-3`` and ``top-route-1``), gave these
figures:

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Lane
     - Top with four lanes
   * - 0x7FC00000, sign changing every symbol
     - 63.45 mW
     - 327.9 mW
   * - 0x7FC00000, pairs (``test=virus``)
     - 64.80 mW
     - 336.9 mW
   * - 0x80000000, pairs (``test=virus_half``)
     - 59.05 mW
     - 317.1 mW

The top's figures add four times the lane's to the top's own power, 74.1 mW,
77.7 mW and 80.9 mW in the same order. So on the first pass the virus at
0x7FC00000 is the higher one.

The generator checks each run's property on the model (the phase step, the
fetch in at least 99% of cycles, the cycles in which every window symbol
changes sign) and prints the window toggles.

``make signoff`` runs sign-off for every variant. To run the virus at 0.5
alone, run the lane first, since the top counts each lane with its own run's
power:

.. code-block:: sh

   signoff run signoff/filter_lane.toml -D variant=virus_half -j 2 --out build/signoff/filter_lane-virus_half
   signoff run signoff/delphinus_mod.toml -D variant=virus_half -j 2 --out build/signoff/delphinus_mod-virus_half

Mutants
-------

Sign-off draws its mutants from the text of the RTL, so a draw stays the same
while you work on the benches. Run a level's draw with:

.. code-block:: sh

   signoff run signoff/filter_lane.toml -j 2 --only lock,design,bench,coverage,mutants --out build/mutants/filter_lane

``mutants/mutants.csv`` under the output folder gives each mutant's change and
verdict, and ``mutants/runs/NUMBER.log.cmd`` repeats the run that caught it.
Add ``--seed 2`` for a second draw. A survivor gets a better test. The RTL is
never changed to remove one.

The draws below are those of the RTL with the two-cycle product, the pattern
reader's added stage, the registered table entry, the reset copies, the
registers without reset at the SRAM pins and the lane's valid stage cleared
by ``rst_n``. Both levels' draws ran on commit 3c7341b. Mutants that a proof showed to change no output are replaced by
sign-off and are not counted.

.. list-table:: Caught mutants (all modules, control logic)
   :header-rows: 1

   * - Level
     - Default draw
     - ``--seed 2``
   * - ``filter_lane``
     - 29 of 30, 17 of 20
     - 29 of 30, 14 of 20
   * - ``delphinus_mod``
     - 29 of 30, 19 of 20
     - 26 of 30, 20 of 20

On the benches of the first pass, the top's draws of this RTL left four
mutants that a port can show, and the runs now catch them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Test that catches it
   * - ``dac_data`` not reset (top, default 18)
     - ``test=resets`` checks ``dac_data`` and ``dac_valid`` before the next
       edge after ``rst_n`` falls in mid-playback, since the reset is asserted
       asynchronously.
   * - bit 0 of the low product of lane 3's tap 5 on the I rail stuck at 0
       (top, default 23)
     - ``test=formats`` plays symbols of +1 and -1 in turn on the rounding
       table, so that a product one LSB low changes nearly every sample of
       every lane and rail.
   * - lane 2's upper Q limit read as 2046 (top, ``--seed 2`` 8)
     - ``test=formats`` plays full-scale symbols in turn on the alternating
       table, which saturates every lane and rail both ways.
   * - the ``test_mode`` bypass of the reset copies (found by reasoning; it
       shows only with ``test_mode`` high)
     - ``test=resets`` holds ``mbist_mode`` high through a reset and checks
       that ``mbist_done`` rises exactly 3 edges earlier with ``test_mode``
       high than without it.

An earlier second draw of the lane caught the I rail's upper limit read as
2046 once its ``test=vectors`` run saturated the I rail. The root-raised-cosine
table in the I pairs never reaches a limit, so that run now loads the random
table into the I pairs for its last vectors.

Every survivor left in these draws is listed below. At the lane the second
draw meets its control bar with none to spare, because six of its twenty
control mutants fall on the read enables of the coefficient banks and the registers at
their pins, where no port can show them.

Mutants that no port shows
--------------------------

Each of these mutants changes the design, but no legal stimulus at the ports
makes any output differ in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Draw
     - Mutant
     - Why no port shows it
   * - lane, default 4 and 101, ``--seed 2`` 92
     - ``rtl/sram_256x64.sv``: ``A_REN`` high during a table write (in
       ``u_bank_q0`` and ``u_bank_i1``), or ``A_BIST_REN`` high during a BIST
       write (in ``u_bank_q1``)
     - The SRAM then writes through to ``A_DOUT``. The read-data registers at
       the SRAM pins load only in the cycle after a read of their pair, which
       has replaced ``A_DOUT`` by then, so the written word is never loaded.
       Only a valid input while ``bist_en`` is high would load the pins without
       a read, and playback and MBIST never meet (Interface, Memory test and
       Requests that meet).
   * - lane, default 105 and 106, ``--seed 2`` 95, 97 and 103
     - ``rtl/filter_lane.sv``: the load enable of the I or Q read-data
       registers high in more cycles (``capture_i`` or ``capture_q`` without
       its table-write or valid term, or with the BIST read stuck high)
     - Every change of ``A_DOUT`` is followed by a load in the next cycle, so
       an extra load takes the value that the registers already hold. The
       proof cannot show this because it cuts the SRAMs out.
   * - lane, ``--seed 2`` 90 and 105
     - ``rtl/filter_lane.sv``: ``capture_i`` or ``capture_q`` not reset
     - A reset during a read lets the registers load its data. No sample uses
       it, because the first valid sample after the reset makes its own read.
   * - lane, ``--seed 2`` 11
     - ``rtl/filter_lane.sv``: ``read_q`` high in invalid offset-mode cycles
     - The extra read of the Q pair goes into a sample whose ``win_valid`` was
       low, which is zero, and the next valid sample reads again.
   * - top, default 28, ``--seed 2`` 21
     - ``rtl/mbist_engine.sv``: ``MBIST_FAIL`` bit 1 stuck at 0, or
       ``rtl/filter_lane.sv``: lane 0's fail flags cleared in every cycle
     - Both show only when an SRAM fails March C-. With working SRAMs no
       compare can fail, because every read of the test follows the engine's
       own write, and the register port and playback are locked out while it
       runs. The lane's bench sets the fail flags on purpose through the
       ``bist_`` port, and the MBIST simulation of the netlists with a stuck
       SRAM bit shows ``mbist_fail``.
   * - top, default 97
     - ``rtl/mbist_engine.sv``: ``bist_men`` high outside the March elements
     - The SRAMs are read on their BIST ports in the idle cycles around the
       rise and fall of ``bist_en``, with compares off. The data reaches no
       compare and no sample.
   * - top, ``--seed 2`` 0
     - ``rtl/filter_lane.sv``: lane 3's compare stages not reset
     - After a core reset in mid-test a compare in flight can set a lane's
       flag. The engine takes the lanes' flags only at the end of a run, and
       every run clears them first.
   * - top, ``--seed 2`` 13
     - ``rtl/sync_bit.sv``: first stage of the acknowledge synchronizer in
       ``u_reg_port`` not reset
     - With ``test_mode`` low, either reset holds this synchronizer in reset
       for at least two ``reg_clk`` edges, and on each of them the first stage
       loads the core's acknowledge toggle, which the same reset holds at 0.
       With ``test_mode`` high, a pulse between two ``reg_clk`` edges after an
       odd number of accesses leaves the stage at 1, and a request raised
       during the pulse is acknowledged one ``reg_clk`` edge early. At the
       port's 25 MHz the core has returned the read data by then, since it
       needs about four ``clk`` cycles of the 40 ns, so the data and the
       handshake are those of a correct access. ``test=resets`` makes exactly
       this access with both resets, and a copy of the design with this
       mutant planted passes it.
   * - top, ``--seed 2`` 17
     - ``rtl/reset_copy.sv``: the symbol path's reset copy
       (``u_symbol_reset``) not reset
     - The symbol path then enters reset on the first ``clk`` edge after
       ``rst_n`` falls, one step later than the other groups, and leaves it
       with them. Its extra step reaches only the register bank, the lanes
       and the sample registers, which are in reset already, and the reset
       then clears the symbol path itself. The pattern SRAMs' registers have
       no reset, so that step does not reach them.
       With ``test_mode`` high the copy is bypassed.

Known weaknesses
----------------

These were found by reasoning about the design and are not covered by any
bench run.

.. list-table::
   :header-rows: 1

   * - Weakness
     - Effect
     - Status
   * - A reset that arrives at the ``clk`` edge that ends the cycle in which a
       write decision is made
     - ``access_valid`` (either reset, on a request about to be taken), and
       ``pat_we`` or ``tbl_we`` (``rst_n``, on a ``PATTERN`` or ``COEF`` write
       refused while playing or in MBIST) can take a changing input at that
       edge. Each is one bit that settles within the next cycle, and every
       register behind it reads the settled value, so the write is done whole
       or not at all. Sign-off does not judge reset-domain crossings,
       ``make reset-check`` checks the structure but not this timing, and a
       simulation without delays cannot show it.
     - open, by reasoning only
   * - ``RATE`` mux in the symbol timing's one-cycle loop
     - ``RATE`` and ``CTRL.TRIG_EN`` feed the phase adder through a mux, which
       lengthens the loop by one gate and by the fan-out of ``TRIG_EN``.
     - met at both levels after routing; the top's failing paths (run
       ``top-route-1``) lie in the register port and the pattern reader
   * - Lane mutants with ``--seed 2``
     - The control bar misses by one mutant (13 of 20, against 14), all of the
       missed ones on SRAM read enables and pin registers that no port shows.
     - the default draw, which CI runs, passes; listed here
   * - SRAM read energy in sign-off's power figures
     - Sign-off's power analysis weights an SRAM's read state by the separate
       probabilities of ``A_MEN``, ``A_WEN`` and ``A_REN``, and ``A_REN``
       follows ``A_MEN``. A pattern SRAM read at half the clock edges is then
       charged 25.0 pJ a read instead of 49.6 pJ.
     - open; ``make sram-share`` measures it (the top's power reads about
       6.5 mW low in the workload and 3.3 mW low in the virus), and the lane's
       SRAMs, read at almost every edge, are charged in full

Checks on the final layouts
---------------------------

The project's own checks ran on the final netlists of runs ``route-3`` and
``top-route-1`` and on their sign-off runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make scan-sim``)
     - pass at both levels, the top's 21 chains with 8,222 flops
   * - MBIST on the netlists of all levels (``make mbist-sim``)
     - pass, March C- over 20 SRAMs, ``mbist_done`` seen 2,578 edges after the first edge that samples ``mbist_mode`` high, both counted
   * - flat timing (``make flat-timing``)
     - fail, setup -0.949 ns at the slow corner and hold -0.008 ns at the fast
       one, and 337 drivers without parasitics
   * - summed IR drop (``make ir-sum``)
     - fail, 4.849% on VDD and 3.536% on VSS at 1.25 times the virus
   * - SRAM share (``make sram-share``)
     - pass at the lane (49.50 and 50.02 pJ a read), fail at the top for the
       tool fault above
   * - floorplan check (``make floorplan-check``)
     - fail, the lane's utilization (54.0%) and the top's missing keep-out
       under the lanes' pins
   * - unknown outputs after reset (``make xcheck``)
     - pass at both levels, RTL in Icarus
