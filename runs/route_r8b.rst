Route pass on r8b
=================

The first pass to GDS took r8b's placement (RTL of ``1af6107``, flow of ``7ff0578``,
placed WNS -1.013 ns) through the clock tree, global and detailed routing. It ran in a
worktree of ``7ff0578`` with ``SKIP_REPORT_METRICS = 1``, at eight threads up to global
routing and eleven for detailed routing.

Clock tree
----------

The clock tree stage took 27.6 minutes. The hook built one trunk buffer, the five
branches and their delay sections, and the post-CTS hook repaired the design::

   worst slack max -1.378
   worst slack min -0.017
   [INFO RSZ-0094] Found 1216 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 498 hold buffers.
   worst slack max -1.015
   worst slack min 0.149
   tns max -257.170

The trunk report on ``4_cts.odb`` passed every check at ss, tt and ff with placement
parasitics (figures in ``doc/clocking.rst``). The matching of the shadow, main and
predictor leaves was 0.298 ns at ss against 0.3 ns.

Scan shift on the tree netlist
------------------------------

Verilator refused the netlist written from ``4_cts.odb``::

   %Error: /tmp/scan_cts/4_cts.v:189757:28: Unsupported in C: Instance has the same name as variable: 'clk_buffer_leaf_383_0'

The clock hook had given 721 leaf and delay stages the name of their own output net.
The hook names the nets apart from ``6d9e2d5`` on, and ``scripts/unique_net_names.tcl``
renames them in databases built before. On the renamed database
``scripts/scan_shift_sim.sh`` shifted all eight chains (50 to 1,386 flip-flops, 9,739 in
all) without a broken or swapped bit::

   scan: built in 292 s
   scan: chain 7 length 50 PASS
   scan: chain 0 length 1386 PASS
   ...
   scan: simulated in 11 s
   SCAN PASS

Global route
------------

Pin access took 532 s and global routing 528 s, and 25 extra iterations cleared the
overflow::

   Total          3232431        682520           21.11%             0 /  0 /  0

With global-route parasitics the slack fell from the tree stage's -1.015 ns::

   worst slack max -2.292
   worst slack min -0.210

The repair hook fixed 2,836 slew and 15 capacitance violations (483 buffers, 2,676
resized, 874 s) and hold, and left WNS -2.291 ns, TNS -2,030 ns and hold -0.144 ns after
the incremental route. Setup is not repaired at this stage yet. A timing session on the
database with the route guides (``read_guides``, ``estimate_parasitics
-global_routing``) read WNS -2.231 ns. Its worst path runs from the slicer to the carrier
loop's integral register, where one ``xnor2_4`` drives 0.111 pF with a 1.236 ns slew
(1.077 ns) into a long net, a wire that the placement estimate had not shown.

Antennas
--------

``repair_antennas`` found 711 violations and inserted 1,711 diodes, and its reroute then
ran for more than two hours in one thread without finishing. It was stopped. The pass
went on as variant ``na`` from the same ``4_cts.odb``, with ``GRT_ANTENNA_REPAIR = 0``
(``f007a2d``), which leaves antenna repair out of global routing. That global route
ended with the same slack and with the violations left standing::

   [INFO ANT-0002] Found 547 net violations.
   [INFO ANT-0001] Found 631 pin violations.

Detailed routing
----------------

Detailed routing ran at eleven threads with ``DETAILED_ROUTE_END_ITERATION = 20`` and
``SKIP_ANTENNA_REPAIR_POST_DRT = 1``, to reach a GDS in this pass. It did not converge::

   [INFO DRT-0199]   Number of violations = 99506.
   [INFO DRT-0199]   Number of violations = 67100.
   [INFO DRT-0199]   Number of violations = 63432.

Each iteration took 15 to 20 minutes, and after three of them 43,161 of the violations
were met1 shorts and 10,020 met1 spacing::

   Viol/Layer        mcon   met1    via   met2   via2   met3   met4
   Cut Spacing        170      0      4      0      1      0      0
   Metal Spacing        0  10020      0   2269      0   1111      5
   Short                0  43161     14   5279      0   1245    135

The first iteration put 1,896,563 um of the 4,973,676 um of wire on met1 (38 %) and
445,104 um on met4. The global route's adjustments (0.3, 0.25, 0.05 and 0.05 on met1 to
met4) left too much of met1 to signals, so the run was stopped after the third
iteration, and no GDS was written.

Global route of r10b with more reserved
---------------------------------------

The global-route hook of ``c5db572`` reserved 0.6, 0.45, 0.2 and 0.15 on met1 to met4
and repaired setup on the global routes. On r10b's tree (eight threads,
``GRT_ANTENNA_REPAIR = 0``) 30 extra iterations did not clear the overflow, and the
stage stopped after 70 minutes, before the repair::

   met1            511242        233321           45.64%             5 /  2 / 1884
   met2            669116        289908           43.33%             2 /  8 / 3111
   met3            729575        245424           33.64%            10 /  2 / 4138
   met4            479817        119655           24.94%             1 /  6 / 2415
   Total          2389750        888308           37.17%            18 / 18 / 11548
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The hook is back at 0.3, 0.25, 0.05 and 0.05, with which global routing passes. Neither
setting gives a routable block, so the pin density of the placement (density 0.7 in the
paths) has to come down before the next detailed route. The setup repair on the global
routes stays in the hook and has not yet run to its end.

Cells outside the platform's list
---------------------------------

The placement repair of r8b ran without the platform's dont_use list, and put nine
``probec_p_8`` cells into the placement. They stay in this pass. The hook applies the
list from ``dd7701e`` on.
