Verification
============

The top-level testbench ``tb/coua_hsa_tb.sv`` (module ``coua_hsa_tb``, instance ``dut``)
drives ``coua_hsa`` at its pins only and checks what comes out against the
specification in :doc:`interface` and against the reference model. It was written from
the documents and the port list, not from the unit RTL. The sign-off command runs it in
Verilator (``--binary --timing``) once for each ``+test=NAME`` and appends
``+period_ns=12.5``. The sign-off bench takes twelve runs at most, so the seven later
runs, ``start_shift`` and the six runs held to the far end's symbols or the record's
stamp, are listed in ``signoff/coua_hsa.toml`` as extra benches. The sign-off command
runs those for its coverage and mutant checks and not for its bench check. You can run
all nineteen with

.. code-block:: text

   tests/run_bench.sh                 all runs, fails if any run fails or the twelve sign-off runs take over 40 s
   tests/run_bench.sh host workload   some runs

The script builds the bench once under ``build/bench/top`` (``BENCH_BUILD`` names another
folder, ``BENCH_RTL`` another RTL folder) and keeps a log for each run there. It reads
the kit's model of ``sky130_fd_sc_hd__sdlclkp_4`` in place from ``$PDK_ROOT``. Every run
ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with the first
difference and stops.

How a run works
---------------

``clk_dsp`` takes its period from ``+period_ns``. ``clk_fec`` runs at 10 ns with a
start offset chosen for each run, so the runs see the two clocks at different phases.
Both reset pins are driven high at power-up, asserted after four cycles and released
together 20 ``clk_dsp`` cycles later, just after a falling edge. Cycle 0 is the first
rising edge of ``clk_dsp`` with ``rst_dsp_n`` high. The resets are not held from time 0,
because in simulation an asynchronous reset needs a falling edge to reach the flip-flops
behind a closed clock gate. Inputs change just after a falling edge.

Seventeen runs replay a case from the reference model, and two are directed runs that need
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
     - a sample, 40 bits: I in 23:12, Q in 11:0, and in 39:24 the cycles by which the
       sample comes later than two cycles after the one before. Sample 0 is presented
       in the start cycle plus its own extra cycles.
   * - ``host.hex``
     - a command word, 64 bits: the cycle after the start in 63:32, the word in 31:0
   * - ``expect_fec.hex``
     - an expected FEC word, in order, as the decoder takes it with ``fec_ready`` high
   * - ``expect_rsp.hex``
     - an expected response word, in order
   * - ``counts.hex``
     - ten 32-bit words, listed below, and two more in a case with ``truth.hex``
   * - ``truth.hex``
     - the far end's symbol, from its symbol 0, which is on time at the first sample
       written into the buffer: the I level in 15:8 and the Q level in 7:0, as signed
       odd integers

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
   * - 10, 11
     - the number of symbols in ``truth.hex`` and the slicer's largest level (1 for QPSK,
       3 for 16-QAM)

Every case ends with reads of ``STATUS``, ``MAIN_FREQUENCY``, ``MAIN_TIMING_RATE`` and
the eight counters, followed by every word of both predictor records (words 0 to
``STATE_WORDS`` + 2, each selected with ``RECORD_ADDRESS`` and read through
``RECORD_DATA``). The records hold the main path's state words from its last save or
drift sample, so the low bits of the loop state, which rarely change a soft symbol, are
compared with the model as well.

A host word is presented in its cycle and held until it is taken. The bench fails if
``host_cmd_ready`` is low in that cycle, except in the four cycles after a reset
release, where the word waits. ``host_rsp_ready`` and ``fec_ready`` are held high.
The host words of a case keep the cycles in which the model took them, so a case must
be written again whenever the host's timing changes.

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
     - ``host_cmd_ready`` is low whenever ``host_rsp_valid`` is high and in the cycle
       after a response is taken. Every response answers a READ, in command order, and
       the bench keeps the last value read from each register.
   * - case comparison
     - every FEC word and response equals the expected one, with nothing extra and
       nothing missing at the end. A difference prints its index, the word received and
       the word expected, with the soft values and flags decoded.
   * - case outcome
     - the scenario's own outcome, listed below, which holds even when the model and
       the RTL agree on a wrong one. Every miss is printed before the run fails.

Each case up to ``start_shift`` has the outcome below. The counters are the last values
read at the end of the case, and in every case ``SAMPLE_DROPPED``, ``SYMBOL_DROPPED``, ``EVENT_IGNORED``,
``SEQUENCE_ERROR`` and ``MALFORMED_PACKETS`` must read zero.

.. list-table::
   :header-rows: 1

   * - Case
     - Words with the takeover flag
     - Last word
     - ``TAKEOVER_DONE``, ``_FAILED``, ``_CANCELLED``
   * - ``swap_back``
     - 1
     - transmitter 0, locked
     - 1, 0, 1
   * - ``false_event``
     - 1
     - transmitter 0, locked
     - 1, 1, 0
   * - ``reset_pending``
     - 2 (start-up and the restart)
     - transmitter 1, locked
     - 1, 0, 0 (the reset clears the start-up's count)
   * - every other case
     - 2 (start-up and the switch)
     - transmitter 1, locked
     - 2, 0, 0

``long_gap`` and ``notice_early`` read ``STATUS`` every 4 cycles through the switch's
preload. In each of them the longest series of ``STATUS`` reads at most 8 cycles apart
must hold at least 16 reads, and the quadrant must change exactly once within it.

Checks against the far end
--------------------------

The reference model can share a defect with the RTL, so five runs also hold the FEC
words to the symbols that the far end sent. In these cases the far end has no echo and
no rate offset, its symbol k is on time at the written sample 2k, and each record that
the host writes holds its exact state at the record's stamp. ``truth.hex`` lists its
symbols. The bench slices each soft value as the slicer does,
clamp(2 (v >> 8) + 1, -L, L), and compares the FEC word whose sequence count is k,
counted from 0 over every word, with the far end's symbol k + c. Because the pipeline
sets c, the bench takes the c from -16 to 256 that fits the first 100 clean words best.
No rotation is allowed.

Every one of these runs also needs a sequence count that starts at 0 and runs on without
a gap, at most 32 erased words for each takeover, and zero in ``SAMPLE_DROPPED``,
``SYMBOL_DROPPED``, ``EVENT_IGNORED``, ``TAKEOVER_FAILED``, ``TAKEOVER_CANCELLED``,
``SEQUENCE_ERROR`` and ``MALFORMED_PACKETS``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Rule
   * - ``takeover_slip``
     - 13 words with the takeover flag and ``TAKEOVER_DONE`` 13 (the initialization and
       12 switches). The stretch from each flag to the next is fitted on its first 100
       clean words, searching c within 8 of the stretch before, and all 100 must fit.
       c must stay at the start-up's value across every takeover, and every clean word
       from the start-up on must equal the far end's symbol k + c. Prints
       ``moved_takeovers`` and ``wrong_decisions``.
   * - ``init_frequency``, ``init_phase``
     - One word with the takeover flag and ``TAKEOVER_DONE`` 1. The lock flag is set in
       a word before word 2,000 and in every word from 2,000 on, and no word names
       transmitter 1. The first 100 clean words all equal the far end's symbols, and at
       most 1 in 1,000 clean words over the run differs. Prints ``first_locked_word``
       and ``wrong_decisions``.
   * - ``init_quadrant``
     - The last ``STATUS`` read, after the initialization, shows ``quadrant`` 1, with
       ``takeover_pending``, ``shadow_on`` and ``active_transmitter`` at 0.
       ``TAKEOVER_DONE`` reads 1. Prints ``quadrant``.
   * - ``init_disable``
     - The WRITE that clears ``enable`` is taken at the edge of the last written sample.
       The bench counts the written samples N itself. While ``enable`` is low,
       ``TAKEOVER_DONE`` reads 2 and record 1's stamp reads N + 8. Two words carry the
       takeover flag. Before the disable and after the enable, the first 100 clean words
       all fit the far end's symbols (the offset after the enable is searched up to 4,096
       symbols on) and no clean word differs. Lock comes within 400 words after the
       enable and is kept, and clean words name transmitter 0 before the enable and 1
       after it. Prints ``record_stamp``, ``wrong_decisions`` and ``first_locked_word``.
   * - ``init_late``
     - The WRITE that starts the initialization keeps ``enable`` set. The bench counts
       the written samples N that the switch control has counted when the request
       acts: a sample taken at edge t is counted in ``sample_time`` from cycle t + 5
       (the input stage's write register, :doc:`units/input`), and a data word taken
       at edge n raises ``init_request`` in cycle n + 2 (:doc:`interface`), so N
       counts the samples taken up to edge n - 3. N must be over 3,080, and record 0's
       stamp, read after the request and before the first FEC word, must be
       N + 1,024 - 4,096, the main path's first sample (:doc:`units/control`, Host
       initialization). The other rules are those of ``init_phase``, with c searched
       from -16 to 256 symbols after the (stamp - 8) / 2 symbols that the late start
       skips. Prints ``record_stamp``, ``first_locked_word`` and ``wrong_decisions``.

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
     - Far ends 150 and 200 ppm slow, 64-QAM, with a switch, against the model. From
       cycle 10,000 to 24,000 the host rewrites ``CARRIER_LOOP`` every 301 cycles,
       alternating between the case's gains and one shift lower, and ``LMS`` in the same
       way half a spacing later, 47 times each. The spacing is 1 modulo 4 and modulo 3,
       so the writes meet every phase of the symbol schedule, and a path that took the
       gains in another cycle than ``E`` + 5, or the step size in another cycle than its
       operand cycle, would leave ``MAIN_FREQUENCY``, the record words and the soft
       values apart from the model.
     - R1, configuration timing
   * - ``notice_early``
     - A notice 1,200 samples before the switch. ``STATUS`` is read every 4 cycles
       through the switch's preload, in which the quadrant changes from 2 to 1, so it
       must hold 2 until the carrier phase word is sent.
     - R3, S6, quadrant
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
     - A carrier phase hit of 25 degrees on QPSK with no swap. The trim brings QPSK to
       480 soft units per level, the level that the detector's seven-bit products need
       (at 120 units it no longer sees the hit). The detector takes the hit for a swap
       to transmitter 1, whose record is 31.5 kHz away from the signal, so the shadow
       path does not lock, the takeover is skipped and counted in ``TAKEOVER_FAILED``,
       and the main path stays on transmitter 0 through the erased guard span.
     - S2, failed takeover
   * - ``host``
     - Directed, no model. Reset values of every register. Write and read-back of every
       read-write register with three patterns, undefined bits reading zero. A WRITE
       data word that looks like a header. Eight malformed packets of every kind, none
       answered, counted exactly and changing no register. Counter clear. Every READ
       answered 2 cycles after its header while ``host_rsp_ready`` is high. A READ, a
       WRITE and a READ of ``GAIN`` offered in every cycle: the WRITE header is taken
       one edge after the first READ and held, its data word three edges later, and the
       responses return the old and the written value. Two READs with
       ``host_rsp_ready`` low for 24 cycles: the second header is taken at the next
       edge and held, no later word is taken while the response waits, and the WRITE
       behind them is taken only after both responses. Then sixteen reads with random
       ``host_rsp_ready``, in command order. Five samples one cycle after another,
       dropped and counted. ``buffer_filled`` before and after 4,104 samples. A notice
       with no phase jump, sent at a sample whose index ends in 110 of 128 because the
       detector's own indices are multiples of 128: the switch index equals the notice's
       sample within 8 samples, a second notice
       for the incoming transmitter merges and one for the main path's own transmitter
       is counted as ignored, and the takeover happens when the main path reaches the
       index, with exactly one FEC word flagged and the active transmitter changed. A
       ``rst_dsp_n`` pulse while a response waits: the response is lost, a READ
       presented in the first cycle after the release is taken at the fourth edge,
       answered 2 cycles later and returns the reset value.
     - register map, packets, counters, sample spacing rule, notices, access after
       reset
   * - ``fifo_resets``
     - Directed, no model, with the bench's own QPSK stream. Sequence count of every FEC
       word from 0 with no gap. Random ``fec_ready`` at 50 %. Two stalls of
       ``fec_ready`` until the FIFO is full, each started just after a word: the first
       holds exactly nine words, and the second is sized to drop exactly 32 symbols,
       which leave no gap in the 4-bit sequence count. ``SYMBOL_DROPPED``, read by the
       host, must equal the symbols made less the words delivered. Symbols are made
       exactly four cycles apart, so the arrival times of two words in steady flow give
       the number made, and the sequence count must agree with it modulo 16. The
       plusarg ``+drop_error=N`` adds N to the counter value, so that you can see the
       check fail. ``rst_fec_n`` at its minimum length at 20 offsets 2.5 ns apart after
       a word, covering every cycle of a transfer in both clocks: the counted drops fit
       the reset window and at most three words are lost in the FIFO. ``rst_fec_n``
       alone from a random state of ``fec_ready`` and time, with the lost words counted
       from the arrival times. ``rst_dsp_n`` alone with a full FIFO, in each of the four
       cycles after a word, and from a random state: the waiting words arrive in order,
       nothing new comes before 4,096 new samples, and the first new word carries
       sequence 0 and the erasure flag. Both resets together, released at eight points
       6.25 ns apart over the 50 ns of one word's transfer and once from a random state.
       A READ is presented in the first cycle after the release of ``rst_fec_n`` from a
       random state, of ``rst_dsp_n`` with a full FIFO and from a random state, and of
       both resets at every step. It must be taken at the fourth edge after
       ``rst_dsp_n`` or both resets and at the first edge after ``rst_fec_n`` alone, and
       answered 2 cycles later with the reset value. ``scan_mode`` raised with traffic running, which must
       change nothing, then both resets in scan mode with ``scan_en`` high while they
       are low: the outputs show reset values, and a READ presented in the first cycle
       after the release is taken at the second edge, because the pins reach the
       flip-flops without the synchronizers. A disable and enable in mid-traffic:
       ``buffer_filled`` falls and rises again 4,104 samples after the enable, no word
       reaches the port before then, the first new word is erased, and the sequence
       count continues. Prints ``step_latency_cycles``.
     - R7, S5, each reset alone and both, minimum length, random start, each cycle of
       a transfer, access after each reset, back-pressure, scan-mode reset, disable
   * - ``start_shift``
     - The ``workload`` case with the host programme 170 cycles later, so that the main
       path starts 85 samples later and the switch falls elsewhere in the detector's
       blocks. Run by ``tests/run_bench.sh`` only.
     - phase-jump detector
   * - ``takeover_slip``
     - QPSK at 512 units per level and 35 dB with no carrier offset, held to the far end.
       The registers hold ``GAIN`` 0x400, ``CARRIER_LOOP`` 0x0600, ``TIMING_LOOP``
       0x0E04, ``LMS`` 0x0A, ``LOCK_THRESHOLD`` 0x800, ``DETECT_THRESHOLD`` 0xFFFF and
       ``NOTICE_WINDOW`` 0. Both records hold the far end's state at stamp 0, and
       transmitter 0 is initialized with ``enable`` low. From 500 symbols after the
       main path starts, twelve notices name transmitters 1, 0, 1 and so on, 4,401
       samples apart, while nothing changes on air. The odd spacing puts every second
       switch index on the sample between two symbols, where the timing phase word
       wraps. Run by ``tests/run_bench.sh`` only, 119,831 cycles.
     - takeover timing, sequence count
   * - ``init_frequency``
     - 16-QAM at 256 units per level and 32 dB, held to the far end. The registers are
       those of ``takeover_slip`` with ``CARRIER_LOOP`` 0x0802. Record 0 holds the far
       end's state at the first written sample, stamp 0: carrier phase 0x0E38_E38E (20
       degrees) and carrier frequency 0x0004_0000 (1/16,384 turn per symbol, 1.22 kHz).
       Transmitter 0 is initialized with ``enable`` low before any sample is written.
       Run by ``tests/run_bench.sh`` only.
     - initialization, recorded carrier frequency
   * - ``init_phase``
     - As ``init_frequency`` with no carrier offset and a carrier phase of 0x1999_999A
       (36 degrees). Record 0 is written while the buffer fills, from the 800th written
       sample on, and is stamped at that sample. The initialization follows with
       ``enable`` high, about 1,000 samples after ``enable`` rose. Run by
       ``tests/run_bench.sh`` only.
     - initialization during the fill, recorded carrier phase
   * - ``init_quadrant``
     - 501 samples written with ``enable`` high, then ``enable`` low. Record 0 holds a
       carrier phase of 0x238E_38E4 (50 degrees) and a carrier frequency of 859,000
       (0.0002 turn per symbol), stamped at the count of written samples, and
       transmitter 0 is initialized with no seed since reset. Run by
       ``tests/run_bench.sh`` only.
     - quadrant in ``STATUS``
   * - ``init_disable``
     - QPSK at 512 units per level and 32 dB, carrier phase 0x1C71_C71C (40 degrees),
       carrier frequency 0x0004_0000 and the symbols a third of a symbol off the even
       samples, held to the far end. The registers are those of ``takeover_slip``, and
       transmitter 0 is initialized with ``enable`` low. After 6,750 written samples,
       record 1 holds the far end's exact state at stamp 0, and one WRITE of ``CONTROL``
       = 0x300 clears ``enable`` and initializes transmitter 1 while a sample is still on
       its way to the buffer. The samples pause for 900 cycles, the host reads
       ``TAKEOVER_DONE`` and the stamp, and ``CONTROL`` = 0x001 restarts the link on the
       far end's next sample. Run by ``tests/run_bench.sh`` only, 31,531 cycles.
     - initialization with the disable, ``start_time``
   * - ``init_late``
     - As ``init_phase`` with carrier frequency 0x0002_0000, the symbols a quarter of a
       symbol off the even samples, 10,600 samples and noise seed 36. Record 0 is
       written from the 3,400th written sample on and stamped at that sample, and the
       initialization follows with ``enable`` high after 3,600 counted samples, so the
       main path starts at sample 528 instead of 8. The host reads record 0's stamp
       800 cycles after the request. 22,631 cycles.
     - initialization late in the fill, ``start_time``

A failing run stays in the list and is reported with its cause. A run is never
replaced by one that passes.

On 4ce04c1 all nineteen runs pass (8.9 s, the twelve sign-off runs 5.6 s), and
``init_late`` reads stamp 528 after 3,600 counted samples, locks from FEC word 266 and
has no wrong decision in 2,978 clean words. ``signoff run --only
lock,design,bench,coverage,mutants`` on the same files passed the bench with 16 of 16
items, covered 98.46 % of lines and 98.23 % of branches, and caught 30 of 30 mutants
over all modules and 19 of 20 in control logic (``u_control.save_started`` survives,
below).

An RTL copy with ``INIT_LEAD`` = 1,023 in ``hsa_switch_control`` passed every CI test
before ``init_late``, because no run made an initialization after more than 3,080
written samples. The copy is consistent with itself: it predicts the record to the
sample one earlier and starts the main path there, so the decoded stream still fits the
far end. With it ``init_late`` stops at ``BENCH FAIL init_late: host response 0: got
0000020f, expected 00000210``. With a case written from a model with the same change,
every word matches and the bench's own check fails with ``record 0's stamp reads 527
after a request at 3600 written samples, expected 528``. The switch control unit bench
(``tests/unit/run_control.sh``) fails its ``init_late`` and ``init_fill_edge`` cases
with the copy (4,990 and 2,836 mismatching cycles); CI runs it from 4ce04c1 on.

Minimum reset length
--------------------

Every mid-run reset is held for exactly the specification's minimum, 16 cycles of
each clock. At the functional clocks that is 200 ns, set by ``clk_dsp``. The bench
takes the longer of the two from the periods it runs at.

Reset cases
-----------

.. list-table::
   :header-rows: 1

   * - Case
     - Where it is run
   * - ``rst_dsp_n`` alone in mid-traffic
     - ``reset_pending`` (a takeover pending), ``host`` (a response waiting),
       ``fifo_resets`` (a full FIFO, each of the four cycles after a word, a random state)
   * - ``rst_fec_n`` alone in mid-traffic
     - ``fifo_resets`` (20 offsets after a word, a random state)
   * - both together
     - ``fifo_resets`` (eight release points over a transfer, a random state, scan mode)
   * - minimum length
     - every reset after the start-up
   * - random start state
     - ``fifo_resets``: each reset alone and both together, after a random stretch of
       random ``fec_ready`` and at a random time within the cycle. The values come from
       ``$urandom``, which the sign-off gate simulation seeds afresh.
   * - each cycle of a transfer between the clocks
     - ``fifo_resets``: ``rst_fec_n`` every 2.5 ns over 50 ns after a word (four
       ``clk_dsp`` and five ``clk_fec`` cycles), ``rst_dsp_n`` in each of the four
       ``clk_dsp`` cycles after a word, and both every 6.25 ns over the same 50 ns
   * - host access in the first cycle after the reset
     - ``rst_dsp_n``: ``host``, ``reset_pending`` and ``fifo_resets``. ``rst_fec_n`` and
       both together: ``fifo_resets``, in functional and in scan mode.

Host unit bench
---------------

``tests/unit/run_host.py`` writes vectors from the host model for seeds 1 to 3 (random
packets, back-pressure, record accesses, resets and saturated counters), and
``tests/unit/host_tb.sv`` compares ``hsa_host`` with them cycle by cycle in Icarus.
Beside the model, the bench holds the unit to the timing of :doc:`interface` on its own.
A READ header outside ``RECORD_DATA`` that is taken at edge n and not held must have its
response valid after edge n + 1 and not before. A word taken right after a READ header
or a ``RECORD_DATA`` write data word is held, and ``host_cmd_ready`` must stay low while
it is held and in the cycle after every response is taken. A record READ must be
answered in the cycle after the predictor answers. A seed fails if it checks no
latency or holds no word.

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

The runs below were made with ``tests/run_bench.sh`` on the RTL and models of db2beec
(``EQ_TAPS`` = 6, host ports registered), with every case written again from those
models. All thirteen runs pass, and the twelve sign-off runs took 6.7 s together.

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
       ``long_gap``, ``false_event``, ``start_shift``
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
     - ``cycles`` 17,480
   * - ``fifo_resets``
     - pass
     - ``step_latency_cycles`` 8,226, ``cycles`` 154,833; full FIFO 29 and 32 symbols
       dropped and counted; eight ``$urandom`` seeds pass
   * - host unit bench, seeds 1 to 3
     - pass
     - 0 mismatches in 3,123, 3,203 and 3,149 cycles, 265, 269 and 280 response
       latencies checked, 239, 251 and 265 words held

``signoff run --only bench,coverage,mutants`` on the same files passed the bench with
16 of 16 items, covered 98.09 % of lines and 97.79 % of branches, and caught 30 of 30
mutants over all modules (two more proved equivalent) and 18 of 20 in control logic.

With ``+drop_error=16`` the full-FIFO check of ``fifo_resets`` fails as it should::

   BENCH FAIL fifo_resets: full FIFO: SYMBOL_DROPPED counts 45, but 57 symbols were made and 28 delivered, so 29 were dropped

Two RTL copies that hand the carrier-loop gains or the LMS step size to both paths one
cycle late fail ``offset_slow`` at FEC words 85 and 77, and every other run passes them.

An RTL copy whose predictor also sets ``quadrant`` in the first pass of a preload, when
the unadvanced carrier phase is at the head, fails ``notice_early`` with the line below,
and every other run passes it. The quadrant changes about 176 cycles early there. In
``long_gap`` the stale record's unadvanced phase gives the old quadrant, so that run
cannot show it. The same copy fails the ``phase_advance``, ``quadrant_and_saturation``
and ``initialization`` cases of the predictor unit bench. ::

   BENCH FAIL notice_early: host response 124: got 138000d5, expected 138000e5

Without its poll, ``notice_early`` fails its own check with ``STATUS is polled 1 times
in a row, expected at least 16``. With the poll, all seventeen runs pass on the RTL of
65c775d, and the twelve sign-off runs take 7.9 s together.

Over the whole ``workload`` run, from the first word to the last, the words arrive
4.0004 cycles apart. The excess comes from the timing loop, which moves the symbol
instants while it acquires after start-up and again after the takeover's timing load.
Between these the spacing is exactly 4 cycles.

Misses and gaps
---------------

The four runs held to the far end were added on 5c716a4, with cases written from the
models of that commit, which have the same defects as its RTL. On 5c716a4 every FEC word
and response of these runs matches the model, and each run fails on its own check.
The thirteen older runs pass with the same bench. ``init_disable`` was added in the same
way on 1e27767, the RTL before the initialization's wait for the last writes. These
cases must be written again when the models change.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Run
     - First line
     - Figures
   * - ``takeover_slip``
     - ``BENCH FAIL takeover_slip: 2 of 12 takeovers move the decoded stream by a
       symbol (and 2 more misses, listed above)``
     - takeover 6 moves c from 3 to 2 and takeover 10 back to 3, both at odd switch
       indices, and 6,610 of 26,989 clean words are wrong; 2.2 s
   * - ``init_frequency``
     - ``BENCH FAIL init_frequency: the main path never reports lock in 3043 FEC words
       (and 2 more misses, listed above)``
     - the main path starts at -40.1 degrees against the far end's 20.1, 15 of the
       first 100 clean words and 187 of 3,038 are right; 0.4 s
   * - ``init_phase``
     - ``BENCH FAIL init_phase: the main path never reports lock in 3044 FEC words (and
       2 more misses, listed above)``
     - the preload sends carrier phase 0 against the record's 36 degrees, 30 of the
       first 100 clean words and 740 of 3,038 are right; 0.4 s
   * - ``init_quadrant``
     - ``BENCH FAIL init_quadrant: STATUS.quadrant is 0 after the initialization,
       expected 1``
     - quadrant 0; 0.1 s
   * - ``init_disable``
     - on 1e27767 with the case written from that commit's model, the stamp, fit,
       wrong-decision and lock checks fail (four misses); with the current case the run
       stops first at ``host response 1: got 00001a65, expected 00001a66``
     - stamp 6,757 for 6,750 written samples; 886 to 1,137 clean words wrong and lock
       808 to 969 words after the enable over four noise seeds (35, 41, 52, 63), against
       stamp 6,758, no wrong word and lock 237 to 239 words in on 09dbdb7

On the detector before db2beec, ``start_shift`` matched the model word for word (3,680
FEC words and 49 responses) and failed its scenario with these lines:

.. code-block:: text

   scenario miss: 1 FEC words carry the takeover flag, expected 2
   scenario miss: the run ends on transmitter 0, expected 1
   scenario miss: the main path is not locked at the end of the run
   scenario miss: TAKEOVER_DONE reads 1 at the end, expected 2
   scenario miss: TAKEOVER_CANCELLED reads 1 at the end, expected 0
   BENCH FAIL start_shift: 5 scenario misses, listed above

The detector reported a jump at sample 4,718, within three blocks of the start of its
runs, where the link has none, and the control took it as a swap to transmitter 1. The
real swap at sample 5,998 came while the runs were held after that decision, and a
second false decision at sample 7,918 cancelled the takeover. Before the host ports
were registered, the same case gave false decisions at samples 4,443 and 7,643. With the
detector of db2beec the case gives one decision at sample 5,998, merged with its notice,
and the takeover.

With the far ends at the phases that the cases draw, the generator's own count against
the channel truth shows three weak spots of the switch, each in the model and the RTL
alike and each also with the load of the timing phase made as it was before the
takeover mend, so they come from the far end's phase and not from that change.

* ``workload``: the detector decides the swap at sample 6,041 only at index 6,553, four
  blocks late, although its notice arms it 100 samples before. The samples from the
  swap to 192 before that index are decoded with the old state, and 158 of the 871
  symbols after the swap are wrong (61 wrong before it). The detector decided in time
  when transmitter 0 started at 0, 15 or 30 degrees and four blocks late at 45, 60 or
  75 degrees.
* ``reset_pending``: its swap is decided at index 6,681, 640 samples late. The run
  cannot show it, because its ``rst_dsp_n`` pulse comes before the main path reaches
  the index.
* ``start_shift``: the swap is decided in time, but 45 of the 991 symbols after it are
  wrong, all within the 125 symbols that follow the 512 erased samples, while the main
  path settles on the taken-over state.

The runs pass, because their checks look at the FEC words against the model, the
counters and the flags, not at the decisions.

``start_shift`` is not among the sign-off bench's twelve runs. It is an extra bench of
``signoff/coua_hsa.toml``, so it counts for the coverage and mutant checks.

The mutants that survive are these.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no sign-off run sees it
   * - ``u_control.buffer_hold[0]`` stuck at 0
     - It shortens the buffer region's clock hold after a disable from 15 cycles to 7.
       The input stage writes nothing while ``enable`` is low, and a write reaches its
       SRAM through the macro input register at the second edge, so the edges that the
       mutant removes clock only empty registers. After the next enable the main path ignores
       the buffer until 4,104 new samples have been written, so no port can show the
       shorter hold. Counting the edges at the SRAM clock pin catches it, but the
       sign-off bench must not read a clock inside the design.
   * - ``u_control.save_started`` stuck at 0 in ``at_save``
     - The term changes ``at_save`` only in a cycle in which a switch is pending, a
       buffered sample is present, ``save_equal`` holds and the save has already been
       made. The save leaves the main path 64 indices before the switch index. Each
       present sample moves it one index on, and the sample at the switch index ends
       the switch, so while the flag is set the main path stays 1 to 64 indices short
       of the switch index. ``save_equal`` needs 65. The indices stay one apart because
       each buffered index is the sample counter's written index 4,096 back, four
       cycles later, and only a reset restarts that counter. A reset or a disable ends
       the switch, every new switch clears the flag, and the lead of at least 512
       samples that a new switch needs puts its save point ahead of the main path. The
       mutant is equivalent, but the sign-off command did not prove it. An RTL copy
       without the term passes all eighteen runs with logs that equal the real RTL's
       line for line, apart from Verilator's run times. ``fifo_resets``, the only run
       that draws random values, makes no switch.
   * - ``u_predictor.head_at_word`` stuck at 1 in the load of ``timing_product``
     - It loads ``timing_product`` in every cycle of ``STATE_SEEK``, not only when the
       word comes round. Only the first word of a preload waits in that state, because
       each later word is at the head in the cycle after the one before is written
       back. That first word is word 0, not the timing phase, so the mutant loads 0
       while ``timing_product`` is already 0. The flag is 1 only from the load of the
       timing phase to the load of the timing rate, and a reset clears it. The
       flip-flop therefore holds the same value in every cycle. The mutant is
       equivalent, but the sign-off command did not prove it. The predictor unit bench
       and all seventeen bench runs pass with it.

The four-state check of the outputs has not been run on this bench, because Verilator
is two-state. ``scripts/four_state_reset.sh`` runs a short Icarus simulation for it.
The carrier loop latency test was not run again for these results.
