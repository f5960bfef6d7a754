Release 1.0: the ECO stage's route and the clean ``make signoff``
===============================================================

This record covers the change that shortened the ECO stage (runs c2m on c2's routed
database), the project checks beside the signoff command, and the clean ``make signoff``
of release 1.0.

Why the ECO stage took so long
------------------------------

In the stopped clean run of ``dcfc898`` (``runs/closure_d.rst``) the ECO stage's whole
detailed route took 68 min and each antenna round about 40 min at 12 threads, where the
route stage's detailed route with its three antenna rounds took 30 min at 8 threads
(c2, ``5_2_route.log``). Both route every signal net from nothing on the global router's
guides; the first iterations differed:

.. list-table::
   :header-rows: 1

   * - Iteration
     - route stage, c2 (violations)
     - ECO stage, c2f (violations)
   * - 0
     - 45,276
     - 74,658
   * - 1
     - 9,932
     - 38,960
   * - 2
     - 8,184
     - 35,101
   * - 3
     - 194
     - 15,851
   * - last
     - 0 in iteration 5 (before the antenna rounds)
     - 0 in iteration 29 (1 h 25 min 33 s at 6 threads)

The ECO stage took its guides from an incremental global route in its own session:
the guides of the unchanged nets were kept, and the 7,119 nets of the repair were
routed into the remaining capacity. The route stage's layer adjustments (0.65, 0.3, 0.1
and 0.1 on met1 to met4) are set by the global-route hook and are not kept in the
database, so the incremental route ran without them and put the repair's nets on
capacity that the route stage leaves to pin access. Keeping the unchanged nets' wires
did not help either (c2j: 62,437 violations first, then DRT-0206).

The change (``072ad75``, ``247f645``, ``a30a0b5``)
-----------------------------------------------------

After the repair and the legalization of the new and changed cells, the stage drops
every signal wire and routes the block as the route stage does: the global-route hook
(the same layer adjustments and tie-cell padding), ``pin_access``, a whole
``global_route`` with the flow's arguments (``-congestion_iterations 30``), the flow's
``detailed_route`` arguments (``-droute_end_iter 64``) and up to five antenna rounds. The
incremental route and the remaking of the repair's nets are gone.

c2m is c2's ``5_3_fillcell.odb`` through ``make -o route eco VARIANT=c2m`` with each
version of the stage, 5 threads (3 for the last).

First try (``072ad75``): the repair matched c2f's (2,618 new or changed cells) and the
whole global route then ended with overflow on two gcells::

   met2            822375        316988           38.55%             0 /  1 /  2
   met3            828179        320614           38.71%             1 /  0 / 53
   met4            524089         94669           18.06%             0 /  2 / 61
   Total          2619251        953421           36.40%             1 /  3 / 116
   [ERROR GRT-0116] Global routing finished with congestion.

Both gcells lie on the south SRAM row's top edge (y 434.7 to 441.6 um): one at x 3,063.6
um (``net24083``, a net of the repair, on an edge with no capacity) and one at x 972.9
um (``clknet_leaf_83_clk_buffer_tree`` and ``net8512``, two nets on an edge of one
track). The route stage's own global route of c2 had no overflow. The stage now routes
with ``-allow_congestion`` and stops on more than ten congested gcells (``247f645``).

Second try (``247f645``): 2 congested gcells, every net guided, and the detailed route
ended with 0 violations in 27 min 9 s at 5 threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - violations
     - time (elapsed, 5 threads)
   * - 0
     - 43,804
     - 8 min 49 s
   * - 1
     - 8,925
     - 7 min 53 s
   * - 2
     - 6,752
     - 7 min 10 s
   * - 3
     - 211
     - 2 min 59 s
   * - 4
     - 2
     - 14 s
   * - 5
     - 0
     - 0 s

The antenna check then found 367 nets (452 pins), the repair inserted 661 diodes, and
the detailed route after it stopped::

   [ERROR DRT-0352] Input route guides are congested.

The antenna repair reroutes its nets globally without ``-allow_congestion`` and so marks
the guides through the two congested gcells, which the detailed router refuses. Since
``a30a0b5`` the antenna repair of the ECO stage and of the clock ECO, and the clock ECO's
incremental route, run with ``-allow_congestion``.

Third try (``a30a0b5``, 3 threads, niced beside the release run): the same repair and
global route (2 congested gcells), the detailed route to 0 violations, then two antenna
rounds (661 diodes on 367 nets, the route after them from 8,319 violations to 0; then 2
diodes, 29 violations to 0) and no violation left for the net-by-net reroute. The
stage's own measure after it, with the flow's extraction, against c2f's stage:

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction, ``ECO: after``)
     - c2m (whole route)
     - c2f (incremental route)
   * - setup WNS at ss
     - -1.763 ns (``u_main.u_equalizer``)
     - -1.703 ns
   * - setup TNS
     - -539.3 ns
     - -423 ns
   * - hold WNS
     - +0.036 ns
     - +0.122 ns
   * - slew and capacitance violations
     - 615
     - 218

The whole route costs slew: wires that the incremental route kept from the route stage
are laid anew, and the repair before the route ran on placement estimates for the
nets it changed. The stage's repair is the same as c2f's; what differs is only the
route after it. A slew round after the route, on extracted wires and with an incremental
route of the changed nets as the clock ECO does (which rerouted up to 1,006 nets without
error here), is the next step for this class.

``make eco`` then ran its three clock ECO rounds on c2m's ECO-stage database, each on the
last one's output, without error (first round: 665 cells resized, 226 leaf stages added
and 47 taken out, 4 stages split, 1,006 nets rerouted; second 547 nets, third 151 nets;
0 antenna violations after each). This is the first run of the loop by ``make``. The
leaves at ss by the clock ECO's own extraction (kit maximum rules):

.. list-table::
   :header-rows: 1

   * - Branch
     - after the ECO stage
     - after round 1
     - after round 3
   * - ungated
     - 3.104 to 3.620 ns
     - 3.108 to 3.661 ns
     - 3.466 to 3.667 ns
   * - buffer
     - 3.722 to 4.421 ns
     - 3.554 to 4.092 ns
     - 3.580 to 4.156 ns
   * - predictor
     - 3.479 to 4.093 ns
     - 3.371 to 3.805 ns
     - 3.585 to 3.772 ns
   * - main
     - 3.571 to 3.838 ns
     - 3.548 to 3.902 ns
     - 3.552 to 3.835 ns
   * - shadow
     - 3.341 to 3.685 ns
     - 3.476 to 3.780 ns
     - 3.599 to 3.774 ns

The whole route lays the clock nets anew as well, and the tree moved further than the
rounds could trim: the buffer branch's last leaf and main's stay above the trunk
report's 3.8 ns. On c2f's incremental route three rounds had brought every branch inside
(c2k). Keeping the clock nets' wires through the ECO stage's route is the change that
this points to; it has not been made.

Project checks beside the signoff command (``072ad75``)
--------------------------------------------------------

``make signoff`` now starts the project's checks (scan shift, four-state reset, trunk
report, port model, floorplan, carrier loop latency) in the background, runs the signoff
command, waits, and fails on any check whose exit status is not 0 or was not written.
With ``SIGNOFF=true`` on c2k's views (``make -o final -o views signoff VARIANT=c2k``) every
check passed; with ``SIGNOFF=false`` and a variant that does not exist the target
printed ``signoff: failed: signoff scan_shift trunk_report port_timing check_floorplan``
and exited 1 (the four-state and loop-latency checks read only the RTL and passed).

CI
--

``.ci/run`` on a fresh clone of ``247f645`` with an empty HOME and ``THREADS=3``:
``ci: 6 passed, 0 failed`` in 896 s.

Setup at ss: what the worst paths are made of (c2k)
----------------------------------------------------

From c2k's sign-off timing at ss_100C_1v60 (``timing/func/ss_100C_1v60/setup.rpt`` and
``sta.tsv`` of that run), the failing endpoints by register group, worst first:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - count
     - worst (ns)
     - start of the worst path
   * - ``u_main/u_equalizer.fir_real_product[0]``
     - 16
     - -1.832
     - ``g_fir[1].data_difference``
   * - ``u_shadow/u_equalizer.coefficients`` (LMS update)
     - 306
     - -1.416
     - ``step_shift[0]``
   * - ``u_main/u_equalizer.coefficients`` (LMS update)
     - 384
     - -1.125
     - ``step_shift[0]``
   * - ``u_predictor``
     - 53
     - -1.573
     - 
   * - ``u_main/u_carrier``, ``u_shadow/u_carrier``
     - 66, 80
     - -1.311, -1.189
     - 
   * - ``u_main``/``u_shadow`` ``u_farrow``, ``u_derotator``, ``u_gardner``
     - 21 to 76 each
     - -0.66 to -1.09
     - 

The two equalizers hold 887 of the 1,388 failing endpoints, 690 of them on the LMS
update of the coefficient accumulators. The worst path is one shared FIR product: from
the clock pin of ``g_fir[0].data_difference[1]`` (3.748 ns) the Booth product of a
16-bit coefficient and a 13-bit operand reaches ``fir_real_product[0][28]`` at 17.054 ns,
12.59 ns after the launch clock, against a budget of 12.5 ns less 0.4 ns of uncertainty,
0.45 ns of setup and 0.31 ns of clock arrival difference less 0.13 ns of pessimism
removed. About 9.9 ns of it are 38 logic gates; 2.7 ns are buffers: a chain of four
``rebuffer`` cells that setup repair added (0.81 ns) and five wire repeaters, four of
them in a row in front of the product register (1.18 ns), which sits beside the adder
tree that reads it rather than beside the multiplier. The logic alone fits a cycle at
ss; the spread of each path's units over its 2,400 x 500 um strip, at a placement
density of 0.5, adds the rest. The change that removes this class is a second pipeline
stage in the equalizers' products and LMS update (each output is due 4 cycles after its
symbol enters, and the older taps' partial sum has two cycles to spare at four cycles a
symbol), which touches the RTL, the reference model and the latency tables; it has not
been made.

Slew round on the routed block (``flow/hooks/slew_eco.tcl``), tried on c2m
--------------------------------------------------------------------------

The script reads a routed database at ss (the flow's SRAM view copy, the route stage's
SDC), extracts it apart with the kit's maximum rules and cut resistances, repairs slew
and capacitance inside an incremental global route, legalizes only the new and changed
cells, drops the wires of their nets and of every net whose pins changed, routes those
in detail and repairs antennas. On c2m's ``5_4_eco.odb`` at 3 and 2 threads:

* 862 slew and capacitance violations at ss before it; worst setup -1.914 ns and TNS
  -808.8 ns by these parasitics.
* The first try stopped in ``repair_design`` with ``EST-0104`` (inconsistent
  parasitics state) once the incremental route had been opened; the parasitics are now
  set up again after ``global_route -start_incremental``.
* The repair found 1,514 slew violations at its 10 % margin, resized 1,161 cells and
  inserted 172 buffers: 1,333 new or changed cells, 4,033 nets to reroute.
* The detailed route went from 11,842 to 1,472 violations and stopped with
  ``[ERROR DRT-1231] Pin u_main/u_farrow.line_i\[2\]$_DFFE_PN0P_/RESET_B does not have
  access point``, a pin of an unchanged cell whose net kept its wire. The script now
  captures the router's output (``tee -variable``), drops the wire of that pin's net
  (``fanout_rst_dsp_sync_n_120_111_net``) and routes again; the second route started at
  13,090 violations and stood at 1,247 from its fifth iteration to its fortieth.

The run was stopped there. The round is not part of the flow, and the slew class stays
open; the next attempt is to keep the route stage's guides and the clock wires in the
ECO stage's route, so that fewer wires change after the repair.

Removing setup repair's rebuffer chains (probe)
-----------------------------------------------

c2k's worst path carries four ``rebuffer`` cells in a row, each driving one load
(0.81 ns). A probe session on c2's ``5_3_fillcell.odb`` with placement estimates only
found 131 ``rebuffer`` cells driven by another ``rebuffer`` cell that drives nothing
else, and removed them (``remove_buffers`` with the names as separate arguments; with
the names as one list argument it removed every buffer, the reset tree too, and the
worst slack fell to -80.8 ns). Worst setup stayed at -1.369 ns and TNS went from -570.0 to
-566.0 ns by those estimates. Its timing repair after the removal had not ended after
about three hours at 2 threads and was stopped, so the probe shows no gain to carry into
the flow.

Clean ``make signoff`` of ``a30a0b5`` (release 1.0)
---------------------------------------------------

A fresh clone of ``a30a0b5`` (``/work/release``, ``build/`` a link to an empty folder)
ran ``make signoff THREADS=13 SIGNOFF_ARGS=--record`` from 01:26:48. Two earlier clean
starts, of ``072ad75`` at 00:23 and of ``247f645`` at 00:32, were stopped in placement and
in the clock tree stage when c2m showed the ECO stage's GRT-0116 and DRT-0352; neither
had reached the changed script. Stage ends from the logs' and results' file times:

.. list-table::
   :header-rows: 1

   * - Stage
     - ended
     - took
   * - synthesis
     - 01:29
     - 2 min 31 s
   * - floorplan
     - 01:30
     - 1 min 27 s
   * - placement with the repair hook
     - 02:18
     - 47 min 46 s
   * - clock tree
     - 02:35
     - 17 min 22 s
   * - global route with its repair hook
     - 03:44
     - 68 min 57 s
   * - detailed route and fill
     - 04:08
     - 24 min 1 s
   * - ECO stage (repair, whole route, two antenna rounds)
     - 04:43
     - 35 min 1 s
   * - three clock ECO rounds
     - 05:23
     - 14 min 15 s, 13 min 54 s, 11 min 26 s
   * - final report and GDS
     - 05:30
     - 6 min 24 s
   * - views, trunk report and port-model check
     - 05:43
     - 13 min 37 s
   * - signoff command and project checks
     - 06:02, killed
     - 18 min 35 s

Every stage to the views took 4 h 17 min. Every figure that the ECO stage and the clock
ECO print equals c2m's: the repair (2,618 new or changed cells), the 2 congested gcells,
615 slew and capacitance violations by the flow's extraction after the stage, and the
leaves after each clock ECO round.

At 05:44, to save time, a second whole sign-off run with the release bars was started
by hand beside the target's own (``signoff run signoff/coua_hsa.toml --release -D
variant=base --out build/signoff/release``, niced). With both running, the kernel's
out-of-memory killer ended the target's signoff command at 06:02 (``Out of memory:
Killed process 18837 (python3) ... anon-rss:12182104kB``), after it had printed 24 of its
34 checks. The target then failed with ``signoff: failed: signoff trunk_report``. The
project checks beside it had all ended: scan shift, four-state reset, port model,
floorplan and carrier loop latency passed, and the trunk report failed at ss.

The run with the release bars (``--release``, 05:44 to 06:31,
``runs/signoff_release_1_0.txt``)::

   SIGNOFF FAIL coua_hsa (not signed off): 28 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, levels

With ``--release`` nothing may stand open, so the pending rows of ``a30a0b5`` (setup at
ss and slew) count as failures. ``electrical`` also fails on capacitance, which had no
pending row: 4 pins at ss (worst ``u_shadow/_84803_/X`` 507.8 fF of 353.4 fF) and one at
tt (``u_buffer.g_bank[4].u_sram/u_macro/dout0[8]`` 30.56 fF of 27.56 fF). ``record``
compared with c2's ``runs/signoff.csv`` and failed only on the excepted endpoints
(11,062 against 11,050). The figures, against c2k's sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - c2k
   * - setup, func, ss / tt / ff
     - -1.910 (1,405 endpoints, TNS -798.3) / +3.094 / +3.666 ns
     - -1.832 (1,388, -739.3) / +3.057 / +3.638 ns
   * - hold, ss / tt / ff
     - +0.189 / +0.112 / +0.076 ns
     - +0.301 / +0.161 / +0.071 ns
   * - setup, shift, ss / tt / ff
     - +19.940 / +22.121 / +22.991 ns
     - +19.955 / +22.133 / +23.003 ns
   * - slew pins over 0.5 ns, ss / tt / ff
     - 844 (worst ``u_main/_82367_/A2`` 2.533 ns) / 60 / 24
     - 404 (0.912 ns) / 5 / 0
   * - capacitance pins over, ss / tt
     - 4 / 1
     - 0 / 0
   * - clocks (sign-off): port spread at ss, clock-pin slew at tt
     - 0.190 ns, 140.2 ps (16 of 16 pass)
     - 0.121 ns, 129.4 ps
   * - routing, DRC, LVS
     - 0 of 131,328 nets open, 0 violations, 0 DRC markers, LVS clean
     - 0 of 131,494 open, 0, 0, clean
   * - IR drop VDD / VSS, power
     - 0.0246 % / 0.0172 %, 117.4 mW
     - 0.0246 % / 0.0172 %, 117.7 mW
   * - wire length
     - 6.6134e6 um
     - 6.4325e6 um

Trunk report on the release views (``make views``), ss: 9 of 40 checks missed (main last
leaf 3.835 ns, buffer last leaf 4.156 ns, SRAM clock pins of banks 0 to 3 at 3.897 to
3.911 ns and of banks 6 and 7 at 3.800 ns, clk_dsp skew 0.689 ns); matching 0.283 ns,
gate outputs 0.952 to 0.996 ns, 82.6 % of clk_dsp flops gated; tt passes its 6 checks
and ff its 14 (matching 0.104 ns, skew 0.215 ns). Views' clk_dsp insertion at ss 3.424 to
4.113 ns, mean 3.642 ns. Port model within 0.071, 0.036 and 0.021 ns at ss, tt and ff.

The target again (06:30 to 07:27)
---------------------------------

``make signoff THREADS=13 SIGNOFF_ARGS=--record`` in the same clone, alone on the
machine: every flow stage was up to date, the views target wrote the views again (same
trunk report and port-model figures), and the sign-off step ran to its end::

   SIGNOFF FAIL coua_hsa (not signed off): 28 passed; failed: electrical; open: slack; not applicable: frozen, rebuilt, levels, record
   signoff: failed: signoff trunk_report (logs in /work/release/build/checks)

``slack`` is open under its pending row; ``electrical`` fails because its capacitance
items had no pending row at ``a30a0b5`` (the slew items are under theirs); ``record``
wrote the 17 recorded figures to ``runs/signoff.csv``, which is committed from this run.
The project checks gave the same results as before: all pass except the trunk report
at ss. This was the first time the target's sign-off step ran to its end from a clean
clone, but not in the same invocation as the flow stages.
