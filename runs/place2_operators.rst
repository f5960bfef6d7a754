Prefix adders and Booth multipliers
===================================

After :doc:`place1`, synthesis was run with the flow's wrapped operators
(``SYNTH_WRAPPED_OPERATORS = 1``, Han-Carlson adders, Booth multipliers), which need
``OPENROAD_HIERARCHICAL = 1``, on the RTL of commit ``593a202`` in a copy of the flow.
The first attempt also kept the band regions, which were then built before the skip-IO
placement, and stopped there::

   [INFO GPL-0019] Utilization:                   293.707 %
   [ERROR GPL-0301] Utilization 293.707 % exceeds 100%.

The placer counted the fenced cells as fixed. The regions now move to the global
placement step (commit ``72b26fd``). The second attempt ran without regions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Default mapping (``15d86d6``)
     - Wrapped operators (``593a202``)
   * - synthesized cells
     - 74,720
     - 78,250
   * - area, macros included
     - 3.07 mm2
     - 3.15 mm2

Timing-driven global placement then crashed in the resizer after 7.5 minutes::

   18# rsz::Resizer::findResizeSlacks(bool) in /usr/local/bin/openroad.bin
   19# gpl::TimingBase::executeTimingDriven(bool) in /usr/local/bin/openroad.bin
   Command terminated by signal 11

The crash is in ``repairDesign`` as it buffers a net of the hierarchical netlist. The run
was repeated with ``GPL_TIMING_DRIVEN = 0`` to obtain a placement for comparison.

The repeated run crashed in the same way in the resize step (``3_4_place_resized``, signal
11). Timing read on its global placement (``scripts/placed_timing.tcl`` on
``3_3_place_gp.odb``) gave WNS -1.635 ns, but ``check_setup`` listed thousands of
unconstrained endpoints inside the paths (for example
``u_shadow.u_slicer.error_q[2]$_DFFE_PP_/D``): with the hierarchical netlist the clocks did
not reach the registers behind the gates, so that figure means nothing and is not used.

Result: no usable placement. The wrapped operators are dropped until the crash and the
clock propagation are understood, and the ripple adders are to be removed in the RTL
instead (prefix adders written out, as the predictor now does, and two-stage products).

.. list-table:: Runs table row
   :header-rows: 1

   * - Stage reached
     - WNS
     - Cells
   * - global placement; resize crashed twice
     - not valid (unconstrained endpoints)
     - 78,250
