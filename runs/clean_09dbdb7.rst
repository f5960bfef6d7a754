Clean run of 09dbdb7 (takeover, initialization and the initialization's wait)
============================================================================

A fresh clone of ``09dbdb7`` ran ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` with an
empty ``build/`` from 01:19:21 UTC on 2026-12-27. Its RTL holds the takeover and
initialization mend of ``e75ec2d`` and the initialization's wait for the last writes
before a disable. The flow has the 200 um strip of ``e24801b``. The run stopped at
global routing.

Placement and clock tree
------------------------

Synthesis took 4 minutes, the floorplan 2, global placement 3 and the resize step 20.
Detailed placement with the placement repair hook took 77 minutes (4,651 s) and ended
at WNS -1.374 ns, TNS -726.9 ns and hold +0.120 ns (placement parasitics). The run of
``e75ec2d`` under ``146b769`` with the 120 um strip had ended there at -0.791 ns and
-261.0 ns, and the strip probe of ``runs/strip_probe.rst`` at -1.135 ns and -250.9 ns.
The clock tree stage took 39 minutes and ended at WNS -1.700 ns, TNS -933.2 ns and hold
+0.151 ns. During its repair the worst endpoint was ``u_control/start_equal``, reached
from ``u_buffer.buffered_valid`` through the switch control's whole next-state logic
(the main path's position, the mode, the preload request, the initialization and
``start_time_next``) in about 40 gates, launched from the buffer branch's last leaf.

Probe route of the placement
----------------------------

``scripts/grt_probe.tcl`` (``PROBE_SKIP_PINS=200``) on ``3_place.odb`` during the clock
tree stage:

.. list-table::
   :header-rows: 1

   * - Adjustments met1 to met4
     - Overflowing tracks (met1, met2, met3, met4)
   * - 0.65, 0.3, 0.1, 0.1 (the flow's)
     - 61 (9, 18, 24, 10), 54 of them in the strip's middle (x 1,640 to 1,800 um, y 925
       to 1,125 um), the rest near the south edge
   * - 0.65, 0.25, 0.05, 0.05
     - 0

The congested gcells' nets were mostly the predictor's, with the main path's state and
load words. ``dfad7e2`` took the second set of adjustments into the global route hook and
the clock ECO, and the run's checkout was moved to ``dfad7e2`` before its global route
started. The commits between ``09dbdb7`` and ``dfad7e2`` change no input of synthesis,
placement or the clock tree stage.

Stop: global route overflow
---------------------------

Global routing after the clock tree stage ended with overflow after 30 extra iterations
and 24 minutes, at 04:12:05::

   met1            445756        229954           51.59%             1 /  0 / 26
   met2            913212        362667           39.71%             0 /  1 / 46
   met3            835835        328338           39.28%             1 /  1 / 179
   met4            524089         91509           17.46%             1 /  1 / 74
   Total          2718892       1012468           37.24%             3 /  3 / 325
   Error: global_route.tcl, 121 GRT-0116

Of the 203 gcells in the congestion report, 150 lie at x 1,500 to 1,900 um and y 900
to 1,200 um, which is the predictor's part of the strip. Another 30 lie along y = 400
um at x 1,700 to 2,200 um, and 21 in a column at x 1,700 um from y 500 to 900 um. The
reported nets are the predictor's (1,188 mentions), top-level nets (816: main and
shadow state words, the main path's load words, repair buffers) and the main path's
(359), with clock nets of the predictor and main trees among them. The probe of the
placement left out the clock nets and the route stage's repair buffers, and it
underestimated the overflow about five times. In the picture of the clock tree
database (``runs/cts_09dbdb7.png``, drawn by ``scripts/layout_image.tcl``) the predictor
(magenta) fills the whole height of the strip from x 960 to 2,700 um, while the shadow
(yellow) and main (cyan) regions above and below it hold their cells at a visibly lower
density.

Placement probes after the stop
-------------------------------

Global placement alone, judged by the same probe (adjustments 0.65, 0.25, 0.05 and
0.05), from the run's floorplan database at 5 threads:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflowing tracks
     - In the strip's two middle rows of tenths
   * - the run's ``3_3_place_gp.odb`` (200 um strip)
     - 223
     - 20
   * - strip 260 um
     - 194
     - 9
   * - 200 um strip, predictor cells padded by 4 sites with ``set_placement_padding``
     - 223
     - 20
   * - 200 um strip, ``GPL_ROUTABILITY_DRIVEN`` = 1 (vrd)
     - 123
     - 0

The padded placement is identical to the run's, because the flow's global placement
takes its padding from its own arguments, so that probe tested nothing. Before the
repair hook most of the overflow lies elsewhere (the host channel, the east and west
ends), so these figures judge the strip only roughly. Routability-driven placement inflated the
cells by 32.4 % in its own congestion estimate and took 132 s. Its detailed placement
then stopped with ``DPL-0033``: the legalizer put ``u_output.u_fifo.input_data[28]`` one
site from a ``u_main`` inverter across the main region's east edge at x 2,915.9 um, where
the padding of one site on each side needs two.

Whole placements after the stop
-------------------------------

Two more runs went from synthesis through placement, its repair hook and the clock tree
stage in copies of ``dfad7e2``'s flow, at 6 and 4 threads, to judge their global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS, TNS (ns)
     - Probe route of the placement
   * - v260: strip 260 um
     - -1.201, -706.8
     - no overflow with either set of adjustments (the run of ``09dbdb7``: 61 and 0)
   * - v260rd: strip 260 um, routability-driven global placement
     - -2.050, -491.3
     - not run

v260's clock tree stage ended at WNS -1.439 ns, TNS -567.2 ns and hold +0.149 ns, with
``u_control/erase_ready``, another end of the switch control's next-state logic, as the
worst endpoint. Its global route (6 threads, 15 minutes) still stopped with ``GRT-0116``::

   met1            445655        223554           50.16%             1 /  0 /  2
   met2            913212        355613           38.94%             0 /  1 /  7
   met3            835835        329282           39.40%             2 /  1 / 78
   met4            524089        106214           20.27%             0 /  1 / 71
   Total          2718791       1014663           37.32%             3 /  3 / 158

None of its 20 congested gcells lies in the strip any more. They lie along y = 400 um
from x 1,700 to 2,300 um, at the top of the south SRAM row, and in a column at x 1,700
um from y 500 to 900 um, above the channel between the second and third south SRAMs,
which is the second place that the run of ``09dbdb7`` overflowed (51 of its gcells). The
nets there are the main path's repair buffers and logic (111 mentions), top-level nets
(56) and the SRAM data nets (``u_buffer.macro_dout``, ``macro_data`` and
``macro_read_data``), with the predictor at 19.

v260rd's clock tree stage ended at WNS -1.314 ns, TNS -504.0 ns and hold +0.139 ns. Its
global route (4 threads, 11 minutes) stopped with ``GRT-0116`` at 136 tracks (met2 14,
met3 77, met4 45) in 15 gcells. Every one of them lies along y = 400 um, at the top of
the south SRAM row, from x 1,800 to 3,100 um. The column above the channel had gone.

Not checked
-----------

Nothing after global routing ran, so this run gives no routed database, sign-off result
or trunk report, and the README's layout figures stay release 1.3's.
