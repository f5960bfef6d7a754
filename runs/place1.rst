First placement
===============

The first full-size placement of ``coua_hsa`` at ``EQ_TAPS`` = 6, through ORFS detailed
placement with the project's floorplan, macro, pin, power grid, tap and scan replacement
hooks. The RTL was that of commit ``ecc3cb2`` as it stood in the working tree when
synthesis started, and the flow scripts were the working copies that followed commit
``74a73dc``, so the run can't be repeated exactly from one commit. Timing was read with
``scripts/placed_timing.tcl`` on ``3_place.odb``: ideal clocks, placement parasitics,
ss_100C_1v60 for setup.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells (ORFS, ss_100C_1v60 mapping)
     - 74,541
   * - placed standard cells, taps and buffers included
     - 152,046
   * - die and core
     - 3,236.6 x 2,159.7 um and 3,196.1 x 2,121.6 um
   * - utilization after placement (cells, taps and macros over the core)
     - 50.1 %
   * - WNS and TNS at ss_100C_1v60
     - -25.206 ns and -16,384 ns
   * - worst hold slack (ideal clocks)
     - +0.154 ns
   * - global placement time (6 threads)
     - 30 min 25 s

Worst slack by unit (the script's lines)::

   unit u_predictor                           144 failing endpoints, worst  -25.206 ns
   unit u_shadow.u_equalizer                  769 failing endpoints, worst  -12.193 ns
   unit u_shadow.u_carrier                     82 failing endpoints, worst  -11.924 ns
   unit u_main.u_gardner                      142 failing endpoints, worst   -9.171 ns
   unit u_main.u_derotator                     53 failing endpoints, worst   -7.391 ns
   unit u_main.u_farrow                       129 failing endpoints, worst   -6.180 ns
   unit u_input.u_detector                     96 failing endpoints, worst   -6.033 ns
   unit u_host                                 34 failing endpoints, worst   -0.998 ns

Diagnosis
---------

Every datapath unit misses by several nanoseconds, so the cause is structural. The worst
paths are chains of ``sky130_fd_sc_hd__fa_1`` carry cells, about 1 ns each at the slow
corner. The flow maps every adder through the platform's adder map to a ripple chain, so
a 32-bit accumulate or the final adder of a multiplier takes 20 ns or more. The carrier
loop's worst path, from the gain shift register through a ``mux4`` shifter and 20 full and
half adders into ``phase[31]``, is 23.2 ns long. The predictor's worst path is 111 cells
deep, with 25 adder cells and several shifts in one cycle. Placement adds to it: the
picture shows that the placer did not follow the plan's bands, so ``u_shadow`` (yellow)
and ``u_main`` (cyan) are interleaved in the middle of the band instead of north and
south halves, and ``u_predictor`` (magenta) sits against the north row.

.. image:: place1.png

Colours: ``u_input`` green, ``u_shadow`` yellow, ``u_main`` cyan, ``u_predictor``
magenta, ``u_host`` red, ``u_output`` dark green, ``u_buffer`` purple, ``u_control``
blue. Drawn by ``scripts/layout_image.tcl``.

Next
----

Two fixes follow. Synthesis maps adders to parallel-prefix (Han-Carlson) and
multipliers to Booth structures (``SYNTH_WRAPPED_OPERATORS``), which removes the ripple
chains without an RTL change. The predictor's one-cycle word update is restructured in
the RTL. The remaining units are then judged again at placement, and stages are added
where the loop budgets allow. The band regions are not yet enforced.

Not checked: clocks (no tree), hold with real clocks, routing, and the fast corner's setup.
