Constraints lost at scan replacement
====================================

The first floorplan with scan replacement stopped at the macro placement step::

   [WARNING STA-0101] object '10.0000' not found.
   [WARNING STA-0471] no valid objects specified for -from.
   [ERROR STA-0560] set_false_path -from missing value.
   Error: 2_1_floorplan.sdc, 280 STA-0560

``scan_replace`` swaps every flip-flop for its scan twin by making a new instance under
the old name. The timer then drops the old instances, and every exception that named
them (the FIFO pointer and storage bounds, the reset-state synchronizer) is left with an
empty ``-from`` list. ``write_sdc`` at the end of the floorplan step writes those empty
lists, and the next step can't read the file. Reading the synthesized SDC again after
``scan_replace`` did not help, because the emptied exceptions stayed in the session
beside the new ones.

The fix runs ``scan_replace`` in the tap-cell step (``PRE_TAPCELL_TCL``), which writes no
SDC, so every later step reads the floorplan's intact constraints afresh. The placement
of :doc:`place1` ran with it.
