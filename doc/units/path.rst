Path: derotator, equalizer, slicer and carrier loop
===================================================

``hsa_path`` is one synchronizer. Its front end (``hsa_farrow`` and ``hsa_gardner``, see
:doc:`front_end`) recovers one symbol per far-end symbol period. The back end described
here removes the carrier phase with ``hsa_derotator``, equalizes with ``hsa_equalizer``,
decides with ``hsa_slicer`` and closes the carrier loop with ``hsa_carrier_loop``. The
block instantiates the path twice, as ``u_shadow`` and ``u_main``. Every number below is
exact, and ``model/hsa_model/path.py`` reproduces the path bit for bit and cycle for
cycle.

All shifts to the right are arithmetic and round toward minus infinity (floor).
``sat12`` limits a value to -2,048 to 2,047 and ``sat32`` to the signed 32-bit range.
Phase and frequency sums wrap modulo 2\ :sup:`32`.

Soft values
-----------

A QAM level ``L`` (an odd integer) is the soft value 128 ``L``. Symbols, derotated
symbols and equalizer outputs are 12-bit signed soft values, so the corners of 256-QAM
sit at +-1,920.

Before derotation a 256-QAM corner can lie anywhere on a circle of radius 2,715, which
the 12-bit samples cannot hold. For 256-QAM you should therefore set the input gain so
that a level arrives near 90 and program the cursor tap to 128/90 (0x5B05_B05B), so
that the equalizer restores the scale. The smaller constellations fit at 128 per level.

Symbol schedule
---------------

Symbols from the front end are written into a two-entry skid buffer at the end of the
cycle in which ``symbol_valid`` is high. A symbol enters the derotator in cycle ``E``,
which is the first cycle in which it is the older entry of the skid buffer and at least
three cycles have passed since the previous entry (``E`` >= previous ``E`` + 3). After
reset the first waiting symbol enters at once. A symbol that finds both entries full
and none leaving is dropped. The front end never produces symbols fast enough for this
at the specified offset range.

Let symbol ``n`` enter in cycle ``E`` (written ``E_n`` where two symbols are involved).
The chain then runs a fixed sequence of stages, and nothing in it waits.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work for symbol ``n``
   * - ``E``
     - derotator products; time-shared FIR and LMS operands, phase 0
   * - ``E`` + 1
     - derotated sum, written to the delay line at its end; FIR and LMS phase 1
   * - ``E`` + 2
     - newest-tap products; FIR and LMS phase 2; error register copied to the LMS queue
   * - ``E`` + 3
     - final FIR sum, written to the output register at its end
   * - ``E`` + 4
     - ``symbol_valid`` high with the equalizer output; slicer
   * - ``E`` + 5
     - phase detector and loop gains; lock detector update
   * - ``E`` + 6
     - loop filter and phase accumulator update at its end
   * - ``E`` + 7
     - sine and cosine lookup of the new phase
   * - ``E`` + 8
     - the first cycle whose entering symbol uses the new phase

Derotator
---------

The sine and cosine register is loaded at the end of every cycle from the carrier phase
``P`` of that cycle, so a symbol entering in cycle ``E`` is rotated by the phase held in
cycle ``E`` - 1. The lookup uses ``k`` = ``P[31:22]``, which stands for the angle
2 pi (``k`` + 0.5) / 1,024. Its quadrant is ``k[9:8]`` and its index ``j`` = ``k[7:0]``.
The table in ``hsa_sine_table`` holds, for ``j`` from 0 to 255,

.. code-block:: text

   T[j] = floor(2047 * sin(2 pi (j + 0.5) / 1024) + 0.5)        (11 bits, 6 to 2,047)

With ``~j`` = 255 - ``j``, sine and cosine are

.. list-table::
   :header-rows: 1

   * - ``k[9:8]``
     - sine ``s``
     - cosine ``c``
   * - 0
     - ``T[j]``
     - ``T[~j]``
   * - 1
     - ``T[~j]``
     - ``-T[j]``
   * - 2
     - ``-T[j]``
     - ``-T[~j]``
   * - 3
     - ``-T[~j]``
     - ``T[j]``

The derotator multiplies the symbol ``x`` by e\ :sup:`-j theta`. The four 12 x 12
products are registered at the end of ``E``, and the sums at the end of ``E`` + 1:

.. code-block:: text

   y_I = sat12((x_I * c + x_Q * s) >> 11)
   y_Q = sat12((x_Q * c - x_I * s) >> 11)

Equalizer
---------

The equalizer is a T-spaced complex FIR with ``EQ_TAPS`` taps, written ``N`` here. Tap 0
takes the newest derotated symbol and tap 1 is the cursor, so output ``z[n]`` estimates
the symbol one before ``y[n]``. The delay line holds ``N`` + 1 symbols, ``D[0]`` the
newest. It shifts at the end of ``E`` + 1, when ``y[n]`` is written to ``D[0]``. The last
entry serves only the LMS update.

Each tap has two 32-bit accumulators, state words 2 ``k`` (real part) and 2 ``k`` + 1
(imaginary part). The FIR uses the top 16 bits of each, a signed Q2.14 value, so
``c[k]`` = ``acc[31:16]`` / 16,384 and the range is -2 to just below 2. The unity value
of the cursor tap is 0x4000_0000 in its real word. With ``y[n-k]`` the symbol in tap
``k``,

.. code-block:: text

   S_I = sum over k of (cr[k] * y_I[n-k] - ci[k] * y_Q[n-k])
   S_Q = sum over k of (cr[k] * y_Q[n-k] + ci[k] * y_I[n-k])
   z_I = sat12(S_I >> 14)
   z_Q = sat12(S_Q >> 14)

where ``cr`` and ``ci`` are the 16-bit coefficient values. The sums are exact (they fit
in 32 bits for every size). Tap 0 has its own four 12 x 16 multipliers, which run in
``E`` + 2. The other taps form a partial sum ahead, for the next output, on
``U`` = ceil((``N`` - 1) / 3) time-shared units. Each unit forms a complex product with
three multipliers from operands pre-added in its operand register, and the sum is the
same exact value. Phase ``p`` of symbol
``n`` loads the operands in cycle ``E`` + ``p``, multiplies in the next cycle and adds
in the one after, so the partial sum of ``z[n+1]`` is ready at the end of ``E`` + 4.

.. list-table::
   :header-rows: 1

   * - FIR phase
     - taps (for ``z[n+1]``)
     - delay line entry read for tap ``k``
   * - 0 (cycle ``E``)
     - 2 ``U`` + 1 to ``N`` - 1
     - ``D[k-2]``
   * - 1 (cycle ``E`` + 1)
     - ``U`` + 1 to 2 ``U``
     - ``D[k-2]``
   * - 2 (cycle ``E`` + 2)
     - 1 to ``U``
     - ``D[k-1]``

LMS update
----------

The slicer gives the error ``e[n]`` = 128 ``d[n]`` - ``z[n]`` for each of I and Q, which
always lies between -1,919 and 1,920. The LMS uses the error and the data cut to 8 bits,
``g`` = ``e`` >> 4 and ``h`` = ``y`` >> 4. With the window ``y[n-k]`` of output ``z[n]``
and ``s`` = ``cfg.lms_shift``, every tap ``k`` from 0 to ``N`` - 1 is updated by

.. code-block:: text

   real word:      acc = sat32(acc + (((g_I * h_I[n-k] + g_Q * h_Q[n-k]) << 15) >> s))
   imaginary word: acc = sat32(acc + (((g_Q * h_I[n-k] - g_I * h_Q[n-k]) << 15) >> s))

which is ``c`` += mu ``e`` conj(``y``) with mu = 2\ :sup:`-23-s` per squared soft
unit. The shifted sum always fits in 32 bits. The cut operands keep the twelve LMS
multipliers at 8 x 8 bits, and their rounding moves a converged tap by less than
0.001.

The update of ``e[n]`` runs while symbol ``n`` + 2 passes through the chain, on
``ceil(N / 3)`` time-shared complex multipliers. Phase ``q`` loads the operands in cycle
``E_(n+2)`` + ``q``, multiplies in the next cycle and writes the accumulators at the end
of the cycle after that. The step size ``s`` is the one of the operand cycle.

.. list-table::
   :header-rows: 1

   * - LMS phase
     - taps
     - delay line entry read for tap ``k``
   * - 0 (cycle ``E_(n+2)``)
     - 0 and 2 ``U`` + 1 to ``N`` - 1
     - ``D[k+1]``
   * - 1 (cycle ``E_(n+2)`` + 1)
     - ``U`` + 1 to 2 ``U``
     - ``D[k+1]``
   * - 2 (cycle ``E_(n+2)`` + 2)
     - 1 to ``U``
     - ``D[k+2]``

Each tap is written no earlier than the FIR reads it for ``z[n+3]`` and no later than it
is read for the next output, whatever the spacing of the symbols. The result holds in
symbol terms:

- taps 1 to ``N`` - 1 of ``z[m]`` include the updates of ``e[n]`` for every ``n`` up
  to ``m`` - 4,
- tap 0 of ``z[m]`` includes the updates of ``e[n]`` for every ``n`` up to ``m`` - 3.

An update waits for symbol ``n`` + 2, so the last two errors before a pause in the
symbol stream are applied only when symbols arrive again. The error ``e[n]`` is kept
for this in a second register, loaded from the slicer's error register at the end of
``E_(n+1)`` + 2.

Slicer
------

In cycle ``E`` + 4 the slicer decides each of I and Q of ``z[n]`` to the nearest level
of the constellation set by ``cfg.qam_order``:

.. code-block:: text

   d = clamp(2 * (z >> 8) + 1, -L, L)        L = 1, 3, 7, 15 for qam_order 0, 1, 2, 3
   e = 128 * d - z

A value exactly between two levels goes to the upper one. The decision and the error are
registered at the end of ``E`` + 4.

Carrier loop
------------

The decision-directed phase detector runs in ``E`` + 5, and the loop gains are applied in
the same cycle:

.. code-block:: text

   v = z_Q * d_I - z_I * d_Q                 (17 bits, -61,440 to 61,440)
   u = v << 15                               (32 bits)
   p = u >> cfg.carrier_kp_shift
   f = u >> cfg.carrier_ki_shift

The slicer forms ``v`` as ``e_I * d_Q - e_Q * d_I`` from its own registers, which is the
same value because ``e`` = 128 ``d`` - ``z``. The shifts use the configuration of cycle
``E`` + 5, so a symbol whose detector has run before a write to ``CARRIER_LOOP`` still
applies the old gains. In ``E`` + 6 the loop filter and phase
accumulator apply ``p`` and ``f``:

.. code-block:: text

   F = F + f
   P = P + p

At the end of every entry cycle ``E`` the phase also advances by the frequency held in
that cycle, ``P`` = ``P`` + ``F``. When both happen in one cycle the advance uses the
frequency from before the update. The loop gain for a phase error of ``phi`` radians is
2\ :sup:`22` \|``d``\|\ :sup:`2` ``phi`` before the shift, in units of 2\ :sup:`-32` of a
turn.

Lock detector
-------------

For each error ``e[n]`` that updates the loops, the lock metric ``A`` (16 bits) takes,
at the end of ``E`` + 5,

.. code-block:: text

   A = A - (A >> 6) + min(|e_I| + |e_Q|, 1023)

so ``A`` settles at 64 times the mean error magnitude. ``lock`` is registered at the end
of every cycle as ``A`` < ``cfg.lock_threshold``, one cycle after ``A``. Reset and every
load set ``A`` to 65,535.

Outputs
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``symbol_valid``
     - 1
     - equalizer output ``z[n]`` in cycle ``E`` + 4, low while ``in_enable`` is low
   * - ``symbol_i``, ``symbol_q``
     - 12
     - ``z[n]``, 0 when the symbol is erased
   * - ``symbol_erasure``
     - 1
     - the symbol is erased
   * - ``symbol_takeover``
     - 1
     - first symbol without erasure after a load of every state word
   * - ``lock``
     - 1
     - lock detector level
   * - ``sequence_error``
     - 1
     - one-cycle pulse, marker sequence break
   * - ``state``
     - ``STATE_BITS``
     - state words, in the ``hsa_pkg`` word map
   * - ``windback_state``
     - ``STATE_BITS``
     - the same words with the carrier and timing phases wound back

Every output comes from registers, apart from the gating of ``symbol_valid`` by
``in_enable``, which must be combinational because a stopped clock freezes the stage
registers. The symbol on the outputs in a cycle with a load is not changed by it,
because it has already left the equalizer.

State, loads and wind-back
--------------------------

.. list-table::
   :header-rows: 1

   * - Word
     - Register
     - Reset value
     - Wound-back word
   * - 2 ``k``, 2 ``k`` + 1
     - tap ``k`` accumulators
     - 0x4000_0000 in word 2, otherwise 0
     - the same
   * - ``WORD_CARRIER_PHASE``
     - ``P``
     - 0
     - ``P`` - (``F`` << 11)
   * - ``WORD_CARRIER_FREQUENCY``
     - ``F``
     - 0
     - the same
   * - ``WORD_TIMING_PHASE``
     - front end
     - 0
     - front end's ``windback_timing_phase``
   * - ``WORD_TIMING_RATE``
     - front end
     - 0
     - the same

A word whose ``load_enable`` bit is high takes its ``load_state`` word at the end of the
cycle and overrides whatever the loops or the LMS would have written. The wound-back
phase is a register, loaded at the end of every cycle with ``P`` - (``F`` << 11) from
the values that the edge stores without a load. It therefore lags by one cycle after a
load of ``P`` or ``F``. Because 2,048 symbols span 4,096 samples, this is the phase that
the main path held one buffer delay earlier.

Erasure
-------

Every symbol in the path carries an erase bit. A symbol is erased if the front end marks
it. In a cycle in which any bit of ``load_enable`` is high, every symbol in the skid
buffer, the derotator, the delay line, the equalizer output register, the slicer and
phase detector registers and both LMS error registers becomes erased, as does the symbol
that the front end presents in that cycle. An output ``z[n]`` is erased if any of
``D[0]`` to ``D[N-1]`` is erased in ``E`` + 3 or a load happens then. After a load the
next ``N`` outputs are therefore erased, besides the symbols already inside.

An erased output updates neither the carrier loop, the LMS nor the lock detector. An
update stage that sees a load in its own cycle also writes nothing. The phase keeps
advancing by ``F`` at every entry. The update of ``e[n]`` writes the taps of LMS phase
``q`` only if ``e[n]`` is not erased in cycle ``E_(n+2)`` and no load happens in cycles
``E_(n+2)`` to ``E_(n+2)`` + ``q`` + 2. A load can therefore stop an update after some
of its taps are written.

The first output without erasure after a cycle in which every ``load_enable`` bit was
high, or in which ``mark_takeover`` was high, carries ``symbol_takeover``. The main path
takes ``mark_takeover`` at the end of an initialization, whose words it loads one at a
time.

A cycle with ``in_enable`` low erases the path as a load does, and the front end
sees its ``load_any`` input high in that cycle. ``symbol_valid`` is held low while
``in_enable`` is low. This covers a disable of the block. The main region's clock stops
with symbols still inside the path, and when it starts again ``in_enable`` stays low
until the buffer has been refilled. The old symbols therefore drain without reaching the
outputs, and the first ``N`` outputs after ``in_enable`` rises are erased. The lock
detector and ``symbol_takeover`` are not reset by ``in_enable``.

Marker sequence check
---------------------

A word is accepted in a cycle with ``in_valid`` and ``in_enable`` high. Its 4-bit
sequence count (``in_word[3:0]``) is checked against the previous accepted word's count
plus one, modulo 16. The check is skipped for the first word after reset, after a cycle
with ``in_enable`` low and after a cycle with a load, and for a word accepted in a load
cycle. A failed check raises ``sequence_error`` for one cycle, the cycle after the word.

Input
-----

The front end takes ``sample_valid`` = ``in_valid`` and ``in_enable``, ``sample_i`` =
``in_word[31:20]``, ``sample_q`` = ``in_word[19:8]`` and ``sample_erase`` = ``in_erase``.
``in_index`` is not used inside the path.

Reset
-----

``rst_n`` empties the skid buffer and the stage pipeline, marks every delay line entry
and both LMS error registers as erased, sets the state words to the values above and
clears ``lock``, ``symbol_takeover`` and the sequence check. Data registers of the
pipelines have no reset. Their contents reach the outputs only inside erased symbols,
which are forced to 0.

Carrier loop latency
--------------------

The loop is counted from the entry of the cursor symbol ``n`` - 1 to the first entry
that uses the phase corrected by ``z[n]``, at the nominal spacing of 4 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - cursor delay, ``E_(n-1)`` to ``E_n``
     - 4
   * - derotator products and sum
     - 2
   * - newest-tap products
     - 1
   * - final sum
     - 1
   * - slicer
     - 1
   * - phase detector
     - 1
   * - loop filter and phase accumulator
     - 1
   * - sine and cosine lookup
     - 1
   * - total (specification limit 13)
     - 12

At the shortest spacing of 3 cycles the loop is 11 cycles. The unit bench measures the
loop on the RTL.

Size
----

These counts come from Yosys (``synth -booth``, then ABC mapping onto the sky130hd
typical library) at 8 taps. They are estimates, and the flow's synthesis replaces them.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
   * - ``hsa_equalizer``
     - 21,246
   * - ``hsa_derotator`` with two sine tables
     - 2,956
   * - ``hsa_carrier_loop``
     - 1,702
   * - ``hsa_slicer``
     - 130
   * - ``hsa_farrow`` and ``hsa_gardner``
     - 7,722
   * - ``hsa_path``, flat, with skid buffer, lock detector and sequence check
     - 34,540 (2,909 flip-flops)

Most of the back end is multipliers: 4 of 12 x 12 bits in the derotator, 4 of 12 x 16
bits for tap 0, 9 of about 12 x 17 bits in the time-shared FIR units and 12 of 8 x 8
bits in the LMS units, besides the 512 accumulator flip-flops. Each added tap adds a
third of a FIR unit and of an LMS unit, 64 accumulator bits and one delay line entry.

Model and unit bench
--------------------

``model/hsa_model/path.py`` holds ``HsaPath``, which wires the front end model
(``FrontEnd``) and the back end exactly as ``rtl/hsa_path.sv`` does, with the
``comb`` and ``clock`` methods of every unit model. ``model/hsa_model/sine_table.py``
generates ``rtl/hsa_sine_table.sv`` and gives the model the same table. Run
``python3 model/hsa_model/sine_table.py`` after changing the table.

``tests/unit/path_test.py`` drives both the model and ``tests/unit/path_tb.sv``
(Verilator) with the same samples, configuration and loads, compares every output and
state word in every cycle, and prints the measured carrier loop latency. It also checks
on the model that no symbol leaves while ``in_enable`` is low, that symbols are in
flight when it falls, and that at least ``N`` erased symbols come before the first clean
one after it rises.
