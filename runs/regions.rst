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

With these hooks the placement ran through detailed placement (run place2, the place1
netlist). Global placement took 32 min 57 s on 6 threads, against 30 min 25 s without
regions. It stays the longest step of the flow, and with synthesis and the
floorplan it takes CI's placement past its 20-minute aim.

.. list-table:: place1 against place2 (medians of cell origins, um)
   :header-rows: 1

   * - Figure
     - place1
     - place2
   * - ``u_shadow`` median y
     - 895
     - 1,436
   * - ``u_main`` median y
     - 1,148
     - 762
   * - ``u_predictor`` median y
     - 1,550
     - 1,085
   * - SRAM input pins driven from more than 40 um
     - 54 of 344 (worst 255.1 um)
     - 0 of 344 (worst 35.3 um)
   * - WNS and TNS at ss_100C_1v60 (ideal clocks)
     - -25.206 ns and -16,384 ns
     - -25.83 ns and -18,163 ns
   * - worst hold slack (ideal clocks)
     - +0.154 ns
     - +0.15 ns
   * - utilization after placement
     - 50.1 %
     - 50 %

The band now follows the plan: shadow north of the middle strip, main south of it, and
the predictor between them. Timing is still set by the RTL's single-cycle adder chains
(:doc:`place1`). The worst path is still the predictor's, which no region holds, and it
moved from -25.21 to -25.83 ns. The host settled at x = 816 um
rather than near its pins at the band centre, because it has no region of its own.
place2 read the SDC copied at synthesis, in which the FIFO write pointer's top bit was
not yet bounded. Read with the current ``flow/constraints/coua_hsa_func.sdc``, the same
database gives the same WNS and TNS, with that crossing bounded.
