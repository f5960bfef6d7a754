COUA-HSA specification
======================

COUA-HSA keeps a QAM demodulator locked while the far end of a monitored-hot-standby
microwave link swaps between its two transmitters. The two transmitters differ in
carrier phase, carrier frequency, symbol timing and multipath, and the swap comes
without a preamble. The block writes every sample into a lookahead buffer of 4,096
samples. A shadow path demodulates the live samples of the incoming transmitter,
starting from a predicted state, while the main path demodulates the same samples
4,096 samples later. When the main path reaches the sample marked as the switch, it
loads the shadow path's converged state in one cycle, with carrier phase and timing
wound back by the buffer delay. The decoder behind the block therefore never sees
the acquisition transient.

The block is one flat level, ``coua_hsa``, in the sky130 high-density library
(sky130hd), with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Ports, packets,
registers and word formats are in :doc:`interface`. The arithmetic and cycle timing
of each unit are in the unit documents under ``doc/units``.

Normal operation
----------------

Samples arrive from the front-end neighbour at 40 MS/s, two per symbol at
20 Mbaud, as 12-bit I and Q with a valid. The input stage registers them, trims their
gain, attaches eight marker bits and writes each one into the buffer. In each sample
slot of two ``clk_dsp`` cycles the buffer reads the word at the write address, which
is the sample written 4,096 samples earlier, and then writes the new sample there.

Both paths are instances of ``hsa_path``. In processing order a path contains a
4-point cubic Farrow interpolator, a Gardner timing detector with its PI loop filter
and interpolation NCO, a derotator, a T-spaced complex equalizer with ``EQ_TAPS``
taps adapted by decision-directed LMS, a slicer for 4 to 256-QAM, and a decision
directed carrier loop. The main path takes the buffered samples, and its symbols go
through the output stage to the FEC decoder, one 32-bit word per symbol, across an
asynchronous FIFO into the ``clk_fec`` domain.

The shadow path takes the same samples straight from the input stage, through
registers that match the buffer's own, so that every sample reaches the shadow path
exactly 8,192 cycles (4,096 sample slots) before it reaches the main path. The
shadow region is clocked only from the preload of an incoming transmitter's state
until its takeover.

The predictor keeps a record of each transmitter: its last loop and coefficient
state, the drift rate of each word and a time stamp. It samples the main path's state
every 512 main-path symbols to estimate drift.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source and pin
     - Functional mode
     - Scan shift
   * - ``clk_dsp``
     - modem clock generator, middle of the south edge
     - 12.5 ns (80 MHz)
     - 50 ns
   * - ``clk_fec``
     - FEC decoder, east edge
     - 10.0 ns (100 MHz)
     - 50 ns

The clocks are asynchronous in both modes. Setup uncertainty is 0.4 ns on
``clk_dsp`` and 0.3 ns on ``clk_fec``, and hold uncertainty is 50 ps, in both modes.
The block has two modes: ``func`` (``scan_en`` and ``scan_mode`` low) and ``shift``
(both high). Scan is full scan with eight chains: seven on ``clk_dsp`` and one on
``clk_fec``, and no chain mixes the clocks. In shift mode every regional clock gate is
opened by ``scan_en`` and the reset synchronizers are bypassed by ``scan_mode``.

Timing is signed off at ss_100C_1v60 with maximum RC for setup and hold, and at
ff_n40C_1v95 with minimum RC for hold, with setup also checked there. Power and IR
drop are judged at tt_025C_1v80. The clock latency window below is defined at
ss_100C_1v60.

Resets
------

Each domain has its own active-low reset pin, ``rst_dsp_n`` and ``rst_fec_n``. A reset
is asserted asynchronously and released through a two-stage synchronizer in its own
domain. Both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_dsp_n``
     - 16 ``clk_dsp`` cycles and 16 ``clk_fec`` cycles
     - Clears the input stage, host registers, switch control, buffer control, both
       paths and the predictor. ``host_cmd_ready`` and ``host_rsp_valid`` are low and
       samples are dropped while it is low. The FIFO keeps its words and the FEC port
       keeps delivering them. The main path then treats the buffer as empty until it
       is filled again, as described below.
   * - ``rst_fec_n``
     - 16 ``clk_dsp`` cycles and 16 ``clk_fec`` cycles
     - Clears the FIFO read side and the FEC output register at once, so ``fec_valid``
       is low. The write side sees the reset through a synchronizer within three
       ``clk_dsp`` cycles, empties the FIFO and drops every symbol until the read side
       is out of reset. Each dropped symbol is counted.

The minimum length covers the two synchronizer stages of the far domain, its
synchronous clear and the release of the local synchronizer, with margin. A reset of
``clk_dsp`` alone never withdraws a word that the FEC port offers: ``fec_valid`` and
``fec_data`` sit in an output register that only ``rst_fec_n`` clears. In
``scan_mode`` the reset pins reach the flip-flops directly.

After a ``clk_dsp`` reset, or after the block is disabled and enabled again, the SRAMs
still hold old words. The main path ignores its input until 4,104 new samples have
been written, which is the 4,096 of the buffer and the 8 of its read pipeline, and its
first sample is the ninth one written, unless an initialization late in the fill sets it
later (see the switch control's Host initialization). Until then it holds its loops and writes nothing
to the FIFO. The symbols that the main path
then makes while its pipeline still holds words from before are erased. After
``enable`` rises again, the loops resume from the state that they held when it fell.
Initialize first if the far end has moved.

Rates and ranges
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Sample spacing
     - at least two ``clk_dsp`` cycles; a sample that comes sooner is dropped and counted
   * - Far-end symbol rate
     - ``clk_dsp``/4 within +-200 ppm (the specification range is at least +-100 ppm)
   * - Symbol chain
     - accepts a symbol at most every three cycles, through a two-entry skid buffer
   * - Minimum switch spacing
     - 4,096 samples between switches for a clean takeover
   * - Notice window
     - ``notice_window`` samples from the notice (register, see :doc:`interface`)
   * - Pull-in range
     - see :doc:`units/path` and :doc:`units/front_end`; blind acquisition is not
       supported, and after reset the loops start from the state that you program, which
       an initialization advances from the record's stamp to the main path's first
       sample
   * - Decision errors
     - not specified

Switch sequence
---------------

A far-end notice, a host packet naming the incoming transmitter, only arms the input
stage's phase-jump detector for the notice window. The switch index is the start of the
run that decided, which usually lies within a block of the switch. A detection without a notice names the other transmitter as incoming. If the
window ends with no jump, the notice's own sample is taken.

The detector must know the carrier frequency of the signal that it watches, because a
frequency error looks like a slow phase drift and can be taken for a jump. After
``enable`` and after each of its decisions it therefore estimates the frequency over 16
blocks of 128 samples and lets its loop settle for 8 more before it decides again, so
it is blind for 3,072 samples after a decision (one block more after ``enable``). A switch within that time is found through its notice.
Without a notice it can still be decided from its change of carrier frequency when the
runs start again, and the index of such a decision is the first sample of the new
runs, not the switch.
:doc:`units/input` gives the estimate and the false-decision rate that remains.

Once the switch index is fixed, the input stage measures a fourth-power carrier phase
estimate and a feedforward timing phase estimate on the next 256 samples, all of them
after the switch. The switch control then turns on the shadow region, and the predictor
preloads the shadow path word by word. Frequency, timing rate and taps are predicted as
the saved value plus the drift rate times the elapsed samples. The carrier phase is the
fourth-power estimate with the quadrant nearest the predicted phase, and the timing
phase is the feedforward estimate carried forward to the sample at which it loads.
Neither phase is predicted, because a small rate
error over a standby period of seconds makes both random. A wrong quadrant is covered by
the link's rotation-invariant quadrant mapping, and the quadrant is reported in status.

The predictor saves the outgoing transmitter's state word by word with its time stamp.
The save starts when the main path's read position is 64 samples before the switch
index, and it ends before the takeover, so that the record never mixes two
transmitters.

The takeover happens in the cycle in which the main path is given the sample at the
switch index, if the shadow path reports lock. All state words of the main path load
the shadow path's wound-back state at once. If the shadow path is not locked, the main
path keeps its own state and the failed takeover is counted. Every symbol inside the
main path at the takeover, and every later symbol whose equalizer span still holds such
a symbol, leaves with the erasure flag. LMS and both loops pause for erased symbols.

A notice and a detection of the same switch are merged. If a second jump arrives while
a takeover is pending and returns the link to the main path's own transmitter, the
takeover is cancelled. The main path then erases the samples between the two switches
and freezes its loops across them. An event that the switch control neither takes as a
new switch, nor merges, nor uses to cancel is ignored and counted in
``EVENT_IGNORED``. The cases are listed in :doc:`units/control`.

Loop and coefficient state
--------------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Format
   * - tap coefficient, I and Q, for each of ``EQ_TAPS`` taps
     - 2 x 32 each
     - accumulator, the FIR uses its top 16 bits (see :doc:`units/path`)
   * - carrier phase
     - 32
     - unsigned fraction of a turn
   * - carrier frequency
     - 32
     - signed fraction of a turn per symbol
   * - timing phase
     - 32
     - fraction of a symbol (see :doc:`units/front_end`)
   * - timing rate
     - 32
     - signed (see :doc:`units/front_end`)

At 8 taps the state is 640 bits. The takeover moves all of it in one cycle through one
2:1 multiplexer in front of each state flip-flop. The shadow path keeps the wound-back
carrier phase (phase minus 2,048 symbols of frequency) and the wound-back timing phase
(4,096 samples of timing rate) in registers updated every symbol. Both wind-backs are
shifts, because the buffer delay is a power of two.

Latency
-------

The carrier loop, from derotator input through the equalizer, slicer and loop filter
back to the derotator's phase, is counted for the cursor sample. The older taps'
partial sum is formed ahead, so only the newest tap's product is computed after the
sample behind the cursor arrives. The specification limit is 13 cycles.

.. list-table::
   :header-rows: 1

   * - Carrier loop step
     - Cycles
   * - cursor delay, one symbol at the nominal rate
     - 4
   * - derotator complex multiply
     - 2
   * - newest-tap product
     - 1
   * - final sum
     - 1
   * - slicer
     - 1
   * - phase detector
     - 1
   * - loop filter and phase accumulator
     - 1
   * - sine and cosine table
     - 1
   * - total (limit 13)
     - 12

From a sample at the pins to its symbol at the FIFO input the specification limit is
8,230 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - port register, gain trim, write register
     - 4
   * - macro input register and buffer, 4,096 samples
     - 8,192
   * - read-data capture and bank mux
     - 2
   * - Farrow lookahead (two samples) and pipeline
     - 8
   * - derotator
     - 2
   * - cursor delay (one symbol) and equalizer sum
     - 6
   * - slicer and output format
     - 2
   * - FIFO write
     - 1
   * - total (limit 8,230)
     - 8,217

The table is the budget. In the ``workload`` case the reference model measures 8,218
cycles from the pins to the FIFO write, one cycle more than the budget's sum and within
the limit. The unit documents give the cycle of every stage. The ``workload`` run of the testbench
measures the end-to-end latency from the pins (``FIGURE latency_cycles``, which also
counts the FIFO crossing of about three cycles, because the FIFO input cannot be seen
from the ports), and ``tests/unit/run_carrier_loop_latency.sh`` measures the carrier
loop on the RTL of ``hsa_path`` and fails above 13 cycles.

Clock structure
---------------

``clk_dsp`` enters at the middle of the south edge. A placed trunk of clock buffers runs
north through the middle channel between the south SRAMs to the root, at the centre of
the logic band. The four regional gates (``u_cg_shadow``, ``u_cg_main``,
``u_cg_buffer`` and ``u_cg_predictor``, each a ``sky130_fd_sc_hd__sdlclkp_4`` behind
``hsa_clock_gate``) and the driver of the ungated branch sit at the root. Each gate's
enable comes straight from a flip-flop inside its wrapper, placed beside the gate, with
no logic between. The enable flip-flop is clocked from the ungated tree, about 2.5 ns
after the gate's own clock, so the wire from the flip-flop to the gate has about 2.5 ns
less of the period, and the logic in front of the flip-flop keeps the whole period. The clock tree builder makes each region's tree from
its gate output, behind a placed delay section that sets the region's latency.
The input stage, host, switch control and the FIFO write side are on the ungated branch.

.. list-table::
   :header-rows: 1

   * - Target at ss_100C_1v60
     - Value
   * - insertion delay to every ``clk_dsp`` flip-flop and SRAM clock pin
     - 3.2 to 3.8 ns (the neighbours are built to 3.5 ns)
   * - skew
     - 0.6 ns on ``clk_dsp``, 0.5 ns on ``clk_fec``
   * - regional gate outputs reached at
     - 0.8 to 1.3 ns
   * - ``clk_dsp`` flip-flops behind a regional gate
     - at least 70 %
   * - gate enables
     - meet setup with no exception
   * - shadow, main and predictor leaves matched
     - within 0.15 ns at ff_n40C_1v95 and 0.3 ns at ss_100C_1v60

The takeover bus runs from the shadow tree to the main tree, and a short hop has only
about 0.3 ns of minimum delay at the fast corner. Its hold therefore rests on the two
trees matching, so they are built alike: the same gate, the same delay section and
mirrored placement. ``clk_fec`` enters on the east edge and clocks only the FIFO read
side and the FEC port, with a small tree of its own.

Timing constraints
------------------

Each mode has its own SDC file, ``flow/constraints/coua_hsa_func.sdc`` and
``flow/constraints/coua_hsa_shift.sdc``. Both set the clocks and uncertainty above, 5 %
derates on cells and nets (10 % on the SRAM, which has only a typical view), a
``sky130_fd_sc_hd__buf_4`` driver and a 10 fF load on every port, and a 0.5 ns slew
limit. Every port budget counts from the mean clock arrival at the port registers.

In ``func`` both scan controls are held low by case analysis. Each port has its
neighbour's budget, as given in :doc:`interface`, and the scan ports get half the period
of their chain's clock. In ``shift`` only ``scan_mode`` is held high. The tester drives
every input 20 ns after a shift edge and strobes every output 20 ns before the next one.
``scan_en`` is one of those inputs, timed from the ``clk_dsp`` edge, so its buffer tree
to the ``SCE`` pin of every scan flip-flop and regional gate (9,753 pins) is checked at
the 50 ns shift period. Its paths into the ``clk_fec`` flip-flops are timed between the
two clocks, which have the same period in shift.

The flow reads the functional file through ``flow/constraints/coua_hsa_flow.sdc``, which
leaves ``scan_en`` free so that the shift paths get hold repair. That file is not read
at sign-off.

The table lists every timing exception. The endpoint counts are taken on the routed
netlist of run pB2. For a path exception the count is the number of endpoints that it
matches, as sign-off records it (10,934 in all). For case analysis it is the number of
register pins that the held port reaches through combinational logic.

.. list-table::
   :header-rows: 1
   :widths: 8 42 10 40

   * - Mode
     - Command
     - Endpoints
     - Reason
   * - ``func``
     - ``set_case_analysis 0`` on ``scan_en``
     - 9,753
     - Scan is off in functional operation. Every ``SCE`` pin is constant, and each
       regional gate follows its enable flip-flop.
   * - ``func``
     - ``set_case_analysis 0`` on ``scan_mode``
     - 5,366
     - Every reset and set pin is driven from its domain's reset synchronizer.
   * - ``func``
     - ``set_max_delay 10.0 -ignore_clock_latency -from`` the reset pins
     - 7
     - ``rst_dsp_n`` and ``rst_fec_n`` are asynchronous and reach only the reset
       synchronizers, so each is bounded by one ``clk_fec`` period.
   * - ``func``
     - ``set_false_path -hold -from`` the reset pins
     - 7
     - An asynchronous pin has no hold relation to either clock.
   * - ``func``
     - ``set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_dsp]`` to the
       write-pointer synchronizer
     - 4
     - Gray-coded pointer into ``clk_fec``. One bit changes at a time, and the crossing
       is bounded by one ``clk_fec`` period.
   * - ``func``
     - ``set_false_path -hold`` on the same crossing
     - 4
     - The clocks are asynchronous.
   * - ``func``
     - ``set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_fec]`` to the
       read-pointer synchronizer
     - 4
     - Gray-coded pointer into ``clk_dsp``, bounded as above.
   * - ``func``
     - ``set_false_path -hold`` on the same crossing
     - 4
     - The clocks are asynchronous.
   * - ``func``
     - ``set_max_delay 10.0 -ignore_clock_latency`` from the FIFO storage to the FEC
       output register
     - 32
     - A stored word is read only after the write pointer that covers it has passed its
       synchronizer, so it is stable when it is read.
   * - ``func``
     - ``set_false_path -hold`` on the same paths
     - 32
     - The clocks are asynchronous.
   * - ``func``
     - ``set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_fec]`` to the
       reset-state synchronizer
     - 1
     - The ``clk_fec`` reset state enters the write side through a two-stage
       synchronizer.
   * - ``func``
     - ``set_false_path -hold`` on the same crossing
     - 1
     - The clocks are asynchronous.
   * - ``shift``
     - ``set_case_analysis 1`` on ``scan_mode``
     - 5,366
     - Every reset and set pin is driven from its reset pin directly, past the
       synchronizers.
   * - ``shift``
     - ``set_max_delay 50.0 -ignore_clock_latency -from`` the reset pins
     - 5,375
     - The tester changes the reset pins between shift edges, and each pin is bounded
       by one shift period.
   * - ``shift``
     - ``set_false_path -hold -from`` the reset pins
     - 5,375
     - An asynchronous pin has no hold relation to either clock.
   * - ``shift``
     - ``set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_dsp]`` to the
       write-pointer synchronizer
     - 8
     - As in ``func``, at the shift period. Because ``scan_en`` is timed on
       ``clk_dsp``, the bound also covers its paths into the four ``SCE`` pins of the
       synchronizer's first stage.
   * - ``shift``
     - ``set_false_path -hold`` on the same crossing
     - 8
     - The clocks are asynchronous.
   * - ``shift``
     - ``set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_fec]`` to the
       read-pointer synchronizer
     - 4
     - As in ``func``, at the shift period.
   * - ``shift``
     - ``set_false_path -hold`` on the same crossing
     - 4
     - The clocks are asynchronous.
   * - ``shift``
     - ``set_max_delay 50.0 -ignore_clock_latency`` from the FIFO storage to the FEC
       output register
     - 32
     - As in ``func``, at the shift period.
   * - ``shift``
     - ``set_false_path -hold`` on the same paths
     - 32
     - The clocks are asynchronous.

No exception covers a register path inside one clock. Every register endpoint that a
bound or a hold cut covers is captured by one clock from a register or port of the
other, or from an asynchronous reset pin, so no exception rests on a property of the
logic that a proof or a testbench assertion would have to show. A new exception that
covers a path inside one clock needs such a proof before it is added.

Floorplan
---------

The outline is a rectangle 1.5 times as wide (east-west) as it is tall, sized so that
the standard cells and macros of the synthesized netlist fill 45 % of the core. With
``A`` the cell area of the synthesized netlist and eight macros of 683.1 x 416.54 um
(2.276 mm2 in total), the core is

.. math::

   W = \sqrt{1.5\,(2.276\ \mathrm{mm^2} + A) / 0.45}, \qquad H = W / 1.5

and the die adds a 20 um margin on every side for the tie-off routes of each macro's
port-1 pins. For the netlist at RTL freeze (``A`` = 0.788 mm2) this gives a core of
3,196.08 x 2,121.60 um (1.506:1, 45.2 %) and a die of 3,236.56 x 2,159.68 um
(6.99 mm2). The floorplan holds these figures from then on, so a later netlist cannot
move the macros, pins or regions, and it prints what the derivation would give beside
them.

.. list-table::
   :header-rows: 1

   * - Area
     - Place
   * - north SRAM row
     - four macros flush with the north core edge, the outer two flush with the west and
       east core edges, port-0 pins facing south, MY and R0 in pairs so that each pair's
       address pins face a shared channel of at least 40 um
   * - south SRAM row
     - the same along the south core edge, port-0 pins facing north, R180 and MX in pairs
   * - middle channel
     - the rest of the width, W - 2,732.4 um - 2 x pair channel, at least 100 um, with
       the host pins from the north and the ``clk_dsp`` trunk and scan pins from the south
   * - logic band
     - the H - 833.1 um between the rows
   * - west end of the band
     - ``u_input``, beside the ``smp_`` pins
   * - band, north half
     - ``u_shadow``, west to east in processing order
   * - band, middle strip
     - ``u_predictor``, beside the state that it holds
   * - band, south half
     - ``u_main``, mirrored under ``u_shadow``, so that each takeover wire is a short
       north-south hop
   * - band centre, north
     - ``u_host``
   * - east end of the band
     - ``u_output``, beside the ``fec_`` pins
   * - band edges
     - each macro's input and read-data registers, at its pins

If the core comes out narrower than 2,912 um, the macro arrangement is redesigned
rather than the utilization changed. Signals route on met1 to met4. Power uses met1
rails, met4 straps running north-south and met5 straps running east-west across the
whole die, including over the macros, whose met4 rings they join. The block's supply
pins are its met5 straps.

Static IR drop is at most 3 % of the supply on each rail at tt_025C_1v80, with 3 mW
assumed for each SRAM. In a hierarchy this budget is shared between the levels,
because their drops add. COUA-HSA is one level, so the 3 % is its own.

Sizes
-----

``EQ_TAPS`` sets the size (planned 8, accepted 6 to 10). It is set after the first
synthesis to the value whose cell count comes nearest 38,000, and the throughput stays
one symbol per four cycles at every value. The README gives the synthesized count and
the run that produced it. This build has ``EQ_TAPS`` = 6, so ``STATE_WORDS``
(2 x ``EQ_TAPS`` + 4 state words) is 16.
