CI run of commit 9f1a848
========================

``.ci/run`` was run in a fresh clone of commit ``9f1a848`` with an empty HOME and the
locked limits beside it, on a machine shared with other builds. It ended
``ci: 6 passed, 0 failed`` in about 55 minutes, of which global placement took 39.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - sign-off lock, design, bench and mutants
     - pass
     - 248
   * - carrier loop latency
     - pass, 12 cycles
     - 13
   * - four-state reset
     - pass
     - 9
   * - synthesis, floorplan and global placement (not timing-driven)
     - pass
     - 2,347
   * - ``signoff --early`` on ``3_3_place_gp.odb``
     - PARTIAL, with lock, constrained, exceptions, sdc and placement passing
     - 246
   * - ``scripts/check_floorplan.tcl``
     - pass
     - 6

The synthesis of this commit gave 75,590 cells (3.08 mm2 with the SRAMs). The floorplan
check's lines::

   PASS utilization: 45.00 % of a 3202.98 x 2135.20 um core (45 +- 0.5)
   PASS aspect_ratio: 1.500 (1.5 +- 0.01)
   PASS channels north: pairs 59.80 and 59.80 um (at least 40), middle 350.98 um (at least 100)
   PASS scan_flops: 9565 scan flops, 0 plain flops

The die is 3,243.46 x 2,173.28 um. The early run noted 19,130 scan pins without a driver,
because the chains are not yet stitched in the flow. Coverage was added to the CI's
sign-off step after this run, in ``3c3af13``; it passes on ``7eb4815`` (lines 98.0 %,
branches 97.7 %).
