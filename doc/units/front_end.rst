Front end: Farrow interpolator and Gardner timing loop
======================================================

The front end of each ``hsa_path`` turns the path's samples, two per symbol on the
``clk_dsp`` grid, into interpolants on the far end's own grid, two per far-end symbol. It
consists of two modules. ``hsa_gardner`` holds the timing state, steps the interpolation
NCO once per sample, passes the on-time interpolants on as symbols and closes the timing
loop with a Gardner detector and a PI filter. ``hsa_farrow`` holds the sample delay line,
turns each NCO step into interpolation weights and computes the interpolants. Every
number below is exact, and ``model/hsa_model/front_end.py`` reproduces the two modules
bit for bit and cycle for cycle.

All shifts to the right are arithmetic and round toward minus infinity (floor). All
sums of the timing state wrap modulo 2\ :sup:`32`.

Timing phase and rate
---------------------

The timing phase ``P`` (state word ``WORD_TIMING_PHASE``) is an unsigned Q0.32 fraction
of one far-end symbol. It gives the far end's time at a sample, so an on-time instant is
where ``P`` passes a whole symbol and a mid-point instant is where it passes half a
symbol. Bit 31 is therefore 0 in the half symbol after an on-time instant and 1 in the
half after a mid-point.

The timing rate ``R`` (state word ``WORD_TIMING_RATE``) is a signed Q0.32 fraction of a
symbol: the amount by which the phase advances per sample beyond half a symbol. A far end
whose symbol rate is ``clk_dsp``/4 times (1 + d) has ``R`` = 2\ :sup:`31` d, which is
214,748 at 100 ppm and 429,497 at 200 ppm. Over 4,096 samples the phase advances by
4,096 (2\ :sup:`31` + ``R``), which is ``R`` << 12 modulo 2\ :sup:`32`, so the wound-back
phase is

.. code-block:: text

   windback_timing_phase = P - (R << 12)

The register ``windback_timing_phase`` is computed every cycle from the phase and rate
that the next edge stores, so it equals ``P - (R << 12)`` in every cycle except the one
right after a load of the rate, when it still shows the value from before the load. The
pending kick is not part of it, so after a load of the phase it follows once the steps
have spent the kick (see `Loads`_). A takeover therefore reads a register. The wound-back
rate is ``R`` itself.

NCO step
--------

Each sample steps the NCO once, in the cycle after the sample is presented. The step
covers the interval from that sample, ``x[m]``, to the next one, ``x[m+1]``. With the
pending kick ``K`` from the loop filter (see below), the step computes

.. code-block:: text

   increment = (2^31 + R + limit(K)) mod 2^32
   sum       = P[30:0] + increment           (33 bits)
   count     = sum[32:31]                    (0, 1 or 2 interpolants)
   P_step    = (P + increment) mod 2^32
   fraction  = P_step[30:21]                 (10 bits)
   on_time   = not P_step[31]

``count`` is the number of half-symbol instants in the interval (``x[m]``, ``x[m+1]``].
``fraction`` places the last of them at ``fraction``/1,024 samples before ``x[m+1]``,
and ``on_time`` tells whether that last instant is on-time. When ``count`` is 2, the
first instant has the other parity and lies within ``R + K`` of ``x[m]``. It is taken at
``x[m]`` exactly. Both positions use half a symbol for one sample, so they are off by at
most ``|R + K|``/2\ :sup:`31` of a sample (2 x 10\ :sup:`-4` at 200 ppm), which is below
the 1/1,024 resolution. The step is defined for ``|R + K|`` below 2\ :sup:`31`.

Interpolator
------------

The interpolator uses the 4-point cubic convolution kernel with a = -3/4, written as
weights on the four samples around the interval. The usual a = -1/2 is avoided because at
two samples per symbol with roll-off 0.25 its error at the mid-point of an interval is
-27 dB on a noiseless 256-QAM signal, where a = -3/4 gives -33 dB. With ``v`` =
``fraction`` (0 to 1,023), the weights in units of 1/1,024 are

.. code-block:: text

   spread       = (v * (1024 - v)) >> 10                      (0 to 256)
   spread_far   = (spread * v) >> 10
   spread_ahead = spread - spread_far
   h_far        = spread_far - (spread_far >> 2)              (weight -h_far on x[m-1])
   h_ahead      = spread_ahead - (spread_ahead >> 2)          (weight -h_ahead on x[m+2])
   h_near       = 1024 - v + spread - spread_far - (spread_far >> 2)
   h_back       = v + spread - spread_ahead - (spread_ahead >> 2)

``h_near`` is the weight on ``x[m+1]`` and ``h_back`` the weight on ``x[m]``. Over all
fractions ``h_near`` and ``h_back`` lie in 0 to 1,024 and ``h_far`` and ``h_ahead`` in 0
to 114. The four weights sum to exactly 1,024, so a constant input passes unchanged. The
first interpolant of a step with ``count`` 2 uses ``h_back`` = 1,024 and the other
weights 0. For each of I and Q,

.. code-block:: text

   y = saturate12((h_near * x[m+1] + h_back * x[m] - h_ahead * x[m+2] - h_far * x[m-1]) >> 10)

where ``saturate12`` limits to -2,048 to 2,047. The interpolants of the step of ``x[m]``
are computed when ``x[m+2]`` has arrived, which is the lookahead of two samples. Because
the weights sum to 1,024, the RTL forms the same sum as 1,024 ``x[m]`` plus ``h_near``,
``h_ahead`` and ``h_far`` times sample differences that it takes as each sample arrives,
so the weight on ``x[m]`` needs no multiplier.

Timing detector and loop filter
-------------------------------

The detector works on the on-time interpolants ``y[k-1]`` and ``y[k]`` and the mid-point
``y[k-1/2]`` between them. Its output is the negated Gardner error, so that a positive
value advances the interpolation instants, from operands cut to 8 bits:

.. code-block:: text

   d_I = (I[k] - I[k-1]) >> 5                (8 bits, likewise d_Q)
   m_I = I[k-1/2] >> 4                       (8 bits, likewise m_Q)
   e   = d_I * m_I + d_Q * m_Q               (17 bits)
   e_limited = e limited to -4,096 to 4,095
   u   = e_limited << 19                     (32 bits)
   K_update    = u >> cfg.timing_kp_shift
   rate_update = u >> cfg.timing_ki_shift

Near lock the mean of ``e`` is about -800 times the timing error in symbols for a
256-QAM signal 12 dB below full scale, so the loop gain is about 0.1 at
``timing_kp_shift`` 0 and halves with each further step. The limit keeps ``u`` inside 32
bits at that scale. With
``timing_kp_shift`` 4 and ``timing_ki_shift`` 14 the model pulls in from a rate of 0 to
within 10 % of the far end's rate at 200 ppm within 15,000 symbols.

``rate_update`` is added to ``R``. ``K_update`` is added to the pending kick ``K``, a
34-bit signed value. Each NCO step adds ``limit(K)``, which is ``K`` held to plus or
minus 2\ :sup:`30` (a quarter symbol), and keeps the rest for the next step. The
increment therefore stays between a quarter and three quarters of a symbol, so a step
never passes more than two instants. A kick moves the phase only inside a step, and the
count of interpolants always matches the phase. An error is
used only if ``y[k-1]``, ``y[k-1/2]`` and ``y[k]`` are all clean (see Erasure) and no load
happens in the cycle that applies it.

Cycle timing
------------

Cycle T is the cycle in which ``sample_valid`` presents ``x[m]``. Cycle T2 is the cycle in
which ``x[m+2]`` is presented (T2 is at least T + 4). Cycle C is the cycle in which an
on-time interpolant is at the ``hsa_farrow`` output.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - end of T
     - ``x[m]`` enters the delay line
   * - T + 1
     - NCO step for (``x[m]``, ``x[m+1]``], phase and kick updated at its end
   * - T + 2
     - step result on ``step_*``, ``spread`` computed
   * - T + 3
     - ``spread_far`` computed
   * - T + 4
     - the four weights computed and written to the two-entry weight queue
   * - T2 + 1
     - first interpolant of the step: products
   * - T2 + 2
     - second interpolant (``count`` 2 only): products
   * - T2 + 4
     - first interpolant at the output (``interpolant_valid``), and on ``symbol_*`` if on-time
   * - T2 + 5
     - second interpolant at the output
   * - C
     - detector operands registered at its end
   * - C + 3
     - ``R`` takes ``rate_update`` and ``K`` takes ``K_update`` at its end
   * - C + 4 or later
     - the first NCO step that adds this ``K_update`` to the phase

From the arrival of the last sample that an interpolant uses to its output, the latency
is 4 cycles. At the nominal cadence this is 8 cycles after the earlier of the two samples
around the interpolation instant, the figure in the latency budget. The queue lets the
weights wait for ``x[m+2]`` however long the gap between samples.

``symbol_valid`` is never high in two adjacent cycles, so the shortest spacing of two
symbols is 2 cycles. Two symbols are 2 or 3 cycles apart only next to a step with
``count`` 2. The offset alone causes such a step about once in 2,500 samples at 200 ppm,
and phase kicks of the loop add a few more. At the nominal cadence the spacing is
otherwise 4 cycles, or 6 next to a step with ``count`` 0.

Erasure
-------

Every sample and interpolant carries an erase bit. A sample is erased if
``sample_erase`` marks it. In a cycle in which ``load_any`` is high, every sample in the
delay line, every interpolant in the pipeline and the stored ``y[k-1]`` and ``y[k-1/2]``
become erased. The sample presented in that cycle does not. An interpolant is erased if
any of its four samples is. ``symbol_erase`` is the erase bit of the interpolant ORed with
``load_any`` of the current cycle. Erased errors leave ``R`` and ``K`` unchanged, and a
cycle with ``load_any`` high also clears ``K``. The NCO keeps stepping at the current rate
in every case.

Loads
-----

A load of ``load_rate`` takes effect at the end of the cycle in which its enable is
high and replaces whatever the loop would have stored. A load of ``load_phase`` keeps the
stored phase and sets the pending kick to the difference between the loaded phase and
the phase that the edge would store, taken as a signed 32-bit number. The next steps
spend that kick, so they count every instant between the two phases, and the phase
reaches the loaded value within two steps. A load within half a symbol of the path's own
phase therefore adds or removes only the half-symbol instants that lie between them, and
a takeover onto the same far-end timing neither drops nor repeats a symbol. A load of
another word, or a cycle with ``in_enable`` low, leaves the pending kick alone, so the
later words of a preload keep it. The loop's own update is dropped in a load cycle.

A step in the load cycle is still computed from the old values, so its interpolants
follow the old state. They are erased, because the load erased their samples. The sample
presented in the load cycle is the first one stepped with the loaded state.

Reset
-----

``rst_n`` clears the timing phase, the rate, the wound-back phase and the pending kick to
0, empties the weight queue and all valid bits, zeroes the delay line and marks its four
entries and the stored detector interpolants as erased. The first two samples after
reset produce no interpolants, because their steps' weights meet no earlier samples.

Ports
-----

``hsa_farrow``:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - path clock, asynchronous active-low reset
   * - ``sample_valid``
     - in
     - 1
     - sample presented, at most once in any two cycles
   * - ``sample_i``, ``sample_q``
     - in
     - 12
     - signed sample
   * - ``sample_erase``
     - in
     - 1
     - sample is erased
   * - ``load_any``
     - in
     - 1
     - some state word of the path loads at the end of this cycle
   * - ``step_valid``
     - in
     - 1
     - NCO step result, one per sample, in cycle T + 2
   * - ``step_count``
     - in
     - 2
     - interpolants in the interval, 0 to 2
   * - ``step_fraction``
     - in
     - 10
     - position of the last interpolant before ``x[m+1]``, in 1/1,024 sample
   * - ``step_on_time``
     - in
     - 1
     - the last interpolant is on-time
   * - ``interpolant_valid``
     - out
     - 1
     - interpolant at the output
   * - ``interpolant_i``, ``interpolant_q``
     - out
     - 12
     - saturated interpolant, held between valid cycles
   * - ``interpolant_erase``
     - out
     - 1
     - interpolant is erased
   * - ``interpolant_on_time``
     - out
     - 1
     - interpolant is on-time (else mid-point)

``hsa_gardner``:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - path clock, asynchronous active-low reset
   * - ``cfg``
     - in
     - ``config_t``
     - uses ``timing_kp_shift`` and ``timing_ki_shift``
   * - ``sample_valid``
     - in
     - 1
     - the same signal as at ``hsa_farrow``
   * - ``load_any``
     - in
     - 1
     - some state word of the path loads at the end of this cycle
   * - ``load_phase_enable``, ``load_rate_enable``
     - in
     - 1
     - load the timing phase or rate at the end of this cycle
   * - ``load_phase``, ``load_rate``
     - in
     - 32
     - values to load
   * - ``interpolant_*``
     - in
     -
     - from ``hsa_farrow``
   * - ``step_valid``, ``step_count``, ``step_fraction``, ``step_on_time``
     - out
     -
     - to ``hsa_farrow``
   * - ``symbol_valid``
     - out
     - 1
     - on-time interpolant
   * - ``symbol_i``, ``symbol_q``
     - out
     - 12
     - saturated symbol, held between valid cycles
   * - ``symbol_erase``
     - out
     - 1
     - symbol is erased
   * - ``timing_phase``
     - out
     - 32
     - state word ``WORD_TIMING_PHASE``
   * - ``timing_rate``
     - out
     - 32
     - state word ``WORD_TIMING_RATE``, also its wound-back value
   * - ``windback_timing_phase``
     - out
     - 32
     - wound-back ``WORD_TIMING_PHASE``

``symbol_*`` are driven combinationally from the ``hsa_farrow`` output register and
``load_any``. Every other output comes from a register.

Instantiation in hsa_path
-------------------------

``sample_valid``, ``sample_i``, ``sample_q`` and ``sample_erase`` are the path's samples
after its own input gating. ``recovered_*`` feed the derotator's skid buffer.

.. code-block:: systemverilog

   // timing recovery
   logic        step_valid;
   logic [1:0]  step_count;
   logic [9:0]  step_fraction;
   logic        step_on_time;
   logic        interpolant_valid;
   logic [11:0] interpolant_i;
   logic [11:0] interpolant_q;
   logic        interpolant_erase;
   logic        interpolant_on_time;
   logic        recovered_valid;
   logic [11:0] recovered_i;
   logic [11:0] recovered_q;
   logic        recovered_erase;
   logic        load_any;

   assign load_any = |load_enable;

   hsa_farrow u_farrow (
     .clk                 (clk),
     .rst_n               (rst_n),
     .sample_valid        (sample_valid),
     .sample_i            (sample_i),
     .sample_q            (sample_q),
     .sample_erase        (sample_erase),
     .load_any            (load_any),
     .step_valid          (step_valid),
     .step_count          (step_count),
     .step_fraction       (step_fraction),
     .step_on_time        (step_on_time),
     .interpolant_valid   (interpolant_valid),
     .interpolant_i       (interpolant_i),
     .interpolant_q       (interpolant_q),
     .interpolant_erase   (interpolant_erase),
     .interpolant_on_time (interpolant_on_time)
   );

   hsa_gardner u_gardner (
     .clk                   (clk),
     .rst_n                 (rst_n),
     .cfg                   (cfg),
     .sample_valid          (sample_valid),
     .load_any              (load_any),
     .load_phase_enable     (load_enable[WORD_TIMING_PHASE]),
     .load_rate_enable      (load_enable[WORD_TIMING_RATE]),
     .load_phase            (load_state[32*WORD_TIMING_PHASE +: 32]),
     .load_rate             (load_state[32*WORD_TIMING_RATE +: 32]),
     .interpolant_valid     (interpolant_valid),
     .interpolant_i         (interpolant_i),
     .interpolant_q         (interpolant_q),
     .interpolant_erase     (interpolant_erase),
     .interpolant_on_time   (interpolant_on_time),
     .step_valid            (step_valid),
     .step_count            (step_count),
     .step_fraction         (step_fraction),
     .step_on_time          (step_on_time),
     .symbol_valid          (recovered_valid),
     .symbol_i              (recovered_i),
     .symbol_q              (recovered_q),
     .symbol_erase          (recovered_erase),
     .timing_phase          (state[32*WORD_TIMING_PHASE +: 32]),
     .timing_rate           (state[32*WORD_TIMING_RATE +: 32]),
     .windback_timing_phase (windback_state[32*WORD_TIMING_PHASE +: 32])
   );

   assign windback_state[32*WORD_TIMING_RATE +: 32] = state[32*WORD_TIMING_RATE +: 32];

The model's ``FrontEnd`` class wires the two module models the same way.

Verification
------------

``tests/unit/front_end_check.py`` runs the model over five stimulus sets, writes the
stimulus and the expected outputs of every cycle under ``build/front_end``, builds
``tests/unit/front_end_tb.sv`` with Verilator and compares every output of both modules,
including the ``step_*`` and ``interpolant_*`` signals between them, in every cycle. The
same bench also runs under Icarus, where its four-state comparison finds no unknown
output in any cycle after reset.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - cycles
     - steps with count 0 / 1 / 2
     - result
   * - ``lock_plus_200ppm``
     - 256-QAM at +200 ppm, 35 dB, pull-in from rate 0, nominal cadence
     - 60,004
     - 54 / 29,886 / 59
     - equal, error vector -30.7 dB at the end
   * - ``lock_minus_200ppm``
     - the same at -200 ppm
     - 60,004
     - 46 / 29,914 / 39
     - equal, error vector -30.4 dB at the end
   * - ``irregular``
     - 64-QAM at +150 ppm, gaps of 2 to 7 cycles, 1 % erased samples, 40 loads of phase,
       rate or other words (some in sample cycles), a reset in mid-traffic, gain change
     - 66,744
     - 73 / 19,850 / 75
     - equal
   * - ``stress``
     - full-scale noise, high gains, gaps of 2 to 5 cycles, 2 % erased samples
     - 35,993
     - 1,508 / 8,690 / 1,802
     - equal, 252 saturated interpolants
   * - ``phase_loads``
     - 44 loads of the timing phase into a locked path, at differences of 0, 1, 2\ :sup:`16`,
       2\ :sup:`30` and near half a symbol either way, 18 of them in a step cycle and 6
       while the kick of the one before was pending, each followed over 4 steps
     - 36,015
     - 34 / 15,933 / 32
     - equal, every kick, applied step and instant count as computed

In every case the shortest symbol spacing was 2 cycles and the weight queue never held
more than two entries. The error vector of the lock cases includes the interpolator's
own error, which the equalizer reduces further. The bench was also shown to fail on two
planted faults (the parity of the first interpolant of a double step, and the clearing of
the pending kick by a load of another word), and on a missing kick limit. Timing of the modules has not been run through static timing
analysis yet.

Size
----

A Yosys synthesis of each module alone, mapped to sky130hd at ss_100C_1v60, gives these
counts.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flip-flops
     - area (um2)
   * - ``hsa_farrow``
     - 5,785
     - 561
     - 51,697
   * - ``hsa_gardner``
     - 2,476
     - 318
     - 22,604
