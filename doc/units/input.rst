Input stage
===========

``hsa_input`` (instance ``u_input``) takes the samples from the west-edge port, trims
their gain, numbers them and hands one buffer word per sample to ``hsa_buffer``. Beside
the write path it runs a phase-jump detector on the fourth power of the samples, turns
notices and detections into switch events, and measures the carrier and timing seeds of
the incoming transmitter after each switch. It sits on the ungated ``clk_dsp`` branch and
is reset by the synchronized ``rst_dsp_n``. ``model/hsa_model/input_stage.py`` reproduces
it bit for bit and cycle for cycle, and ``tests/unit/input_tb.sv`` compares the two.

The unit consists of five modules:

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``hsa_input``
     - port register, spacing rule, gain trim, write register, sample counter, marker
       bits, notice window, switch outputs, seed window, CORDIC job selection
   * - ``hsa_fourth_power``
     - narrow products, x\ :sup:`2` and x\ :sup:`4` of every written sample, with the
       tags that follow each sample through the products
   * - ``hsa_jump_detector``
     - block sums of x\ :sup:`4`, phase loop and the two runs that decide a jump
   * - ``hsa_seed_estimator``
     - seed sums of x\ :sup:`4` and of the timing terms, seed registers
   * - ``hsa_cordic``
     - iterative vectoring CORDIC, shared by the detector and both seeds

All shifts to the right are arithmetic and round toward minus infinity. A product of
two signed fields is signed, and ``sat(v, n)`` clamps ``v`` to the range of an ``n``-bit
signed number.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``smp_valid``, ``smp_i[11:0]``, ``smp_q[11:0]``
     - in
     - sample port, two's complement, sampled by the port register
   * - ``cfg.enable``, ``cfg.gain``, ``cfg.detect_threshold``, ``cfg.notice_window``
     - in
     - the only fields of ``cfg`` that the unit reads
   * - ``notice_valid``, ``notice_transmitter``
     - in
     - far-end notice from ``hsa_host``, one cycle, naming the incoming transmitter
   * - ``write_valid``, ``write_word[31:0]``
     - out
     - buffer word, one cycle per sample
   * - ``write_index[12:0]``
     - out
     - index of the word on ``write_word`` while ``write_valid`` is high
   * - ``sample_time[31:0]``
     - out
     - number of samples written before the current cycle
   * - ``switch_valid``, ``switch_index[12:0]``, ``switch_notice``, ``switch_detected``, ``switch_transmitter``
     - out
     - switch event, one cycle; the other four hold until the next event
   * - ``seed_valid``, ``carrier_seed[31:0]``, ``timing_seed[31:0]``
     - out
     - seeds measured after the last switch, one cycle; the seeds hold afterwards
   * - ``sample_dropped``
     - out
     - one cycle for every sample that breaks the spacing rule

Every output comes from a register.

Write path
----------

The port register captures ``smp_valid``, ``smp_i`` and ``smp_q`` at every edge, with
no logic in front of it. A sample on the pins in cycle ``t`` is seen by the unit in cycle
``t + 1``. It is accepted if ``cfg.enable`` is 1 and no sample was accepted in cycle
``t``. A sample right after an accepted one is dropped, and ``sample_dropped`` is high in
cycle ``t + 2``. A sample that arrives while ``enable`` is 0 is ignored and not counted.
While a sample is accepted the data half of the port register holds, because the gain
trim reads I in cycle ``t + 1`` and Q in cycle ``t + 2``.

The gain trim multiplies each component ``v`` by ``g`` = ``cfg.gain``, an unsigned Q2.10
factor in which 1,024 is unity. One 12 x 12 multiplier serves I and Q in turn, in two
stages, so that each stage has a full cycle:

.. code-block:: text

   stage 1   low  = v * g[5:0]          high = v * g[11:6]
   stage 2   sum  = low + (high << 6) + 512
             out  = sat(sum >> 10, 12)        clip = (out != sum >> 10)

The write register then holds ``write_word`` = {I[11:0], Q[11:0], marker[7:0]} and
``write_valid`` is high in cycle ``t + 4``. That is the four cycles that the latency
budget charges to the port register, the gain trim and the write register.

.. list-table::
   :header-rows: 1

   * - Marker bit
     - Meaning
   * - 7
     - event seen, a notice or a detection came after the previous written word
   * - 6
     - incoming transmitter of that event (0 for a detection without a notice)
   * - 5
     - event source, 1 for a detection and 0 for a notice
   * - 4
     - the gain trim clipped I or Q of this sample
   * - 3:0
     - ``write_index[3:0]``

The sample counter counts written words. ``sample_time`` is the number of samples
written before the current cycle, and ``write_index`` is its low 13 bits, so a word's
index is the value of ``sample_time`` while it is written. The counter runs freely and
only a reset clears it. An event sets the marker of the first word that is loaded into
the write register after the event, and only that word.

You should set ``cfg.gain`` so that the RMS of each component after the trim is about
512, 12 dB below full scale. The detector and the seed estimators take the top seven bits
of each component, so a weaker signal loses precision and a stronger one clips.

Fourth-power products
---------------------

Each written word is reduced to ``xi`` = ``I >> 5`` and ``xq`` = ``Q >> 5`` (seven bits).
Two 7 x 7 multipliers work in the two cycles of the sample slot, ``w`` (the cycle with
``write_valid``) and ``w + 1``, and one 9 x 9 multiplier in cycles ``w + 3`` and
``w + 4``:

.. code-block:: text

   cycle w       xi * xi                xi * xi_previous
   cycle w + 1   xq * xq                xi * xq
   cycle w + 2   a = sat((xi*xi - xq*xq) >> 6, 8)
                 b = sat((xi*xq) >> 5, 8)
   cycle w + 3   x4_re = (a + b) * (a - b)
   cycle w + 4   x4_im = 2 * a * b

``xi_previous`` is ``xi`` of the previous written sample. Every product is registered,
and ``a + b`` and ``a - b`` are registered beside ``a`` and ``b``. Each sum below adds
the products of one sample in the cycle after they are registered, so ``x4_re`` is added
in cycle ``w + 4`` and ``x4_im`` in cycle ``w + 5``. A tag with the sample's block and
seed position follows the sample through three registers.

Phase-jump detector
-------------------

The detector sums ``x4`` over blocks of 128 samples, aligned to ``sample_time[6:0]`` =
0, in two 24-bit sums. When the last sample of a block has been added, the CORDIC turns
the block sum into its angle ``psi`` in Q0.16 turns of the fourth-power phase. A phase
loop predicts each block's angle from the ones before, and two runs accumulate the
prediction error in the positive and the negative direction. A jump of the carrier phase
by ``d`` moves ``psi`` by ``4d``, so the runs grow steadily after a jump and only briefly
with noise.

The loop keeps a phase ``p`` and a frequency ``f`` per block, both 25-bit fractions of a
turn (Q0.25). For each block it computes

.. code-block:: text

   predicted = (p + f) mod 2^25
   e         = (psi - (predicted >> 9)) wrapped to 16 bits signed
   p         = (predicted + ((e << 9) >> phase_shift)) mod 2^25
   f         = (f + ((e << 9) >> frequency_shift)) mod 2^25

After a reset, after ``enable`` was 0 and after each decision, the loop measures the
carrier frequency before it closes, and the runs start only after that. For 16 blocks
``p`` follows the block angle (``p`` = ``psi << 9``) and ``f`` stays 0, so ``e`` is the
rotation from the previous block. The rotations are summed into an unwrapped angle
``u``, and ``u`` is added to a sum ``s``, negated over the first eight blocks. Both are
22-bit registers that wrap, and the sixteenth block sets ``f`` from ``s``:

.. code-block:: text

   u = u + e                      (every estimate block)
   s = s - u   (blocks 1 to 8)    s = s + u   (blocks 9 to 16)
   f = (s << 3) mod 2^25          (block 16)

``s`` is eight times the difference of the mean angles of the two halves, whose centres
are eight blocks apart, so ``s / 64`` is the rotation per block in Q0.16 turns. The loop
then closes with falling gains:

.. list-table::
   :header-rows: 1

   * - Blocks after the start
     - ``phase_shift``
     - ``frequency_shift``
     - Runs
   * - first block
     - the block sets ``p`` = ``psi << 9`` and clears ``f``, ``u`` and ``s``
     -
     - held at 0
   * - 1 to 16
     - ``p`` = ``psi << 9``, ``u`` and ``s`` summed, ``f`` set at block 16
     -
     - held at 0
   * - 17 to 20
     - 2
     - 6
     - held at 0
   * - 21 to 24
     - 3
     - 7
     - held at 0
   * - from 25
     - 4
     - 8
     - running

An error beyond the clamp (19,200) in blocks 1 to 16 starts the estimate again at
block 1 from that block. A jump of about 26 to 64 degrees therefore never enters the
estimate, and neither does a rare noise outlier.

The estimate must be accurate because the tracking loop turns a frequency error into a
lasting prediction error. With a phase gain of 1/16, a frequency error of ``df`` per
block holds ``e`` near ``16 * df`` until the frequency gain has pulled ``f`` in, which
takes tens of blocks. An error of about 400 units per block (about 480 Hz of carrier)
is enough for a run to grow past the drift and reach the threshold. The block angles
of 64- and 256-QAM scatter by about 4,500 units (25 degrees) about their line, and the
two-half estimate scatters by about 1/16 of that. The tracking frequency gain is 1/256,
so that what is left of the error is pulled in twice as fast as with 1/512.

Note that the earlier acquisition averaged single block differences with gains of 1/4
and 1/8. In the sweep under Verification it left more than 400 units of frequency
error after 31 % of the 64- and 256-QAM acquisitions, and the two-half estimate after
13 %. Two top-level cases, ``start_shift`` and ``reset_pending``, started their runs
about 900 units off and decided falsely soon after (``start_shift`` at index 4,718,
1,280 samples before the real swap, and again at index 7,918 after the swap had fallen
into the restart).

A decision restarts the loop as at the first block, with ``p`` taken from the deciding
block and ``f`` cleared, because a swap between transmitters changes the carrier
frequency as well as the phase. The runs are then held for 24 blocks (3,072 samples).

The runs use a drift of 6,400 (35 degrees of the fourth-power phase) and clamp the error
to three times that, so that one noisy block cannot carry a run far:

.. code-block:: text

   c     = min(max(e, -19200), 19200)
   plus  = max(0, plus + c - 6400)
   minus = max(0, minus - c - 6400)
   if e < -19200:  plus  = 12800, start of plus  = this block
   if e >  19200:  minus = 12800, start of minus = this block

While a run is 0 its start is set to the number of the next block. An error beyond the
clamp restarts the opposite run at 12,800 in its own block, because a jump near 45
degrees moves ``psi`` by about half a turn and noise then flips the sign of ``e`` from
block to block. Without the restart each block would feed one run and empty the other,
and the old start of a run that had crept up would become the switch index.

A decision is taken when ``plus`` or ``minus`` exceeds ``cfg.detect_threshold << 2``, so the threshold is
in units of 2\ :sup:`-14` of a turn of the fourth-power phase. If both exceed it,
``plus`` is taken. The runs and the loop then restart as above.

The switch index of a detection is the first sample of the block in which the deciding
run started, ``{start[5:0], 7'b0}``. The detector needs two to four blocks above the
drift to decide, so its decision comes about 150 to 700 samples after the jump, and the run
start takes that delay back out. A jump that falls inside a block can start the run in
that block or in the next one, and noise can start it a few blocks early, so the index
is off by about one block and occasionally more.

Note that the fourth power cannot see a carrier jump near a multiple of a quarter turn.
A jump ``d`` gives ``4d`` modulo a turn, so jumps from 20 to 70 degrees (modulo 90) are
the ones that the detector is built for.

.. list-table::
   :header-rows: 1

   * - ``cfg.detect_threshold``
     - Level (fourth-power phase)
     - Use
   * - 0x1000
     - 90 degrees
     - fastest decision, more false decisions
   * - 0x1600 (reset value)
     - 124 degrees
     - recommended for 256-QAM at 30 dB SNR

Switch events
-------------

A notice arms the window for ``cfg.notice_window`` written samples and stores the
notice's own index, which is ``write_index`` in the cycle of ``notice_valid``. The
window counts every written sample after that cycle. A decision turns into a switch
event at once:

.. list-table::
   :header-rows: 1

   * - Case
     - ``switch_index``
     - ``switch_notice``
     - ``switch_detected``
     - ``switch_transmitter``
   * - decision while the window is armed, or in the cycle of a notice
     - run start
     - 1
     - 1
     - the notice's transmitter
   * - decision with no notice
     - run start
     - 0
     - 1
     - 0
   * - window ends with no decision
     - notice index
     - 1
     - 0
     - the notice's transmitter

The window ends in the cycle after its last sample was written, so with a window of 0
the event follows the notice by one cycle. A notice while the window is armed is
ignored. A decision closes the window. For a detection without a notice,
``switch_transmitter`` carries no meaning, and ``hsa_switch_control`` names the
incoming transmitter.

Note that the window adds its whole length to the time between a notice and its switch
event when no jump is found. The switch control accepts an event only while its index
is at least 512 samples ahead of the main path, so the window, the seed measurement and
the preload must fit in 3,584 samples. A window of 2,048 samples or less leaves room for
them.

Seeds
-----

After each switch event the unit measures the next 256 written samples, which all come
after the switch index. The carrier seed uses the fourth power and the timing seed the
squared magnitude at two samples per symbol, with the sign ``s`` = +1 for an even
``write_index`` and -1 for an odd one:

.. code-block:: text

   R = sum x4_re        I = sum x4_im                      (25 bits each)
   C = sum s * (xi*xi + xq*xq)
   S = sum s * 2 * xi * xi_previous                        (23 bits each)

   carrier_seed = ((angle(R, I) + 2^15) mod 2^16) << 14
   timing_seed  = angle(C, S) << 16

``angle`` is the CORDIC angle in Q0.16 turns. ``carrier_seed`` is the angle of the
summed fourth power divided by four, an unsigned Q0.32 fraction of a turn below a
quarter turn. Half a turn is added before the division because square QAM has a
negative fourth moment, so the sum points away from four times the carrier phase. The
carrier phase (``WORD_CARRIER_PHASE``, the angle that the derotator removes) is then
the seed plus a whole number of quarter turns, averaged over the 256 samples.

``timing_seed`` has the format of the path's timing phase ``P`` (state word
``WORD_TIMING_PHASE``, see :doc:`front_end`). It is the value of ``P`` at every sample
with an even ``write_index``. At a sample with an odd index ``P`` is the seed plus
2\ :sup:`31`. The ``S`` sum uses the I components only, so it is doubled to match ``C``.
For the raised-cosine pulse with roll-off 0.25 the two harmonic terms have the same
weight, so no further scaling is needed.

The carrier angle is computed first, so ``carrier_seed`` changes 15 cycles before
``timing_seed``. ``seed_valid`` is high in the first cycle in which ``timing_seed``
shows the new value, 37 cycles after the last seed sample was written. A new
switch event restarts the measurement and drops a seed that is not yet published.

CORDIC
------

The CORDIC turns a pair of sums into an angle in 15 cycles: one load and 14 iterations.
The inputs are clamped to 18 bits signed. If ``x`` is negative, both inputs are negated
and the angle starts at half a turn. Each iteration ``k`` (0 to 13) rotates towards the
x axis, with ``x`` and ``y`` 20 bits wide:

.. code-block:: text

   y >= 0   x = x + (y >> k)   y = y - (x >> k)   z = z + atan[k]
   y <  0   x = x - (y >> k)   y = y + (x >> k)   z = z - atan[k]

   atan[0..13] = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1

A finished block has priority. Its sums are loaded in the cycle after its last product
is added, before the next block can overwrite them, and a seed angle in progress is
abandoned and computed again afterwards.

Timing summary
--------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - sample on the pins
     - ``write_valid``
     - 4
   * - sample right after an accepted one, on the pins
     - ``sample_dropped``
     - 2
   * - ``write_valid`` of the last sample of a block
     - ``switch_valid`` of a decision on that block
     - 24
   * - ``notice_valid``
     - ``switch_valid`` with a window of 0
     - 1
   * - ``write_valid`` of the last seed sample
     - ``seed_valid``
     - 37, or 52 if a block angle comes first

Note that the detector is blind for 24 blocks (3,072 samples) after each decision. A
second switch within that time is found through its notice, or through its change of
carrier frequency once the runs start again. Such a late decision takes the first
block of the new runs as its index. In the top-level ``swap_back`` case the swap back
at sample 8,041 is decided this way with index 9,369, which still cancels the pending
takeover because it comes 237 cycles before the takeover.

Reset and enable
----------------

``rst_n`` clears every register. While it is low no sample is accepted. When
``cfg.enable`` is 0 no sample is accepted, the detector returns to its first block and
its runs are cleared. Samples already in the trim pipeline are still written.

Size
----

A quick Yosys synthesis to sky130_fd_sc_hd (``synth``, ``abc`` with the tt_025C_1v80
library, no placement or timing repair) gives 6,877 cells for the flattened unit, 775 of
them flip-flops. This is more than twice the 3,000 cells that the plan estimated. The
frequency estimate of the detector adds 274 cells and 44 flip-flops.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Flip-flops
   * - ``hsa_jump_detector``
     - 2,128
     - 268
   * - ``hsa_fourth_power``
     - 1,249
     - 116
   * - ``hsa_cordic``
     - 949
     - 61
   * - ``hsa_seed_estimator``
     - 911
     - 130
   * - ``hsa_input`` itself (trim, counter, write register, switch), by difference
     - about 1,640
     - 200

With the block's own mapping, ``scripts/unit_timing.sh hsa_input`` gives 9,923 cells and
a worst setup slack of +2.992 ns at ss_100C_1v60 without wires (in the gain trim). The
detector's worst path, into ``phase``, has +3.826 ns.

Verification
------------

``tests/unit/input_check.py`` writes the vectors from the model into ``build/input/`` and
runs ``tests/unit/input_tb.sv`` in Icarus. The bench compares every output in every
cycle and checks on its own that each written word had a sample on the pins four cycles
earlier. The three cases use 256-QAM at 30 dB SNR from ``model/hsa_model/channel.py``,
two samples per symbol, with a swap between transmitters that differ in carrier phase
and timing.

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
     - Result
   * - ``detection``
     - 30 degree jump with new timing at sample 9,000, no notice
     - 32,020 cycles, one detection (index 40 samples early, decision 227 samples
       late), seeds, no mismatch
   * - ``notices``
     - notice 300 samples ahead of a 25 degree jump, later a notice with no jump
     - 36,021 cycles, one merged switch, one fallback to the notice index, two seeds,
       no mismatch
   * - ``rules``
     - spacing violations, ``enable`` low and high, clipping gain, windows of 0, two
       resets in traffic with a sample in the first cycle after each
     - 22,421 cycles, 1,721 drops, 48 fallback switches, 8 seeds, no mismatch

``tests/unit/input_check.py detector`` runs the model alone on five captures of 60,000
samples without a jump (carrier offsets 0, +2, -5, +10 and -15 kHz) and on 24 captures
with a jump at sample 12,000 or a little later: 12 swaps between transmitters and 12
carrier phase steps of one transmitter, from 20 to 60 degrees either way.

.. list-table::
   :header-rows: 1

   * - Threshold
     - False decisions
     - Jumps found
     - Decision after the jump
     - Index error
   * - 0x1000
     - 1 in 300,000 samples
     - 24 of 24
     - 48 to 442 samples (mean 259)
     - -295 to +76 samples (mean absolute 52)
   * - 0x1400
     - none in 300,000 samples
     - 24 of 24
     - 176 to 570 samples (mean 328)
     - -295 to +76 samples (mean absolute 47)
   * - 0x1600
     - none in 300,000 samples
     - 24 of 24
     - 176 to 698 samples (mean 350)
     - -295 to +76 samples (mean absolute 47)
   * - 0x1800
     - none in 300,000 samples
     - 24 of 24
     - 176 to 698 samples (mean 366)
     - -295 to +76 samples (mean absolute 47)

These captures hold only 29 acquisitions, too few to show a false decision that follows
one acquisition in ten or more. A wider sweep was therefore run on the detector alone
(a block-level copy of it, which gives the model's decisions on every top-level case):
1,800 captures of 12,600 samples from ``model/hsa_model/channel.py``, 4- to 256-QAM at
28 to 40 dB SNR, carrier offsets up to 5 kHz either way, rate offsets up to 200 ppm and
a random block alignment. Half have no jump, and half swap at sample 5,500 to 6,500 to a
transmitter at another offset with a jump of 20 to 70 degrees either way.

.. list-table::
   :header-rows: 1

   * - Detector at 0x1400
     - Captures without a jump that decide falsely
     - Swaps found within 1,500 samples
     - False decisions in the swap captures
   * - single-difference acquisition, tracking gain 1/512
     - 123 of 900 (16-QAM 16 of 153, 64-QAM 48 of 283, 256-QAM 59 of 324)
     - 844 of 900
     - 399
   * - two-half estimate, tracking gain 1/256
     - 11 of 900 (16-QAM 0 of 153, 64-QAM 6 of 283, 256-QAM 5 of 324)
     - 877 of 900
     - 35

Of the 11 false decisions left, eight follow an estimate more than 400 units per block
off and three come from noise alone. You should therefore still expect about one false
decision in a hundred acquisitions of 64- or 256-QAM, and a false decision after a
decision of its own can hide a real swap for the 24 blocks of the restart. Note that a
carrier jump below 20 degrees should still be announced by a notice, because the sweep
has no margin below that.

``tests/unit/input_check.py index`` runs the model on 24 swaps between transmitters at
opposite rate offsets of 200 ppm (64-QAM and 256-QAM, 30 and 40 dB SNR, jumps of 25,
-35 and 55 degrees). At 0x1400 it finds all 24, with an index error of -233 to +97
samples (mean absolute 51).
