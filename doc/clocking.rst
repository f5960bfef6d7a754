Clocking
========

``clk_dsp`` reaches every register of the block through one placed trunk, four regional
clock gates and an ungated driver at the root, and one tree for each region. The
structure is built by ``flow/hooks/clock_tree.tcl`` in the clock tree stage of the flow.
The script finds the pins, SRAMs, gates and enable flip-flops by query, so it follows the
floorplan and the netlist without edits. ``clk_fec`` has a small tree of its own.

Trunk and root
--------------

``clk_dsp`` enters on met2 at the middle of the south edge, in the middle channel between
the south SRAMs. One ``sky130_fd_sc_hd__clkbuf_16`` sits in the first row above the pin
and drives the line north through the channel to the root at the centre of the logic
band, about 1,060 um away. A buffer stage costs about 0.4 ns at the slow corner, while the
line itself costs about 20 ps, so a further trunk buffer is added only for every
1,200 um beyond the first.

The root cells stand in rows counted from the centre line of the band. The shadow and
main rows mirror each other about that line, so the two regions see the same root.

.. list-table::
   :header-rows: 1

   * - Row
     - Cells
   * - +3
     - head of the SRAM clock pins
   * - +2
     - ``u_cg_shadow`` gate, its enable flip-flop and head
   * - +1
     - ``u_cg_predictor`` gate, its enable flip-flop and head
   * - -1
     - ungated driver
   * - -2
     - ``u_cg_buffer`` gate, its enable flip-flop and head
   * - -3
     - ``u_cg_main`` gate, its enable flip-flop and head

Gates and enables
-----------------

Each gate is the ``sky130_fd_sc_hd__sdlclkp_4`` inside its ``hsa_clock_gate`` wrapper.
Its clock input is on the trunk, so the gate outputs are reached at about 1 ns. The
enable flip-flop of each gate is placed right beside it, west of the trunk line, and is
clocked from the ungated tree. It therefore launches at the leaf latency, about 3.5 ns,
and the gate samples it about 10 ns later, at its next rising edge. The logic in front
of the enable flip-flop keeps the full period, and the hop from the flip-flop to the gate
has about 7.6 ns of setup slack at the slow corner.

Trees, leaf stages and delay sections
-------------------------------------

Every branch starts with a head. Each of the four gates drives a ``clkbuf_16`` head,
which drives the long net out to the region's tree, so every gate sees the same light
load and its output is reached at the same latency. The SRAM clock pins have their own
head beside the buffer head, on the buffer gate's output, because in one tree with the
buffer registers they came out up to 0.7 ns late. The ungated driver is the head of the
ungated branch.

The clock tree builder then makes the six trees in one call, restricted to the six
branch nets, with the same options for every branch. The trunk, the gates and the heads
are held in place while it runs. The builder puts a root buffer of its own in the middle
of each region, one long wire away from the head. At the slow corner each level of
``clkbuf_16`` costs 0.35 to 0.45 ns, and with that extra level the latest leaves of the
first trees lay past 3.8 ns. The script therefore takes the root buffer of every branch
out again, and the head drives the wire and the first level of the tree itself.

The trees are balanced only within themselves, and their leaf buffers differ by up to
about 0.6 ns, so the script evens them out. Every leaf buffer that is early against the
latest leaf of its tree gets one or two stages in front of it, chosen to land it about
50 ps under that latest leaf. The stages are clock buffers and clock delay cells whose
delays are measured on the design first. Where a leaf buffer also drives further
buffers, its stages go in front of its own clock pins only. Leaf buffers that miss get
their stages chosen again, stages that push a leaf buffer past the latest leaf are taken
out. Once the stages are in, a tree's latest leaf lies later than planned, so up to
three rounds then add one more stage to every leaf buffer that is still more than 100 ps
early against that new latest leaf. Each round starts from freshly estimated
parasitics, because a stage changes the load of the net in front of it.

A delay section in front of each head then sets the branch latency. Stages are added
while they bring the branch's latest leaf nearer its goal, and every stage is then
swapped for the cell that lands nearest. The swaps go through the timer
(``replace_cell``), because after a ``swapMaster`` on the database the timer kept the old
cell's delay, and sections chosen that way came out up to 0.4 ns late. The heads stay
``clkbuf_16``. The goal centres the branch's leaves on 3.5 ns at the slow corner. The
shadow, main and predictor leaves must match, and a section can only add delay, so these
three branches aim their latest leaves at the latest of their goals and of their latest
leaves as the trees left them. Last, up to four rounds take the outermost stage off
every leaf buffer whose clock pins still pass its branch's goal by more than 30 ps.

The latency of a gated branch is built up as follows at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - Part
     - Delay (ns)
   * - input port and trunk buffer with the 1,060 um line
     - 0.5
   * - regional gate, output reached at
     - 0.4, 0.94 to 0.97
   * - head, driving the first level
     - 0.45 to 0.5
   * - tree, three or four levels of ``clkbuf_16``, to its latest leaf
     - 1.3 to 1.8
   * - leaf stages in front of early leaf buffers
     - 0.2 to 1.1
   * - delay section
     - the rest, up to 0.9

clk_fec
-------

``clk_fec`` enters on the east edge and clocks only the read side of the output FIFO and
the FEC port, about 50 registers near that edge. Its tree is built by the clock tree
stage's own call of the tree builder, which the script restricts to the ``clk_fec`` net.
Without that restriction the call would buffer the ``clk_dsp`` trunk again.

Using the script in the flow
----------------------------

The script runs in the clock tree stage from ``flow/hooks/pre_cts.tcl``, the stage's
``PRE_CTS_TCL`` hook, in the stage's own session with both corners loaded. That hook
first releases the placement regions, because clock and repair buffers join no group and
the legalizer cannot move one out of a region from deep inside, and it keeps a site free
on each side of every tie cell. The clock script sets ``CTS_ARGS`` for the stage's own
call, so any ``CTS_ARGS`` given in the configuration is replaced. A second call of the
tree builder in one session stops with CTS-0065 unless it is given its own
``-wire_unit``, which the script does. Dummy loads are left out of both calls, because
the tree builder takes their cell from the fast library, which has no physical master in
a two-corner session (CTS-0118). The placed clock cells are marked ``dont_touch`` after
their supplies are connected. The script prints its progress and figures on lines that
begin with ``Clock tree:``.

The stage's own timing repair is switched off (``SKIP_CTS_REPAIR_TIMING``). The
``POST_CTS_TCL`` hook, ``flow/hooks/cts_repair.tcl``, sets ``::clock_tree_built``, reads
the flow SDC again from ``FLOW_SDC`` (the flow has unset ``SDC_FILE`` by then), so that
the port budgets count from the mean clock arrival at the port registers of the built
tree, and then repairs setup and hold and legalizes. Setup repair is bounded by
``TNS_END_PERCENT`` = 5, and hold is repaired with a margin of 0.15 ns
(``HOLD_SLACK_MARGIN``) at both corners.

Reading the trunk report
------------------------

``scripts/trunk_report.tcl`` measures the tree on any database after the tree stage.
You run it with the database in ``CLOCK_DB``:

.. code-block:: text

   CLOCK_DB=build/flow/results/sky130hd/coua_hsa/base/4_cts.odb \
     openroad -no_init -no_splash -exit scripts/trunk_report.tcl

It starts one openroad session for each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
because latencies from several corners loaded in one session can mix. To run one corner,
you set ``CLOCK_CORNER``. With ``CLOCK_SPEF`` set, the report reads that file for the
parasitics, and a ``{corner}`` in the name is replaced by the corner. Without it, the
parasitics are estimated from the placement. ``CLOCK_SDC`` replaces the functional-mode
constraints ``flow/constraints/coua_hsa_func.sdc``.

Each arrival is the rising clock edge at the pin, midway between the early and late
analysis, so the 5 % derates cancel. The report traces ``clk_dsp`` from its port and
labels each register clock pin and SRAM clock pin with the gate above it, or
``ungated``. For each branch it gives the gate output latency, the number of leaves, the
first and last leaf, the skew and the depth in buffers, then each SRAM clock pin, the
``clk_fec`` window and the count of gated registers. A line for every check follows,
marked ``PASS``, ``FAIL`` or, for figures without a limit at that corner, ``INFO``. The
report exits with a non-zero status if any check fails or a corner cannot run.

.. list-table::
   :header-rows: 1

   * - Check
     - Corners
     - Limit
   * - tree depth of every branch
     - all
     - at least one buffer
   * - gate output latency
     - ss
     - 0.8 to 1.3 ns
   * - first and last leaf of every branch, every SRAM clock pin
     - ss
     - 3.2 to 3.8 ns
   * - skew of every branch and of all ``clk_dsp`` leaves
     - ss, ff
     - 0.6 ns
   * - spread of the shadow, main and predictor leaves together
     - ss, ff
     - 0.3 ns at ss, 0.15 ns at ff
   * - ``clk_fec`` skew
     - ss, ff
     - 0.5 ns
   * - ``clk_dsp`` registers behind a regional gate
     - all
     - at least 70 %
   * - setup slack at each gate's enable pin
     - ss
     - at least 0 ns

The matching figure is the spread of all shadow, main and predictor leaves taken
together. It bounds the clock difference across every takeover, preload and save wire,
whichever two registers it joins.

Measured tree
-------------

These figures come from the clock tree stage of the route pass on r8b's placement (flow
of ``7ff0578``, 9,703 ``clk_dsp`` registers), read from ``4_cts.odb`` by the trunk report.
The parasitics are estimated from the placement and the SRAM clock pins rest on the
SRAM's typical-only view, so every figure is an estimate until the report runs on the
extracted database.

.. list-table::
   :header-rows: 1

   * - Branch
     - Gate output (ns)
     - Leaves
     - Leaves at ss (ns)
     - Skew at ss (ns)
     - Skew at ff (ns)
   * - shadow
     - 0.951
     - 2,591
     - 3.416 to 3.645
     - 0.229
     - 0.083
   * - main
     - 0.956
     - 2,535
     - 3.397 to 3.632
     - 0.234
     - 0.087
   * - predictor
     - 0.954
     - 2,224
     - 3.369 to 3.667
     - 0.298
     - 0.111
   * - buffer
     - 0.997
     - 765
     - 3.438 to 3.622
     - 0.184
     - 0.088
   * - ungated
     - none
     - 1,596
     - 3.360 to 3.527
     - 0.166
     - 0.079

The eight SRAM clock pins land at 3.517 to 3.521 ns. Over all ``clk_dsp`` leaves the skew
is 0.307 ns at ss and 0.118 ns at ff, and the shadow, main and predictor leaves match
within 0.298 ns at ss (limit 0.3) and 0.111 ns at ff (limit 0.15). ``clk_fec`` has
0.041 ns of skew at ss, 83.6 % of the ``clk_dsp`` registers are behind a regional gate,
and every gate enable has at least 7.619 ns of setup slack at ss. The report passed all
40 checks at ss, 6 at tt and 14 at ff.

Extracted tree of run pBna
~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed block of run pBna (placement density 0.5, ``runs/route_p.rst``) was read by
the trunk report from ``6_final.odb`` with the flow's extracted ``6_final.spef``. The SRAM
clock pins still rest on the typical-only view.

.. list-table::
   :header-rows: 1

   * - Branch
     - Gate output (ns)
     - Leaves
     - Leaves at ss (ns)
     - Skew at ss (ns)
     - Skew at ff (ns)
   * - shadow
     - 0.835
     - 2,591
     - 3.487 to 3.762
     - 0.276
     - 0.107
   * - main
     - 0.839
     - 2,535
     - 3.367 to 3.694
     - 0.327
     - 0.155
   * - predictor
     - 0.845
     - 2,224
     - 3.445 to 3.770
     - 0.325
     - 0.137
   * - buffer
     - 0.881
     - 765
     - 3.488 to 3.825
     - 0.337
     - 0.189
   * - ungated
     - none
     - 1,596
     - 3.456 to 4.432
     - 0.975
     - 0.510

The SRAM clock pins land at 3.699 to 3.825 ns. Over all ``clk_dsp`` leaves the skew is
1.064 ns at ss and 0.548 ns at ff, and the shadow, main and predictor leaves match
within 0.403 ns at ss and 0.155 ns at ff, so the report missed 7 of its 40 checks at ss
and 1 of 14 at ff, and passed the 6 at tt. The spread placement lengthened the ungated
tree's farthest leaves and the buffer tree's, and the delay sections chosen before
routing no longer hold the shadow, main and predictor leaves within 0.3 ns.
``clk_fec`` has 0.011 ns of skew at ss, and 83.6 % of the ``clk_dsp`` registers are
behind a regional gate.
