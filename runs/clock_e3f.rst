Run e3f: moving clock stages that stand off the way to their loads
===================================================================

The clock ECO of ``ccd2ac6`` on release 1.2's ECO database left the buffer branch's last
leaf at 4.032 ns at ss against the window of 3.2 to 3.8 ns, the clk_dsp skew at 0.653 ns
against 0.6, and the shadow, main and predictor matching at 0.315 ns against 0.3
(``runs/clock_e3d.rst``, ``runs/trunk_ccd2ac6.txt``). One cause read there was a stage of
the tree builder that stands far from its loads: ``clkbuf_2_2_0_clk_buffer_tree`` at
(2310, 1036) um, east of its driver ``clkbuf_1_1_0`` at (1970, 1077) um, while both its
loads lie south-west, at (2188, 452) and (1513, 484) um; the input of ``clkbuf_3_4_0``
arrived 0.152 ns after the stage's output, on the path of the last leaf. This record runs
the move of such stages, an attempt that was listed as not yet tried, and gives its
result: it made the branch later, and the flow does not take it.

Both variants ran as three clock ECO rounds at 13 threads on release 1.2's ECO database
(``5_4_eco.odb`` of the clean run of ``0b2b2f2``), each round's database going to the
next, as ``make eco`` chains them, with the flow files of ``169698f`` and the change below
in ``flow/hooks/clock_eco.tcl``. They are not clean checkouts' runs and did not go
through the final stage or sign-off; the leaf windows are the clock ECO's own after each
round (its extraction with the maximum rules at ss, which the trunk report on the
ccd2ac6 database read alike: buffer leaves 3.581 to 4.032 ns in both). The change is kept
as ``scripts/probes/clock_eco_stray_move.diff`` (variant 2; variant 1 differs in the
target point only), to be applied to ``169698f`` with ``git apply``.

The change
----------

Before the split step, every stage of the tree builder on a leaf group's path (the
placed heads, sections and leaf stages, named ``clk_*``, left out) is measured: the wire
it needs at least is the way from its driver to the nearest point of its loads' box plus
that box's half perimeter; where its place costs more than 300 um over that, the stage
is moved, and the groups below it wait for the next round's trim, as below a split.
Variant 1 moved it halfway from its driver toward that point (as the flow already moves
an overloaded stage with one load); variant 2 moved it to that point, which keeps its
output net's box and makes its input net the shortest.

Round 1 found the same eleven stages in both variants (three overloaded stages were
split as before): ``clkbuf_3_2_0``, its twin, ``clkbuf_3_0_0``'s twin and
``clkbuf_3_4_0`` in the buffer branch, four predictor stages, two of the ungated host
tree and one of the ungated output tree, 303 to 468 um off. Round 2 moved two more
(``clkbuf_2_0_0_clk_buffer_tree`` in both, ``clkbuf_2_2_0_clk_predictor_tree`` in
variant 1, ``clkbuf_2_2_0_clk_buffer_tree`` in variant 2); round 3 moved none.

Results
-------

Leaf windows at ss after each round (ns), by the clock ECO's extraction:

.. list-table::
   :header-rows: 1

   * - Round
     - ``ccd2ac6`` (no move)
     - e3f variant 1 (halfway)
     - e3f variant 2 (to the box)
   * - 1: buffer, main, shadow, predictor, ungated
     - 3.525-4.043, 3.472-3.752, 3.457-3.719, 3.248-3.750, 3.321-3.585
     - 3.521-4.048, 3.472-3.750, 3.457-3.718, 3.072-3.562, 3.004-3.583
     - 3.525-4.008, 3.472-3.738, 3.458-3.719, 3.217-3.700, 2.978-3.583
   * - 2
     - 3.471-4.032, 3.554-3.775, 3.495-3.730, 3.423-3.749, 3.347-3.587
     - 3.522-4.093, 3.554-3.769, 3.479-3.730, 3.042-3.707, 3.266-3.583
     - 3.484-4.177, 3.556-3.771, 3.479-3.728, 3.488-3.779, 3.264-3.583
   * - 3
     - 3.581-4.032, 3.553-3.775, 3.460-3.723, 3.589-3.749, 3.379-3.587
     - 3.515-4.093, 3.554-3.769, 3.464-3.722, 3.503-3.753, 3.375-3.596
     - 3.566-4.177, 3.556-3.771, 3.464-3.722, 3.527-3.725, 3.387-3.597

After round 3, as the trunk report forms its checks from these windows:

.. list-table::
   :header-rows: 1

   * - Check at ss
     - ``ccd2ac6``
     - variant 1
     - variant 2
   * - buffer last leaf (at most 3.8 ns)
     - 4.032
     - 4.093
     - 4.177
   * - clk_dsp skew (at most 0.6 ns)
     - 0.653
     - 0.718
     - 0.790
   * - shadow, main and predictor matching (at most 0.3 ns)
     - 0.315
     - 0.305
     - 0.307

Cause
-----

``scripts/probes/branch_tree.tcl`` on variant 2's round 3: the moved stage did what it
was meant to do on its own path, since ``clkbuf_2_2_0_clk_buffer_tree`` at (1981, 498) um
now drives 262 um of span at a 0.131 ns slew and the leaves below it end at 3.830 ns,
against 4.032 ns before. But the wire that the stage no longer carries went to its
driver's net: ``clkbuf_1_1_0_clk_buffer_tree`` drove 399 um of span before and 934 um
after, its output slew rose from 0.204 to 0.417 ns and its own delay from 0.580 to
0.735 ns, and every other stage below it came later with it; the last leaf is now below
``clkbuf_2_3_0`` and ``clkbuf_3_6_0`` (4.177 ns, 3.906 ns before). The same happened one
level up in the west half (``clkbuf_1_0_0``: 389 to 1,012 um). In variant 1 the moved
multi-load stages widened their own output nets instead (``clkbuf_3_2_0`` from 719 to
1,032 um of span after round 1) and the leaves below them came later. A stage's place in
this tree trades its input net against its output net and its siblings' delay, so moving
one stage alone does not shorten the branch; the trim of the next rounds works only at
the leaves and cannot take the delay back. The flow keeps ``ccd2ac6``'s clock ECO.

What remains open
-----------------

The trunk report's three misses at ss stay as ``ccd2ac6`` left them. Two ways are still
not run: rebuilding a branch's upper levels together (a stage moved with a driver of its
own, so that its siblings keep theirs), and routing the upper tree nets on the upper
layers. On the ``ccd2ac6`` database the upper clock nets (those that drive only clock
stages) carry 18.8 mm of their 88.0 mm of wire on met1 (``scripts/probes/clock_layers.tcl``), where the resistance per um is
several times that of met3 and met4; ``clknet_2_2_0_clk_buffer_tree`` has 677 um of its
1,421 um there. Run e3g (``runs/clock_e3g.rst``) reroutes those nets on met3 and met4.
