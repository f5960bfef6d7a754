Reference model and test cases
==============================

The reference model in ``model/hsa_model`` is a Python package with one class for each
RTL unit. Each class has a ``comb`` method, which returns the unit's outputs for the
current cycle without changing its state, a ``clock`` method, which applies one rising
edge, and a ``reset`` method. ``top.py`` holds ``CouaHsa``, which wires the unit models
exactly as ``rtl/coua_hsa.sv`` wires the modules. ``channel.py`` generates the far end
and the channel, and ``tests/cases/generate.py`` turns both into the case files that the
top-level testbench reads. You need Python 3.11 and numpy.

Running the model
-----------------

``CouaHsa.cycle()`` evaluates one ``clk_dsp`` cycle and its closing rising edge. You
pass the pins as they stand before that edge and get ``host_cmd_ready``,
``host_rsp_valid`` and ``host_rsp_data`` for the same cycle:

.. code-block:: python

   import sys
   sys.path.insert(0, "model")
   from hsa_model.top import CouaHsa

   top = CouaHsa()
   outputs = top.cycle(smp_valid=1, smp_i=0x123, smp_q=0xF00, host_cmd_valid=0)
   print(outputs, top.fec_words)

The first call is cycle 0, the first rising edge with ``rst_dsp_n`` high. Every net of
the last cycle is in ``top.nets`` under its name in ``coua_hsa.sv``.

The model keeps these parts of the top level:

* Both reset synchronizers assert at once and release after two edges, so the units
  leave reset after edge 1 of the model.
* Each regional clock gate has its enable flop, so a region is clocked at edge ``n`` + 1
  when its ``enable_*_next`` was high in cycle ``n``. A region's models are not clocked
  while its gate is closed, and their outputs hold.
* The ``clk_fec`` side is the list ``fec_words``, in the order in which the decoder takes
  the words with ``fec_ready`` held high. A word reaches it four ``clk_dsp`` cycles after
  its FIFO write.

Note that a ``clk_fec`` reset is modelled only roughly. Words written in the few cycles
around the assertion and the release depend on the phase of the two clocks, so the cases
contain no ``clk_fec`` reset.

Far end and channel
-------------------

``channel.generate()`` returns a ``Capture`` with the 12-bit samples and the truth: every
transmitted symbol whose centre falls in its transmitter's time on air, with its
transmitter, its symbol number, its I and Q levels and the sample index of its centre.
Each transmitter is a ``Transmitter``:

.. list-table::
   :header-rows: 1

   * - Field
     - Unit
     - Meaning
   * - ``carrier_phase``
     - turns
     - carrier phase at sample 0
   * - ``carrier_frequency``
     - Hz
     - carrier offset at 40 MS/s
   * - ``timing_phase``
     - symbols
     - the centre of symbol ``k`` is at sample (``k`` + ``timing_phase``) x 2 / (1 + ppm x 10\ :sup:`-6`)
   * - ``rate_offset_ppm``
     - ppm
     - symbol rate against ``clk_dsp``/4
   * - ``echoes``
     - (symbols, complex gain)
     - multipath, the main path first
   * - ``phase_steps``
     - (sample, turns)
     - carrier phase hits without a swap

The pulse is raised cosine with roll-off 0.25, which stands for root-raised-cosine
filters at both ends. The noise is white Gaussian noise through the receive
root-raised-cosine filter, and ``snr_db`` is the mean symbol energy over the noise power
at the symbol centres. The levels are the odd integers, and ``backoff_db`` sets the
per-axis RMS of the noiseless signal below full scale (2,047). Samples are rounded and
clipped to 12 bits. A schedule of (first sample, transmitter) pairs switches the output
from one transmitter to the other at once, while both keep running.

Generating the cases
--------------------

Run the generator from the repository root:

.. code-block:: text

   python3 tests/cases/generate.py               # all cases
   python3 tests/cases/generate.py swap_back     # one case
   python3 tests/cases/generate.py --output build/model/cases

Each case takes 13 to 20 s. For every case the generator draws the channel, programs the
block through host packets, runs ``CouaHsa`` cycle by cycle as the testbench drives the
pins, and writes ``tests/cases/NAME/``. It then prints the symbol errors of the main
path against the channel truth, the erased spans and the switch events. The run is
repeated until the stamps fit the written samples that the run itself measured (at most
four runs, two in practice).

The host program of every case writes ``GAIN``, ``DETECT_THRESHOLD``, ``NOTICE_WINDOW``,
``CARRIER_LOOP``, ``TIMING_LOOP``, ``LMS`` and ``LOCK_THRESHOLD``, then every word of
both transmitter records, then ``CONTROL`` with ``init_request`` for transmitter 0, and
640 cycles later ``CONTROL`` with ``enable``. A record holds the equalizer taps that
invert its transmitter's echoes (least squares, cursor at tap 1), its true carrier
frequency and timing rate, and its carrier phase at the record's time stamp. At the end
the program reads ``STATUS``, ``MAIN_FREQUENCY``, ``MAIN_TIMING_RATE`` and every counter.

An initialization starts the main path from the record's own state, advanced from its
stamp to the main path's first sample, so every record holds its far end's exact state
at its stamp and the far ends keep the phases that the case draws. The stamp counts
written samples, so the generator measures in a first run how many channel samples pass
before the first write, and writes the records again with that offset. It also gives
each switch a carrier jump of 45 degrees modulo a quarter turn, because the fourth-power
detector cannot see a jump near a multiple of a quarter turn, and it moves the switches
so that the first one starts a detector block of 128 samples (except in ``detect_only``).

Settings
--------

The table gives the settings that the cases write for each QAM order. No committed
case uses 16-QAM. The levels are soft units per constellation
level at the ADC and after the gain trim (``GAIN`` is their ratio in Q2.10). The level
after the trim stays below 128, so that the cursor tap (Q2.14, below 2) supplies the rest
of the gain and the samples keep headroom for the echoes.

.. list-table::
   :header-rows: 1

   * - QAM
     - ADC, trimmed level
     - ``carrier_kp_shift``, ``carrier_ki_shift``
     - ``timing_kp_shift``, ``timing_ki_shift``
     - ``lms_shift``
     - ``lock_threshold``
   * - 256
     - 60, 72
     - 6, 12
     - 14, 22
     - 8
     - 4,096
   * - 64
     - 84, 104
     - 4, 10
     - 14, 22
     - 6
     - 4,096
   * - 16
     - 90, 112
     - 2, 8
     - 14, 22
     - 4
     - 4,096
   * - 4
     - 96, 120
     - 0, 6
     - 14, 22
     - 2
     - 700

Every case also writes ``DETECT_THRESHOLD`` = 0x1400 and ``NOTICE_WINDOW`` = 2,048. The
SNR is 40 dB.

Case files
----------

.. list-table::
   :header-rows: 1

   * - File
     - One line holds
   * - ``samples.hex``
     - {I[11:0], Q[11:0]} of sample ``n``, presented in cycle start + 2 ``n``
   * - ``host.hex``
     - {cycle[31:0], word[31:0]}, the command word presented from that cycle after the start
   * - ``expect_fec.hex``
     - one FEC word, in the order taken with ``fec_ready`` high
   * - ``expect_rsp.hex``
     - one host response word, in order
   * - ``counts.hex``
     - ten words, listed below
   * - ``resets.hex``
     - {cycle[31:0], mask[3:0], length[27:0]} of a mid-run reset, ``reset_pending`` only

Every host word after the start-up is scheduled in a cycle in which ``host_cmd_ready``
is high. The one exception is the ``STATUS`` read of ``reset_pending``, which is
presented in the first cycle after the reset release and waits there.

.. list-table::
   :header-rows: 1

   * - Word of ``counts.hex``
     - Content
   * - 0 to 3
     - samples, host words, FEC words, responses
   * - 4
     - start cycle (8), counted from cycle 0
   * - 5
     - cycles to run, counted from cycle 0
   * - 6, 7
     - cycle of the first edge with ``rst_dsp_n`` low, after the start, and its length
       (``reset_pending`` only)
   * - 8, 9
     - a sample index and the FEC word that holds its symbol (``workload`` only)

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - QAM
     - Far end (A, B)
     - Events
   * - ``workload``
     - 256
     - 300 Hz and -200 Hz, nominal rate
     - switch to B, notice 100 samples before it
   * - ``offset_fast``
     - 64
     - +200 and +150 ppm
     - switch to B, notice 100 samples before
   * - ``offset_slow``
     - 64
     - -200 and -150 ppm
     - switch to B, notice 100 samples before
   * - ``notice_early``
     - 64
     - +60 and -80 ppm
     - notice 1,200 samples before the switch
   * - ``notice_late``
     - 64
     - +60 and -80 ppm
     - notice 800 samples after the switch
   * - ``detect_only``
     - 64
     - +60 and +150 ppm
     - switch 45 samples into a detector block, no notice
   * - ``swap_back``
     - 64
     - +60 and -80 ppm
     - switch to B and back to A 2,000 samples later, no notice
   * - ``long_gap``
     - 64
     - nominal and -150 ppm
     - B's record is 3 x 10\ :sup:`9` samples old, with drift rates and a random phase
   * - ``reset_pending``
     - 256
     - nominal
     - ``rst_dsp_n`` low for 16 cycles 1,200 samples after the switch, then the host programs
       the block again and starts from B
   * - ``false_event``
     - 4
     - +60 ppm, B's record 30 kHz away
     - a 20 degree carrier hit on A without a swap

Every run stays below 31,000 cycles.

Results
-------

The table gives what the generator printed for the committed cases. Errors are main path
decisions that differ from the transmitted symbols, over the words without the erasure
flag, after the first 256 symbols of the main path. The takeover sample is the buffered
sample at which the takeover or its failure happened.

.. list-table::
   :header-rows: 1

   * - Case
     - Switch sample
     - Takeover sample
     - Outcome
     - Errors before, after the switch
     - Erased words at the switch
   * - ``workload``
     - 6,022
     - 6,022
     - done
     - 0, 0
     - 8
   * - ``offset_fast``
     - 6,022
     - 6,022
     - done
     - 0, 0
     - 9
   * - ``offset_slow``
     - 6,022
     - 5,638
     - done
     - 187, 0
     - 8
   * - ``notice_early``
     - 6,022
     - 6,150
     - done
     - 1, 59
     - 8
   * - ``notice_late``
     - 6,022
     - 6,022
     - done
     - 0, 0
     - 8
   * - ``detect_only``
     - 6,045
     - 6,022
     - done
     - 6, 52
     - 9
   * - ``swap_back``
     - 6,022 and 8,022
     - cancelled, second index 9,478
     - cancelled
     - 0, 0
     - 1,734
   * - ``long_gap``
     - 6,022
     - 6,022
     - done, quadrant 2
     - 0, 0
     - 8
   * - ``reset_pending``
     - 6,022
     - none, reset while pending
     - restarted on B
     - 4, 0
     - 5 after the restart
   * - ``false_event``
     - hit at 6,000
     - 6,022
     - failed and counted, as intended
     - 0, 0
     - none

In ``workload`` the symbol of sample 7,001 (word 2,982) reaches the FIFO 8,218 cycles
after the sample was at the pins, and the FIFO writes from 1,000 words before it to the
end of the run are 4.001 cycles apart on average.

Known limits
------------

These limits of the block were found with the model, and the cases keep them visible
rather than avoid them.

* A 256-QAM shadow path does not lock reliably from its preload. The carrier seed is
  the fourth-power phase of the 256 samples after the switch event, and it is not
  advanced to the cycle in which the predictor sends it. In one run of the ``workload``
  far end the preloaded carrier phase was 10 degrees from the true phase with the
  incoming carrier at -3 kHz, and 4.4 degrees at -200 Hz. With the ``workload`` far end
  and the channel seeds 21 to 24 (the committed case uses 21), the takeover was done in 3
  of 4 runs at 300 Hz and -200 Hz, and in 1 of 4 runs at 4 kHz and -3 kHz. The 64-QAM
  cases, with incoming carriers within 500 Hz, all lock.
* The detector's switch index is the start of the run that decided, so it is off by one
  or more blocks of 128 samples when the run grows before the jump or starts late. The
  main path then decodes the samples between the index and the switch with the wrong
  state, without the erasure flag (``offset_slow``, ``notice_early``, ``detect_only``).
* The detector holds its runs for 25 blocks after a decision, so a swap back within
  3,200 samples is found only after the hold. In ``swap_back`` the cancel span therefore
  runs to sample 9,478 and erases 1,456 samples of A after the return.
* A carrier hit of 20 degrees or more breaks the decision-directed loops of 16-QAM and
  above. ``false_event`` therefore uses QPSK, with a lock threshold that a shadow path
  preloaded with the wrong transmitter's state does not reach.
