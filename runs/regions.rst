Placement regions
=================

The first placement (:doc:`place1`) interleaved ``u_shadow`` and ``u_main`` in the middle
of the band, because ``flow/hooks/regions.tcl`` attached the cells to each region with
``dbRegion addInst`` and the placer ignored them. A test on the flow's ``gcd`` design,
with half its cells attached to the lower half of the core, showed the cause::

   RESULT INCLUSIVE group=0: 33 of 133 members inside
   RESULT INCLUSIVE group=1: 133 of 133 members inside

The placer reads members only through a ``dbGroup`` on the region. The runs that
followed each changed one thing.

.. list-table::
   :header-rows: 1

   * - Regions
     - Stopped at
     - Tool's line
   * - shadow, predictor strip and main across the whole band, with groups
     - global placement without pins
     - ``[ERROR GPL-0301] Utilization 261.231 % exceeds 100%.``
   * - the same, 500 um from the west end, 300 um from the east end and 60 um from the SRAM rows
     - global placement without pins
     - ``[ERROR GPL-0307] RePlAce divergence detected``
   * - the same, attached before the main global placement only
     - global placement
     - ``[ERROR GPL-0307]``, with the predictor region's overflow held at 11.7181
   * - shadow and main only, predictor left free in the strip
     - detailed placement
     - ``[ERROR DPL-0036]`` on three buffers in ``u_main.u_equalizer``
   * - the same, with repair buffers joined to the group they lie in
     - detailed placement
     - ``[WARNING DPL-0008] Region placement check failed (1).``

An inclusive region still keeps every non-member out of its area in the placer, so the
first layout left the input stage, the host and the SRAM registers no room. The predictor
strip, 120 um tall, never converged. Buffers that repair inserts during timing-driven
placement join no group, and the legalizer could not move them out of a region from deep
inside. The last failure was a member cell left straddling a region edge that lay between
two sites.

The hooks now give the shadow and main regions groups, keep the ends of the band and
strips along the SRAM rows outside them, snap every region edge inwards to whole sites and
rows, and, before each legalization, join every ungrouped cell that lies more than 10 um
inside a region to its group (``flow/hooks/legalize.tcl``). Two detailed placements run
on a copy whose region boxes had been replaced by hand stopped with ``DPL-0017`` (cannot
place instance) and are not counted here.

Global placement with the two regions took 37 min 45 s on 6 threads, against 30 min 25 s
without them. It stays the longest step of the flow, and with synthesis and the
floorplan it takes CI's placement past its 20-minute aim.
