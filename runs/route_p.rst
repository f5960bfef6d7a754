Route pass p: spread placement to GDS
=====================================

This pass rebuilt the block from the committed sources on a new machine (RTL of
``1af6107``, unchanged), judged placement density with a global-route probe, and took
the spread placement pB through the clock tree and routing. Stage runs used
``SKIP_REPORT_METRICS = 1``; thread counts are given with each stage.

Synthesis and floorplan
-----------------------

Synthesis gave 115,727 cells (r8: 115,719 from the same RTL and flow settings), and the
floorplan hook gave the same outline as r8::

   Outline: core 3196.08 x 2121.60 um, aspect 1.506, utilization 45.2 %

Global-route probes
-------------------

``scripts/grt_probe.tcl`` routes a placement globally with chosen adjustments on met1 to
met4 and maps the overflowing gcells over the core. On the global placements (stage
``3_3``, no repair buffers yet), with 0.45, 0.35, 0.1 and 0.1 reserved:

.. list-table::
   :header-rows: 1

   * - Variant
     - Density, padding (global, detailed)
     - Routing time
     - Overflowing gcells
     - met1 demand (tracks)
   * - pC
     - 0.7, none (the committed settings of r10b)
     - 8 min 51 s
     - 118
     - 119,970
   * - pA
     - 0.55, 2 and 1 sites
     - 26 s
     - 271
     - 172,316
   * - pB
     - 0.5, 2 and 1 sites
     - 26 s
     - 84
     - 170,823

In pA and pB every overflowing gcell lies over an SRAM row. The eight nets read there (pB) tie the
outer SRAMs' unused port-1 pins, whose tie cells the global placement left over the
macros; the logic band had none. The 0.7 placement also overflowed in the band's
middle (19 gcells in one tenth of the core). With 0.5, 0.25, 0.1 and 0.1 pB kept the
same 84.

On the placed databases (``3_place.odb``, with the repair buffers) both spread variants
routed without overflow. On pA the met1 share was then set by the adjustments:

.. list-table::
   :header-rows: 1

   * - Adjustments on met1 to met4
     - Routing time
     - Overflow
     - met1 demand
     - met3 demand
   * - 0.5, 0.3, 0.1, 0.1
     - 31 s
     - 0
     - 304,460
     - 207,636
   * - 0.65, 0.3, 0.1, 0.1
     - 36 s
     - 0
     - 217,233
     - 292,218
   * - 0.75, 0.35, 0.1, 0.1
     - 4 min 5 s
     - 1 gcell
     - 161,165
     - 348,683

The global-route hook now reserves 0.65, 0.3, 0.1 and 0.1 (``a65ba77``).

Placement
---------

pA and pB ran the committed placement hooks at six threads from the shared floorplan.
The detailed placement step with the repair hook took 38 min 33 s (pA) and 45 min
26 s (pB). With the functional SDC (``scripts/placed_timing.tcl``, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Variant
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Worst datapath unit (ns)
   * - r10b (0.7)
     - -0.399
     - -52.2
     - +0.125
     - -0.369 (``u_main.u_carrier``)
   * - pA (0.55)
     - -2.730
     - -1,120.8
     - +0.130
     - -1.857 (``u_main.u_equalizer``)
   * - pB (0.5)
     - -3.040
     - -676.4
     - +0.136
     - -1.349 (``u_main.u_carrier``)

Both are led by the host, whose command input runs through the address decode and the
read multiplexer into ``host_rsp_data`` within the 6.25 ns that the input budget leaves.
In pB that path crosses the spread middle strip through eleven ``wire`` repeaters of
the long-net repair (2.6 ns)::

   Startpoint: host_cmd_data[0] (input port clocked by clk_dsp)
   Endpoint: u_host/host_rsp_data[3]$_DFFE_PN0P_
         6.250    6.250 ^ input external delay
         0.120   14.455 v u_host/_4982_/Y (sky130_fd_sc_hd__o31ai_1)
                 -3.040   slack (VIOLATED)

A variant pD moved the registers behind each output pin to the pin, on the reading
that the output paths led. They do not: the worst host endpoints are these registers'
D inputs, and pD's first repair step read -6.72 ns on them, so it was stopped and the
change was not kept.

Clock tree
----------

The clock tree stage of pB (six threads) built the trunk and the regional trees, and
then stopped with signal 11 inside the post-tree ``repair_design``
(``rsz::RepairDesign::repairDriver``, ``sta::dbNetwork::findFlatDbNet``). The tree was
saved before the repair (``4_1_cts_tree.odb``), and ``scripts/cts_repair_rerun.tcl``
ran the same repair on it at four threads without a fault::

   worst slack max -3.284
   worst slack min -0.045
   [INFO RSZ-0032] Inserted 439 hold buffers.
   worst slack max -3.300
   worst slack min 0.149
   tns max -774.767

pA's tree stage ran through in 31 min 46 s and ended at WNS -3.360 ns, TNS -1,322 ns
and hold +0.143 ns, so the pass went on with pB.

The trunk report on pB's ``4_cts.odb`` (placement parasitics) missed four of its
checks; the spread leaves made the shadow and predictor trees longer than the delay
sections allow for::

   FAIL  shadow last leaf                            3.889 ns  (target 3.2 to 3.8)
   FAIL  predictor last leaf                         3.886 ns  (target 3.2 to 3.8)
   FAIL  shadow, main and predictor matching         0.460 ns  (target at most 0.3)
   Trunk report: ss_100C_1v60 FAIL, 3 of 40 checks missed
   Trunk report: tt_025C_1v80 PASS, 6 checks
   FAIL  shadow, main and predictor matching         0.171 ns  (target at most 0.15)
   Trunk report: ff_n40C_1v95 FAIL, 1 of 14 checks missed

Global route
------------

Global routing of pB (eight threads) had no overflow, and the global-route parasitics
moved the worst slack from the tree stage's -3.300 ns to -3.262 ns::

   met1            446293        224972           50.41%             0 /  0 /  0
   met2            822375        296706           36.08%             0 /  0 /  0
   met3            828179        309478           37.37%             0 /  0 /  0
   met4            524089         80307           15.32%             0 /  0 /  0
   Total          2620936        911463           34.78%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 8489470 um
   worst slack max -3.262
   worst slack min -0.162

The repair hook then stopped in ``repair_design``::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_cg_buffer.u_gate/SCE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net205

The clock gates are dont_touch, and the scan enable reaches their SCE pins. The clock
tree hook already released them around its ``repair_design``; the global-route hook now
does the same.

With the gates released, repair ran to the setup step in both global routes (pB with
antenna repair to follow, ``pBna`` without), fixed 4,432 slew and 20 capacitance
violations (894 buffers, 3,980 cells resized) and took setup from -3.262 to -2.279 ns,
and then both stopped at the same move, 1,981 setup moves in::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (212, 97) usage=65535 limit=2200

The usage of 65535 is a wrapped count. The hook had run every repair inside one
incremental route, so that the router rerouted each changed net at once. It now repairs
on the global routes as they stand and runs only the legalization after each repair
inside an incremental route, as the stock global-route step does. Both variants were
started again from ``4_cts.odb``: pB with setup repair and antenna repair, and
``pBna`` with hold repair alone (``GRT_SETUP_REPAIR = 0``, ``GRT_ANTENNA_REPAIR = 0``),
the shorter way to a detailed route.

Second global routes
--------------------

With the repairs outside the incremental route, both global routes ran through their
repair:

.. list-table::
   :header-rows: 1

   * - Variant
     - Repair at global route
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - End
   * - pBna
     - slew and capacitance (782 to 811 s), hold (132 buffers)
     - -3.116
     - -2,909
     - +0.140
     - written, 20 min in all at six threads; 728 net antenna violations left to detailed routing
   * - pB
     - as pBna, then setup (1,151 s) and hold (59 buffers)
     - -2.075
     - -2,204
     - +0.148
     - antenna repair inserted 376 jumpers and 2,631 diodes, and its reroute stopped: ``[ERROR GRT-0232] Routing congestion too high``

The hook now leaves antennas to the detailed-route stage unless ``GRT_ANTENNA_REPAIR``
is 1 (``310c552``), and keeps setup repair at global route.

Detailed route and GDS (pBna)
-----------------------------

``pBna`` was routed at twelve threads with ``DETAILED_ROUTE_END_ITERATION = 40``. The
first detailed route converged in 866 s::

   [INFO DRT-0199]   Number of violations = 44841.
   [INFO DRT-0199]   Number of violations = 9627.
   [INFO DRT-0199]   Number of violations = 7574.
   [INFO DRT-0199]   Number of violations = 275.
   [INFO DRT-0199]   Number of violations = 0.

Its first iteration put 1,752,957 um of the 6,452,210 um of wire on met1 (27 %, against
38 % in the r8b pass). The stage's antenna repair then inserted 1,215, 49 and 2 diodes
in three rounds, each followed by an incremental detailed route that ended with no
violation, and ended with::

   [INFO ANT-0002] Found 0 net violations.

The stage took 26 min 38 s. Fill, the final report with extraction and the GDS merge
took 4 min 35 s. The command that built ``pBna`` from pB's tree is::

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
     KIT_DIR=$PWD/build/kit FLOW_VARIANT=pBna NUM_CORES=12 SKIP_REPORT_METRICS=1 \
     GRT_ANTENNA_REPAIR=0 GRT_SETUP_REPAIR=0 DETAILED_ROUTE_END_ITERATION=40 final

The layout after the clock tree (``runs/route_p_cts.png``, colours as in
:doc:`place1`) shows the host (red) at the west end of the middle strip, about 1,100 um
west of its pins over the north channel.

.. image:: route_p_final.png

The routed block (``6_final.odb`` of ``pBna``), drawn by ``scripts/layout_image.tcl``
with fill cells in grey.

Sign-off run on pBna
--------------------

``signoff run signoff/coua_hsa.toml -D variant=pBna --out build/signoff/full --record``
on the flow of ``6eb84b4`` and the bench of ``6eb84b4`` (before ``a50ac27``) took
42 minutes and ended::

   SIGNOFF FAIL coua_hsa (not signed off): 23 passed; failed: gatesim, rtl, slack, clocks, electrical, constrained; not applicable: frozen, rebuilt, levels, faults, record

Layout: ``routing`` 0 router violations, 0 opens and 0 shorts on 129,918 signal nets,
no net above met4; ``antenna`` passed; ``drc`` 0 markers from 236 KLayout rules (the
SRAMs are black boxes, density not checked); ``lvs`` compared 707,794 instances,
137,784 nets and 151 ports with no fault; ``placement``, ``macros`` and ``grid``
passed. ``ir`` read 0.025 % (0.443 mV) on VDD and 0.017 % on VSS, fed over the 234
met5 pin shapes of each net, and ``power`` 116.3 mW at tt_025C_1v80 on the workload
(40.8 mW of it the SRAMs' Liberty power, so both are estimates).

Timing, with parasitics extracted by the sign-off command:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - ss_100C_1v60
     - -3.117 (1,886 of 22,027 endpoints, -1,800 in all)
     - +0.420
   * - func
     - tt_025C_1v80
     - +1.156
     - +0.194
   * - func
     - ff_n40C_1v95
     - +2.810
     - +0.092
   * - shift
     - ss_100C_1v60
     - +19.701
     - +0.420
   * - shift
     - tt_025C_1v80
     - +22.018
     - +0.194
   * - shift
     - ff_n40C_1v95
     - +22.978
     - +0.092

The worst setup path runs from ``host_cmd_data[0]`` to ``u_host/host_rsp_data[17]``.
Every miss stands in ``signoff/pending`` with its figure and cause. Three failures were
mended after this run and checked with ``--only`` runs of their own:

- ``gatesim``: the routed netlist failed ``fifo_resets`` in "both resets in scan mode"
  (16 words delivered after the reset, where none may wait). The bench raised
  ``scan_en`` while both resets were low and released them 1.56 ns after it fell; in the
  netlist the shift loads the FIFO's write pointer, which has no reset and clears only
  while clk_dsp runs with the read side in reset, so the reset after the shift was far
  shorter than the specified minimum. The bench now holds both resets the minimum length
  after ``scan_en`` falls (``a50ac27``): ``--only bench,gatesim`` passed 16 of 16 and
  24 of 24.
- ``constrained``: the functional SDC gave the scan ports no delays. It now gives them
  half their chain clock's period, and the configuration names that budget
  (``a50ac27``, ``7bd9c54``): ``--only constrained,sdc`` passed 19 of 19 and 21 of 21.

Project checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift_sim.sh`` on ``6_final.v``
     - SCAN PASS, 8 chains of 50 to 1,386 flops
   * - ``scripts/four_state_reset.sh``
     - PASS, no control output unknown in 400 cycles after reset
   * - ``scripts/check_floorplan.tcl`` on ``6_final.odb``
     - all checks passed: utilization 45.19 % of 3,196.08 x 2,121.60 um, aspect 1.506, 9,749 scan flops and no plain flop
   * - ``tests/unit/run_carrier_loop_latency.sh``
     - PASS, 12 cycles (limit 13)
   * - ``scripts/trunk_report.tcl`` on ``6_final.odb`` with ``6_final.spef``
     - FAIL: 7 of 40 checks missed at ss, tt passed, 1 of 14 missed at ff

The trunk report first read leaves as early as 1.39 ns, because it counted the
antenna diodes on clock nets as leaves; it now leaves them out (``a50ac27``). On the
extracted tree at ss::

   branch      gate out   leaves    first     last     skew  depth
   shadow         0.835     2591    3.487    3.762    0.276      8
   main           0.839     2535    3.367    3.694    0.327      7
   predictor      0.845     2224    3.445    3.770    0.325      8
   buffer         0.881      765    3.488    3.825    0.337      8
   ungated            -     1596    3.456    4.432    0.975      9
   FAIL  clk_dsp skew                                1.064 ns  (target at most 0.6)
   FAIL  shadow, main and predictor matching         0.403 ns  (target at most 0.3)
   PASS  clk_dsp registers behind a gate            83.551 %  (target at least 70.0)

The SRAM clock pins read 3.699 to 3.825 ns, and clk_fec's skew 0.011 ns.
``make views VARIANT=pBna`` wrote the GDS, the abstract LEF, the Liberty models at the
three corners, the netlist, the SPEF and both SDC files.

Worst paths
-----------

From the sign-off command's ``timing/func/ss_100C_1v60/setup.rpt`` (abridged). The
host's command input crosses to the host at the west end of the middle strip and back
to its response registers through chains of ``wire`` repeaters, nine of them
(``wire15908`` to ``wire15900``) in 2.4 ns::

   Startpoint: host_cmd_data[0] (input port clocked by clk_dsp)
   Endpoint: u_host/host_rsp_data[17]$_DFFE_PN0P_
                              6.2500   10.1657 ^ input external delay
        1   75.8394    0.3414    0.2721   10.4378 ^ host_cmd_data[0] (in)
        1   15.2389    0.1440    0.3706   14.5657 ^ u_host/wire25012/X (sky130_fd_sc_hd__clkbuf_2)
        1   25.8135    0.0996    0.2334   16.9510 ^ u_host/wire15900/X (sky130_fd_sc_hd__buf_6)
        1    2.3192    0.1086    0.1591   18.9882 v u_host/_4701_/Y (sky130_fd_sc_hd__o21ai_0)
                                          18.9883   data arrival time

The ungated tree's late leaves come from one overloaded stage: in the reset
synchronizer's clock path ``clkbuf_4_12_0_clk_ungated_tree`` drives 519 fF with a
0.788 ns slew and takes 1.007 ns::

        8  519.2900    0.7878    1.0072    4.2017 ^ clkbuf_4_12_0_clk_ungated_tree/X (sky130_fd_sc_hd__clkbuf_16)
        2    7.4478    0.0649    0.5883    4.7900 ^ clkbuf_leaf_174_clk_ungated_tree/X (sky130_fd_sc_hd__clkbuf_16)
                       0.0649    0.0002    4.7902 ^ u_rst_dsp.stage2$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrbp_2)

Next
----

The default flow of ``310c552`` (setup repair at global route, antennas at detailed
routing) is running on pB's tree as variant pB2. After it, the placement has to bring
the host to its pins and the scan_mode net needs a buffer tree; the ungated tree's
overloaded stage needs splitting once routed parasitics are known.

Run pB2: the default flow
-------------------------

pB2 took pB's tree through the committed flow of ``310c552`` at eight threads
(``make final VARIANT=pB2 DETAILED_ROUTE_END_ITERATION=40``): global route with slew,
setup and hold repair outside the incremental route (35 min; WNS -2.075 ns, TNS
-2,204 ns, hold +0.148 ns with global-route parasitics), and detailed route with
antenna repair (35 min; 44,963, 9,248, 7,386, 251, 10, 4, 2, 2, 0 violations in
1,188 s, then 1,211, 68 and 9 diodes, no antenna violation left).

The whole sign-off run (``-D variant=pB2 --out build/signoff/full_pB2 --record``, on
``7bd9c54`` with the pending rows of pBna) ended::

   SIGNOFF FAIL coua_hsa (not signed off): 25 passed; failed: electrical; open: rtl, slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

``electrical`` failed on its slew items and because pBna's capacitance row had nothing
left under it; the rows now carry pB2's figures and that row is gone.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - ss_100C_1v60
     - -2.040 (1,817 of 22,035 endpoints, -1,247 in all)
     - +0.371
   * - func
     - tt_025C_1v80
     - +1.720
     - +0.156
   * - func
     - ff_n40C_1v95
     - +3.210
     - +0.081
   * - shift
     - ss_100C_1v60
     - +19.678
     - +0.371
   * - shift
     - tt_025C_1v80
     - +22.006
     - +0.156
   * - shift
     - ff_n40C_1v95
     - +22.973
     - +0.081

DRC 0 markers, LVS clean (707,416 instances, 138,110 nets, 151 ports), routing 0
violations, opens and shorts, antennas clean, gate simulation 24 of 24, IR drop
0.025 % on VDD, power 116.6 mW at tt (SRAM figures are estimates). Scan shift on its
``6_final.v`` passed on all eight chains and the floorplan check passed. The trunk
report on its extracted tree missed 9 of 40 checks at ss (clk_dsp skew 1.050 ns,
matching 0.417 ns, ungated last leaf 4.431 ns, buffer last leaf and SRAM banks 2, 3,
6 and 7 at 3.828 to 3.912 ns), passed at tt, and missed the matching at ff (0.165 ns).
``runs/signoff.csv`` holds this run's figures.
