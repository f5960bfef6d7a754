Closure runs c1 and c2, and the routed-database ECO on pB2
==========================================================

Run c2 is the first layout of the RTL change set (host ports registered at the pins,
the equalizer's and the buffer's duplicate registers kept, the detector's new frequency
estimate; RTL of ``db2beec``) on the fixed outline, with the host placed under its pins.
Run c1 was the same flow on the RTL before the detector change and stopped in detailed
placement. The ECO stage of the flow was developed on pB2's routed database (variant
pB2e).

Host region
-----------

Run pB's worst paths ran from ``host_cmd_data`` through the host's decode into
``host_rsp_data``, with the host about 1,100 um from its pins. The host now takes an
inclusive region over the north middle channel and the edge strip below it
(``flow/hooks/regions.tcl``, 176,600 um2 for 38,800 um2 of cells), and the channel's
soft blockage is gone. The global placement of the frozen netlist with the region (hA)
took 108 s and put every host cell in the channel.

Run c1's detailed placement stopped::

   [INFO DPL-0035]  input181
   [INFO DPL-0035]  u_host/wire3557
   [INFO DPL-0035]  u_buffer.g_bank\[2\].u_sram/u_macro_139
   [ERROR DPL-0036] Detailed placement failed.

The region reaches the core edge and both SRAMs, so the port buffers and SRAM tie cells
inside it, which belong to no group, had nowhere to go within the displacement limit.
The legalization hook now releases the host region first (``f76a906``), and c1's
legalization then finished. Run c1 was stopped there, since its RTL was already behind.

Placement of c2
---------------

The detailed placement step with the repair hook took 35 min 34 s at six threads. With
the functional SDC and ideal clocks (``scripts/placed_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - Unit
     - pB worst (ns)
     - c2 worst (ns)
   * - ``u_host``
     - -3.040
     - met
   * - ``u_input.u_cordic``
     - -0.258
     - -0.797
   * - ``u_main.u_carrier``
     - -1.349
     - -1.023
   * - ``u_main.u_equalizer``
     - -1.256
     - -1.054
   * - ``u_main.u_farrow``
     - -1.240
     - -0.919
   * - ``u_main.u_gardner``
     - -0.907
     - -0.937
   * - ``u_shadow.u_carrier``
     - -0.970
     - -0.956
   * - ``u_shadow.u_equalizer``
     - -1.213
     - -1.079
   * - ``u_shadow.u_farrow``
     - -0.869
     - -1.048
   * - ``u_shadow.u_gardner``
     - -0.980
     - -1.066
   * - ``u_predictor``
     - -1.005
     - -0.952
   * - whole block
     - -3.040 (TNS -676.4)
     - -1.079 (TNS -792.5)

The host's paths are gone from the list. The input stage's CORDIC lost 0.54 ns,
because the configuration registers now sit about 1,400 um from it. The datapath units
stay at -0.6 to -1.1 ns, so the placed target of -0.63 ns is still missed; those paths
run inside each unit across the spread band.

Clock tree of c2
----------------

The tree hook of ``b12c310`` splits the ungated branch into four clusters by location.
On c2's placement (trunk report on ``4_1_cts_tree.odb``, placement estimates) it
misses 3 of 40 checks at ss and passes tt (6 of 6) and ff (14 of 14)::

   FAIL  buffer last leaf                            3.956 ns  (target 3.2 to 3.8)
   FAIL  clk_dsp skew                                0.734 ns  (target at most 0.6)
   FAIL  shadow, main and predictor matching         0.306 ns  (target at most 0.3)

The ungated branch now spans 3.222 to 3.702 ns, against 3.381 to 4.431 ns in pB2.

ECO stage on pB2 (pB2e)
-----------------------

``flow/eco.tcl`` reads the filled route, extracts it with the flow's RCX rules, repairs
slew, setup and hold, legalizes only the new and changed cells inside an incremental
global route, drops every signal wire and routes the block again in detail on the
guides, with up to three rounds of antenna repair. ``make eco`` runs it between
``route`` and ``final``. Its development on pB2's database met these stops, each fixed
in the script:

.. list-table::
   :header-rows: 1

   * - Stop
     - Cause
     - Fix
   * - reset net at -36.36 ns in setup repair, TNS -191,791 ns
     - changed nets had no parasitics and fell back to wire-load models (EST-0027)
     - placement estimates first, extracted wires read over them
   * - ``GRT-0029`` on ``u_main/wire26257/X``
     - the resizer took ``probe_p_8`` (output on met5) as a buffer
     - ``set_dont_use`` of the platform's list
   * - ``GRT-0703`` inside ``repair_timing``, twice
     - repair inside an incremental route started in a new session
     - repair first, then legalization inside the incremental route, with a pin of every
       changed net reconnected so that the router reroutes it
   * - ``DRT-1010`` on 188 wires
     - kept wires of unchanged nets that the router would not read back
     - every signal net routed again in detail
   * - ``GRT-0116`` (102 overflowing gcells at the south SRAM row's edge) with a whole
       new global route, then ``DRT-0352`` on its congested guides after antenna repair
     - a whole global route of the repaired database, against none in the flow's own
     - the incremental route above, which keeps the flow's guides

The last version (v4) ran to the end on pB2's database at six threads in 54 min
(repair 14 min, detailed routing 64 iterations, antenna repair of 91 nets with 123
diodes and a second routing). With the flow's RCX extraction before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - pB2 routed
     - after the ECO
   * - setup WNS at ss
     - -1.896 ns
     - -1.753 ns
   * - setup TNS at ss
     - -859.6 ns
     - -524.8 ns
   * - hold WNS
     - -0.005 ns
     - +0.055 ns
   * - slew and capacitance violations (``report_check_types``)
     - 1,799
     - 309
   * - routing violations
     - 0
     - 13

The repair resized 1,971 cells and inserted 390 buffers for 2,433 slew violations,
took setup through 720 iterations (its bound is 400 per pass) and inserted 18 hold
buffers. The slew violations left are the SRAM clock pins of banks 2, 3, 6 and 7 (up to
1.15 ns, on clock nets, which the repair leaves to the tree), three predictor pins
(1.04 ns) and antenna diodes on long nets. The host's setup figure is pB2's old host,
whose ports are now registered.

Detailed routing left 13 met1 shorts of one net (``net20900``) with SRAM bank 1's
obstruction, 5 after the first routing and 13 after the antenna round. The stage now
drops the wires of every net that the router's report names and routes again, twice at
most; that step has not yet run on pB2. The sign-off run of c2 below does not include
this stage.

Routing of c2
-------------

Global routing had no overflow (met1 51.5 %, met2 38.5 %, met3 37.6 %, met4 17.5 % of
their capacity after the hook's reservations). The congestion stays on met1 and met2
near the cell pins, while met4 carries a sixth of the demand. No layer overflows, so
neither the reservations nor the met4 strap pitch were changed. The global-route stage
took 78 min: 399 s of routing, repair_design 1,049 s (1,121 buffers, 4,060 cells
resized for 4,563 slew violations) and setup repair 1,796 s, which took the
global-route estimate from -2.880 to -2.161 ns (TNS -1,923 ns) with 702 buffers and
2,956 upsized cells. Detailed routing converged to 0 violations in 30 min 16 s at eight
threads, with no antenna violation left.

Sign-off of c2
--------------

``make -o final signoff VARIANT=c2 SIGNOFF_ARGS=--record THREADS=6`` on the GDS of c2
(sign-off configuration of ``39025a9``)::

   PASS  faults       6 of 6 items passed, 314 s
   SIGNOFF FAIL coua_hsa (not signed off): 26 passed; failed: rtl, clocks, electrical;
   open: slack; not applicable: frozen, rebuilt, levels, record
   signoff: failed: signoff trunk_report port_timing (logs in build/checks)

``rtl`` and ``clocks`` failed only on ``nothing fails under the pending row``: the RTL
proof (register next states and SRAM inputs), the port-register spread (0.398 ns at
ss) and the clock-pin slew (133 ps at tt) now pass, and their rows are gone.
``electrical`` failed on three pins over their capacitance limit at ss
(``u_shadow/_84720_/X`` 428.8 fF against 353.4 fF) besides the listed slew.

.. list-table::
   :header-rows: 1

   * - Figure
     - pB2
     - c2
   * - setup func ss
     - -2.040 ns (1,817 endpoints, TNS -1,247 ns)
     - -2.071 ns (1,453 endpoints, TNS -1,059 ns)
   * - setup func tt, ff
     - +1.720, +3.210 ns
     - +3.025, +3.619 ns
   * - hold ss, tt, ff
     - +0.371, +0.156, +0.081 ns
     - +0.441, +0.217, +0.130 ns
   * - slew over 0.5 ns at ss
     - 2,900 pins
     - 2,917 pins
   * - port-register spread at ss
     - 0.991 ns
     - 0.398 ns
   * - RTL proof
     - 2,808 next states and 82 SRAM inputs unproved
     - passes
   * - trunk report misses at ss, ff (per-corner parasitics)
     - 15 of 40, 1 of 14
     - 11 of 40, 1 of 14

The worst path now starts in the predictor::

   Startpoint: u_predictor/step_fits$_DFF_PN0_
   Endpoint: u_predictor/gain_registered[13]$_DFF_PN0_/D
      3.7491 ^ u_predictor/step_fits$_DFF_PN0_/CLK
     10.6618 ^ u_predictor/wire23187/X (sky130_fd_sc_hd__clkbuf_4)
     14.2942 ^ u_predictor/wire23120/X (sky130_fd_sc_hd__clkbuf_4)
     16.9381 v u_predictor/gain_registered[13]$_DFF_PN0_/D
     15.8125 ^ u_predictor/gain_registered[13]$_DFF_PN0_/CLK
     -2.0713   slack (VIOLATED)

The predictor lies in a strip 2,400 um long between the two paths, and this path
crosses much of it. The launch leaf is 0.44 ns later than the capture leaf, because
the predictor tree moved in routing (last leaf 4.287 ns at ss against 3.631 ns at the
tree stage).

The project checks of the same target: scan shift passed on all 8 chains (50 to 1,403
flops), four-state reset passed, the floorplan check passed (45.24 %, 1.506:1), the
loop latency is 12 cycles, the trunk report missed 11 of 40 checks at ss and 1 of 14
at ff, and the port model missed 32 of 145 ports at ss by up to 0.104 ns.

ECO and clock ECO on c2 (c2e)
-----------------------------

The ECO stage of ``39025a9`` ran on c2's filled route at eight threads in 39 min. With
the flow's RCX extraction it took setup at ss from -1.886 to -1.698 ns (TNS -749.3 to
-476.5 ns), hold from +0.106 to +0.091 ns and slew and capacitance violations from
1,756 to 258; detailed routing ended with 0 violations, so the step that routes
reported nets again found none, and no antenna violation was left.

The clock ECO (``flow/hooks/clock_eco.tcl``) then stopped on its first run with
``ODB-0370`` (reconnecting the input of the dont_touch SRAM branch buffer
``clk_sram_south_2``). It now releases the held clock cells while it edits and holds
them again before it writes. Its second run added 351 leaf stages, took out 23, split
2 overloaded stages and rerouted 1,565 nets to 0 violations. Its own measure with the
flow's extraction:

.. list-table::
   :header-rows: 1

   * - Branch
     - leaves before (ns)
     - leaves after (ns)
   * - shadow
     - 3.264 to 3.609
     - 3.415 to 3.694
   * - main
     - 3.355 to 3.627
     - 3.368 to 3.691
   * - predictor
     - 3.289 to 3.975
     - 3.360 to 3.684
   * - buffer
     - 3.530 to 4.367
     - 3.610 to 4.227
   * - ungated
     - 3.056 to 3.527
     - 3.284 to 3.595

The buffer branch keeps leaves past 3.8 ns.

Sign-off of c2e
---------------

``make -o final signoff VARIANT=c2e`` on the GDS after both ECOs gave these changes
against c2::

   FAIL  parasitics   0 of 3 items passed
         fail ss_100C_1v60: 275 of 131383 loaded nets have no or partial parasitics
   FAIL  routing      5 of 6 items passed
         fail opens: 275 of 131415 signal nets open
   FAIL  lvs          9 of 10 items passed
   OPEN  slack        fail setup/func/ss_100C_1v60: -1.8452 ns ... 1379 of 22305
                      endpoints miss, by 721.6 ns in all
   FAIL  clocks       fail slew/func/tt_025C_1v80: 182.71 ps (at most 150),
                      u_predictor/record_read_data[3]$_DFFE_PN0P_/CLK; 9 of 9872 pins over
   FAIL  electrical   slew/func/ss_100C_1v60: 428 pins over (2,917 in c2); the
                      capacitance misses are gone

The 275 open nets already had no wire in the ECO stage's output (``5_4_eco.odb``), so
the clock ECO did not cause them. They are new nets of the repair (``net25282`` to
``net25746``) that the detailed router left unrouted while it reported no violation,
most likely because they got no guides from the incremental global route. The stage
now fails when a signal net has no wire after routing, so that such a database is not
handed to the final stage; the cause itself is not yet fixed. The nine clock pins over
150 ps at tt are leaves that the clock ECO loaded with new stages. c2e is therefore not
a candidate for hand-off, and the README keeps c2's figures. Its setup figure (-1.845 ns,
TNS -722 ns) and slew count (428 pins) show what the ECO stages recover once the opens
are closed.

SRAM address pins of c2
-----------------------

The ``[[timing.macro_pin]]`` reason says that each ``addr0`` pin is driven from a
register within 40 um. On c2's routed database with sign-off's ss parasitics
(measured by hand in an OpenROAD session; the script is not committed), the farthest driver of
any ``addr0`` pin and the worst ``addr0`` slew at ss_100C_1v60 per bank are:

.. list-table::
   :header-rows: 1

   * - Bank
     - farthest driver (um)
     - worst slew (ns)
   * - 0
     - 18.0 (``macro_address[1]``)
     - 0.350
   * - 1
     - 28.1 (``macro_address[13]``)
     - 0.394
   * - 2
     - 18.0 (``macro_address[19]``)
     - 0.361
   * - 3
     - 27.9 (``macro_address[35]``)
     - 0.372
   * - 4
     - 25.9 (``macro_address[36]``)
     - 0.356
   * - 5
     - 28.0 (a repair buffer, ``load_slew24082``)
     - 0.357
   * - 6
     - 20.1 (``macro_address[54]``)
     - 0.378
   * - 7
     - 24.9 (``macro_address[64]``)
     - 0.356

Every pin is within 40 um of its driver and under the SDC's 0.5 ns. Bank 5 has a
repair buffer between the register and one pin. The write-mask pins were not measured.

ECO stage on c2 with remade nets (c2f)
--------------------------------------

Cause of c2e's 275 open nets. In c2e's ``5_4_eco_repaired.odb``, written after the
incremental global route, the same 275 nets already had no guide, while every other
signal net had one (an OpenROAD session that counted ``getGuides`` per net). They were
new nets of the repair (``rebuffer``, ``wire``, ``load_slew`` and ``max_cap`` drivers)
on cells that legalization left in place. A second incremental route on that database,
with one pin of each such net reconnected as the stage did, reported ``rerouting 0
nets`` (GRT-0009): the incremental route reroutes a dirty net only when its pins have
moved since the route began. With each of the 275 nets destroyed and made again under
its own name inside the incremental route, the router reported ``rerouting 275 nets``
and every net had a guide afterwards, in 13 s.

Fix (``4535ae9``, ``0c6d390``): inside the incremental route, every net that the repair
made, whose pin count changed, or that touches a new or changed cell is made again
(ports' nets, clock nets and nets with a rule or dont_touch are left alone; held cells
are released while their pins are reconnected, after ODB-0370 on the first attempt),
and the stage stops before detailed routing if any signal net has no guide.

Run c2f: c2's ``5_3_fillcell.odb``, ECO stage of ``0c6d390`` at 6 threads:

* 2,584 new or changed cells, 7,119 nets made again, ``rerouting 7120 nets``, and
  ``ECO: every signal net has a guide``.
* Detailed routing: the first pass started at 74,658 violations (c2e: 43,837) and
  ended at 0 after 30 iterations (about 80 minutes); three antenna rounds inserted 378,
  38 and 15 diodes, each followed by a detailed route (12,010, 1,083 and fewer
  violations at their first iteration); the stage ended with ``ECO: 0 nets with
  routing violations`` and no unwired net. The stage took 3 h 16 min (10:20 to 13:36),
  against 39 min for c2e, because the 7,119 remade nets start without a wire and the
  antenna rounds repeat the long passes.
* By the flow's extraction (``report_eco_state``):

.. list-table::
   :header-rows: 1

   * - Figure
     - before (c2)
     - after (c2f)
   * - setup WNS at ss
     - -1.886 ns
     - -1.703 ns
   * - setup TNS at ss
     - -749.3 ns
     - -422.9 ns
   * - hold WNS
     - +0.106 ns
     - +0.122 ns
   * - slew and capacitance violations
     - 1,756
     - 218

Per unit after the stage, worst setup at ss: ``u_main.u_carrier`` -1.316 ns,
``u_predictor`` -1.387 ns, ``u_shadow.u_equalizer`` -1.123 ns, ``u_input`` -0.943 ns,
``u_shadow.u_farrow`` -0.955 ns, ``u_input.u_cordic`` -0.346 ns.

The clock ECO of ``0c6d390`` keeps a clkbuf_16 on any leaf driver whose net spans more
than 100 um (c2e's ``clkbuf_leaf_50_clk_predictor_tree`` had been taken to clkbuf_8
with four flops 274 um apart, which gave the 182.7 ps clock pins at tt; 499 of c2's
1,042 leaf drivers span more). It runs on c2f after the ECO stage, followed by the final
stage, the views and a sign-off run.

On c2f the clock ECO (6 threads) resized 709 cells, added 347 leaf stages, split 2
overloaded stages and rerouted 1,202 nets, with 0 antenna violations after. By the
flow's extraction its leaves moved as follows (ns):

.. list-table::
   :header-rows: 1

   * - Branch
     - before
     - after
   * - ungated
     - 2.995 to 3.431
     - 3.239 to 3.575
   * - buffer
     - 3.254 to 3.769
     - 3.212 to 4.047
   * - predictor
     - 3.241 to 3.549
     - 3.395 to 3.653
   * - main
     - 3.308 to 3.556
     - 3.343 to 3.556
   * - shadow
     - 3.203 to 3.520
     - 3.319 to 3.580

The views of c2f's GDS (``make -o final views VARIANT=c2f`` inside ``make -o final
signoff``, scripts of ``8811762``), with the views' own per-corner extraction:

* Trunk report: 4 of 40 checks missed at ss_100C_1v60 (c2: 11), namely buffer last
  leaf 4.163 ns, buffer and clk_dsp skew 0.825 ns, and shadow, main and predictor
  matching 0.328 ns against 0.3 ns; every SRAM clock pin at 3.554 to 3.634 ns, the
  predictor's last leaf at 3.756 ns and the ungated branch at 3.347 to 3.672 ns pass.
  tt passes, and ff passes its 14 checks (matching 0.096 ns against 0.15 ns; c2: 0.276
  ns). The latest buffer-branch leaf is ``u_buffer.macro_data[78]`` at 4.163 ns
  (``report_checks`` with the views' ss SPEF, no derates): its clock passes
  ``clkbuf_1_1_0_clk_buffer_tree``, which drives 0.420 pF with a 0.640 ns slew and takes
  0.750 ns, and ``clkbuf_2_3_0_clk_buffer_tree`` behind it takes 0.775 ns on that slew,
  then a leaf stage that the clock ECO added (``clk_buffer_leaf_624_0``, 0.397 ns). The
  clock ECO splits a tree buffer only where the flow's extraction reads more than 0.5 ns
  of slew, and it split two others of this branch (0.576 and 0.696 ns); on the flow's
  extraction ``clkbuf_1_1_0`` stayed under that limit. The early side of the branch runs
  through ``clkbuf_1_0_0`` (0.537 ns) at 3.338 ns.
* Port model: ``PORT TIMING PASS`` at all three corners, worst 0.069 ns at ss, 0.034 ns
  at tt and 0.019 ns at ff.
* clk_dsp insertion delay at ss 3.295 to 4.120 ns, mean 3.536 ns from the pin.

Keeping the unchanged nets' wires (c2g, not committed)
------------------------------------------------------

To shorten the ECO stage, two variants kept the wires of every net that was not made
again, on c2's database at 8 threads:

* With every such wire kept, detailed routing stopped at once with DRT-1010
  ("Unsupported non-orthogonal wire") on ``fec_data[5]``, ``net6915`` and ``net6916``
  near the east edge. A wire decoder over c2's ``5_3_fillcell.odb`` found no
  non-orthogonal segment in the stored wires; 2,419 nets hold an extended point
  (POINT_EXT), these three among them, and the router's reader joins such a point with
  the next path's first point.
* With the wires of the 2,212 nets that hold an extended point also removed, the
  router read the database, but its first iterations counted 494,712, 663,905 and
  626,909 violations (c2f: 74,658, 38,960, 35,101), and the run was stopped after
  about 35 minutes of routing.

The stage therefore still reroutes every signal net, and its length stays open.

Port model
----------

On c2's views the port-model check failed at ss on 32 of 145 ports (up to 0.104 ns).
The reports of ``fec_valid`` in both sessions showed two parts: the top's neighbour
register was clocked at the side file's clk_fec mean of 0.538 ns, taken with an ideal
edge at the clock pin, while the block's reference register sat at 0.601 ns from the
pin with the SDC's ``buf_4`` driver (0.055 ns of the error), and the model's
clock-to-output arc was 0.039 ns slower than the block's own path. ``8811762`` takes the
side file with the SDC's driver on the clock ports and counts it from the clock pin
(clk_dsp 3.603 ns and clk_fec 0.601 ns at ss, were 3.574 and 0.538 ns). Rerun on c2's
views (``scripts/write_views.tcl`` per corner with c2's SPEF, then
``scripts/port_timing_check.tcl``): ``PORT TIMING PASS`` at all three corners, worst
0.068 ns at ss (``scan_out[7]``), 0.034 ns at tt and 0.020 ns at ff, within 0.075 ns.
The c2 sign-off run predates this change, so its row in ``signoff/pending`` stands until
a sign-off run with the new views.

Not done in this round
----------------------

Timing-driven global placement was not tried again. ``make signoff`` from a clean checkout
of ``0c6d390`` (``THREADS=8``) was started at 10:26: synthesis, placement (11:15), the
tree (11:33) and routing (13:15) reproduced c2 exactly (the ECO stage's first report read
-1.886 ns, +0.106 ns and -749.331 ns, as in c2), and its ECO stage was still in detailed
routing at 14:37. At the pace of c2f the whole target takes about seven hours, more than
one session, so the ECO stage's routing has to get shorter before the clean run can end.
