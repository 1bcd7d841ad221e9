Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and each fault below was shown with a concrete case
and then fixed in the plan. The last column names the bench run or sign-off
step that covers the fix. Results are recorded with the runs.

.. list-table:: Review of the plan
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A slip made by shifting the window moves every lane by a whole symbol
       at once. With a root-raised-cosine pulse of roll-off 0.35 over 8
       symbols, rate 0.1 and I symbols alternating +1 and -1, the output
       steps by 2.80 of the peak, the full swing, where normal steps between
       samples are at most 0.446.
     - serious
     - A slip removes or repeats one symbol where the stream enters the FIFO.
       The window shifts only by the timing's pop count.
     - ``test=slips``: +1 and -1 slips at a low rate and at the highest rate,
       compared sample by sample with the reference model
   * - 2
     - At rate 0.5 the timing pops two symbols in every cycle, which is all the
       reader supplies. A +1 slip taken at the FIFO's output pops three, and
       the level never recovers, so once the reserve is spent no later slip can
       be applied.
     - serious
     - The reader skips one symbol's bits and still delivers two symbols, so
       the FIFO level is unchanged. It reads 24 bits across two words.
     - ``test=slips``: many +1 slips at rate 0.5, with ``FIFO_LEVEL`` and
       ``STATUS.UNDERFLOW`` checked
   * - 3
     - After one completed write both toggles of the register handshake are 1.
       ``rst_n`` alone clears the core's acknowledge toggle, which the register
       side takes as an acknowledge, or the core repeats the last write on
       release. ``reg_rst_n`` alone makes the core see a request that was never
       issued.
     - serious
     - Either reset clears both ends of the handshake, and ``reg_ack`` stays
       low while the core domain is in reset. The second review below made the
       clear asynchronous at both ends.
     - ``test=resets``: each reset alone, in mid-traffic, and an access in the
       first cycle after each reset ends
   * - 4
     - The SRAM's Liberty already gives 49.6 pJ a read at the typical corner.
       Adding the datasheet's 72.56 uW/MHz, a write-through figure, counts the
       SRAM power twice, about 9.7 mW more for each SRAM at 133 MHz, and nearly
       triples the virus's SRAM share.
     - serious
     - Nothing is added to the Liberty's energy.
     - power reports of the workload and virus variants, with the SRAM share
       checked against 49.6 pJ times the reads
   * - 5
     - A reader that fetches only when it needs a new word reads once in four
       cycles at 16 bits a cycle, a quarter of the pattern reads that the virus
       requires.
     - minor
     - The reader fetches the two words that hold its next bits whenever the
       FIFO has room, which at the virus's rate is almost every cycle.
     - ``test=virus``, with the pattern SRAM reads counted
   * - 6
     - The lane's analysis held its TopMetal1 pins ideal, and the top's joins
       the shapes of a lane's pin with near-zero resistance. For lane 0 with
       VDD straps over 25% of its width, the SRAM current alone drops about
       2.2 mV along TopMetal1 that neither level counts.
     - minor
     - The lane's analysis is fed only where the top's TopMetal2 straps land on
       its TopMetal1 pins.
     - lane IR run fed at the TopMetal2 crossings, and the summed-drop script
   * - 7
     - A rate of 0xC0000000 makes the timing pop three symbols a cycle. Lane 3
       reaches offset 3, outside the window, and the FIFO loses a symbol every
       cycle.
     - minor
     - ``RATE`` saturates at 0x80000000 when written.
     - ``test=offset_rates``
   * - 8
     - The lane outline assumed 25 um2 a cell. The kit's areas give about
       345,000 um2 of cells a lane, and 965 x 1,606 um then comes to 46%, not
       53%.
     - minor
     - The estimate is now about 906 x 1,488 um for a lane and 3,754 x
       1,877 um for the top. Figures of the first full pass replace it at RTL
       freeze.
     - utilization check on the final lane layout
   * - 9
     - The SRAM asks up to 1.05 ns of hold on ``A_DIN`` and 0.85 ns on
       ``A_ADDR`` at the slow corner, more than a flop beside it gives.
     - minor
     - Each SRAM's clock is planned to arrive early against the flops around
       it, which also helps the read path, and hold buffers cover the rest.
     - hold slack at every corner in the lane's sign-off run
   * - 10
     - MBIST started during playback idled only the BIST port while the lanes'
       pipeline still drove the functional enables, against the datasheet's
       rule for a change of ``A_BIST_EN``. The Liberty has no check on that
       pin, so timing cannot show it.
     - minor
     - MBIST starts only with playback stopped, and the functional enables are
       held low for a cycle on each side of a change of ``A_BIST_EN``.
     - ``test=mbist``: a start during playback, checked for the refusal, and a
       run with the idle cycles checked

The reviewers recomputed and found sound the window of ``SPAN`` + 3 symbols,
lane offsets of 0 to 2, the split of the 16-bit coefficient field, the lane
latency of 8 cycles against 10, the through bus's 2 cycles, the SRAM read path,
the port budgets, the pin count of the lane's south edge, the arithmetic of the
IR shares and the SRAM orientations. The strip's worst cut was found tight, and
is watched at global route.

A second review of the plan
---------------------------

A second review worked through the reader's loop end, resets, the power virus,
the through bus and the trigger, which the first had left out or which its
fixes had changed.

.. list-table:: Second review of the plan
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Near the loop's end a fetch can need two rows of one SRAM or three
       words. A pattern of 5 words with 8-bit symbols at rate 0.5 after a
       +1 slip reads the last word and the first, which both lie in pattern
       SRAM 0. A pattern of 449 bits needs bits from words 6, 7 and 0 in one
       fetch.
     - serious
     - The reader keeps a copy of the pattern's first 24 bits, taken from the
       first fetch after arming, and takes every bit at or past the loop's end
       from it. A fetch then never needs a third word or two rows of one SRAM.
     - ``test=loops``
   * - 2
     - A reset of one domain alone creates a register access that nobody
       issued. A 15 ns pulse on ``rst_n`` between two ``reg_clk`` edges clears
       the core's end, while the clear sent to the register end through a
       synchronizer never arrives. With the toggle and the clear in separate
       synchronizers, the toggle can also overtake the clear.
     - serious
     - Each end of the handshake is reset by both resets together, asserted
       asynchronously, so the clear can be neither missed nor overtaken.
     - ``test=resets``
   * - 3
     - At rate 0.5 the phase stands still, so the virus held every
       coefficient constant, and the SRAM outputs and interpolators did not
       switch.
     - serious
     - The virus runs at 0x7FC00000, which moves every lane's phase one row a
       cycle. The throughput workload stays at 0.5 and is reported beside it.
     - ``test=virus`` and the power reports
   * - 4
     - Resetting this channel cleared the through-bus registers and dropped
       the other channel's samples.
     - serious
     - The through bus has no reset.
     - ``test=resets``, whose ``rst_n`` pulses fall in the middle of a random
       through-bus stream that every run checks cycle by cycle
   * - 5
     - The trigger input had a timing budget and no function.
     - minor
     - A trigger event starts playback when the FIFO is ready, and otherwise
       sets ``TRIG_EARLY``, with a ``READY`` status bit to poll. It also
       applies pending rate changes and slips. The first sample follows 11
       edges after the edge that samples the trigger.
     - ``test=trigger``

Review of release 1.2
---------------------

The plan's section on spare cells and changes after release, and the work for
release 1.2, were reviewed once against the requirements, the plan and the
project as landed after release 1.1. The last column gives what shows each
fix in this repository, and says where that is still to be run.

.. list-table:: Review of release 1.2
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A full cluster at the smallest drives is about 13 cells and 223 um2.
       With every cell within 100 um, full clusters would take 3.2% of a
       lane's cells and about 9% of the top's.
     - serious
     - A budget of 1% to 1.5% of each level's cell area, spares and ties
       together, sets the count and the pitch. Gate clusters go on the grid,
       full clusters only beside the likeliest logic. The lane's cells are
       held to 305,700 um2.
     - ``place_spares`` prints count, pitch and area from the budget (record
       ``release-4``: lane 40 gate and 3 full clusters, 122 um, 3,877 um2;
       top 52 gate and 4 full clusters, 143 um, 5,066 um2); the lane's cells
       miss 305,700 um2 at 311,627, inside the specification's band at
       53.97% (run ``release-6``; records ``lane-area-7`` to
       ``lane-area-10``; 319,955 in ``release-5``), open in
       ``signoff/pending``
   * - 12
     - The scan-shift check failed any flop on no chain, and the floorplan
       check any scan cell on no chain, so a spare flop failed both.
     - serious
     - Spare flops are sinks of the clock tree and off the chains. Both
       checks accept a ``spare_*`` flop off the chains with the reason
       printed and still fail any other loose flop.
     - ``tests/scan_shift_spare_flop.sh`` and ``tests/floorplan_spare_flop.py``
       (a loose flop fails, a spare passes); ``make scan-sim-filter_lane`` on
       the lane of record ``release-4`` passes and prints the 6 spare flops
       it accepted
   * - 13
     - The sign-off record's 2% bands pass a layout that differs in placement
       and routing, so they cannot show that a rebuild repeats a release.
     - serious
     - A second clean build at another thread count is compared with the
       recorded layout by identity. Each level's configuration fixes the
       flow's thread count.
     - ``make same-layout`` and its test ``tests/same_layout_changed.sh``
       (a moved cell, a changed view, a missing view and the rest fail);
       record ``release-5``: both levels from clean clones at ``THREADS=8``
       and ``THREADS=4`` equal in final DEF, netlist, SPEF, GDS, LEF and
       Liberty, after the top's placement stopped removing buffers in an
       order that followed memory addresses (record ``release-4`` found the
       top not repeated)
   * - 14
     - A spare trial of frozen, routing and LVS alone skips the checks that a
       change in metal only most often fails, and wiring a gate into a net
       changes the function.
     - serious
     - The trial puts a spare buffer or two spare inverters into a long net,
       in a configuration of its own with the same limits and a ``[frozen]``
       table, and runs frozen, placement, routing, antenna, drc, lvs, equiv,
       slack and electrical.
     - record ``release-4``: ``make spare-trial`` put ``spare_g35_buf`` into
       a 773.5 um net; all nine checks passed, with 0 cells added or moved
       and no diode needed; record ``release-6``, on the lane of the new
       flow: ``spare_g35_buf`` into a 743.1 um net, all nine passed, 0 cells
       added or moved
   * - 15
     - The lane's tie sharing moves loads by reconnecting them, which a kept
       cell refuses, so spares added after it would keep one tie cell a pin.
     - serious
     - Each cluster has its own tie-high and tie-low cells, at most eight pins
       each, at both levels, and is kept only once its ties are final.
     - ``spare_cluster`` (8 low and 7 high pins in a gate cluster, 16 and 13
       on two of each in a full one); the lane's electrical and structure
       checks pass in record ``release-4``
