Clocking
========

``clk_dsp`` reaches every register of the block through one placed trunk, four regional
clock gates and one head for each cluster of ungated registers at the root, and one tree
for each of these branches. The SRAM clock pins have a small branch of their own behind
the buffer gate. The structure is built by ``flow/hooks/clock_tree.tcl`` in the clock tree
stage of the flow, and ``flow/hooks/clock_eco.tcl`` trims it on the routed block.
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
     - heads of the ungated clusters, 40 um apart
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

Ungated clusters
----------------

The ungated registers belong to the input stage at the west end of the band, the host
under the north pins, the control logic and the output stage at the east end, with the
gate enable flip-flops and the reset synchronizers beside them. One tree over all of them
spanned the whole band, and after routing its farthest leaves came 0.7 ns later than
estimated (run pB2). The script therefore splits them into clusters by location. Every
unit that holds at least a twentieth of the ungated registers seeds a cluster at its
median cell, and up to ten rounds then assign each register to the nearest cluster
centre and move each centre to the median of its registers. A unit that is placed
elsewhere takes its cluster along, and a register far from its own unit joins the
cluster beside it. Each cluster is named after the unit that seeded it, and its branch
(``ungated_input``, ``ungated_host``, ``ungated_control``, ``ungated_output``) gets its
own head in the ungated row, its own tree and its own delay section.

On the placement of run pB the clusters came out as follows.

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Centre (um)
   * - ``ungated_input``
     - 395
     - 378, 646
   * - ``ungated_host``
     - 476
     - 316, 1,098
   * - ``ungated_control``
     - 414
     - 1,126, 1,078
   * - ``ungated_output``
     - 311
     - 3,023, 804

SRAM branch
-----------

The SRAM clock pins have their own head beside the buffer head, on the buffer gate's
output, because in one tree with the buffer registers they came out up to 0.7 ns late.
The branch below that head is placed by the script, not by the tree builder, which gave
the eight pins two leaf buffers, each with a net running between the SRAM rows. Banks 2,
3, 6 and 7 then came out about 0.3 ns later after routing than estimated (run pB2). Now
each SRAM pair gets a ``clkbuf_16`` at the band edge under its shared channel, and each
row gets a ``clkbuf_16`` in the middle channel at the band edge, which drives the row's two
pair buffers. The head drives the two row buffers.

Trees, leaf stages and delay sections
-------------------------------------

Every branch starts with a head. Each of the four gates drives a ``clkbuf_16`` head,
which drives the long net out to the region's tree, so every gate sees the same light
load and its output is reached at the same latency.

The clock tree builder then makes the trees in one call, restricted to the branch nets
other than the SRAM branch, with the same options for every branch. The trunk, the gates,
the heads and the SRAM branch are held in place while it runs. The builder puts a root
buffer of its own in the middle of each region, one long wire away from the head. At the
slow corner each level of ``clkbuf_16`` costs 0.35 to 0.45 ns, and with that extra level
the latest leaves of the first gated trees lay past 3.8 ns. The script therefore takes
the root buffer of every gated branch out again, and the head drives the wire and the
first level of the tree itself. The ungated clusters keep it, because they have no gate
stage, and there it repeats the long net out to the cluster.

A few stages of the tree builder drive too much. Buffers that drive 15 to 17 leaf
buffers had 0.4 ns of slew at ss, and their leaves were the latest of the main tree by
0.2 ns. A leaf net in ``u_input`` that spanned 220 um had 86 ps of slew at tt before
routing and 164 ps after it, over the 150 ps limit. Every buffer of the tree builder
below the first level whose output slew passes 0.35 ns, or whose clock pins span more
than 200 um (half perimeter), therefore gets a twin on the same input net. The two share
the loads across the longer side of their bounding box and each is placed at the centre
of its half, so no level is added. Every twin loads the net above it, so this is done
once. With twins for every stage over 0.3 ns and every leaf net over 120 um, in two
rounds, the nets above grew heavy in turn and the gated trees came out 0.2 to 0.3 ns
later.

The trees are balanced only within themselves, and their leaf buffers differ by up to
about 0.6 ns, so the script evens them out. Every leaf buffer that is early against the
latest leaf of its tree gets one or two stages in front of it, chosen to land it about
50 ps under that latest leaf. The stages are clock buffers and clock delay cells whose
delays are measured on the design first. Where a leaf buffer also drives further
buffers, its stages go in front of its own clock pins only. Leaf buffers that miss get
their stages chosen again, stages that push a leaf buffer past the latest leaf are taken
out. Up to three rounds then add one more stage to every leaf buffer that is still more
than 100 ps early against the tree's first latest leaf, less 50 ps. Each round starts
from freshly estimated parasitics, because a stage changes the load of the net in front
of it. The goal stays where the first pass put it, because a goal taken again from each
round's latest leaf crept up by 0.19 ns in the predictor tree.

A delay section in front of each head then sets the branch latency. Stages are added
while they bring the branch's latest leaf nearer its goal, and every stage is then
swapped for the cell that lands nearest. The swaps go through the timer
(``replace_cell``), because after a ``swapMaster`` on the database the timer kept the old
cell's delay, and sections chosen that way came out up to 0.4 ns late. The heads stay
``clkbuf_16``. The goal centres the branch's leaves on 3.5 ns at the slow corner, the
middle of the window, which leaves room for the tree to move after routing, but no
latest leaf is aimed past 3.7 ns. The shadow, main and predictor leaves must match, and a
section can only add delay, so these three branches aim their latest leaves at the
latest of their goals and of their latest leaves as the trees left them, but not past
3.75 ns. Then up to four
rounds take the outermost stage off every leaf buffer whose clock pins still pass its
branch's goal by more than 30 ps. A stage that drives clock pins itself is only taken
out, never swapped, so that no delay cell drives a leaf net.

The smallest stage adds about 0.2 ns, which can leave a branch up to that much early.
Last, each head is tried as ``clkbuf_8`` and ``clkbuf_4``, and the size that brings the
branch's latest leaf nearest its goal without passing it by more than 20 ps is kept.

The latency of a gated branch is built up as follows at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - Part
     - Delay (ns)
   * - input port and trunk buffer with the 1,060 um line
     - 0.5
   * - regional gate, output reached at
     - 0.4, 1.00 to 1.05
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

Clock ECO on the routed block
-----------------------------

Routing moves the leaves. The placement estimate takes met3 for every clock wire, and in
run pB2 the routed gate outputs came 0.12 ns earlier and the ungated tree's last leaf
0.71 ns later than at the tree stage. ``flow/hooks/clock_eco.tcl`` measures every leaf with
the extracted parasitics and trims the tree on the routed database. You run it in
OpenROAD with its inputs and outputs in the environment:

.. code-block:: text

   ECO_DB=build/flow/results/sky130hd/coua_hsa/VARIANT/6_final.odb \
   ECO_SPEF=build/flow/results/sky130hd/coua_hsa/VARIANT/6_final.spef \
   ECO_OUTPUT=build/flow/results/sky130hd/coua_hsa/VARIANT/6_eco.odb ECO_THREADS=4 \
     openroad -no_init -no_splash -exit flow/hooks/clock_eco.tcl

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
     - Default
   * - ``ECO_DB``
     - routed database
     - required
   * - ``ECO_SPEF``
     - its extracted parasitics
     - required
   * - ``ECO_OUTPUT``
     - database to write
     - required
   * - ``ECO_OUTPUT_SPEF``
     - parasitics extracted from the new database
     - ``ECO_OUTPUT`` with ``.spef``
   * - ``ECO_SDC``
     - constraints
     - ``flow/constraints/coua_hsa_func.sdc``
   * - ``ECO_THREADS``
     - threads
     - 4

The script loads the slow corner only and groups the ``clk_dsp`` clock pins by the cell
that drives them. Each branch is centred on 3.5 ns, unless a group that cannot be made
earlier (a ``clkbuf_16`` leaf buffer with no leaf stage in front) lies later. The latest
such group then sets the branch's centre, up to 3.7 ns, and the shadow, main and predictor
branches share the latest of their three centres. Every group whose pins are centred more
than 40 ps away from its branch's centre is trimmed. First the cells in front of it are
resized: the leaf buffer between ``clkbuf_8`` and ``clkbuf_16``, and its leaf stages
(cells named ``clk_*_leaf_*``) among the clock buffers and delay cells, and the size that
centres the group best is kept. Note that a resize drops the parasitics of the cell's
nets, so each trial is timed without their wire, and only the extraction after the
reroute shows what the choice gave. A group that is still off then gets a new stage
in front of its leaf buffer, or loses the leaf stage whose own measured delay comes
nearest its excess. A tree buffer whose output slew passes 0.5 ns gets a twin on the same
input net that takes half of its loads, and the groups below it are left for the next
round.

Only the changed cells are legalized. The fillers are removed, every other cell is locked
while ``detailed_placement`` runs and placed again afterwards, the wires of every net
whose pins changed or moved are destroyed, and the global route (opened with
``-start_incremental`` before the edits) and the detailed route reroute just those nets.
Rerouted clock nets can break the antenna rules again, so up to three rounds of
``repair_antennas`` and detailed routing follow. The script then places fillers, connects
supplies, writes the database, extracts it with ``extract_parasitics`` and the platform's
``rcx_patterns.rules``, writes that SPEF and prints each branch's leaves before and after
on lines that begin with ``Clock ECO:``. You judge the result with the trunk report on the
new database and SPEF. A second run on the script's own output trims the groups below
split stages, and new cells are named so that rounds never meet.

On the routed block of run pB2 (variant ``h_clk2``) two rounds were run, the second on
the first one's output. The first round still centred every branch on 3.5 ns and had no
antenna repair. The trunk report read each database with its own extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60
     - pB2
     - Round 1
     - Round 2
   * - checks missed at ss, ff
     - 9 of 40, 1 of 14
     - 5 of 40, 1 of 14
     - 4 of 40, 0 of 14
   * - ungated leaves (ns)
     - 3.487 to 4.431
     - 3.424 to 4.308
     - 3.529 to 4.323
   * - buffer leaves (ns)
     - 3.491 to 3.912
     - 3.321 to 3.806
     - 3.531 to 3.786
   * - SRAM clock pins (ns)
     - up to 3.912
     - 3.610 to 3.729
     - 3.610 to 3.732
   * - shadow, main and predictor matching (ns)
     - 0.417
     - 0.377
     - 0.308
   * - matching at ff (ns)
     - 0.165
     - 0.181
     - 0.133
   * - ``clk_dsp`` skew (ns)
     - 1.050
     - 0.986
     - 0.885

Round 1 resized 937 cells, took out 144 leaf stages, added 1 and split 6 stages, and
rerouted 1,177 nets with no routing violation left. Round 2 resized 1,236 cells, added
187 leaf stages, split 1 stage and rerouted 1,746 nets, and its antenna rounds cleared 8
nets with 16 diodes. The ungated tree stays late, because its latest leaves sit 800 um
from the stage above them (``clkbuf_4_13_0_clk_ungated_tree``, 14 loads, 0.474 ns of slew,
under the split limit), which only the clustered ungated tree of the clock tree stage
removes. A round whose trials estimated the resized cells' nets again gave predictor
leaves up to 4.019 ns on the same block, so that variant was dropped. Setup, hold and the
sign-off run were not repeated on these databases.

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

These figures come from the clock tree stage on the placement of run pB (variant
``h_clk5``, 9,703 ``clk_dsp`` registers), read from ``4_1_cts_tree.odb`` by the trunk
report. The parasitics are estimated from the placement and the SRAM clock pins rest on
the SRAM's typical-only view, so every figure is an estimate until the report runs on the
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
     - 1.005
     - 2,591
     - 3.487 to 3.772
     - 0.285
     - 0.090
   * - main
     - 1.026
     - 2,535
     - 3.539 to 3.769
     - 0.230
     - 0.074
   * - predictor
     - 1.010
     - 2,224
     - 3.511 to 3.795
     - 0.283
     - 0.086
   * - buffer
     - 1.046
     - 765
     - 3.379 to 3.734
     - 0.356
     - 0.140
   * - ungated
     - none
     - 1,596
     - 3.394 to 3.656
     - 0.261
     - 0.112

The eight SRAM clock pins land at 3.516 ns. Over all ``clk_dsp`` leaves the skew is
0.416 ns at ss and 0.144 ns at ff. The shadow, main and predictor leaves match within
0.307 ns at ss, which misses the 0.3 ns limit, and within 0.090 ns at ff. ``clk_fec`` has
0.008 ns of skew at ss, 83.6 % of the ``clk_dsp`` registers are behind a regional gate,
and every gate enable has at least 6.636 ns of setup slack at ss. The report passed 39 of
its 40 checks at ss, 6 of 6 at tt and 14 of 14 at ff. The same stage with the single
ungated tree and the tree builder's SRAM branch (run pB) missed three checks at ss: the
shadow and predictor last leaves at 3.889 and 3.886 ns and the matching at 0.460 ns.

Extracted tree of run pBna
~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed block of run pBna (placement density 0.5, single ungated tree) was read by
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
