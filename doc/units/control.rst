Switch control
==============

``hsa_switch_control`` (instance ``u_control``) runs the switch sequence. It holds the
switch index and the pending takeover, decides which transmitter comes in, asks the
predictor for its preloads, saves and drift samples, and drives the four regional clock
enables. It sits on the ungated ``clk_dsp`` branch and is reset by the synchronized
``rst_dsp_n``. ``model/hsa_model/control.py`` reproduces it cycle for cycle, and
``tests/unit/control_tb.sv`` compares the two.

Every index below is a 13-bit sample index (buffer address and lap bit), and every
difference of two indices is taken modulo 8,192. The main path's position is the
``buffered_index`` of the last ``buffered_valid`` sample before the current cycle.

Normal operation
----------------

When you set ``enable``, the main and buffer regions are clocked from the next cycle's
edge on and the control counts written samples (``write_valid``). With the write of
sample 4,104, ``status_filled`` rises. The buffer then holds only new words, and the
extra eight samples let the last old word leave the buffer's read pipeline.

The main path's first sample is the one whose index is ``start_time``. Until the first
write after ``enable`` rises, and while ``enable`` is low, ``start_time`` follows
``sample_time`` + 8, so it settles at the index of the first written sample plus 8. A
sample accepted in the last cycle before a disable still reaches ``write_valid``, and
``start_time`` holds its final value from the fourth cycle after the one in which
``enable`` fell.
``main_input_enable`` rises in the cycle after the buffered sample before it, so the
main path takes exactly the buffered sample with index ``start_time`` (modulo 8,192)
first, whatever the gaps between samples, and it stays high until ``enable`` falls. An
initialization late in the fill moves ``start_time`` on (see `Host initialization`_).

A switch then runs through these steps.

#. The input stage reports the switch (``switch_valid``) with its index. The control
   takes it if no switch is under way, the buffer is filled, and the index lies 512 to
   6,143 samples ahead of the main path's position. It stores the index and the incoming
   transmitter and raises ``status_pending``.
#. With the next ``seed_valid`` the control raises ``preload_request`` for the incoming
   transmitter and turns the shadow region on. The request stays high until
   ``preload_done``.
#. When the main path is given the sample whose index is the switch index minus 64, the
   control raises ``save_request``. The predictor saves the outgoing transmitter's state
   (``save_transmitter``, which is always the active transmitter) and answers with
   ``save_done``. If ``main_lock`` is low at that sample, the save is skipped, so that a
   record is never overwritten with an unlocked state.
#. In the cycle in which the main path is given the sample at the switch index,
   ``takeover`` is high if the preload and the save are complete and ``shadow_lock`` is
   high. The active transmitter becomes the incoming one and ``takeover_done`` pulses.
   Otherwise ``takeover_failed`` pulses and the main path keeps its own state. Either
   way the switch ends there, and the shadow region turns off.

``takeover`` and ``main_erase`` are combinational in the cycle in which the main path
is given the sample, but only one gate deep: the index comparisons are made a sample
ahead into registered flags, which ``buffered_valid`` and ``shadow_lock`` then qualify.
This relies on buffered indices arriving in order, one apart, which the buffer
guarantees. Every other output comes from a register.

A switch index comes from the input stage. A notice and a detection of one switch
reach the control either as one event or as two, for example a detection alone followed
by the notice's own event when the notice comes late. The incoming transmitter of an
event is the one that its notice names. An event without a notice names the other
transmitter than the one on air, which is the pending switch's incoming transmitter
while a switch is pending and the active transmitter otherwise. An event that names the
transmitter on air belongs to the switch that put it there, so it is merged and has no
effect.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``cfg.enable``, ``cfg.init_request``, ``cfg.init_transmitter``
     - in
     - the only fields of ``cfg`` that the control reads
   * - ``write_valid``
     - in
     - a sample is written into the buffer
   * - ``switch_valid``, ``switch_index``, ``switch_notice``, ``switch_detected``, ``switch_transmitter``
     - in
     - an event from the input stage, one cycle
   * - ``seed_valid``
     - in
     - carrier and timing seeds are ready, one cycle
   * - ``buffered_valid``, ``buffered_index``
     - in
     - sample given to the main path in this cycle
   * - ``shadow_lock``, ``main_lock``
     - in
     - lock levels of the two paths
   * - ``main_symbol_valid``
     - in
     - symbol from the main path, counted for drift samples
   * - ``record_request``
     - in
     - host record access waiting for the predictor
   * - ``preload_done``, ``save_done``, ``sample_done``
     - in
     - predictor answers, one cycle each
   * - ``quadrant``
     - in
     - not used, the status takes it straight from the predictor
   * - ``enable_shadow_next``, ``enable_main_next``, ``enable_buffer_next``, ``enable_predictor_next``
     - out
     - D inputs of the gate enable flops
   * - ``main_input_enable``
     - out
     - the main path may use its input
   * - ``main_erase``
     - out
     - the sample given to the main path is erased
   * - ``sample_time``
     - in
     - index of the sample that the input stage writes next
   * - ``switch_takeover``
     - out
     - the main path loads the shadow path's wound-back state at the end of this cycle
   * - ``init_takeover``
     - out
     - an initialization ends, the main path marks its next clean symbol as a takeover
   * - ``preload_request``, ``preload_transmitter``
     - out
     - preload level and its transmitter
   * - ``preload_init``
     - out
     - the preload request is an initialization's, whose words also load the main path
   * - ``start_time``
     - out
     - 32-bit index of the main path's first sample, the time to which an initialization
       predicts
   * - ``save_request``, ``save_transmitter``
     - out
     - save level, and the transmitter that saves and drift samples write
   * - ``sample_request``
     - out
     - drift sample level
   * - ``status_pending``, ``status_transmitter``, ``status_filled``, ``status_shadow_on``, ``status_switch_index``
     - out
     - status fields
   * - ``event_ignored``, ``takeover_done``, ``takeover_failed``, ``takeover_cancelled``
     - out
     - one-cycle count pulses, one cycle after their cause

Clock enables
-------------

Each enable goes to a flop inside ``hsa_clock_gate``, so a region is clocked at edge
``n`` + 2 when its enable is high in cycle ``n``.

.. list-table::
   :header-rows: 1

   * - Region
     - ``enable_*_next`` is high
   * - main
     - while ``enable`` is high, and during a host initialization
   * - buffer
     - while ``enable`` is high, for 15 cycles after it falls, and during a host
       initialization
   * - shadow
     - from the preload request of a switch or initialization until its takeover,
       failure, cancellation or disable
   * - predictor
     - while ``preload_request``, ``save_request``, ``sample_request`` or
       ``record_request`` is high

The 15 cycles after a disable let the writes already inside the buffer's pipeline
reach the SRAMs. The input stage must not raise ``write_valid`` while ``enable`` is low,
nor in the first cycle in which it is high, because the buffer region is not clocked
yet then. The predictor's request levels are dropped at the edge after its done pulse,
so its region still gets two edges after the pulse, and it uses them to clear the pulse
and return to idle.

Drift samples
-------------

The control counts ``main_symbol_valid`` while the buffer is filled. At every 512th
symbol it raises ``sample_request`` if ``main_lock`` is high, no switch, cancel span or
initialization is under way, and no drift sample is outstanding. The level is held
until ``sample_done``. A tick that finds any of these conditions is skipped, and the
count restarts at zero when ``enable`` is low. Because no drift sample is started while
a switch is pending, a drift sample can't overlap a save or a takeover, so a capture
never mixes the states of two transmitters.

Guard around a detected index
-----------------------------

The index of a detected switch usually lies up to three detector blocks (384 samples)
before the true switch or one block after it, so the samples on either side of it may belong to
the wrong transmitter. When the switch was taken from an event with ``switch_detected``
high, ``main_erase`` is high for the 192 samples before the switch index and for the
512 samples from the switch index on, whether the takeover is done or fails. The main
path's loops and LMS stop across these samples, and their symbols leave with the erasure
flag instead of being decoded with the wrong state. A switch taken from a notice alone
has no guard, because its index is the notice's own sample. A swap that also moves the
carrier by some kHz can be decided later, past the guard, and the samples between the swap
and the guard are then decoded with the old state and no erasure flag (see the model's
Known limits).

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Covers
   * - ``GUARD_BEFORE``
     - 192 samples
     - an index up to one block and a half after the true switch
   * - ``GUARD_AFTER``
     - 512 samples
     - an index up to four blocks before the true switch

A cancel span also ends with 511 guarded samples after the second index, because that
index comes from the detector too. A low ``enable`` ends the guard.

Swap back and cancel
--------------------

A detected jump (``switch_detected`` high) that names the main path's own transmitter
while a switch is pending, with an index 1 to 4,096 samples after the switch index,
cancels the switch. ``takeover_cancelled`` pulses, the shadow region turns off, and the
control keeps both indices. ``main_erase`` is then high for every sample given to the
main path from the first switch index up to, but not including, the second. The span
ends with the sample at the second index, and the control is idle again. The main path
keeps its state, and the erased samples stop its loops and LMS across the span.

A cancelled preload or save runs to its end, and its done pulse only drops the request.

Host initialization
-------------------

``cfg.init_request`` is high for one cycle. The control acts on it if ``enable`` is low
or the buffer is not yet filled, no switch or initialization is under way, and no preload
is outstanding. Otherwise the request is ignored. The initialization raises
``preload_request`` for ``cfg.init_transmitter`` with ``preload_init`` high once
``start_time`` holds the main path's first sample: at once while ``enable`` is high, and
otherwise from the fourth cycle after the one in which ``enable`` fell, when every sample
accepted before the disable has been written (one WRITE may clear ``enable`` and start
the initialization, up to three cycles of wait). It turns on
the shadow region, and keeps the main and buffer regions clocked even while ``enable``
is low. The main path has not started yet, so the predictor advances the record to
``start_time``, the index of the main path's first sample, and sends its words
unchanged, without seeds (see :doc:`predictor`). While ``preload_init`` is high each
word loads the main path as well as the shadow path. Sixty-four cycles after
``preload_done``, ``init_takeover`` is high for one cycle, whatever the shadow path's
lock. It loads nothing, but the main path's next clean symbol carries the takeover flag.
The active transmitter becomes the initialized one, ``takeover_done`` pulses, and the
shadow region turns off. A disable does not stop an initialization.

The preload must reach the main path before its first sample. An initialization made
while more than 3,080 samples have been written since ``enable`` rose therefore sets
``start_time`` to ``sample_time`` - 3,072, whose buffered sample comes 1,024 writes after
the request, and the main path skips the buffered samples before it. The preload, its
wait behind another predictor operation and the settling time take under 700 cycles.

Order within a cycle
--------------------

When several inputs act in one cycle, the control applies them in this order, and each
step sees the state left by the one before.

#. The main path's sample: save point, switch index, or erase span.
#. The predictor's done pulses.
#. ``seed_valid``.
#. ``switch_valid``.
#. ``cfg.init_request``.
#. The drift tick.
#. A low ``enable``, which ends a switch or cancel span without a count.

An event in the same cycle as a takeover therefore meets the new active transmitter,
and a seed in the same cycle as an event belongs to the switch that was pending before.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - event naming the transmitter on air (a late notice, or a notice and a detection
       of one switch)
     - merged, no effect
   * - new event while the buffer is not filled or ``enable`` is low
     - ignored, ``event_ignored``
   * - new event whose index is less than 512 or more than 6,143 samples ahead of the
       main path
     - ignored, ``event_ignored``
   * - notice without a detection naming the main path's own transmitter while a
       switch is pending
     - ignored, ``event_ignored``
   * - detected jump back to the main path's own transmitter while a switch is pending,
       index 1 to 4,096 samples after the switch index
     - switch cancelled, samples between the two indices erased,
       ``takeover_cancelled``
   * - detected jump back with any other index
     - ignored, ``event_ignored``
   * - any event that names a new transmitter during a cancel span or an
       initialization
     - ignored, ``event_ignored``
   * - event in the cycle of a takeover
     - judged against the new active transmitter, so it can start the next switch
   * - ``seed_valid`` with no switch waiting for seeds, or a second one
     - ignored
   * - ``seed_valid`` while a cancelled preload is still outstanding
     - ignored, so the switch fails at its index
   * - preload not complete, or save not complete, at the switch index
     - ``takeover_failed``, the main path keeps its state
   * - ``main_lock`` low at the save point
     - save skipped, the takeover can still happen
   * - ``init_request`` while the buffer is filled and ``enable`` is high, or while a
       switch, span, initialization or preload is under way
     - ignored, not counted
   * - ``enable`` falls while a switch is pending or a span is open
     - the switch or span ends without a takeover or a count, the shadow region turns
       off, outstanding predictor requests run to their done pulses
   * - drift tick while a switch, span or initialization is under way, or while
       ``main_lock`` is low
     - no drift sample at this tick
   * - drift sample, save and preload requested together, or a host record access
     - served one at a time by the predictor (see :doc:`predictor`)

Constants
---------

.. list-table::
   :header-rows: 1

   * - Name in the model
     - Value
     - Meaning
   * - ``FILL_SAMPLES``
     - 4,104
     - written samples before ``status_filled`` rises, and 4,096 more than the distance
       from the first written sample to the main path's first
   * - ``INIT_LEAD``
     - 1,024
     - writes from a late initialization to the main path's first sample
   * - ``SAVE_LEAD``
     - 64
     - samples between the save point and the switch index
   * - ``MIN_LEAD``
     - 512
     - least distance from the main path to a new switch index
   * - ``BEHIND_START``
     - 6,144
     - distances from here to 8,191 count as behind the main path
   * - ``DRIFT_SYMBOLS``
     - 512
     - main-path symbols between drift samples
   * - ``INIT_SETTLE``
     - 64
     - cycles from ``preload_done`` to the initialization takeover
   * - ``BUFFER_HOLD``
     - 15
     - cycles for which the buffer enable stays high after a disable

Reset clears every register. The active transmitter is then 0, nothing is pending, and
every region enable but the predictor's (which follows ``record_request``) is low until
you set ``enable``.
