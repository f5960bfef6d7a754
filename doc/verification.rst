Verification
============

The top-level testbench ``tb/coua_hsa_tb.sv`` (module ``coua_hsa_tb``, instance ``dut``)
drives ``coua_hsa`` at its pins only and checks what comes out against the
specification in :doc:`interface` and against the reference model. It was written from
the documents and the port list, not from the unit RTL. The sign-off command runs it in
Verilator (``--binary --timing``) once for each ``+test=NAME`` and appends
``+period_ns=12.5``. You can run the same twelve runs with

.. code-block:: text

   tests/run_bench.sh                 all runs, fails if any run fails or all take over 40 s
   tests/run_bench.sh host workload   some runs

The script builds the bench once under ``build/bench/top`` and keeps a log for each
run there. It reads the kit's model of ``sky130_fd_sc_hd__sdlclkp_4`` in place from
``$PDK_ROOT``. Every run ends with ``BENCH PASS`` as its last line, or prints
``BENCH FAIL`` with the first difference and stops.

How a run works
---------------

``clk_dsp`` takes its period from ``+period_ns``. ``clk_fec`` runs at 10 ns with a
start offset chosen for each run, so the runs see the two clocks at different phases.
Both reset pins are driven high at power-up, asserted after four cycles and released
together 20 ``clk_dsp`` cycles later, just after a falling edge. Cycle 0 is the first
rising edge of ``clk_dsp`` with ``rst_dsp_n`` high. The resets are not held from time 0,
because in simulation an asynchronous reset needs a falling edge to reach the flip-flops
behind a closed clock gate. Inputs change just after a falling edge.

Ten runs replay a case from the reference model, and two are directed runs that need
no model. A watchdog stops every run that outlives its planned length.

Case files
----------

``tests/cases/generate.py`` writes each case into ``tests/cases/NAME/`` from the
reference model. The bench reads the files with ``$readmemh`` and fails if one is
missing.

.. list-table::
   :header-rows: 1

   * - File
     - One line holds
   * - ``samples.hex``
     - a sample, 25 bits: I in 23:12, Q in 11:0, and bit 24 set if the sample comes
       three cycles after the one before instead of two. Sample 0 is presented in the
       start cycle (one cycle later if its bit 24 is set).
   * - ``host.hex``
     - a command word, 64 bits: the cycle after the start in 63:32, the word in 31:0
   * - ``expect_fec.hex``
     - an expected FEC word, in order, as the decoder takes it with ``fec_ready`` high
   * - ``expect_rsp.hex``
     - an expected response word, in order
   * - ``counts.hex``
     - ten 32-bit words, listed below

.. list-table::
   :header-rows: 1

   * - Word
     - Meaning
   * - 0 to 3
     - number of samples, host words, FEC words and responses
   * - 4
     - start cycle, at least 1
   * - 5
     - cycles to run after the start cycle
   * - 6, 7
     - a ``rst_dsp_n`` pulse in mid-run: the cycle after the start of its first edge
       with the pin low, and its length in cycles (0 for none)
   * - 8, 9
     - a sample and the FEC word of its symbol, for the latency figure (0 for none)

Every case ends with reads of ``STATUS``, ``MAIN_FREQUENCY``, ``MAIN_TIMING_RATE`` and
the eight counters, followed by every word of both predictor records (words 0 to
``STATE_WORDS`` + 2, each selected with ``RECORD_ADDRESS`` and read through
``RECORD_DATA``). The records hold the main path's state words from its last save or
drift sample, so the low bits of the loop state, which rarely change a soft symbol, are
compared with the model as well.

A host word is presented in its cycle and held until it is taken. The bench fails if
``host_cmd_ready`` is low in that cycle, except in the four cycles after a reset
release, where the word waits. ``host_rsp_ready`` and ``fec_ready`` are held high.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - no unknown output
     - after the reset release, ``host_cmd_ready``, ``host_rsp_valid``, ``fec_valid`` and
       ``scan_out`` are never X or Z, nor is the data of a valid word. Verilator is
       two-state, so this check bites only in a four-state simulator.
   * - reset behaviour
     - while ``rst_dsp_n`` is low, ``host_cmd_ready`` and ``host_rsp_valid`` are low, and
       they fall at the assertion itself. While ``rst_fec_n`` is low, ``fec_valid`` is
       low, and it falls at the assertion.
   * - valid/ready
     - an offered FEC word or response stays unchanged until it is taken, and
       ``fec_valid`` never falls without a transfer except through ``rst_fec_n``
   * - host stream
     - ``host_cmd_ready`` is low whenever ``host_rsp_valid`` is high
   * - case comparison
     - every FEC word and response equals the expected one, with nothing extra and
       nothing missing at the end. A difference prints its index, the word received and
       the word expected, with the soft values and flags decoded.
   * - case outcome
     - the words carry the takeover flag exactly twice (start-up and the switch, or the
       start-up and the restart after the reset in ``reset_pending``), or once in
       ``swap_back`` and ``false_event``. The last word shows the incoming transmitter
       (transmitter 0 in those two runs) and the lock flag. This holds even when the
       model and the RTL agree on a wrong outcome.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - What it checks
     - Covers
   * - ``workload``
     - Sustained 256-QAM traffic at the nominal rate with one switch, against the model.
       Prints ``cycles_per_symbol`` (a least-squares fit of FEC word arrival times over
       the second half of the longest stretch without erasures, after the loops have
       settled), ``latency_cycles`` and ``cycles``. Its activity gives the power estimate.
     - throughput goal, R8, S4
   * - ``offset_fast``
     - Far ends 150 and 200 ppm fast, with a switch, against the model. From 1,000 to
       3,500 samples after the switch every fifth sample comes a cycle late, while the
       shadow path is running and again when the main path reads the same samples, so
       each Farrow weight queue takes a new entry in the cycle in which it hands one on.
     - R1, sample spacing
   * - ``offset_slow``
     - Far ends 150 and 200 ppm slow, 64-QAM, with a switch, against the model
     - R1
   * - ``notice_early``
     - A notice 1,200 samples before the switch
     - R3, S6
   * - ``notice_late``
     - A notice 800 samples after the switch
     - R3
   * - ``detect_only``
     - A switch with no notice, found by the phase-jump detector alone
     - R3
   * - ``swap_back``
     - A swap and a swap back 2,000 samples apart, which cancels the takeover and
       erases the span
     - R4, S3
   * - ``long_gap``
     - The incoming transmitter's record is stale, so its carrier and timing phase are
       random at the switch. The main path starts from a record whose timing rate is
       45 % fast, far outside the specified range, so its symbols come faster than the
       derotator takes them, fill both entries of the skid buffer and are dropped. It
       is unlocked until the takeover, so the save is skipped. ``STATUS`` is read every
       4 cycles through the preload, so the quadrant must hold its old value until the
       carrier phase word is sent and then change once.
     - R5, S1, skid buffer, quadrant
   * - ``reset_pending``
     - A ``rst_dsp_n`` pulse of 16 cycles while a takeover is pending, with traffic
       going on, a sample and a status READ in the first cycle after the release, and
       the refill of the buffer
     - R6, reset alone in mid-traffic
   * - ``false_event``
     - A phase hit of 25 degrees with no swap, whose takeover must be skipped
     - S2
   * - ``host``
     - Directed, no model. Reset values of every register. Write and read-back of every
       read-write register with three patterns, undefined bits reading zero. A WRITE
       data word that looks like a header. Eight malformed packets of every kind, none
       answered, counted exactly and changing no register. Counter clear. Two READs with
       ``host_rsp_ready`` low for 24 cycles, then sixteen reads with random
       ``host_rsp_ready``, in command order. Five samples one cycle after another,
       dropped and counted. ``buffer_filled`` before and after 4,104 samples. A notice
       with no phase jump, sent at a sample whose index ends in 110 of 128 because the
       detector's own indices are multiples of 128: the switch index equals the notice's
       sample within 8 samples, a second notice
       for the incoming transmitter merges and one for the main path's own transmitter
       is counted as ignored, and the takeover happens when the main path reaches the
       index, with exactly one FEC word flagged and the active transmitter changed. A
       ``rst_dsp_n`` pulse while a response waits: the response is lost, a READ
       presented in the first cycle after the release is taken at the fourth edge and
       returns the reset value.
     - register map, packets, counters, sample spacing rule, notices, access after
       reset
   * - ``fifo_resets``
     - Directed, no model, with the bench's own QPSK stream. Sequence count of every FEC
       word from 0 with no gap. Random ``fec_ready`` at 50 %. ``fec_ready`` low until
       the FIFO is full: exactly nine words held, and the gap in the sequence equals the
       counted drops. ``rst_fec_n`` at its minimum length at 20 offsets 2.5 ns apart
       after a word, covering every cycle of a transfer in both clocks: the counted
       drops fit the reset window and at most three words are lost in the FIFO.
       ``rst_dsp_n`` alone with a full FIFO, with a READ in the first cycle after it, and
       ``rst_dsp_n`` alone in each of the four cycles after a word: the waiting words
       arrive in order, nothing new comes before 4,096 new samples, and the first new
       word carries sequence 0 and the erasure flag. Both resets together, once at a
       fixed time and once from a random state of ``fec_ready`` and time.
       ``scan_mode`` raised with traffic running, which must change nothing, then both
       resets in scan mode with ``scan_en`` high while they are low: the outputs show
       reset values, and a READ presented in the first cycle after the release is taken
       at the second edge, because the pins reach the flip-flops without the
       synchronizers. A disable and enable in mid-traffic: ``buffer_filled`` falls and
       rises again 4,104 samples after the enable, no word reaches the port before
       then, the first new word is erased, and the sequence count continues. Prints
       ``step_latency_cycles``.
     - R7, S5, each reset alone and both, minimum length, random start, back-pressure,
       scan-mode reset, disable

A failing run stays in the list and is reported with its cause. A run is never
replaced by one that passes.

Minimum reset length
--------------------

Every mid-run reset is held for exactly the specification's minimum, 16 cycles of
each clock. At the functional clocks that is 200 ns, set by ``clk_dsp``. The bench
takes the longer of the two from the periods it runs at.

Latency figures
---------------

The FIFO input cannot be seen from the pins, so both latency figures run from the
sampling edge of a sample to the edge at which the decoder takes the word, and they
include the FIFO crossing of about three cycles. ``latency_cycles`` uses the sample and
word that the workload case marks. ``step_latency_cycles`` runs from the first
non-zero sample after 64 zero samples to the first non-zero word, and it can be two
cycles long when that sample is a mid-point sample. Both are upper bounds of the
sample-to-FIFO latency, whose limit is 8,230 cycles.

Carrier loop latency
--------------------

``tests/unit/carrier_loop_latency_tb.sv`` drives the ports of ``hsa_path`` alone, and
``tests/unit/run_carrier_loop_latency.sh`` builds and runs it. The path rests on a
single constellation point (127, 128), which the slicer takes with no phase error and
an LMS error below one step, so the carrier phase word does not move. The input is then
rotated by a fixed angle from one sample on. The test finds the cycle in which the
rotated cursor symbol enters the derotator from the outputs (the equalizer output of
cycle ``E`` + 4 holds the cursor), checks that cycle against the front end's timing
from the inputs, and finds the first change of the phase word in the ``state`` bus.
The loop is the cycles from that entry to the change, plus the one cycle of the sine
and cosine lookup, and the test fails above 13. Four trials cover two step parities and
both rotation senses.

Results
-------

The runs below were made with ``tests/run_bench.sh`` on the RTL and models of commit
3651864 (``EQ_TAPS`` = 6), with every case regenerated from those models. The twelve
runs took 10.2 s together. Eleven passed and ``fifo_resets`` failed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - ``workload``
     - pass
     - ``cycles_per_symbol`` 4.0000, ``latency_cycles`` 8,221, ``cycles`` 26,631
   * - ``offset_fast``
     - pass
     - ``cycles`` 27,131
   * - ``offset_slow``, ``notice_early``, ``notice_late``, ``detect_only``,
       ``long_gap``, ``false_event``
     - pass
     - ``cycles`` 26,631
   * - ``swap_back``
     - pass
     - ``cycles`` 31,431
   * - ``reset_pending``
     - pass
     - ``cycles`` 30,631
   * - ``host``
     - pass
     - ``cycles`` 17,229
   * - ``fifo_resets``
     - fail
     - ``step_latency_cycles`` 8,226, and the disable check fails
   * - carrier loop latency (all four trials)
     - pass
     - 11 cycles to the phase word, 12 cycles around the loop

In ``fifo_resets`` every step before the disable passes, the scan-mode reset included.
After the enable, two words reach the port 8 and 11 cycles later, long before 4,104 new
samples have been written. They carry the next sequence counts, so they are the symbols
that were inside the main path when it stopped. The first word after the refill comes
8,226 cycles after the enable without the erasure flag, although the main path still
holds samples and symbols from before the disable. Both go against the specification,
which asks the same after a disable and enable as after a ``clk_dsp`` reset. Nothing is
written to the FIFO before the refill, and the symbols made from old contents are
erased. The case runs never disable the block, so the model has not been compared with
the RTL there.

Over the whole ``workload`` run, from the first word to the last, the words arrive
4.0011 cycles apart. The excess comes from the timing loop, which moves the symbol
instants while it acquires after start-up and again after the takeover's timing load.
Between these the spacing is exactly 4 cycles. An earlier version of the
``workload`` case, in which the input stage reported the 256-QAM switch 128 samples
early and the takeover was skipped, failed the outcome check while matching the model
word for word.

Mutants, coverage and gate simulation are run by the sign-off command. On commit
``85ca41a`` the bench passed 16 of 16 items, coverage was 98.11 % of lines and 97.75 %
of branches, and the bench caught 30 of 30 mutants over all modules and 18 of 20 in
control logic. The two survivors in control logic are these.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test sees it
   * - ``u_control.buffer_hold[0]`` stuck at 0
     - It shortens the buffer region's 15-cycle clock hold after a disable to 8 cycles,
       in which the buffer does nothing, and no port shows it. A count of the edges at the
       SRAM model's clock pin caught it in the ``host`` run, but that count reads a clock
       inside the design, which the sign-off bench must not, so it was withdrawn.
   * - ``u_control.save_started`` stuck at 0 in ``at_save``
     - ``save_equal`` holds for one sample index only, and the switch ends 64 samples
       later, before that index can come round again, so the term never changes
       ``at_save``. The mutant is equivalent, but the sign-off command did not prove it.

The four-state check of the outputs has not been run on this bench, because Verilator
is two-state. ``scripts/four_state_reset.sh`` runs a short Icarus simulation for it.
