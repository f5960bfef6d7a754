COUA-HSA scan chains
====================

COUA-HSA has full scan. Every flip-flop is a scan flip-flop, and the flip-flops form
eight chains. Chains 0 to 6 shift on ``clk_dsp`` and chain 7 on ``clk_fec``, so that no
chain mixes the two clocks. The RTL only has the scan ports, with ``scan_out`` tied low.
The flow swaps each flip-flop for its scan twin with ``scan_replace`` in the floorplan
stage, and ``flow/hooks/scan_stitch.tcl`` stitches the chains at the start of the
resizer step (``PRE_RESIZE_TCL``), on the globally placed database. The resizer then
buffers the scan links and outputs like any other net, and detailed placement legalizes
the lockup latches. Ports and their sides are given in :doc:`interface` and
:doc:`integration`.

Chains
------

The first full synthesis (``EQ_TAPS`` = 6) has 9,256 scan flip-flops. The table gives
the chains that the hook built on that placed block. The regions that a chain passes
through follow from the placement, so take them from the chain list of your own build.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Lockup latches
     - Clock regions, in shift order
   * - 0
     - ``clk_dsp``
     - 1,316
     - 0
     - shadow
   * - 1
     - ``clk_dsp``
     - 1,315
     - 1
     - shadow, buffer
   * - 2
     - ``clk_dsp``
     - 1,315
     - 1
     - buffer, main
   * - 3
     - ``clk_dsp``
     - 1,315
     - 0
     - main
   * - 4
     - ``clk_dsp``
     - 1,315
     - 1
     - main, ungated
   * - 5
     - ``clk_dsp``
     - 1,315
     - 1
     - ungated, predictor
   * - 6
     - ``clk_dsp``
     - 1,315
     - 0
     - predictor
   * - 7
     - ``clk_fec``
     - 50
     - 0
     - ``clk_fec``

The hook traces the clock pin of every scan flip-flop back to its port. A flip-flop
behind one of the four regional gates (``u_cg_shadow``, ``u_cg_main``, ``u_cg_buffer``,
``u_cg_predictor``) belongs to that gate's region, and the others on ``clk_dsp`` form
the ungated region. Within a region the flip-flops are ordered along a Hilbert curve
over their placement, which keeps clusters such as the registers beside each SRAM
together. The regions of ``clk_dsp`` follow one another from south to north, and the
whole sequence is cut into seven chains whose lengths differ by two flip-flops at
most.

Every ``SCE`` pin is driven by ``scan_en``, which also opens the regional gates.
``scan_in[k]`` drives the ``SCD`` pin of the head of chain k, and the tail drives
``scan_out[k]`` through ``scan_out_buffer_k`` (``sky130_fd_sc_hd__buf_2``). The tie
cells that held ``scan_out`` low are removed.

Synchronizers
-------------

The first stage of a synchronizer must feed its second stage and nothing else, and no
chain may end on it. The hook reads the flip-flops of every ``hsa_sync`` and
``hsa_reset_sync`` instance from the source attributes of the synthesized netlist and
places each second stage directly after its first stage in the chain. A cut between
chains never separates the two. The block has 11 such pairs, six on ``clk_dsp`` and five
on ``clk_fec``.

Lockup latches
--------------

Where a chain passes from one clock region to another, the hook inserts a lockup latch
(``sky130_fd_sc_hd__dlxtn_1``, named ``scan_lockup_<chain>_<n>``). It is clocked by the
clock of the launching flip-flop and is transparent while that clock is low. Each region
is a separate subtree behind its gate, and the skew allowed between subtrees (0.6 ns)
can exceed the clock-to-output delay of a flip-flop, so a shift across two regions could
break hold. The latch holds the bit through the high phase and gives the capturing
flip-flop half a shift period (25 ns) of margin. There is one latch at each change of
region. ``signoff/coua_hsa.toml`` allows them as latches by the name ``scan_lockup_*``.

Inside a region, hold in shift rests on the clock tree's skew and on the flow's hold
repair. The flow reads ``flow/constraints/coua_hsa_flow.sdc``, which is the functional
SDC with ``scan_en`` left free and the scan ports constrained, so every path into an
``SCD`` pin is timed and repaired for hold with the functional ones. The scan ports get
40 % of the functional period in that file (5.0 ns on ``clk_dsp``, 4.0 ns on
``clk_fec``), which is tighter than the tester's 20 ns of 50 ns. ``scan_mode`` stays at
0 in the flow.

Shift
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Value in shift
   * - ``scan_mode``
     - 1
   * - ``scan_en``
     - 1
   * - ``rst_dsp_n``, ``rst_fec_n``
     - 1, which reaches the flip-flops directly because ``scan_mode`` bypasses the
       reset synchronizers
   * - ``clk_dsp``, ``clk_fec``
     - 20 MHz (50 ns), at any phase to each other
   * - other inputs
     - any value

Each chain shifts on the rising edge of its clock. A bit that you apply to
``scan_in[k]`` before rising edge 1 reaches ``scan_out[k]`` after rising edge L, where
L is the length of chain k, and you strobe it before edge L + 1. A lockup latch adds no
shift cycle. The tester budgets for the scan ports are in :doc:`integration`.

Chain list
----------

The hook writes the chains to ``scan_chains.txt`` beside the placed database
(``build/flow/results/sky130hd/coua_hsa/base`` for the Makefile's build). Each line gives the chain, the position
in it from ``scan_in`` (0 is the head), the instance and the clock region. A lockup
latch has a dash in place of its position and appears between the two flip-flops that
it separates.

::

   # chain order instance region
   1 1186 u_shadow.u_derotator/product_qs[17]$_DFF_P_ u_cg_shadow.u_gate
   1 - scan_lockup_1_0 u_cg_shadow.u_gate
   1 1187 u_buffer.macro_read_data[4][11]$_DFF_P_ u_cg_buffer.u_gate

When the hook runs outside the flow, ``SCAN_NETLIST`` names the synthesized netlist and
``SCAN_CHAIN_FILE`` the chain list, in place of the flow's results folder.

A database that was placed without stitching can be stitched afterwards with
``scripts/stitch_placed.tcl``, run through the flow's environment on a variant's
``3_place.odb``. It stitches, reads the flow SDC, repairs the new nets, releases the
placement regions, legalizes and writes ``3_place.odb`` and ``3_place.sdc`` back:

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
     KIT_DIR=$PWD/build/kit NUM_CORES=8 FLOW_VARIANT=NAME \
     run RUN_SCRIPT=$PWD/scripts/stitch_placed.tcl

Checking the chains
-------------------

``scripts/scan_shift_sim.sh`` flushes every chain through a gate-level simulation of
the netlist with the PDK's cell models and the SRAM model in ``tb``. It takes the final
netlist if there is one, and otherwise writes a netlist from the latest stitched
database. The testbench (``tests/scan/scan_shift_tb.sv``) holds the shift values above
and, for each chain at once, shifts in a pattern of the chain's length from the chain
list, followed by as many further bits. The pattern opens with a one and then a zero at
the chain's own position, so that swapped chains differ from the first bit, and random
bits fill the rest. Each bit must appear at ``scan_out[k]`` exactly L shifts after it
was applied. A chain passes only if every bit of its pattern comes out at that point
and with its value, so a broken, inverted, skipped or swapped link fails it.

.. list-table::
   :header-rows: 1

   * - Option
     - Effect
   * - ``--netlist FILE``
     - simulate this netlist
   * - ``--chains FILE``
     - take the chain lengths from this list
   * - ``--results DIR``
     - look for the netlist, database and chain list in this folder
   * - ``--icarus``
     - simulate with Icarus, four-state, in place of Verilator
   * - ``--seed N``
     - seed of the random bits

The script prints PASS or FAIL with the length of each chain and ends with ``SCAN PASS``
or ``SCAN FAIL``, with a non-zero exit on a failure. On the placed block, Verilator
builds the bench in about 6 minutes and shifts in 15 seconds. Icarus builds in 17
seconds and shifts in about 18 minutes, and it shows an open link as X.

The cell models give every flip-flop a clock-to-output delay of 1 ns (``UNIT_DELAY``),
so that a flip-flop behind a deeper branch of the clock tree does not take its
neighbour's new value in the same time step.

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - placed block, stitched after detailed placement
     - all eight chains pass, in Verilator and in Icarus
   * - the same, with the ``SCD`` pin of position 20 of chain 3 left open
     - chain 3 fails, the other seven pass

The flush also passes on the routed netlist of run c2 (``6_final.v``, eight chains of
50 to 1,403 flip-flops). Shift timing is checked by sign-off in the ``shift`` mode,
where ``scan_en`` is timed as a tester input 20 ns after the ``clk_dsp`` shift edge into
every SE and SCE pin. Capture and pattern generation are not covered here.
