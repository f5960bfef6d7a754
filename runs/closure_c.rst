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
most; that step has not yet run. The sign-off run of c2 below does not include this
stage.
