COUA-HSA integration notes
==========================

COUA-HSA is one flat sky130hd block, ``coua_hsa``, with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside it. You place it as a hard macro
from its abstract LEF and time it from its Liberty model. It has one supply pair, two
clock pins (``clk_dsp`` at 80 MHz and ``clk_fec`` at 100 MHz, asynchronous to each
other) and registered ports on all four edges. Ports, packets and registers are
specified in :doc:`interface`.

The block is not signed off. The figures on this page are those of release 1.3, the
clean ``make signoff`` of ``169698f`` (``runs/signoff_169698f.txt`` and
``runs/trunk_169698f.txt``), unless another run is named beside them. The outline is
fixed by the floorplan and is the same in every run. The pin positions and the pin
capacitances of the Liberty model were read on run pB2 and have not been read again on
a later database. The open items at the end apply to release 1.3's database.

Release 1.3's layout holds the RTL before ``e75ec2d``. In that RTL a takeover can drop or
repeat a data symbol without an erasure or a gap in the sequence count, and a host
initialization starts the main path wound back by the buffer delay and from the input
stage's seeds rather than the record's phases. An initialization written in the same
WRITE as a disable is also predicted to the sample before the main path's first.
``e75ec2d`` and ``09dbdb7`` mend these (:doc:`units/control`, :doc:`units/front_end`), and
the ports and register map are the same, but no layout of them has been released yet,
so release 1.3's GDS still shows every one of these defects. The run of ``6b12823``
lays them out (``runs/clean_6b12823.rst``). It misses setup at ss by 1.530 ns, less than
release 1.3, and meets hold at every corner. Its views, written by ``11168e6``, pass the
port timing check below, but the layout is not released, so they are not handed over
yet.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die (macro size in the LEF)
     - 3,236.56 x 2,159.68 um, origin at the lower left corner
   * - core
     - 3,196.08 x 2,121.60 um, from (20.24, 19.04)
   * - SRAM rows
     - four macros along the north core edge and four along the south core edge,
       683.1 x 416.54 um each
   * - signal routing inside the block
     - met1 to met4
   * - supply straps
     - met4 north-south and met5 east-west

Every signal pin lies on the die edge. North and south pins are on met2, west and east
pins on met3. Positions are pin centres in um from the die origin, along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position
   * - west
     - met3
     - ``smp_valid``, ``smp_i[11:0]``, ``smp_q[11:0]``
     - y 542.98 to 593.30
   * - north
     - met2
     - ``host_cmd_valid``, ``host_cmd_ready``, ``host_cmd_data[31:0]``,
       ``host_rsp_valid``, ``host_rsp_ready``, ``host_rsp_data[31:0]``
     - x 1,456.59 to 1,730.75, in the channel between the two middle SRAMs
   * - east
     - met3
     - ``clk_fec``, ``rst_fec_n``, ``fec_valid``, ``fec_ready``, ``fec_data[31:0]``
     - y 802.74 to 908.82
   * - south
     - met2
     - ``clk_dsp``
     - x 1,618.05
   * - south
     - met2
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 1,456.59 to 1,471.31
   * - south
     - met2
     - ``rst_dsp_n``, ``scan_mode``
     - x 1,778.59 and 1,779.51

The abstract obstructs li1 and met1 to met4 over the whole outline. On met5 it
obstructs the eight SRAM footprints, and elsewhere on met5 only the supply straps are
occupied. You can route over the block on met5 between the straps, outside the SRAMs.

Supplies and IR drop
--------------------

The supply pins are ``VDD`` and ``VSS``, 78 met5 straps each, 1.6 um wide, running
east-west across the whole die at a pitch of 27.2 um, with ``VDD`` and ``VSS``
alternating every 13.6 um. The straps run over the SRAMs and join the met4 rings of
their ``vccd1`` and ``vssd1`` pins. Met5 is the top metal of sky130, so your grid
connects to each strap at the die edge on met5.

The block's share of the static IR drop is 3 % of the supply on each rail. The drop in
the block must be added to the drop of your grid at the strap ends, because the two
are in series.

.. list-table:: Static IR drop of release 1.3 (releases 1.2, 1.1 and 1.0 and run c2 gave the same figures)
   :header-rows: 1

   * - Rail
     - Drop
     - Limit
   * - ``VDD``
     - 0.025 % (0.443 mV)
     - 3 %
   * - ``VSS``
     - 0.017 % (0.309 mV)
     - 3 %

This drop was computed at tt_025C_1v80 with the power of the workload (117.7 mW) and
3 mW added to each SRAM, and with every met5 strap held at the supply along its whole
length. It is an estimate, because the SRAM power rests on the typical-only view.
Note that it leaves out the resistance of the straps themselves. A strap fed only at
its two ends has about 58 ohm end to end (0.0178 ohm/um over 3,236.56 um). With the
current spread evenly over 78 straps (0.83 mA each), the middle of a strap lies about
6 mV (0.33 %) below its ends. That figure is derived, not measured, and you must add it
to the block's drop.

Clocks
------

``clk_dsp`` enters at the middle of the south edge and ``clk_fec`` on the east edge.
Each drives one placed trunk inside the block, described in :doc:`clocking`. The
insertion delay below is the rising-edge arrival from the clock pin to every register
clock pin and, on ``clk_dsp``, every SRAM clock pin (9,846 sinks on ``clk_dsp`` and 50
on ``clk_fec``), with extracted parasitics and without derates. The pin is driven by the
SDC's ``sky130_fd_sc_hd__buf_4`` (a slew of about 0.15 ns at the clock pin at
ss_100C_1v60), and the figures count from the pin's own arrival, so your clock driver
adds its delay in front of them. The figures are those of release 1.3 (the clean
``make signoff`` of ``169698f``), written by ``scripts/write_views.tcl`` into the side
files with the views' own extraction (the kit's maximum, nominal and minimum rules at
ss, tt and ff); release 1.2's (the clean run of ``0b2b2f2``) are given beside them.

.. list-table:: Insertion delay in ns, release 1.3 (release 1.2 in brackets)
   :header-rows: 1

   * - Corner
     - ``clk_dsp`` min
     - ``clk_dsp`` max
     - ``clk_dsp`` mean
     - ``clk_fec`` min
     - ``clk_fec`` max
     - ``clk_fec`` mean
   * - ss_100C_1v60
     - 3.337 (3.338)
     - 3.989 (4.123)
     - 3.585 (3.592)
     - 0.586
     - 0.617
     - 0.599
   * - tt_025C_1v80
     - 1.853 (1.854)
     - 2.221 (2.285)
     - 1.990 (1.993)
     - 0.328
     - 0.349
     - 0.337
   * - ff_n40C_1v95
     - 1.212
     - 1.434 (1.469)
     - 1.304 (1.307)
     - 0.222
     - 0.238
     - 0.229

The specification's window for ``clk_dsp`` is 3.2 to 3.8 ns at ss_100C_1v60, and the
neighbours are built to 3.5 ns. Release 1.3 misses it at its late end: by the trunk
report the buffer branch's last leaf is at 4.032 ns, while the shadow, main and
predictor branches (3.460 to 3.775 ns) and the SRAM clock pins (3.657 to 3.751 ns) are
inside (release 1.2: the buffer branch's last leaf at 4.165 ns; release 1.1: the last
leaves of main, predictor and the buffer branch at 3.817, 3.853 and 3.942 ns; release
1.0: the buffer branch to 4.156 ns, SRAM banks 0 to 3 at 3.897 to 3.911 ns). The side
file's maximum at ss (3.989 ns) lies below the trunk report's latest leaf (4.032 ns):
each script measures the arrival in its own way (``scripts/write_views.tcl``,
``scripts/trunk_report.tcl``). These sinks are inside the block; the port registers sit
on the ungated branch, whose leaves are at 3.379 to 3.587 ns, and the Liberty model carries their arrivals into its port arcs. Run c2k was inside the window at every sink; c2 missed it at 4.538 ns and c2f
at 4.120 ns, both in the buffer branch.

The Liberty model states the minimum and maximum of each corner as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock pin, which a tree
builder at the top can use as the sink latency of the macro. The latency is already
folded into every setup, hold and clock-to-output arc of the model, so you must not add
it again as a clock latency on the pin. The mean is given in the side file of each
corner (``coua_hsa_CORNER_clock.txt``), because it is the point from which the port
budgets count.

Port budgets
------------

Every budget counts from the mean arrival of the port's clock at the block's registers.
An input budget of 5.0 ns means that the data must be stable at the pin at most 5.0 ns
after the clock edge reaches the block's registers, and the block then owns the rest of
the period up to its port register. An output budget of 6.25 ns means that the block
delivers the data at the pin in time for the neighbour to have 6.25 ns before the next
edge. The neighbour owns the external part of each budget, the block owns the part
inside the pin. Inputs are assumed to be driven by ``sky130_fd_sc_hd__buf_4`` and
outputs to drive 10 fF, and every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``smp_*``
     - west
     - ``clk_dsp``
     - 5.0 ns
     -
   * - ``host_*``
     - north
     - ``clk_dsp``
     - 6.25 ns
     - 6.25 ns
   * - ``fec_*``
     - east
     - ``clk_fec``
     - 4.5 ns (``fec_ready``)
     - 4.5 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - south
     - ``clk_dsp``
     - 6.25 ns
     - 6.25 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - south
     - ``clk_fec``
     - 5.0 ns
     - 5.0 ns

The scan budgets apply in functional mode only, where ``scan_in`` reaches no capture
path. The reset pins are asynchronous. Each is bounded inside the block by one
``clk_fec`` period (10 ns) to its synchronizer and has no hold check. The pin
capacitances in the model range from 4 fF (``smp_*``) to 106 fF (``host_cmd_data``) at
ss_100C_1v60, and ``scan_mode`` has 384 fF, because its net crosses the block without a
repeater.

The Liberty model
-----------------

The model is written by OpenROAD's ``write_timing_model`` in one session for each
corner, with only that corner's cell library and the SRAM's typical view loaded, and
without derates, so that your own OCV derates apply to it once. It describes functional
mode only. ``VDD`` and ``VSS`` appear as plain input pins without timing.

The model's arcs start at the pins. ``write_timing_model`` would count a driving cell
into every arc from its port, so the model is written from the functional SDC with its
``set_driving_cell`` replaced by the input transitions that this driver gives at each
input pin at that corner (``coua_hsa_CORNER_model.sdc``). Its arcs hold for those
transitions: at ss_100C_1v60 on the layout of ``6b12823``, 0.143 ns rising and 0.090 ns
falling at ``clk_fec``, 0.068 and 0.054 ns at ``clk_dsp``, 0.042 to 0.080 ns on 124 of
the 136 edges of the data pins, and up to 0.296 ns at ``scan_in[7]`` and
``scan_in[2]``. A top whose drivers give slower edges at the clock pins sees the block's
outputs later than the model does. Release 1.3's views were written with the drivers
removed and no transition in their place, an ideal edge at each pin. Written that way
on the layout of ``6b12823``, the model put every ``clk_fec`` output 0.070 to 0.076 ns
early at ss.

``scripts/port_timing_check.tcl`` compares the model with the block's own timing. For
each corner it times the flat routed block with its functional SDC and extracted
parasitics, and it times a small top that holds the model, the same SDC and one
register for each clock, clocked at the mean insertion delay of the side file in place
of a neighbour. The slack of every signal port, except the reset pins, must agree
within 75 ps for setup and for hold. A wrong clock latency in the model or in the side
file shifts every port of that clock by the error: a side file whose ``clk_dsp`` mean
was moved by 0.2 ns fails the check at tt_025C_1v80. ``make views`` runs the check after
writing the views, and you can run it alone on any set of views, for some corners only
with ``PORT_CORNERS``:

.. code-block:: text

   VIEW_DB=build/flow/results/sky130hd/coua_hsa/base/6_final.odb VIEW_DIR=build/views \
     openroad -no_init -no_splash -exit scripts/port_timing_check.tcl

It ends with ``PORT TIMING PASS`` or ``PORT TIMING FAIL`` and a non-zero exit on a
miss, and writes a table for each corner into ``port_timing/`` beside the views.

.. list-table:: Port slack, model against the routed block: largest difference over 145 ports
   :header-rows: 1

   * - Corner
     - Layout of ``6b12823``, views of ``11168e6``
     - Release 1.3, drivers removed
   * - ss_100C_1v60
     - 34 ps (``scan_in[7]``)
     - 71 ps (``scan_out[7]``)
   * - tt_025C_1v80
     - 22 ps (``scan_in[7]``)
     - 36 ps (``scan_out[7]``)
   * - ff_n40C_1v95
     - 16 ps (``scan_in[7]``)
     - 21 ps (``scan_out[7]``)

Resets
------

Each clock domain has its own active-low reset, ``rst_dsp_n`` and ``rst_fec_n``. A
reset is asserted asynchronously and released through a two-stage synchronizer in its
domain. Hold each reset low for at least 16 ``clk_dsp`` cycles and 16 ``clk_fec``
cycles (200 ns at the functional clocks), with both clocks running. You can assert
either reset at any time, alone or together with the other.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_dsp_n``
     - clears the input stage, the host registers, the switch control, the buffer
       control, both paths and the predictor. ``host_cmd_ready`` and ``host_rsp_valid``
       stay low and samples are ignored. The FIFO and the FEC port keep delivering the
       words that they hold
   * - ``rst_fec_n``
     - drops ``fec_valid`` at once and empties the FIFO. The ``clk_dsp`` side sees the
       reset within three cycles and drops and counts every symbol until it sees the
       release

After the release, the first sample is taken at the third rising edge of ``clk_dsp``
and the first command word at the fourth, and ``fec_ready`` is looked at from the
third ``clk_fec`` edge on. Until 4,104 new samples have been written after a
``clk_dsp`` reset, the main path writes nothing to the FIFO. :doc:`interface` gives the
full sequence.

Scan
----

The block has full scan in eight chains. Chains 0 to 6 shift on ``clk_dsp`` and chain 7
on ``clk_fec``, so that no chain mixes the clocks. Where a chain passes from one
regional clock gate to another, a lockup latch (``sky130_fd_sc_hd__dlxtn_1``, named
``scan_lockup_*``) holds the bit through the high phase of the clock.

.. list-table:: Chains of run c2 (``scan_chains.txt``; shifted by ``scripts/scan_shift_sim.sh`` on ``6_final.v``)
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Lockup latches
   * - 0
     - ``clk_dsp``
     - 1,403
     - 0
   * - 1
     - ``clk_dsp``
     - 1,403
     - 1
   * - 2
     - ``clk_dsp``
     - 1,402
     - 0
   * - 3
     - ``clk_dsp``
     - 1,403
     - 2
   * - 4
     - ``clk_dsp``
     - 1,402
     - 0
   * - 5
     - ``clk_dsp``
     - 1,403
     - 1
   * - 6
     - ``clk_dsp``
     - 1,402
     - 0
   * - 7
     - ``clk_fec``
     - 50
     - 0

In functional mode you must hold ``scan_en`` and ``scan_mode`` low. For shift, drive
both high. ``scan_en`` selects the scan input of every flip-flop and opens the four
regional clock gates, and ``scan_mode`` routes each reset pin past its synchronizer
straight to the flip-flops, so hold both resets high while you shift. Shift both clocks
at 20 MHz (50 ns), at any phase to each other. The tester budgets are 20 ns on every
input after a shift edge and 20 ns on every output before the next one, which leaves the
block 30 ns of each period. A bit applied to ``scan_in[k]`` before rising edge 1 appears
on ``scan_out[k]`` after edge L, where L is the length of chain k. Chain order and
test details are in :doc:`scan`.

Power
-----

On the workload run of the testbench at tt_025C_1v80, release 1.3 takes 117.7 mW, of
which 40.8 mW is the SRAMs' estimate (release 1.2: 117.8 mW; release 1.1: 118.0 mW;
release 1.0: 117.4 mW). The
parts below are release 1.0's.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - SRAMs (estimate)
     - 40.8 mW
   * - clock network
     - 25.2 mW
   * - sequential cells
     - 24.2 mW
   * - combinational cells
     - 27.2 mW
   * - leakage
     - 0.14 mW

Estimates
---------

The SRAM has a timing and power view at tt_025C_1v80 only, and the block reads that
view at every corner with its delays derated by 10 %. The following figures rest on it
and are therefore estimates: every path into or out of an SRAM, the SRAM power and the
total power, and the IR drop. No port path passes through an SRAM, so the arcs of the
Liberty model do not depend on it.

Hand-off views
--------------

``make views`` writes the views from the closing database into ``build/views``, and
``VIEWS=DIR`` writes them elsewhere. Each corner is written in an openroad session of
its own, because a session with several corners loaded gives the fast view the slow
corner's clock-to-output delays. The parasitics of each corner are extracted with the
kit's OpenRCX rules (maximum RC at ss, nominal at tt, minimum at ff). ``VIEW_SPEF``,
with ``{corner}`` standing for the corner name, takes them from existing files instead.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``coua_hsa.gds``
     - the final layout, SRAM layouts included
   * - ``coua_hsa.lef``
     - abstract with pins, supply straps and obstructions
   * - ``coua_hsa_CORNER.lib``
     - timing model of the ports at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``coua_hsa_CORNER_clock.txt``
     - insertion delay of each clock pin at that corner
   * - ``coua_hsa.v``
     - final netlist without physical-only cells
   * - ``coua_hsa_CORNER.spef``
     - extracted parasitics at that corner
   * - ``coua_hsa_func.sdc``, ``coua_hsa_shift.sdc``
     - the constraints of each mode
   * - ``coua_hsa_CORNER_model.sdc``
     - the functional SDC with the driving cell replaced by the input transitions that it
       gives at that corner, from which that corner's model was written
   * - ``trunk_report.txt``
     - the trunk report at every corner, on the extracted parasitics (see :doc:`clocking`)
   * - ``port_timing/``
     - the tables of the port timing check, one for each corner

Both SDC files source ``/opt/signoff/sdc.tcl`` for the mean clock arrival, so they read
only where that file is installed.

Open items
----------

Each item below was measured on release 1.3 (the clean run of ``169698f``, with a whole
sign-off run and the trunk report; ``runs/signoff_169698f.txt``,
``runs/trunk_169698f.txt``), with release 1.2's figure beside it. The README lists them
with their state.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup at ss_100C_1v60
     - -1.840 ns worst slack (a predictor path), 1,377 of 22,305 endpoints, TNS -725.2 ns
       (release 1.2 -1.838 ns, 1,381 endpoints, TNS -729.4 ns); no SRAM read path and no
       port path among the worst (the host ports are registered at the pins). tt
       +3.106 ns, ff +3.672 ns (release 1.2 +3.105 and +3.672 ns)
   * - slew
     - 321 pins over 0.5 ns at ss_100C_1v60 and none at tt_025C_1v80 or ff_n40C_1v95,
       worst 0.804 ns (release 1.2: 327, 2 and none, worst 0.804 ns)
   * - clock tree
     - at ss the buffer branch's last leaf is at 4.032 ns against the window of 3.2 to
       3.8 ns, the clk_dsp skew 0.653 ns against 0.6 ns and the shadow, main and
       predictor matching 0.315 ns against 0.3 ns; the other branches (3.379 to
       3.775 ns) and the SRAM clock pins (3.657 to 3.751 ns) are inside, and tt and ff
       pass. The port registers are inside the window (ungated branch 3.379 to
       3.587 ns) and the sign-off port-register spread is 0.190 ns (release 1.2: the
       same 3 trunk-report misses, at 4.165 ns, 0.785 ns and 0.308 ns)

Capacitance, open in release 1.1 (two SRAM ``dout0`` pins at ss, one at tt and at ff),
is closed since release 1.2: no pin is over its limit at any corner.
