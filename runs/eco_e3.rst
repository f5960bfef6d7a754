Runs e3 and e1c: SRAM read nets held direct, and late clock groups judged by the window
=======================================================================================

Run e1 (``runs/eco_e1.rst``) left three things that its record had not yet read: the
worst SRAM read path (22 wire repeaters between ``g_bank[6]`` ``dout0[23]`` and its
register), the capacitance misses on two SRAM ``dout0`` pins, and the clock ECO rounds
that did not settle (main's last leaf 3.753, 3.786, 3.817, 3.817 ns). This record reads
them from e1's databases, gives the two changes made at their causes, and runs each on
its own: e3 repeats the ECO stage with the first change on release 1.0's routed block,
and e1c repeats the three clock ECO rounds with the second change on e1's ECO database.
Neither is a clean checkout's run, and neither went through sign-off.

The probes are committed: ``scripts/probes/sram_port_nets.tcl`` (the buffers between
each SRAM port-0 pin and its register, geometry only) and
``scripts/probes/late_leaves.tcl`` (the latest leaves of each gated branch and every
stage above them, at ss from an extracted SPEF).

Cause 1: the ECO stage buffered SRAM read nets that need no buffer
------------------------------------------------------------------

The placement hook puts every SRAM port-0 register beside its pin
(``flow/hooks/macro_registers.tcl``). On release 1.0's routed block
(``5_3_fillcell.odb`` of the clean run of ``a30a0b5``) each of the 224 ``dout0`` pins
with a register behind it (the other 32 have none) has it 5.6 to 30.9 um away, and 22 of
these nets already carried 50 buffers from the route stage's repair on its global routes. After e1's ECO stage
30 of them carried 233 (``sram_port_nets.tcl`` on e1's ``6_final.odb``):

.. list-table::
   :header-rows: 1

   * - ``dout0`` nets with a register behind them (224)
     - release 1.0, ``5_3_fillcell.odb``
     - e1, ``6_final.odb``
   * - nets with buffers
     - 22
     - 30
   * - buffers on them
     - 50
     - 233
   * - most on one net
     - 4 (``g_bank[5]`` ``dout0[25]``, ``g_bank[6]`` ``dout0[23]`` and ``[24]``,
       ``g_bank[7]`` ``dout0[19]``)
     - 22 (``g_bank[6]`` ``dout0[23]``), then 19, 16, 16, 16, 16

The worst path of e1 at tt and ff, and its second worst at ss (-2.018 ns), is
``g_bank[6]`` ``dout0[23]``: the pin lies at (2043.3, 434.5) um on the SRAM's north edge
and the register at (2038.3, 440.6) um, in the row above it. Between them stand 22
buffers, placed between x = 1,791 and 2,184 um and y = 440 and 639 um in an order that
runs west, north, east and back several times: the route stage's four (``wire24105`` to
``wire24102``, already from 1,977 west to 1,805 um and back to 1,919 um) and 18 of e1's
ECO stage in three groups, each group in front of the last, that is, on the net from the
pin to the previous first buffer. The legalizer moved no cell further than 33.5 um in e1's
repair rounds (``5_4_eco.log``), so the buffers stand about where the repair put them,
which is not along the 10.8 um between pin and register; the reading here is that the
repair followed the net's global route, which leaves the pin's crowded row and comes
back, and that each round found the new net from the pin over the ``dout0`` pin's
27.56 fF limit on its global route. The global routes themselves were not read.
``g_bank[5]`` ``dout0[28]``, sign-off's worst capacitance miss (35.34 fF at ss), had no buffer on release 1.0's block and ten
after e1 (``wire26236``, a buf_12, first), from x = 1,282 to 1,454 um around a register
13.7 um from the pin.

Change (``f8d4167``, ``0b6b82d``): the ECO stage now takes the buf and clkbuf cells off
every SRAM port-0 net whose register lies within 40 um of the pin and whose nets each
join two signal pins, holds the direct net with dont_touch through the repairs before
its whole route, and keeps it out of the repair rounds on the new global routes
(``flow/eco.tcl``). The hold is released before the earlier route's antenna diodes come
out, so that the antenna rounds may give the net a diode. No input net qualifies on this
block, since each input register's output net has other loads besides the SRAM pin; on
release 1.0's routed block the 224 ``dout0`` nets qualify, with 50 buffers. One try of
the change handed ``remove_buffers`` the cells as one list, and it removed all 20,078
buffers of the block (``RSZ-0026``); that run was stopped, the call now passes the names
one by one, and the stage stops unless exactly the listed cells went (50 on the rerun).

Cause 2: the clock ECO kept stages that put a group past the window
--------------------------------------------------------------------

``late_leaves.tcl`` on e1's ``5_5_clock_eco.odb`` with its third round's extraction:

.. list-table::
   :header-rows: 1

   * - Branch
     - Latest leaf (ns at ss)
     - Leaf driver, leaf stage above it
     - Above
   * - main
     - 3.817 (``u_equalizer.coefficients[142]``)
     - ``clkbuf_leaf_129`` (clkbuf_16, 13 loads, 3.812) behind
       ``clk_main_leaf_132_0`` (clkbuf_16, one load, 3.221 to 3.538)
     - ``clkbuf_5_27__f`` at 3.221
   * - predictor
     - 3.853 (``phase_offset[6]``)
     - ``clkbuf_leaf_64`` (clkbuf_16, 11 loads, 3.850) behind
       ``clk_predictor_leaf_553_0`` (clkbuf_16, one load, 3.222 to 3.577)
     - ``clkbuf_4_2_0`` at 3.222
   * - buffer
     - 3.942 (``buffered_word[11]``)
     - ``clkbuf_leaf_77`` (clkbuf_16, 4 loads, 3.941), no leaf stage
     - ``clkbuf_3_4_0`` at 3.569, from ``clkbuf_2_2_0`` at 2.795 (0.774 ns for one
       stage)
   * - shadow
     - 3.775 (inside the window)
     - ``clkbuf_leaf_213`` behind a clkdlybuf4s15_1 leaf stage
     -

The main and predictor groups carry a one-load clkbuf_16 leaf stage of about 0.32 and
0.36 ns, which the tree hook added on placement estimates (its ``clk_<branch>_leaf_``
names; the clock ECO names its stages ``clk_eco_leaf_``), where the groups read early.
(The message of ``f8d4167`` says an earlier round added them; the names show otherwise.) A late group loses a
leaf stage only if that brings its centre nearer the branch's aim (3.7 ns): from
3.81 to 3.85 ns the excess is 0.11 to 0.15 ns and taking the stage out would leave the
group 0.18 to 0.2 ns early, so every round kept it, though 3.52 to 3.58 ns lies well
inside the 3.2 to 3.8 ns window. The buffer branch's late groups have no leaf stage; their
lateness comes from the upper stages, whose nets are long (``runs/eco_e1.rst``).

Change tried (run e1c, below, then taken back): a group whose latest leaf lies past the
window loses the leaf stage that puts all its leaves inside the window with 0.1 ns to
spare, even where its centre then lies further from the aim. The upper stages of the
buffer branch are not changed.

Slew misses of e1, read by driver
---------------------------------

Sign-off's 430 slew misses at ss on e1, read again with OpenSTA on e1's ``6_final.odb``
and sign-off's own ss SPEF (``report_check_types -max_slew``, SRAM pins with the
view's 0.04 ns limit left out, as sign-off's ``[[timing.macro_pin]]`` list does):
247 are on nets driven by buf or clkbuf cells (180 and 67), which are repair buffers
and wire repeaters; 207 are in ``u_predictor`` (96 on its logic cells, 84 on its wire
repeaters, 27 on its ``load_slew`` buffers), which the floorplan leaves free in the
congested strip between the shadow and main regions; the nets have two loads at the
median and 13 at most; 14 pins hang on one ``scan_en`` fanout buffer
(``fanout_scan_en_120_30``). Neither change above addresses these; they stay open.

Run e3: the ECO stage with the SRAM read nets held
--------------------------------------------------

Release 1.0's ``5_3_fillcell.odb`` (as e1 and e2), the ECO stage of ``0b6b82d`` at 2
threads, beside the clean run; 17:34 to 19:34. Three earlier starts stopped: the first
on the stage's own count check (the chain walk then counted buffers that drive several
SRAM pins once for each; a chain now needs nets of two signal pins), the second after
``remove_buffers`` took all 20,078 buffers (stopped by hand in its first repair), the
third on ODB-0372 at the diode removal. Only the ECO stage ran: no clock ECO, final
stage or sign-off. e3 ran at 2 threads and e1 at 13, so its routes can differ from e1's
beyond the change (the first repair changed one cell fewer, as one held net needed no
repair).

.. list-table::
   :header-rows: 1

   * - ECO stage, on release 1.0's routed block
     - e1 (``9098692``, 13 threads)
     - e3 (``0b6b82d``, 2 threads)
   * - ``dout0`` nets held direct, buffers taken off them
     - none
     - 224, 50
   * - cells changed by the first repair
     - 3,501
     - 3,500
   * - congested gcells after the whole global route
     - 3
     - 0
   * - slew and capacitance lines on the new global routes, before the rounds
     - 818
     - 666 (18 of them on held ``dout0`` nets, which the rounds leave alone)
   * - nets repaired in rounds 1, 2, 3
     - 279, 55, 23
     - 200, 28, 8
   * - cells changed in rounds 1, 2, 3
     - 475, 104, 45
     - 270, 28, 3
   * - detailed route, antenna rounds
     - 0 violations, 3 rounds
     - 0 violations, 3 rounds
   * - slew and capacitance lines after the stage (sign-off's rules)
     - 446 (2 on SRAM ``dout0`` pins)
     - 339 (none on SRAM pins; worst 0.80 ns at ``u_predictor/_10288_/Y``)
   * - setup WNS and TNS at ss after the stage
     - -2.056 ns, -708.3 ns
     - -1.955 ns, -697.2 ns
   * - hold WNS after the stage
     - +0.084 ns
     - +0.089 ns
   * - ``u_buffer`` failing endpoints at ss
     - 3 (worst -1.944 ns, the SRAM read path)
     - none
   * - ``u_main.u_carrier`` worst at ss
     - -1.798 ns
     - -1.382 ns
   * - buffers on ``dout0`` nets (``sram_port_nets.tcl``)
     - 233 on 30 nets (``6_final.odb``)
     - none (``5_4_eco.odb``)

The held nets came out of the detailed route short enough: the global-route estimate
had 18 of them over the 27.56 fF limit, and the stage's extraction after the detailed
route finds none. The worst setup path is now the predictor's (-1.955 ns, 44 failing
endpoints), then the equalizers (-1.530 and -1.450 ns). e3's database has not been
through the clock ECO or sign-off; the change is in the flow from ``0b6b82d`` on, and the
clean run of ``0a5633a`` (README) does not contain it.

Run e1c: three clock ECO rounds with the window rule
----------------------------------------------------

e1's ``5_4_eco.odb``, ``flow/hooks/clock_eco.tcl`` of ``f8d4167``, three rounds as
``make eco`` runs them, at 2 threads (e1 ran them at 13), beside the clean run; 16:59 to
18:28. The rounds took out 78, 31 and 28 leaf stages, of which 49, 31 and 28 by the new
rule (e1: 30, 0, 0). Leaf windows in ns at ss, each round's own extraction with the
kit's maximum rules:

.. list-table::
   :header-rows: 1

   * - Branch
     - before
     - e1c round 1
     - round 2
     - round 3
     - e1 round 3
   * - ungated
     - 3.111 to 3.650
     - 3.104 to 3.613
     - 3.361 to 3.590
     - 3.387 to 3.603
     - 3.387 to 3.602
   * - buffer
     - 3.639 to 4.156
     - 3.456 to 3.958
     - 3.272 to 3.996
     - 3.576 to 3.942
     - 3.580 to 3.942
   * - predictor
     - 3.488 to 4.033
     - 3.372 to 3.801
     - 3.550 to 3.826
     - 3.359 to 3.802
     - 3.573 to 3.853
   * - main
     - 3.446 to 3.753
     - 3.349 to 3.785
     - 3.343 to 3.787
     - 3.359 to 3.766
     - 3.629 to 3.817
   * - shadow
     - 3.353 to 3.690
     - 3.346 to 3.800
     - 3.315 to 3.784
     - 3.344 to 3.789
     - 3.611 to 3.775

The trunk report at ss on e1c's result (``scripts/trunk_report.tcl`` with the third
round's SPEF) misses 3 of 40 checks, as e1 does, but not the same three: main's last leaf
passes (3.766 ns) and the predictor's misses by 2 ps (3.802 ns), the buffer branch's
last leaf stays at 3.942 ns, and the shadow, main and predictor matching, which passed on
e1 (0.280 ns), now misses (0.458 ns against 0.3), because the stages taken out dropped
their groups to 3.34 to 3.36 ns. clk_dsp skew 0.598 ns (0.6), SRAM clock pins 3.646 to
3.717 ns. The matching bounds the hold of the takeover bus (review finding R11), so the
rule is worse than the centre rule it replaced, and ``ae43a15`` takes it back. The delay
steps that the rounds can take (a leaf stage of 0.25 to 0.55 ns, a leaf driver's size)
are coarse against the 0.3 ns matching band and the 0.1 ns between the aim and the
window's end; the buffer branch needs its upper stages faster, which no round touches.

Run e3 through the clock ECO and sign-off
-----------------------------------------

After the clean run of ``0a5633a`` had ended, e3's ``5_4_eco.odb`` went through the
three clock ECO rounds of ``ae43a15`` (the centre rule; 11 threads, 20:35 to 21:13), the
final stage and GDS (13 threads), and ``make -o final signoff VARIANT=e3 THREADS=13`` at
``c8cbbae`` (views, the whole sign-off run and the project checks; 21:19 to 22:13). This
is e3's own chain of stages and thread counts, not a clean checkout's run, so its figures
stand for the flow of ``0b6b82d`` and later only until a clean run repeats them.

::

    SIGNOFF FAIL coua_hsa (not signed off): 29 passed; failed: electrical; open: slack; not applicable: frozen, rebuilt, levels

``electrical`` failed only on the pending row for capacitance, under which nothing
failed any more ("remove the row"); ``record`` passed against the release 1.1 figures.
The row is removed from ``signoff/pending`` with this record. The project checks passed
except the trunk report (``runs/signoff_e3.txt``, ``runs/trunk_e3.txt``).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - release 1.1 (clean run of ``0a5633a``, as e1)
     - e3
   * - setup, func, ss / tt / ff
     - -2.036 (1,341 endpoints, TNS -735.4) / +1.337 / +2.794 ns
     - -1.838 (1,381 endpoints, TNS -729.4) / +3.105 / +3.672 ns
   * - worst path at tt and ff
     - the SRAM read path ``g_bank[6]`` ``dout0[23]``
     - a scan input to ``u_rst_fec.stage1`` (no SRAM read path among the worst)
   * - hold, ss / tt / ff
     - +0.389 / +0.210 / +0.110 ns
     - +0.355 / +0.194 / +0.108 ns
   * - slew, pins over at ss / tt / ff
     - 430 / 1 / 0 (worst 0.784 ns)
     - 327 / 2 / 0 (worst 0.804 ns, ``u_predictor/_10288_/Y``)
   * - capacitance, pins over at ss / tt / ff
     - 2 / 1 / 1 (SRAM ``dout0``)
     - 0 / 0 / 0 (worst at tt ``g_bank[7]`` ``dout0[20]``, 7.04 fF of 27.56)
   * - DRC, LVS, routing, IR, power
     - pass
     - pass (117.8 mW)
   * - trunk report at ss
     - 3 of 40 missed: last leaves of main 3.817, predictor 3.853, buffer 3.942 ns
     - 3 of 40 missed: buffer last leaf 4.165 ns, clk_dsp skew 0.785 ns (0.6),
       shadow, main and predictor matching 0.308 ns (0.3); main, predictor and shadow
       inside the window (3.460 to 3.768 ns); tt and ff pass

Holding the SRAM read nets closed the capacitance class on this database and took the
read paths out of the worst paths; the worst setup path at ss is the predictor's
(-1.838 ns), as before. The clock tree of this route is worse in the buffer branch,
whose upper stages the rounds do not change (last leaf 4.165 ns), and that branch's lateness
now also sets the clk_dsp skew.
