Release run of 1.0, timing-driven placement, clock ECO and ECO-stage routing
==========================================================================

This record covers the clean ``make signoff`` of release 1.0 and the runs beside it:
two timing-driven placements of c2's netlist (c3td, c3tv), two clock ECO changes on
c2f's database (c2h, c2i), the ECO stage with kept wires (c2j), and the causes of the
SRAM port-1 slew misses and of the worst slew pin of c2f.

Timing-driven global placement (c3td, c3tv)
-------------------------------------------

Timing-driven global placement diverged in r2, before the flow's SRAM Liberty copy
dropped the 0.04 ns pin slew limit (``runs/place_r2.rst``). Both attempts start from
c2's floorplan and I/O placement (``2_floorplan.odb``, ``3_2_place_iop.odb``, flow of
``dcfc898``) and differ from c2 only in the variables named; they were judged at
placement.

c3td, ``GPL_TIMING_DRIVEN=1`` with the flow's default of keeping the resizer's changes
(``keep resizer changes at: 1``), 3 threads:

* At overflow 0.633 the placer's repair found 9,146 slew and 357 capacitance
  violations, resized 9,103 cells and inserted 8,416 buffers; at 0.195 it found 7,490
  slew violations and inserted 7,476 more buffers. The log ends::

     [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.147259, HPWL increase: 34.2103%.
     [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
     [WARNING GPL-0999] Revert to iter:  424 overflow: 0.195 HPWL: 5553131045
     [INFO GPL-1013] Total timing-driven delta area: 721277.03 (+46.84%)
     [INFO GPL-1014] Final placement area: 1861044.20 (+20.85%)

* Detailed placement then stopped with ``DPL-0033`` (padding check failed for 47 cells,
  ``3_5_place_dp-failed.odb``).
* Placement estimates at ss on ``3_4_place_resized.odb`` (before the placement repair
  hook), against c2's database at the same step: WNS -2.945 ns (c2 -6.007 ns), TNS
  -1,073.1 ns (c2 -2,419.4 ns), 211,124 instances (c2 188,510). The paths are shorter,
  but global placement did not converge, the area grew by a fifth and the placement
  cannot be legalized at this density.

c3tv, the same with ``GPL_KEEP_OVERFLOW=0``, so that the placer's repair is virtual
(``virtual: true``) and only weights the nets, 2 threads:

* Global placement converged without divergence and without area change
  (``GPL-1013 Total timing-driven delta area: 0.00``) in 3,055 s (c2: 59 s).
* After the placement repair hook (1,886 s), ``scripts/placed_timing.tcl`` on
  ``3_place.odb`` reads WNS -2.553 ns and TNS -1,482.0 ns at ss, against c2's
  -1.079 ns and -792.5 ns (``runs/closure_c.rst``). By unit: ``u_main.u_equalizer``
  -2.553 ns (485 endpoints), ``u_shadow.u_equalizer`` -2.414 ns, ``u_shadow.u_gardner``
  -2.364 ns, ``u_main.u_farrow`` -2.254 ns, ``u_shadow.u_carrier`` -2.194 ns,
  ``u_main.u_carrier`` -2.054 ns, ``u_shadow.u_derotator`` -1.935 ns,
  ``u_predictor`` -1.261 ns, ``u_input`` -1.142 ns. The legalized wire length was
  lower (5.15e6 um against c2's 5.55e6 um at the first legalization), but the datapath
  units came out 1 to 1.5 ns worse.

Both attempts are worse than c2's placement, which stays the flow's; the placed target
of -0.63 ns remains missed at -1.079 ns (c2).

Clock ECO: twin placement and extraction (c2h, c2i)
---------------------------------------------------

c2f's trunk report missed the buffer branch's last leaf (4.163 ns). On c2f's databases
(an OpenROAD session over ``5_4_eco.odb`` and ``6_final.odb``): the clock ECO split
``clkbuf_2_2_0_clk_buffer_tree`` (0.687 ns slew) and moved it from (2310.1, 1036.3) to
(1855.2, 467.8) um and its twin to (2660.6, 451.5) um, the centres of their halves. The
parent ``clkbuf_1_1_0_clk_buffer_tree`` then drove a net that ran out to both, and its
slew rose from 0.199 ns (flow extraction of ``5_4_eco.odb``) to 0.63 ns (flow
extraction of ``6_final.odb``). Since the fix the stage stays where it is and the twin
stands beside it (``flow/hooks/clock_eco.tcl``).

c2h: c2f's ``5_4_eco.odb`` and ``5_4_eco.spef`` with the fixed clock ECO (4 threads,
44 min), then ``do-final`` and ``scripts/write_views.tcl`` and
``scripts/trunk_report.tcl`` (views' extraction, kit rules per corner):

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60
     - c2f
     - c2h
   * - buffer first leaf
     - 3.338 ns
     - 3.183 ns (miss)
   * - buffer last leaf
     - 4.163 ns (miss)
     - 3.867 ns (miss)
   * - buffer and clk_dsp skew
     - 0.825 ns (miss)
     - 0.683 ns (miss)
   * - shadow, main and predictor matching
     - 0.328 ns (miss)
     - 0.333 ns (miss)
   * - checks missed
     - 4 of 40
     - 5 of 40

tt passes on both. The clock ECO's own extraction (the flow's rules) read c2h's buffer
branch at 3.079 to 3.773 ns, 0.1 ns earlier than the views' kit rules (3.183 to 3.867
ns), so leaves trimmed into the window by the flow's figures left it in the report.
The clock ECO now extracts with the kit's maximum rules and the kit's cut resistances,
as the views do at ss.

Electrical check on c2h (``signoff run --only electrical``, ``-D variant=c2h``, with the
``[[timing.macro_pin]]`` entry for port 1 described below): slew 406 pins over 0.5 ns at
ss (c2f: 418), 5 at tt (``u_main/_82825_/A`` 0.530 ns), none at ff; no SRAM port-1
pin; capacitance and fanout pass. SIGNOFF PARTIAL, electrical open under its pending
row.

c2i, a second clock ECO round on c2h's routed database, with the kit's extraction in
the same session, stopped in detailed routing::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3236.1, 532.1) end=(3235.18, 532.78), layer met3 on net fec_data[5]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3194.01, 612.51) end=(3194.47, 612.85), layer met1 on net net6915
   Error: clock_eco.tcl, 563 DRT-1010

These are the nets of c2g's DRT-1010 (``runs/closure_c.rst``), whose stored wires hold
no non-orthogonal segment, on a database that the routers had read without error before.
The clock ECO of c2f and c2h read the flow's SPEF and extracted nothing before routing;
the ECO stage of pB2e and c2g, which stopped the same way, extracted in its own session
first. The clock ECO and the ECO stage now extract in a separate OpenROAD session (a
script that each writes beside its SPEF) and read the SPEF.

c2i again, with the extraction apart (2 threads, 1 h 40 min): 423 cells resized, 52
leaf stages added and 7 taken out, one overloaded stage split, 649 nets rerouted to 0
violations, and no DRT-1010. Then ``do-final``, the views and the trunk report:

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60
     - c2h
     - c2i
   * - buffer first and last leaf
     - 3.183 and 3.867 ns
     - 3.098 (miss) and 3.779 ns
   * - buffer and clk_dsp skew
     - 0.683 ns (miss)
     - 0.681 ns (miss)
   * - shadow, main, predictor leaves
     - 3.429 to 3.761 ns
     - 3.453 to 3.677 ns
   * - shadow, main and predictor matching
     - 0.333 ns (miss)
     - 0.225 ns
   * - ungated leaves
     - 3.348 to 3.673 ns
     - 3.427 to 3.640 ns
   * - checks missed
     - 5 of 40
     - 3 of 40

At tt the trunk report passes (matching 0.131 ns), and at ff it passes its 14 checks
(matching 0.090 ns against 0.15 ns). The clock ECO's own figures now equal the trunk
report's (buffer 3.098 to 3.779 ns in both). The early buffer leaves lie below the stage
that this round split again, and the stage leaves the groups below a split for the next
round.

c2k, a third round on c2i's routed database (3 threads, about 35 min): 102 cells
resized, 14 leaf stages added, no stage split (``clkbuf_2_2_0_clk_buffer_tree`` still
drives its net with 0.582 ns slew by the stage's extraction, but has too few loads left
to share), 179 nets rerouted, 0 antenna violations after. Then ``do-final``, the views
and the trunk report, which passes all 40 checks at ss, 6 at tt and 14 at ff:

.. list-table::
   :header-rows: 1

   * - Branch at ss_100C_1v60
     - first leaf (ns)
     - last leaf (ns)
     - skew (ns)
   * - shadow
     - 3.465
     - 3.673
     - 0.208
   * - main
     - 3.465
     - 3.664
     - 0.199
   * - predictor
     - 3.529
     - 3.665
     - 0.136
   * - buffer
     - 3.425
     - 3.779
     - 0.354
   * - ungated
     - 3.432
     - 3.640
     - 0.208

clk_dsp skew 0.354 ns, shadow, main and predictor matching 0.209 ns at ss, 0.122 ns at
tt and 0.087 ns at ff. ``make eco`` now runs three rounds (``8c47aac``); the loop has
only been checked with ``make -n``.

Sign-off of c2k
---------------

A whole ``signoff run`` in both modes on c2k's GDS, with the views, the trunk report,
the port-model check and the other project checks (``runs/signoff_c2k.txt``): SIGNOFF
FAIL with 28 checks passed, failed only on ``record`` (``runs/signoff.csv`` holds c2's
figures), open on setup at ss and slew under their pending rows. Against c2f:

.. list-table::
   :header-rows: 1

   * - Figure
     - c2f
     - c2k
   * - setup at ss (func)
     - -1.831 ns, 1,319 endpoints, TNS -646.5 ns
     - -1.832 ns, 1,388 endpoints, TNS -739.3 ns
   * - hold at ss, tt, ff
     - +0.229, +0.108, +0.076 ns
     - +0.301, +0.161, +0.071 ns
   * - slew pins over the limit
     - 418 at ss, 13 at tt, 8 at ff
     - 404 at ss, 5 at tt, 0 at ff (port-1 pins listed)
   * - clock-pin slew at tt
     - met
     - 129.4 ps
   * - trunk report
     - 4 of 40 missed at ss
     - all pass at ss, tt and ff
   * - clk_dsp insertion at ss (views)
     - 3.295 to 4.120 ns, mean 3.536 ns
     - 3.382 to 3.737 ns, mean 3.528 ns
   * - port model, worst difference at ss
     - 0.069 ns
     - 0.069 ns
   * - DRC, LVS, routing, antennas, IR drop
     - clean, 0.0246 %
     - clean, 0.0246 %

.. figure:: clocks_c2k.png

   The clock nets of c2k (the flow's final-stage picture, ``final_clocks.webp.png``):
   ``clk_dsp`` enters at the middle of the south edge and ``clk_fec`` on the east edge.

The setup endpoints grew by 69 and TNS by 93 ns where the third round moved leaves
later toward the branches' common aim of 3.598 ns; the worst path did not move.

ECO stage with kept wires (c2j)
-------------------------------

The ECO stage with the extraction apart and with the wires of every net that the repair
left alone kept (only nets on new or changed cells, or with a changed pin count, lost
their wires: 120 wires removed, 7,342 nets to route), on c2's ``5_3_fillcell.odb`` at 2
threads. Repair as in c2f (2,618 new or changed cells, 7,183 nets made again); the
second slew repair after timing repair found 165 slew violations and 1 capacitance
violation, resized 27 cells and inserted 9 buffers. The router read the kept wires
without DRT-1010:

.. list-table::
   :header-rows: 1

   * - Iteration
     - c2j violations
     - c2j CPU time
     - c2f violations (whole reroute)
     - c2f CPU time
   * - 0
     - 62,437
     - 50 min 53 s
     - 74,658
     - 62 min 0 s
   * - 1
     - 30,836
     - 37 min 57 s
     - 38,960
     - 54 min 46 s
   * - 2
     - 28,336
     - 24 min 54 s
     - 35,101
     - 48 min 21 s

After the third iteration (17,775 violations) the router stopped::

   Error: u_shadow/_33016_ 5 pin not visited #guides = 57
   Error: u_input/u_detector/_2982_ 1 pin not visited #guides = 3
   ...
   [ERROR DRT-0206] checkConnectivity error.

on 13 nets. The stage therefore keeps the whole reroute (``bc10687``), with the
extraction apart and the second slew repair. The stage's length stays open: on c2f it
took 3 h 16 min at 6 threads; the release run's figure is below.

SRAM port-1 tie nets
--------------------

c2f's sign-off missed the SRAM view's 0.04 ns slew on 13 ``addr1`` pins at tt and 8 at
ff. Port 1 is unused and tied (``rtl/hsa_sram.sv``: ``csb1`` 1, ``addr1`` 0), one
``conb_1`` for each pin. With sign-off's tt parasitics (an OpenROAD session over its
``final.odb`` and ``tt_025C_1v80.spef``): ``u_buffer.g_bank[0].u_sram/u_macro/addr1[1]``
is on ``net10`` from ``u_buffer.g_bank[0].u_sram/u_macro_11/LO`` at (111, 1715) um to
the pin at (111, 2140) um, 0.108 pF of wire, 0.00 ns at the driver and 0.18 ns at the
pin. The pins lie on the SRAM's outer edge, flush with the core's edge, so the tie cells
stand in the rows inside the SRAM row, up to 425 um away. The pin never switches. The
pins are listed under ``[[timing.macro_pin]]`` with this reason and are held to the SDC's
0.5 ns, as ``addr0`` and ``wmask0`` are.

Worst slew pin of c2f
---------------------

``u_main/_82825_/A`` (0.913 ns at ss in sign-off) is a load of ``u_main/_82492_``
(nor2_4). In c2's ``5_3_fillcell.odb`` the gate drove ``u_main/load_slew2485`` (buf_4)
and ``u_main/_82925_``; in c2f's ``5_4_eco.odb`` the buffer was gone and the gate drove
``_82925_``, ``_82493_``, ``_82825_`` and ``_82839_`` directly, across 284 um. The pin
was not in the ECO stage's list before its repair (``eco_before.rpt``) and was in the
list after (``eco_after.rpt``): setup repair removes buffers, and no slew repair ran
after it. The ECO stage now repairs slew and capacitance again after hold repair.

Clean ``make signoff`` for release 1.0
--------------------------------------

A fresh clone of ``dcfc898`` (``/work/release``, ``build/`` inside it, empty) ran
``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from 17:14. Stage ends, from the
results' file times:

.. list-table::
   :header-rows: 1

   * - Stage
     - ended
     - took
   * - synthesis
     - 17:16
     - 2 min
   * - floorplan
     - 17:18
     - 2 min
   * - placement (with the repair hook)
     - 18:08
     - 50 min
   * - clock tree
     - 18:28
     - 20 min
   * - global route with its repair hook
     - 19:47
     - 79 min
   * - detailed route and fill
     - 20:12
     - 25 min
   * - ECO stage: extraction and repair
     - 20:30
     - 18 min
   * - ECO stage: whole detailed route
     - about 21:40
     - 68 min 28 s (router's own figure)
   * - ECO stage: first antenna round (378 diodes) and its route
     - about 22:25
     - 41 min 56 s (router's own figure)

Every figure that both print matched c2 and c2f: the ECO stage's first report, 2,584
changed cells, 7,119 remade nets, 74,658 violations in the first routing iteration, and
225 antenna nets with 378 diodes. At 12 threads the ECO stage's whole route took 68 min,
against about 80 min for c2f's at 6. With two more antenna rounds, the clock ECO, the final stage, the views,
the sign-off run (74 min on c2f) and the project's checks still to come, the run could
not end before the session did, and it was stopped at 22:41 in the ECO stage's second
antenna round. Release 1.0 has therefore not been made: at this flow's pace a clean
``make signoff`` takes about eight hours, and a session is eight hours at most. The
steps that take most of it are the route stage's global-route repair (79 min, mostly on
one thread) and the ECO stage's whole reroute with its antenna rounds (about 2 h 45 min
at 12 threads).
