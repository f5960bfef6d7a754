Test cases against the channel truth
====================================

The testbench compares the RTL with the reference model word for word, so a defect that
the two share would pass. The case generator therefore also decodes every FEC word of the
model against the channel's transmitted symbols. This record is its output for the cases
of commit ``691b016``, regenerated in a clean export with ``python3 tests/cases/generate.py``.
The regenerated files equal the committed ones.

.. list-table::
   :header-rows: 1

   * - Case
     - Before the switch: symbols, errors (after acquisition)
     - After the switch: symbols, errors (after acquisition)
   * - ``workload``
     - 2,390, 0 (0)
     - 979, 0 (0)
   * - ``offset_fast``
     - 2,364, 0 (0)
     - 1,005, 0 (0)
   * - ``offset_slow``
     - 2,390, 3 (0)
     - 979, 0 (0)
   * - ``notice_early``
     - 2,391, 0 (0)
     - 979, 0 (0)
   * - ``notice_late``
     - 2,391, 0 (0)
     - 979, 0 (0)
   * - ``detect_only``
     - 2,391, 0 (0)
     - 978, 0 (0)
   * - ``swap_back``
     - 2,391, 0 (0)
     - 643 after the return to A, 0 (0)
   * - ``long_gap``
     - 3,191, 3,191 (2,940)
     - 979, 0 (0)
   * - ``reset_pending``
     - 1,023, 4 (4)
     - 1,123, 0 (0)
   * - ``false_event``
     - 2,478, 0 (0)
     - 1,250, 0 (0)

Errors count only symbols without the erasure flag. ``long_gap`` starts its main path from
a record 45 % off in timing rate on purpose, so that the skid buffer fills and drops
symbols before the switch, and its main path is unlocked until the takeover. The four errors
of ``reset_pending`` fall in the symbols that follow the ``clk_dsp`` reset. ``false_event``
is meant to show a skipped takeover, but its 20-degree carrier hit on QPSK is no longer
detected, so it shows no event at all.
