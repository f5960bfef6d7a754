Placements r10 and r10b: repeaters replaced before setup repair
===============================================================

Run r10 placed the netlist of r8 (RTL of ``1af6107``, which is unchanged up to this run,
115,719 synthesized cells) with the placement repair of ``11eac53``. It started from r8's
resize step (``3_4_place_resized.odb``) at four threads. Timing is from
``scripts/placed_timing.tcl`` with the functional SDC: ideal clocks, placement
parasitics, ss_100C_1v60, 5 % derates and 0.4 ns of setup uncertainty.

Cause
-----

After r8b's repair the worst paths in the carrier loop and the equalizer each spent
about 2 ns in a chain of ``buf_2`` to ``buf_6`` repeaters, 0.22 to 0.34 ns each. On the
carrier path nine of them (``wire786`` to ``wire778``) took 2.35 ns::

        1    0.011    0.147    0.332    7.643 v u_main/_74692_/Y (sky130_fd_sc_hd__xnor2_2)
        1    0.017    0.103    0.342    7.985 v u_main/wire786/X (sky130_fd_sc_hd__buf_2)
        4    0.018    0.054    0.223    9.991 v u_main/wire778/X (sky130_fd_sc_hd__buf_6)
                      0.141    0.000   12.155 v u_main/u_carrier.proportional[4]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxbp_1)

The xnor sits at x = 2,197.9 um and the last repeater at x = 1,541.9 um, so the
repeaters stand about 75 um apart. The resize step's slew repair strings them along long
nets, and ``repair_timing`` then sized them but did not take them out. The chain costs
more than the path's whole miss of 1.013 ns.

Probe on r8b
------------

A scratch session on r8b's ``3_place.odb`` took out the 5,893 buffers named ``wire*``,
buffered the long nets again with ``repair_design -max_wire_length 600``, repaired setup
and legalized.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
   * - r8b as placed
     - -1.013
     - -320.0
   * - repeaters taken out
     - -1.127
     - -407.5
   * - ``repair_design`` (3,850 buffers in 2,100 nets)
     - -1.430
     - -403.7
   * - ``repair_timing -setup -repair_tns 100``
     - -0.195
     - -17.6
   * - legalized
     - -0.613
     - -61.5
   * - second ``repair_timing``, legalized
     - -0.616
     - -51.5

Legalization gives back about 0.4 ns, because the upsized cells and new buffers move.
On the probe the second round did not improve the worst slack.

Run r10
-------

The placement repair hook now takes out the resize step's ``wire*`` repeaters, buffers
the long nets at 600 um, repairs setup, legalizes, repairs setup again and legalizes
again. The resizer warns that its own limit would be 3,160 um (RSZ-0065), so 600 um is
the shorter, faster choice here, not the resizer's. In r10 the second round helped::

   [INFO FLW-0013] Removing 5944 wire repeaters of the resize step.
   [INFO RSZ-0038] Inserted 3765 buffers in 2095 nets.
       final |      54 |     670 |      209 |      2 |   200 |    +0.1% |   -0.557 |      -97.3 |     -168.6 |    746 | u_main/u_equalizer.g_lms\[0\].product_imaginary\[16\]$_DFF_P_/D
       final |      63 |     743 |      368 |      1 |   356 |    +0.1% |   -0.440 |      -15.7 |      -41.3 |    484 | u_main/u_carrier.phase\[31\]$_DFF_PN0_/D
   [INFO FLW-0012] Placement violations .
   worst slack max -0.401
   tns max -32.1
   Took 3326 seconds: source /work/r10/flow/hooks/place_repair.tcl

With the functional SDC r10 read WNS -0.401 ns, TNS -32.1 ns and hold +0.125 ns::

   unit u_host                                 52 failing endpoints, worst   -0.401 ns
   unit u_main.u_carrier                        4 failing endpoints, worst   -0.369 ns
   unit u_shadow.u_farrow                       3 failing endpoints, worst   -0.321 ns
   unit u_main.u_equalizer                    220 failing endpoints, worst   -0.294 ns
   unit u_shadow.u_carrier                      8 failing endpoints, worst   -0.284 ns
   unit u_shadow.u_equalizer                   63 failing endpoints, worst   -0.266 ns

.. list-table::
   :header-rows: 1

   * - Run
     - Placement repair
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - r8
     - none
     - -3.010
     - -1,143
     - +0.125
   * - r8b
     - one round on the resize step's repeaters
     - -1.013
     - -320
     - +0.125
   * - r10
     - repeaters replaced, two rounds, platform dont_use list not applied
     - -0.401
     - -32.1
     - +0.125
   * - r10b
     - as r10, with the platform's dont_use list
     - -0.399
     - -52.2
     - +0.125

The detailed placement step took 64 minutes against 32 for r8b.

Run r10b
--------

r10 could not be routed. Its global route stopped on a repair buffer::

   [ERROR GRT-0029] Pin wire11893/X does not have geometries below the max routing layer (met4).

That buffer is a ``probe_p_8``. The detailed placement stage sets no dont_use list, so
the hook's ``repair_design`` and ``repair_timing`` had taken 597 ``probe_p_8`` and 19
``probec_p_8`` cells, which the platform excludes. r10's figures therefore do not stand
for the flow. The hook now applies the platform's list first (``dd7701e``), and r10b
repeated r10 from the same resize step at four threads::

   [INFO FLW-0013] Removing 5944 wire repeaters of the resize step.
   [INFO RSZ-0038] Inserted 3767 buffers in 2095 nets.
       final |      52 |     642 |      211 |      2 |   199 |    +0.1% |   -0.590 |      -98.0 |     -168.5 |    750 | u_main/u_equalizer.g_lms\[0\].product_imaginary\[16\]$_DFF_P_/D
       final |      59 |     571 |      302 |      2 |   310 |    +0.1% |   -0.420 |      -27.7 |      -66.5 |    570 | u_main/u_farrow.far_i\[19\]$_DFF_P_/D
   [INFO FLW-0012] Placement violations .
   worst slack max -0.399
   worst slack min 0.125
   tns max -52.2
   Took 3499 seconds: source /work/r10/flow/hooks/place_repair.tcl

r10b holds no cell from the platform's dont_use list. With the functional SDC it reads
WNS -0.399 ns, TNS -52.2 ns and hold +0.125 ns, inside the -0.63 ns bar::

   unit u_host                                 61 failing endpoints, worst   -0.399 ns
   unit u_main.u_farrow                         3 failing endpoints, worst   -0.371 ns
   unit u_main.u_equalizer                    253 failing endpoints, worst   -0.348 ns
   unit u_shadow.u_gardner                     10 failing endpoints, worst   -0.317 ns
   unit u_shadow.u_carrier                     17 failing endpoints, worst   -0.316 ns
   unit u_shadow.u_farrow                       5 failing endpoints, worst   -0.301 ns

The detailed placement step took 67 minutes. The clock tree stage on r10b (flow of
``dd7701e``, four threads, 41 minutes) ended at::

   worst slack max -0.882
   worst slack min 0.128
   tns max -151.049

A global route of r10b with the hooks of ``c5db572`` was started and is not judged here.

Cell count
----------

``signoff run signoff/coua_hsa.toml --only size`` on r8's synthesized netlist passed::

   PASS  size         2 of 2 items passed, 27 s
   1.1095e+05 cells (at most 1.14e+05), buffers and ties aside; 76000 planned

The check counts 110,949 logic cells, buffers and ties aside, against the ceiling of
114,000. The 115,719 given before for this netlist counts every cell, and comparing it
with the ceiling was wrong.

Not judged
----------

A timing-driven global placement with the placer's resizing kept virtual
(``GPL_TIMING_DRIVEN = 1``, ``GPL_KEEP_OVERFLOW = 0``) was started on r8's netlist and
stopped after 40 minutes inside its first timing-driven pass, once the probe above had
shown the cause. Clock trees, routing and the fast corner are not judged here.

.. image:: place_r10.png

Colours as in :doc:`place1`. Drawn by ``scripts/layout_image.tcl`` from r10b's
``3_place.odb``.
