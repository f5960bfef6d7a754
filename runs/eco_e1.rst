Run e1: slew, capacitance and clock tree after the ECO stage's whole route
=========================================================================

Release 1.0 failed sign-off on slew (844 pins over 0.5 ns at ss, 60 at tt, 24 at ff) and
capacitance (4 pins at ss, 1 at tt), and its trunk report missed 9 of 40 checks at ss
(``runs/release_1_0.rst``). This record reads the causes from release 1.0's own
databases, lists the changes of ``9098692``, and gives run e1, which repeats the ECO stage
and the three clock ECO rounds of that commit on release 1.0's routed database
(``5_3_fillcell.odb`` of the clean run of ``a30a0b5``; the stages before the ECO stage are
the same in both commits) at 13 threads, then the final stage, the views and the whole
``signoff`` run.

Causes
------

**The stage repaired on the wrong extraction.** The ECO stage extracted with the flow's
own rule file (``rcx_patterns.rules``) for every corner, while sign-off extracts ss with
the kit's maximum rules and cut resistances and ff with the minimum rules. The stage's
own count after its route was 615 slew and capacitance misses; sign-off counted 848 on
the same block. Half of sign-off's slew misses were within 52 ps of the 0.5 ns limit
(median -0.052 ns, 90th percentile -0.0046 ns of 925 lines in ``max_slew.rpt`` at ss),
which is the size of that difference.

**The whole route detoured nets after the repair.** The stage repairs, then drops every
signal wire and routes the block again. Its global route found 560 congested gcells after
five iterations, 348 of them horizontal, most between x = 1,600 and 2,200 um and
y = 900 and 1,200 um, the band between the shadow and main strips
(``congestion_eco-5.rpt``), and removed them in 30 iterations by detours. The worst
misses of sign-off were such detours, on the takeover bus from ``u_shadow`` to
``u_main``:

.. list-table::
   :header-rows: 1

   * - Net (one buf_4 driver, one load)
     - Driver to load
     - Wire before the ECO stage
     - Wire after it
     - Sign-off at ss
   * - ``shadow_windback[374]``
     - (1908, 1266) to (1908, 929) um
     - 65 fF
     - 470 fF
     - 2.533 ns at ``u_main/_82367_/A2``, 507.8 fF at the driver
   * - ``shadow_windback[343]``
     - (1808, 1280) to (1805, 937) um
     - 68 fF
     - 406 fF
     - 2.091 ns
   * - ``shadow_windback[294]``
     - (2017, 1193) to (2012, 970) um
     - 41 fF
     - 394 fF
     - 2.083 ns
   * - ``shadow_windback[242]``
     - (1755, 1204) to (1747, 964) um
     - 50 fF
     - 330 fF
     - 1.588 ns

(``report_net`` on ``5_3_fillcell.odb`` with the stage's input extraction and on
``5_4_eco.odb`` with its output extraction.) None of these pins was in the stage's
list of misses before its repair; the route made them. The route stage repairs such
detours on its global routes (``route_repair.tcl``); the ECO stage did not.

**Stale antenna diodes.** A diode stays a load of the net that the antenna repair put it
on. The ECO stage kept the route stage's 1,114 diodes through its whole route, so every
new route still ran out to them, and its own antenna repair skipped nets that had diodes
(``[WARNING GRT-0243] Unable to repair antennas on net with diodes.``) and added 661. In
the clock ECO, a split moves loads to a twin and the diodes stay: on release 1.0
``clknet_2_2_0_clk_buffer_tree`` kept two diodes at (2188, 453) and (2852, 447) um, the
places of loads that had moved, and carried 316 fF of wire for its one remaining load
(``report_net`` on a fourth clock ECO round of release 1.0's database).

**No trim for the SRAM clock pins.** The SRAM pins hang on a branch of their own with a
delay section chosen on placement estimates (``clkbuf_2`` and ``clkdlybuf4s15_1``). The
clock ECO trims leaf groups only, and the SRAM pair buffers have no leaf stage in front,
so banks 0 to 3 stayed at 3.897 to 3.911 ns and banks 4 to 7 at 3.798 to 3.800 ns.

**A one-load stage far from its load.** After two splits ``clkbuf_2_2_0_clk_buffer_tree``
stood at (2310, 1036) um with one load, ``clkbuf_3_4_0_clk_buffer_tree`` at (1513, 484)
um, and drove it with a 0.574 ns slew; the leaves below reached 4.156 ns, the buffer
branch's last. The split does nothing for a stage with one load.

Changes (``9098692``)
---------------------

- ``flow/eco.tcl`` extracts the slow corner with the kit's maximum rules and the fast
  corner with the minimum rules, with sign-off's cut resistances, and reads each with
  ``read_spef -corner``.
- It takes out every antenna diode before the whole route; the antenna rounds after the
  detailed route put in what the new wires need.
- After the whole global route it estimates parasitics from the global routes, takes the
  nets that break a slew or capacitance limit there (clock nets aside), holds every other
  net with dont_touch and runs ``repair_design -slew_margin 20 -cap_margin 20``, then
  legalizes the new and changed cells (the rest locked) inside an incremental global
  route; up to three rounds while nets remain. A whole ``repair_design`` on global-route
  parasitics walked about 1,500 nets a minute (about 90 min for the block), and the
  resizer's one-net repair took about 4 s a call, so both were stopped and replaced.
- ``flow/hooks/clock_eco.tcl`` times every choice of stage cells for the SRAM branch's
  delay section and keeps the one that brings the SRAM pins' centre nearest 3.5 ns inside
  the window, and it moves an overloaded stage with one load halfway between its driver
  and that load. ``9098692`` also took the diodes off every net that the clock ECO
  reroutes; inside the incremental route that crashed the antenna repair that followed in
  e1's first clock ECO round (``Signal 11 received`` in
  ``grt::RepairAntennas::setDiodeLoc`` on ``odb::dbInst::getBBox``), so ``6ff6ae0``
  leaves them, and the ECO stage's removal before its whole route stands.

A fourth clock ECO round with the new script on release 1.0's routed block (ct1, two
threads) moved the SRAM pins from 3.798-3.911 ns to 3.487-3.624 ns and the buffer branch's
last leaf from 4.156 to 4.099 ns, and left 4 of 40 trunk-report checks missed at ss
(buffer last leaf, buffer skew 0.612 ns, clk_dsp skew 0.620 ns, main last leaf
3.832 ns).

Run e1, ECO stage
-----------------

``9098692``'s ``flow/eco.tcl`` with ``42777c1``'s fill check, on release 1.0's
``5_3_fillcell.odb``, 13 threads, 11:11 to 12:15 (64 min; release 1.0's stage took 35
min). Figures are the stage's own, from its extraction with sign-off's rules (maximum at
the slow corner, minimum at the fast one); slew and capacitance counts are the lines of
``report_check_types -violators`` over both corners.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Slew and capacitance
   * - before the repair (route stage's wires)
     - -2.071
     - -1,059.4
     - +0.130
     - 2,912
   * - after the whole global route (global-route estimates)
     - -2.271
     - -1,689.1
     - +0.096
     - 818
   * - after round 1 (279 nets repaired, 475 cells new or changed)
     - -2.344
     - -1,714.6
     - +0.096
     - 153
   * - after round 2 (55 nets, 104 cells)
     - -2.344
     - -1,717.4
     - +0.096
     - 70
   * - after round 3 (23 nets, 45 cells)
     - -2.344
     - -1,720.3
     - +0.096
     - 60
   * - after the detailed route and antenna rounds (extracted)
     - -2.056
     - -708.3
     - +0.084
     - 446

Global-route estimates read setup about 0.6 ns worse than the extracted wires, as
before; the repair rounds cost 31 ns of TNS by them. The first repair changed 3,501 cells; 1,114 diodes of the route stage came out and the
antenna rounds put in 1,054, 49 and 9 (release 1.0's stage: 1,114 kept and 663 added).
The whole global route ended with 3 congested gcells, the repair rounds with none. The
detailed route went 43,238, 9,311, 7,408, 216, 1, 0 violations, and each antenna round
ended at 0. The stage's placement check after the fill reported DPL-0033 (tie-cell
padding), as the commit expects.

The 446 lines after the stage are small misses: the worst is 0.74 ns
(``u_predictor/_10288_/Y``), the median 0.02 ns over the limit and the 90th percentile
0.004 ns; 32 are clock pins, which the clock ECO reroutes. Release 1.0's stage left 862 by
the same rules (c2m) and sign-off found pins up to 2.533 ns. The remaining misses are
nets that the first repair, with its 10 % margin, left just under the limit and that the
new route made a little longer; the rounds on global-route estimates do not see them,
because those estimates fall short of the extracted wires.

Run e1, clock ECO rounds
------------------------

``6ff6ae0``'s ``flow/hooks/clock_eco.tcl``, three rounds on e1's ``5_4_eco.odb`` as
``make eco`` runs them, 13 threads, 12:36 to 13:15. Leaf windows in ns at ss from each
round's own extraction with the kit's maximum rules:

.. list-table::
   :header-rows: 1

   * - Branch
     - before
     - after round 1
     - after round 2
     - after round 3
   * - ungated
     - 3.111 to 3.650
     - 3.104 to 3.602
     - 3.361 to 3.590
     - 3.387 to 3.602
   * - buffer
     - 3.639 to 4.156
     - 3.484 to 3.958
     - 3.308 to 3.998
     - 3.580 to 3.942
   * - predictor
     - 3.488 to 4.033
     - 3.503 to 3.805
     - 3.580 to 3.853
     - 3.573 to 3.853
   * - main
     - 3.446 to 3.753
     - 3.521 to 3.786
     - 3.616 to 3.817
     - 3.629 to 3.817
   * - shadow
     - 3.353 to 3.690
     - 3.495 to 3.779
     - 3.535 to 3.797
     - 3.611 to 3.775
   * - SRAM clock pins
     - 3.759 to 3.866
     - 3.478 to 3.586 (predicted by the trim)
     - 3.488 to 3.767
     - 3.570 to 3.757

The first round resized 673 cells, added 305 leaf stages, took out 30, and split or
moved 3 overloaded stages; the second 371, 73 and 1; the third 97, 17 and 1. No round
left an antenna violation, so the antenna repair, which had crashed with the diode
removal, did not run.

The trunk report on the result (``runs/trunk_e1_ss.txt``) misses 3 of 40 checks at ss,
against 9 on release 1.0: main's last leaf 3.817 ns, predictor's 3.853 ns and the buffer
branch's 3.942 ns, all over 3.8 ns. The clk_dsp skew, the SRAM clock pins, the
matching (0.3 ns) and the gate outputs pass. The rounds do not settle: every round aims
the shadow, main and predictor groups at 3.7 ns, the latest that its cap allows, and
each round's reroute moves groups that an earlier round had trimmed, so the late ends
creep up from round to round (main 3.753, 3.786, 3.817, 3.817 ns).

Run e1, sign-off
----------------

``make -o final signoff VARIANT=e1 THREADS=13`` (final stage, GDS, views, the whole
``signoff`` run in both modes and the project checks), 13:16 to 14:24
(``runs/signoff_e1.txt``)::

    SIGNOFF FAIL coua_hsa (not signed off): 28 passed; failed: record; open: slack, electrical; not applicable: frozen, rebuilt, levels

``record`` fails on the excepted-endpoint count against ``runs/signoff.csv``, which holds
release 1.0's figures (11,052 against 11,062); ``electrical`` and ``slack`` fail only on
items that ``signoff/pending`` lists. Of the project checks, scan shift, four-state
reset, port model, floorplan and carrier loop latency pass; the trunk report fails at ss
(3 of 40, the same three last leaves as after the clock ECO) and passes at tt and ff.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - e1
   * - Setup, func, ss / tt / ff (ns)
     - -1.910 (1,405 endpoints, TNS -798.3) / +3.094 / +3.666
     - -2.036 (1,341 endpoints, TNS -735.4; worst ``u_predictor/step_fits`` to ``gain_registered[13]``) / +1.337 / +2.794
   * - Setup, shift, ss / tt / ff (ns)
     - +19.940 / +22.121 / +22.991
     - +16.732 / +20.087 / +21.544
   * - Hold, both modes, ss / tt / ff (ns)
     - +0.189 / +0.112 / +0.076
     - +0.389 / +0.210 / +0.110
   * - Slew over 0.5 ns, ss / tt / ff (pins)
     - 844 (worst 2.533 ns) / 60 / 24
     - 430 (worst 0.784 ns at ``ANTENNA_310/DIODE`` on a buffer-tree net, then 0.739 ns at ``u_predictor/_10288_/Y``) / 1 / 0
   * - Capacitance over the Liberty limit, ss / tt / ff (pins)
     - 4 (worst 507.8 fF of 353.4) / 1 / 0
     - 2 / 1 / 1, all SRAM ``dout0`` pins (worst ``g_bank[5]`` ``dout0[28]`` 35.34 fF of 27.56 at ss)
   * - Trunk report at ss
     - 9 of 40 missed
     - 3 of 40 missed
   * - Clocks (sign-off)
     - 16 of 16, port spread 0.190 ns, clock-pin slew 140.2 ps
     - 16 of 16, port spread 0.256 ns, clock-pin slew 133.5 ps
   * - DRC, LVS, routing, antennas
     - clean
     - clean: 0 DRC markers (236 rules), LVS 704,682 instances, 0 of 131,993 nets open
   * - IR drop, power
     - 0.0246 / 0.0172 %, 117.4 mW
     - 0.0246 / 0.0172 %, 118 mW
   * - Coverage, faults
     - 98.09 / 97.79 %, 6 of 6
     - 98.33 / 97.99 %, 6 of 6

The setup margins are worse than release 1.0's at every corner: the worst path at ss
moved into the predictor, and at tt and ff the worst path is now an SRAM read path,
+1.337 ns at tt against release 1.0's +3.094 ns. Its report at tt
(``timing/func/tt_025C_1v80/setup.rpt``) shows the cause: between
``g_bank[6]`` ``dout0[23]`` (launched on the falling edge at 8.273 ns) and
``macro_read_data[6][23]`` stand 22 wire repeaters in a row (``wire26230`` to
``wire26223``, ``wire26178`` to ``wire26175``, ``wire26096`` to ``wire26091`` and
``wire24105`` to ``wire24102``), 3.9 ns of them. None of the ``wire26xxx`` repeaters is
in release 1.0's netlist (its highest is ``wire25764``), so e1's ECO stage inserted
those 18, and the route stage the other four. (An earlier version of this record counted
24 and 20; the chain was counted again from the database for ``runs/eco_e3.rst``, which
reads these nets and the capacitance misses on SRAM output pins.)

Run e2: the first repair at 20 % margins
----------------------------------------

e2 repeats e1's ECO stage (``f9a32bc``, with the placement check that forgives only the
tie-cell padding) with both of its first ``repair_design`` calls at 20 % slew and
capacitance margins in place of 10 %, on the same database, at 4 threads (6 threads in a
first try that stopped on the placement check), beside e1's sign-off run; 13:36 to 15:08.
Only the ECO stage ran; no clock ECO, final stage or sign-off.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - e1 (10 %)
     - e2 (20 %)
   * - cells changed by the first repair
     - 3,501
     - 11,457
   * - slew and capacitance lines on the new global routes, before the rounds
     - 818
     - 354
   * - nets repaired in rounds 1, 2, 3
     - 279, 55, 23
     - 134, 35, 23
   * - slew and capacitance lines after the stage (sign-off's rules)
     - 446
     - 344
   * - setup WNS and TNS after the stage (ns)
     - -2.056, -708.3
     - -2.129, -856.0
   * - hold WNS after the stage (ns)
     - +0.084
     - +0.123

The wider margin took a quarter of the misses off at the cost of three times the
changed cells and 148 ns of TNS, and e2 ran at another thread count, so the flow keeps
10 %. The placement check failed on the tie-cell padding alone after each repair round
and after the fill, and passed without it each time.
