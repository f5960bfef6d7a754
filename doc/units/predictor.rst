Predictor
=========

``hsa_predictor`` (instance ``u_predictor``) keeps one record for each transmitter, the
drift rate of every predicted word and a time stamp. It fills the records from the main
path's state, estimates the drift from samples of that state, and preloads the shadow
path with a prediction for the incoming transmitter. It runs on the predictor region's
gated clock, which the switch control opens while any request is high.
``model/hsa_model/predictor.py`` reproduces it cycle for cycle, and
``tests/unit/predictor_tb.sv`` compares the two. All right shifts are arithmetic and
round toward minus infinity.

Records
-------

A record holds the ``STATE_WORDS`` words of the path state in the word map of
:doc:`../spec`, a 32-bit time stamp, and a 20-bit drift rate for each tap word, the
carrier frequency and the timing rate. The two phases have no drift rate. You reach a
record word through ``RECORD_ADDRESS`` and ``RECORD_DATA`` (see :doc:`../interface`).

.. list-table::
   :header-rows: 1

   * - Word (at 8 taps)
     - Content
     - Reset value
   * - 0 to 19
     - state words, word 2 the cursor tap's real part
     - 0x4000_0000 in word 2, otherwise 0
   * - 20 (``STATE_WORDS``)
     - time stamp
     - 0
   * - 21
     - carrier frequency drift, sign-extended on a read, bits 19:0 taken on a write
     - 0
   * - 22
     - timing rate drift, as word 21
     - 0
   * - 23 to 31
     - none, read as zero, writes ignored
     -

The drift rates of the tap words are not visible to you. Every drift rate resets to
zero.

Each record is stored as a ring of ``STATE_WORDS`` entries, each holding a state word and
its drift rate. Both rings turn by one entry at every edge of the region clock, and a
5-bit counter tells which word is at the head. Every operation reads the word at the
head and writes it back, so the storage needs no read multiplexer and no hold
multiplexer. An operation that needs a particular word waits until that word comes
round, which takes at most ``STATE_WORDS`` - 1 edges. The stamps are ordinary registers.
Some results are written a few entries behind the tail, and some operands are read ahead
of the head (see `Pipelining`_).

The time stamp is the ``sample_time`` at which the record's state was valid. A capture
from the main path stamps ``sample_time`` - 4,096, because the main path runs one buffer
delay behind the input stage. A switch's preload stamps ``sample_time`` itself, and an
initialization's preload the ``start_time`` to which it predicts.

A drift rate is a signed Q4.16 number of word LSBs per sample, so its range is -8 to
just below 8 LSBs per sample, with a resolution of 2\ :sup:`-16`.

Captures and the drift estimate
-------------------------------

A save (``save_request``) and a drift sample (``sample_request``) are the same
capture. Both write the record of ``save_transmitter``, and they differ only in their
done pulse. At the accepting edge the predictor computes the new stamp
``S`` = ``sample_time`` - 4,096 and the interval ``S`` minus the old stamp, and it writes
``S``. At the next ``STATE_WORDS`` edges it takes the word at the head from
``main_state``, one word per edge, starting with whichever word is at the head, and
writes it into the record. The words therefore come from ``STATE_WORDS`` consecutive
cycles of a running path.

If the interval is 1,016 to 1,032 samples (512 symbols, within 8 samples), each word
with a drift rate also updates it from the old record word ``a`` and the new word ``b``,
both signed:

.. code-block:: text

   step  = sat20((b - a) << 6)
   drift = drift + ((step - drift) >> 6)

The first line is the change per sample over 1,024 samples in Q4.16. The second is a
first-order average over 64 intervals (about 65,000 samples). Any other interval, for
example after a takeover, a skipped tick or a save, only refreshes the record.

Preload
-------

A preload of transmitter ``t`` runs in two passes. The first advances the record in
place to a reference time, which is the current ``sample_time`` for a switch and
``preload_time`` for an initialization (``preload_init`` high). ``preload_time`` is the
switch control's ``start_time``, which holds the main path's first sample from the
initialization's request on. At the accepting edge
the predictor takes the elapsed time ``E`` = reference time - stamp (unsigned, modulo
2\ :sup:`32`) and stamps the reference time. Then, for each word in map order, it forms
a product on the shared multiplier and writes the word back:

.. code-block:: text

   tap, frequency, rate:  v = sat32(v + ((drift * E) >> 16))
   carrier phase:         p = p + ((f * E) >> 1)                 modulo 2^32
   timing phase:          P = P + R * E + (E odd) * 2^31         modulo 2^32

where ``f`` and ``R`` are the record's carrier frequency and timing rate before their
own advance. ``(f * E) >> 1`` is the phase turned over ``E`` / 2 symbols, and the timing
phase moves by 2\ :sup:`31` + ``R`` per sample. Because the record is advanced and
re-stamped, a later preload from it gives the same prediction as one from the saved
state.

A word's operands are loaded at the edge at which it is at the head, and the result is
written at the edge at which it is at the head again, the first time after its product
is complete. The product takes 20 edges for a drift rate and 32 for a phase. The
frequency and the rate that the two phases need are read from the entry behind the head.

The second pass sends ``STATE_WORDS`` words to the shadow path on consecutive cycles as
they pass the head, with ``preload_valid`` high, ``preload_word`` = 0, 1, ... and the
advanced record word on ``preload_data``. An initialization sends every word as it is,
and ``quadrant`` becomes the quarter turn nearest the advanced carrier phase,
((``p`` + 2\ :sup:`29`) >> 30) modulo 4. A switch replaces the two phases by the seeds.

* Carrier phase: with ``p`` the advanced phase, ``F`` the advanced carrier frequency
  (the ring entry behind the head) and ``s`` = ``carrier_seed`` + 224 ``F`` modulo
  2\ :sup:`32`, the quadrant is ``q`` = ((``p`` - ``s`` + 2\ :sup:`29`) >> 30) modulo 4, the number of
  quarter turns that brings the seed nearest ``p``. The word sent is
  ``s`` + ``q`` x 2\ :sup:`30`. ``q`` appears on ``quadrant`` in the same cycle as that
  word and holds until the next preload.
* Timing phase: ``timing_seed`` carried forward to the sample at which the word loads
  (see below).

The 224 symbols are the 448 samples of seed age that the timing phase word also adds
(see below), so both seeds are referred to the sample at which the preload loads. The
quadrant is chosen after the advance. At a carrier offset of 3 kHz the advance is about
12 degrees. Both seeds are read in the cycle in which their word is sent. ``preload_done`` follows
one cycle after the last word.

Timing phase word
-----------------

The timing phase word must be right for the first sample that reaches the shadow path
in or after the cycle in which the word loads. ``timing_seed`` is the phase ``P`` of a
sample with an even index, and the phase of an odd sample is half a symbol further on
(see :doc:`input`). The seed also belongs to the middle of its 256 samples, while the
word loads a few hundred samples later. With ``R`` the advanced timing rate of the
record and ``odd`` the parity of that first sample's index, the word sent is

.. code-block:: text

   word = timing_seed + (R << 9) - (R << 6) + (odd << 31)        modulo 2^32

which adds 448 samples of rate and, for an odd sample, half a symbol. ``R`` is the ring
entry behind the head when the timing phase word is at the head, and it is already
advanced.

The parity comes from ``sample_time``. A sample that the input stage writes in cycle
``w``, in which ``sample_time`` equals its index, passes the four registers of
``hsa_buffer`` (read, write and capture stages and the live output register) and is on
``live_valid`` in cycle ``w`` + 4. The delay is therefore D = 4 cycles. Because
``sample_time`` counts only written samples, the first sample that reaches the shadow
path in or after cycle ``c`` + 4 has the index that ``sample_time`` shows in cycle
``c``, whatever the gaps between samples. The word on ``preload_data`` in cycle ``L``
is registered at the edge that ends cycle ``L`` - 1, so the predictor shifts
``sample_time[0]`` through three flip-flops on its own clock and takes the oldest. The
region clock runs from the acceptance of a preload to its done pulse, so the three
stages are full long before the timing phase word is sent.

The 448 samples are a fixed seed age. The predictor does not measure the age, because
only the switch control sees ``seed_valid``. The age is the second half of the seed
window, the 37 or 52 cycles to ``seed_valid``, the request and gate delays and the
preload itself, and the preload's length depends on ``EQ_TAPS``:

.. list-table::
   :header-rows: 1

   * - ``EQ_TAPS``
     - Edges from acceptance to the timing phase word
     - Seed age at the first sample
   * - 6
     - 576 to 591
     - 440.5 to 442.5 samples (model check below)
   * - 8
     - 840 to 859
     - 574.5 to 576.5 samples
   * - 10
     - 672 to 695
     - 492.5 to 494.5 samples

A request that waits behind a host access adds at most about 9 samples at 6 taps and 11
at 8 taps. At the largest offset of 200 ppm (``R`` = 429,497), each sample of age error
moves the word by 10\ :sup:`-4` symbol, so the fixed age costs at most 0.001 symbol at
6 taps and 0.014 symbol at 8 taps.

An initialization uses no seed, because the main path has not started and its record
is advanced to the main path's first sample.

Shared multiplier
-----------------

The multiplier is a radix-2 shift-and-add unit. It multiplies the 32-bit unsigned
``E`` by a signed multiplier of ``W`` bits, one multiplier bit per edge from the least
significant, with the sign bit's partial product subtracted. ``W`` is 20 for a drift
rate and 32 for the carrier frequency and the timing rate. A 34-bit accumulator holds the high part and the
product's low bits shift into the multiplier register, so the product is exact for
every ``E``. The drift term ``(drift * E) >> 16`` is up to 36 bits wide, and only its sum
with the word saturates. Note that ``sample_time`` wraps after 2\ :sup:`32` samples
(107 s), so a standby longer than that is predicted as if it were that much shorter.

Host access
-----------

A host access is one word. The predictor accepts it, waits until the word is at the
head (the stamp and the unused words need no wait), and then a write replaces the word
and a read loads ``record_read_data``, which holds until the next read. ``record_ack``
is high for the cycle after that edge. The host must drop ``record_request`` at the edge
after ``record_ack``.

Arbitration and timing
----------------------

The predictor serves one request at a time. In idle, at each edge, it accepts the first
of ``save_request``, ``preload_request``, ``sample_request`` and ``record_request`` that
is high. After every operation it spends one edge clearing its done pulse or
``record_ack``, and it ignores every request at that edge, because the control and the
host drop their levels at the same edge. A request that arrives while the predictor is
busy waits until it is served. The table gives the edges from acceptance to the done
pulse. A save or a drift sample takes 1 + ``STATE_WORDS`` edges, and the length of a
preload or a host access depends on the word at the head when it is accepted.

.. list-table::
   :header-rows: 1

   * - Operation
     - 6 taps (this build)
     - 8 taps
   * - save or drift sample
     - 17
     - 21
   * - preload
     - 578 to 593
     - 842 to 861
   * - host access
     - 2 to 17
     - 2 to 21

A done pulse is high in the cycle after the edge given in the table. When the region is
off, a request is accepted at the second edge after it rises, because the gate enable
passes through a flop. An idle predictor with its clock off therefore answers a host
access 3 to 18 cycles after ``record_request`` rises at 6 taps (3 to 22 cycles at 8
taps). Behind a preload that has just started, the answer comes within 612 cycles of
the request at 6 taps (884 cycles at 8 taps).

The outputs are registers that hold their value while the region's clock is off. Every
done pulse and ``record_ack`` is cleared at the edge after it is set, and
``preload_valid`` is low after the last word, so no pulse is ever frozen high.

Pipelining
----------

Each register-to-register path must fit one 12.5 ns cycle at the slow corner
(ss, 1.60 V, 100 C), where a full adder cell takes about 1 ns. No adder therefore
follows another in one cycle, and every wide adder is written as a Kogge-Stone carry
network rather than as ``+``. The outputs keep the timing given above in every cycle,
because the ring position of each word, not the cycle in which its new value is formed,
decides when it is read.

A word that leaves the head at edge ``k`` sits in entry ``STATE_WORDS`` - 1 - ``d``
after edge ``k`` + ``d``. A write at that entry at edge ``k`` + ``d`` therefore replaces
the same word that a write at the tail at edge ``k`` would have replaced. No operation
reads the word again before it returns to the head, ``STATE_WORDS`` edges after ``k``.

.. list-table::
   :header-rows: 1

   * - Result
     - Formed in
     - Written or used
   * - captured word
     - registered from ``main_state`` at edge ``k``
     - entry ``STATE_WORDS`` - 2 at edge ``k`` + 1
   * - drift step (difference, saturation flags)
     - cycle ``k`` + 1, from the old word in entry ``STATE_WORDS`` - 1
     - registered at edge ``k`` + 1
   * - step minus drift, shifted
     - cycle ``k`` + 2
     - registered at edge ``k`` + 2
   * - new drift rate
     - cycle ``k`` + 3
     - entry ``STATE_WORDS`` - 4 at edge ``k`` + 3
   * - multiplier addend
     - the cycle before its step
     - registered, so the step is one adder
   * - advanced word or phase
     - every cycle of the hold, from the word registered at the load and the final product
     - registered, written at the tail one edge later
   * - seed advance ``(x << 8) - (x << 5)``
     - entry 3 registered, then the subtraction
     - used two edges later, when ``x`` is behind the head
   * - phase plus 2\ :sup:`29`
     - entry 1, one edge ahead
     - used for the quadrant

A preload writes a word at the first head match after the last multiplier step. That
match comes at least 2 edges after the last step at every size from 6 to 10 taps (2 at
9 taps, where ``STATE_WORDS`` is 22 and ``W`` is 20), and the advanced word needs
exactly 2. The capture pipeline needs ``STATE_WORDS`` of at least 5, and the seed
advance needs the frequency and the rate to stay put for the three edges before their
phase word is sent, which holds in the stream.

The seed distance for the quadrant is formed from the phase, the inverted seed and the
inverted advance in one carry-save step and a single adder, so it does not wait for the
carrier word. The timing seed's half-symbol term only inverts bit 31. The elapsed time
is registered at acceptance for every operation, and the drift window (5,112 to 5,128)
is decoded from that register.

.. list-table:: Worst register-to-register path at ss_100C_1v60, 12.5 ns clock, ideal clock
   :header-rows: 1

   * - Estimate
     - Before
     - After
   * - Yosys (``synth``, ``booth``, ``abc -D 12500``) and OpenSTA, no buffering
     - -27.10 ns, 240 failing endpoints
     - -3.99 ns, 187 failing endpoints
   * - the same netlist after OpenROAD ``repair_design``, no parasitics
     - -22.66 ns
     - -2.86 ns
   * - cells (flip-flops) from the Yosys run
     - 5,386 (1,932)
     - 5,948 (2,223)

The first row is limited by fanout, because nothing buffers ``transmitter``, which
selects every ring read. Its path is four cells deep, and 14.7 ns of its 15.8 ns are the
unbuffered ``transmitter`` net and the next gate. With buffering, the worst paths are the
seed advance (-2.86 ns), the advanced word (-1.33 ns) and the carrier word (-1.06 ns).
In them ``abc`` has mapped the carry network back to a chain of majority or AND-OR cells,
because its own delay model finds that the chain fits the 12.5 ns target. These three
must still be split over two cycles or kept from that remapping, and the placed design
must be checked at the slow corner with real parasitics.

Cost
----

The storage is 2 x ``STATE_WORDS`` x (32 + 20) bits of rings and 2 x 32 bits of stamps,
2,144 flip-flops at 8 taps. The two phase entries of each ring carry a drift field that
is never used, because every entry passes every position.

.. list-table:: Cells from a quick synthesis (Yosys, sky130hd, no timing)
   :header-rows: 1

   * - Storage
     - Flip-flops
     - Cells
   * - addressed registers with hold, read and write multiplexers
     - 2,259
     - 10,678
   * - circulating rings (this design)
     - 2,345
     - 5,550

The rings exceed the plan's 3,500 cells by about 2,000. Of the remaining logic,
about 700 cells select the ``main_state`` word at the head, and most of the rest is the
drift step, the saturating adders and the multiplier. Two cuts would save about 400
cells more without changing what is predicted: the tap drift rates could be 12 bits
wide (the taps drift far less than 8 LSBs per sample), which saves 256 flip-flops, and
the saturating word adder and the phase adder could share one adder. The rest of the
gap is storage that the two records need in any form, so the plan's figure for this
unit should be raised to about 5,500 cells.

The timing phase word adds 3 flip-flops and 225 cells, almost all of them the two adders
of the rate term. In the same kind of synthesis at 6 taps the unit goes from 5,047 to
5,272 cells.

Verification
------------

``tests/unit/run_predictor.sh`` writes the vectors of each case from the model with
``tests/unit/predictor_vectors.py``, builds ``tests/unit/predictor_tb.sv`` with Verilator
behind a model of the region gate, and compares every output in every cycle. It then
runs ``tests/unit/predictor_timing_check.py`` on the models alone.

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
   * - ``host_access``
     - every word of both records written and read back
   * - ``drift_and_preload``
     - 400 drift samples, a save and a sample together, a preload after a million
       samples with a host read during it
   * - ``quadrant_and_saturation``
     - each quadrant of the carrier seed, saturating frequency and rate
   * - ``phase_advance``
     - carrier phase advanced over the elapsed samples
   * - ``timing_parity``
     - 16 preloads at several rates, the last 8 with irregular sample spacing, each
       timing phase word checked against the parity of ``sample_time`` four cycles
       before it is sent
   * - ``reset_midway``
     - a reset during a preload
   * - ``initialization``
     - 8 initializations at a ``preload_time`` away from ``sample_time``, nonzero timing
       rates and elapsed times from 0 to 2\ :sup:`31` + 5, odd and even, each checked
       against an advanced record computed apart, then a switch preload from the same
       record
   * - ``access_behind_preload``
     - a preload accepted at each of the 16 head positions with the slowest host read
       raised in the same cycle

The timing check feeds a 256-QAM capture at 30 dB SNR from
``model/hsa_model/channel.py`` through the input stage, buffer and shadow path models,
with a swap to a transmitter at 50 to 200 ppm and a notice with a window of 0 after it.
It preloads the shadow path through the predictor model and compares the timing phase
that steps the first sample after the load with the true far-end timing. The limit is
0.1 symbol for both parities.

.. list-table::
   :header-rows: 1

   * - First sample
     - Cases
     - Worst error
     - Worst error with ``timing_seed`` sent unchanged
   * - even
     - 8
     - 0.022 symbol
     - 0.040 symbol
   * - odd
     - 8
     - 0.055 symbol
     - 0.497 symbol

Nearly all of the remaining error is the noise of the seed itself, which is measured
over only 256 samples.
