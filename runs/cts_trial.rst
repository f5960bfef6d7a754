Clock tree trial
================

``flow/hooks/clock_tree.tcl`` was run as the hook of ORFS's CTS stage on a copy of the
placed database of :doc:`place1`, and ``scripts/trunk_report.tcl`` read the resulting
``4_1_cts.odb`` one corner at a time. The figures rest on placement-estimated wires and on
the SRAM's typical-only view, so they are estimates. The hook is not yet part of
``flow/config.mk``.

.. list-table::
   :header-rows: 1

   * - Branch
     - Gate output (ns)
     - Leaves at ss (ns)
     - Skew at ss and ff (ns)
   * - shadow
     - 0.951
     - 3.591 to 3.806
     - 0.215 and 0.083
   * - main
     - 0.975
     - 3.594 to 3.793
     - 0.199 and 0.081
   * - predictor
     - 0.956
     - 3.646 to 3.846
     - 0.200 and 0.079
   * - buffer
     - 1.040
     - 3.550 to 4.080
     - 0.530 and 0.183
   * - ungated
     -
     - 3.327 to 3.946
     - 0.619 and 0.225

The eight SRAM clock pins land at 3.550 to 3.554 ns. The shadow, main and predictor
leaves match within 0.255 ns at ss and 0.084 ns at ff, the ``clk_fec`` skew is 0.032 ns,
82.9 % of the ``clk_dsp`` flip-flops are behind a gate, and every gate enable has at least
7.57 ns of setup slack at ss. The fast and typical corners pass every check. Six of the
40 checks fail at ss: the last leaves of four branches lie past 3.8 ns, the ungated skew
is 0.619 ns, and the skew over all ``clk_dsp`` leaves is 0.753 ns. The latest buffer
leaves sit behind a leaf buffer that got no added stage but arrived about 0.3 ns later once
the other stages were in; the cause is not yet known. On a database with no tree the report
missed 29 of 40 checks and exited 1. Nothing was checked on a routed database.
