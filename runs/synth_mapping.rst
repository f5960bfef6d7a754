Synthesis mapping
=================

The first synthesis used the settings that had made a sky130hd pipeline faster at
the floorplan on another block: ``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1`` and an empty
``ADDER_MAP_FILE``, with ``SYNTH_HIERARCHICAL = 1``. On the whole block it gave
223,868 cells, where the sign-off ceiling is 1.5 times the locked 76,000. Two more
syntheses of the same RTL (``EQ_TAPS`` = 8, working tree before commit ``4bb2c53``)
were then run, each on one thread, mapped at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - Settings
     - Cells
     - Area, macros included (mm2)
     - ``hsa_equalizer`` (each path)
   * - ``-noabc``, ``ABC_AREA = 1``, no adder map
     - 223,868
     - 3.53
     - not kept
   * - ``ABC_AREA = 1``, platform adder map
     - 109,490
     - 3.25
     - 29,894
   * - ABC speed script, platform adder map (the flow's default)
     - 94,092
     - 3.25
     - 25,383

The first line lies over the ceiling, so the flow keeps the default mapping. Its adders
are ripple chains of ``sky130_fd_sc_hd__fa_1``, which set the worst paths of the first
placement (:doc:`place1`). Timing was not compared between the three, because only the
last one was placed.
