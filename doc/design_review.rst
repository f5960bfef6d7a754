Design review
=============

The plan was reviewed against the requirements from three directions: ordinary
operation, limits and mode changes, and the budgets. A second reading of the plan added
the cases S1 to S6. Each row gives the failing case that the review worked through, its
severity, the fix now in the specification, and the bench run (``+test=NAME`` of
``tb/coua_hsa_tb.sv``), unit test or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A far end faster than ``clk_dsp``/4 needs more than one symbol per four cycles. At
       +20 ppm a fixed four-cycle schedule loses a symbol every 2.5 ms.
     - serious
     - The Farrow gives up to two interpolants in one slot, and the symbol chain takes a
       symbol every three cycles through a two-entry skid buffer. The offset range is
       stated (+-200 ppm, at least +-100 ppm).
     - ``offset_fast`` and ``offset_slow``, no symbol lost or repeated against the model
   * - R2
     - The carrier loop left out the equalizer's cursor delay. With the cursor at tap 2
       the loop was 19 cycles against the limit of 13.
     - serious
     - Cursor at tap 1, the loop counted for the cursor sample (12 cycles), with
       dedicated multipliers in the loop.
     - ``tests/unit/carrier_loop_latency_tb.sv``
   * - R3
     - The switch was marked at the event. A detector that averages 128 samples marks 128
       samples late, and an early notice switched 200 symbols of the old transmitter to
       the new state.
     - serious
     - The switch index is a register set by the detector to its decision minus its
       latency. A notice arms the detector and falls back to its own sample. The takeover
       compares the index with the main path's read position.
     - ``notice_early``, ``notice_late``, ``detect_only``
   * - R4
     - A swap back inside the buffer window was ignored, so the main path loaded a state
       that had tracked the wrong transmitter.
     - serious
     - A return to the main path's own transmitter cancels the takeover, erases the span
       and freezes the loops across it.
     - ``swap_back`` (2,000 samples apart)
   * - R5
     - A carrier phase predicted over seconds is random, and a decision-directed 256-QAM
       loop then locks at a wrong quadrant or falsely.
     - serious
     - The carrier phase is seeded from a fourth-power estimate, with the quadrant
       nearest the prediction. The quadrant is reported.
     - ``long_gap``
   * - R6
     - After a ``clk_dsp`` reset the SRAMs keep old words, so the main path restarted on
       stale samples and old marks.
     - serious
     - The main path treats the buffer as empty until 4,096 new samples are written.
     - ``reset_pending``, gate simulation from random and all-ones starts
   * - R7
     - A reset of one side of the FIFO cleared its pointer at once, and the other side
       could sample the jump and send words from the previous lap.
     - serious
     - Superseded by S5: the write side clears its pointer only through a synchronized
       copy of the ``clk_fec`` reset, and a ``clk_dsp`` reset leaves the FIFO alone.
     - ``fifo_resets``, ``tests/unit/fifo_tb.sv``
   * - R8
     - The buffer's extra registers put the main path 4,097 or more samples behind the
       shadow path, so every takeover swapped the on-time and mid-point strobes.
     - serious
     - The live feed passes through registers that match the buffer's, so the two paths
       are exactly 8,192 cycles apart.
     - ``workload`` (no transient after the takeover), ``tests/unit/buffer_tb.sv``
   * - R9
     - A row of four macros with fixed channels was wider than the core at 45 %, and the
       port-1 tie-offs had no room.
     - moderate
     - Outer macros flush with the core edges, channels derived from the core width, and
       a 20 um core margin.
     - ``scripts/check_floorplan.tcl`` after every placement
   * - R10
     - A single-stage 12 x 12 product behind a time-sharing multiplexer leaves about
       0.3 ns at the slow corner.
     - moderate
     - Time-shared multipliers take registered operands and two stages.
     - placed timing at ss_100C_1v60, last in run c2 (``runs/closure_c.rst``)
   * - R11
     - Hold on the takeover bus at ff closes only if the shadow and main trees differ by
       about 0.2 ns or less. The preload and save buses have the same exposure.
     - moderate
     - Shadow, main and predictor leaves matched within 0.15 ns at ff and 0.3 ns at ss.
       Preload and save are word-serial.
     - trunk report (``scripts/trunk_report.tcl``) and sign-off hold at ff; in run c2f
       (c2 after the ECO stage and clock ECO) hold at ff is met (+0.076 ns) and the
       matching is 0.096 ns at ff (met) and 0.328 ns at ss (missed;
       ``runs/closure_c.rst``, ``runs/signoff_c2f.txt``); in run c2i (c2f's ECO
       stage followed by two clock ECO rounds, the second with the script of
       ``9c2da1f``; trunk report only, no sign-off run) 0.225 ns at ss and 0.090 ns
       at ff, both met (``runs/closure_d.rst``); in release 1.0 (clean run of
       ``a30a0b5``, whole sign-off run and trunk report) hold at ff +0.076 ns and the
       matching 0.283 ns at ss and 0.104 ns at ff, both met (``runs/release_1_0.rst``);
       in release 1.1 (clean run of ``0a5633a``, whole sign-off run and trunk report)
       hold at ff +0.110 ns and the matching 0.280 ns at ss and 0.116 ns at ff, both met
       (``runs/signoff_0a5633a.txt``, ``runs/trunk_0a5633a.txt``); in release 1.2
       (clean run of ``0b2b2f2``, whole sign-off run and trunk report) hold at ff
       +0.108 ns (met) and the matching 0.308 ns at ss (missed: main's last leaf at
       3.768 ns against the shadow's first at 3.460 ns) and 0.127 ns at ff (met) (``runs/signoff_0b2b2f2.txt``,
       ``runs/trunk_0b2b2f2.txt``); in release 1.3 (clean run of ``169698f``, whole
       sign-off run and trunk report) hold at ff +0.107 ns (met) and the matching
       0.315 ns at ss (missed: main's last leaf at 3.775 ns against the shadow's first
       at 3.460 ns) and 0.130 ns at ff (met) (``runs/signoff_169698f.txt``,
       ``runs/trunk_169698f.txt``)
   * - R12
     - The SRAM view limits ``addr0`` and ``wmask0`` to a 0.04 ns slew that no cell meets
       at the slow corner.
     - moderate
     - A strong driver within 40 um of each pin, the achievable limit in the SDC, and the
       pins listed under ``[[timing.macro_pin]]``.
     - sign-off electrical check (run c2, ``runs/closure_c.rst``: every ``addr0`` pin
       within 40 um of its driver and under 0.5 ns at ss); in run c2f the port-1
       ``addr1`` pins, tied low, reach 0.184 ns at tt against 0.04 ns; since
       ``c412a8c`` the tied port-1 pins are listed too, and on run c2h the electrical
       check finds none of them (``runs/closure_d.rst``); in release 1.0 no ``addr0``,
       ``wmask0`` or port-1 pin is over 0.5 ns at ss, but some ``din0`` pins are among
       the slew misses (bank 7's ``din0[14]`` at 1.838 ns), and one SRAM output pin
       (``dout0[8]`` of bank 4) misses its capacitance limit at tt
       (``runs/release_1_0.rst``); in release 1.1 (clean run of ``0a5633a``) the
       capacitance misses are two ``dout0`` pins, whose read nets the ECO stage had
       buffered although their registers stand beside the pins; ``0b6b82d`` holds those
       nets direct, and sign-off on run e3 (that flow, not a clean run) finds no pin over
       its capacitance limit at any corner (``runs/eco_e3.rst``, ``runs/signoff_e3.txt``);
       in release 1.2 (clean run of ``0b2b2f2``, that flow) no pin is over its
       capacitance limit at any corner and no SRAM pin is among the slew misses at ss
       (the worst ``addr0`` pin 0.411 ns; ``runs/signoff_0b2b2f2.txt``); in release 1.3
       (clean run of ``169698f``) the same: no pin over its capacitance limit, no SRAM
       pin among the slew misses at ss, the worst ``addr0`` pin 0.411 ns
       (``runs/signoff_169698f.txt``)
   * - S1
     - A timing phase predicted over a standby period of 60 s is random. Near half a
       symbol off, the Gardner detector gives almost no correction, and LMS adapts on
       wrong decisions.
     - serious
     - The timing phase is seeded from a feedforward estimate on samples after the
       switch, like the carrier phase. The shadow loops hold until the preload is in.
     - ``long_gap``
   * - S2
     - A false detection with no swap preloads the other transmitter's state, the shadow
       path does not lock, and the main path still overwrote its good state.
     - serious
     - The takeover happens only if the shadow path reports lock at the switch index.
       Otherwise the main path keeps its state and the failed takeover is counted.
     - ``false_event`` (the detector finds the 25-degree carrier hit at sample 6,022, the
       takeover is skipped and ``TAKEOVER_FAILED`` counts 1) and
       ``tests/unit/run_control.sh`` (failed takeover case)
   * - S3
     - A word-serial save at the switch read most words after the takeover, so the
       outgoing record mixed two transmitters.
     - serious
     - The save starts 64 samples before the switch index and ends before it.
     - ``tests/unit/predictor_tb.sv``, ``swap_back``
   * - S4
     - Symbols still in the main pipeline at the takeover were processed with the new
       state but not erased, and their errors disturbed the state just loaded.
     - serious
     - Every sample and symbol in flight at a load is tainted. Tainted symbols are erased
       and pause every loop.
     - ``workload``, ``notice_early`` (erased span against the model)
   * - S5
     - A ``clk_dsp`` reset dropped ``fec_valid`` while the decoder was taking a word, and a
       ``clk_fec`` reset changed the write side's full flag without timing.
     - serious
     - The FEC output register is cleared only by ``rst_fec_n``. The write side learns of
       a ``clk_fec`` reset through a synchronizer and clears its pointer synchronously.
       Minimum reset lengths follow from this sequence.
     - ``fifo_resets``, ``tests/unit/fifo_tb.sv``
   * - S6
     - The plan's "event" could be read as the notice, so an early notice preloaded the
       shadow path and trained it on the outgoing transmitter.
     - moderate
     - A notice only arms the detector. The preload follows the switch index, with seeds
       measured on samples after it.
     - ``notice_early``
