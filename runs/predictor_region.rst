Predictor region probe (pr1 to pr3)
===================================

The predictor holds the worst setup path of the last three releases and most of their
slew misses, and it is placed free in the 125 um strip between the shadow and main
regions, the block's most congested band. These probes gave it a compact region of its
own across the strip, cut out of both path regions (``scripts/probes/predictor_region.diff``
against ``flow/hooks/regions.tcl``), and placed the netlist of ``e75ec2d`` from that
run's own floorplan database, at 3 threads beside the clean run. The probe region
spans x 1,150 to 2,150 um in pr3.

.. list-table::
   :header-rows: 1

   * - Run
     - Predictor region
     - Result
   * - pr1
     - 450 x 375 um, 168,694 um2
     - global placement diverged at iteration 420 (``GPL-0307``), the region's overflow
       stayed at 7.14 from the start
   * - pr2
     - 700 x 455 um, 319,506 um2
     - ``GPL-0301`` utilization 126 % before the first iteration
   * - pr3
     - 1,000 x 528 um, 527,458 um2
     - global placement converged in 173 s (region utilization 47 %), detailed
       placement failed (``DPL-0036``)

In pr1 and pr2 the placer counted 196,178 um2 of fixed instances against the region
besides the predictor's own 155,587 um2 of cells::

   [INFO GPL-0015] Region area:                319506.432 um^2
   [INFO GPL-0017] Fixed instances area:       196178.150 um^2
   [INFO GPL-0018] Movable instances area:     155586.587 um^2
   [INFO GPL-0019] Utilization:                   126.156 %

In pr3 the legalizer left 185 of 22,546 cells unplaced, all of them repair buffers that
the resize step had put on long nets (``wire*`` and ``load_slew*``, in ``u_main``,
``u_shadow``, ``u_predictor``, ``u_host`` and at the top)::

   Total Placement Failures:        185
   [INFO DPL-0034] Detailed placement failed on the following 185 instances:
   [ERROR DPL-0036] Detailed placement failed.

The legalization hook (``flow/hooks/legalize.tcl``) joins each added cell to the group
of the region in which it lies. With regions of three rectangles each, buffers along a
net that crosses from one region into another can end up in a group whose area has no
free site near them. The probe stopped there, so it gives no placed timing. The fanout of
buffers into the cut-out corners, the hook's handling of regions with several boxes, and
a placement with repair buffers kept out of the groups were not tried.
