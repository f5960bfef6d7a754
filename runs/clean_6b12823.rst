Run of 6b12823 (met1 half reserved at global routing)
=====================================================

A fresh clone of ``6b12823`` ran ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from
15:09 UTC on 2026-12-27. Its RTL is that of ``09dbdb7``, as in the run of ``7f86f95``
(``runs/clean_7f86f95.rst``). Against that run the global route keeps the database's
clock layers (met3 and met4), allows up to ten congested gcells (``a952d5a``) and
reserves 0.5 of met1 instead of 0.65 (``6b12823``).

Seeded stages
-------------

As in the run of ``7f86f95``, ``build/`` was seeded with v260rd's databases up to the
clock tree stage and their dates were set in stage order, so that make went on from
global routing. Their inputs are this commit's (``runs/clean_7f86f95.rst``, Seeded
stages), since the commits after ``7f86f95`` change only the global route, the stages
after it and documents. The run is not one from an empty ``build/``.

While the detailed route ran, the clone's checkout was moved to ``f10a5ef``, whose
changes after ``6b12823`` are the Makefile's clock ECO recipe, ``doc/verification.rst``
and the clock ECO hooks. The make that was running had read the Makefile of
``6b12823``, so its recipe is that commit's; the clock ECO rounds ran the hooks of
``f10a5ef``.

Global route
------------

The route ended with no overflow after 27 congestion iterations, as probe B of
``runs/route_v260rd.rst`` had, with the same usage (937,049 tracks, 8,713,458 um)::

   Total          2970214        937049           31.55%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Step
     - This run
     - Run of ``7f86f95``
   * - After the route
     - WNS -2.413 ns
     - -5.865 ns
   * - Design repair
     - -2.490 ns, 763 buffers, 3,473 cells resized
     - -4.951 ns, 1,400 buffers, 4,259 resized (31 min)
   * - Setup repair
     - 231 buffers, 1,125 resized, 29 min
     - 29 min
   * - End of the stage
     - WNS -1.796 ns, TNS -1,865.3 ns, hold +0.150 ns
     - -3.690 ns, -2,477.6 ns, +0.151 ns
   * - Stage time
     - 52 min
     - 1 h 43 min

Neither reroute left a congested gcell. The worst endpoint through the setup repair was
``u_main/u_carrier.integral[18]``, on the carrier loop's path from the slicer.

Detailed route
--------------

With half of met1 open to it, the detailed router met 57,277 violations in its first
iteration (53,754 in the run of ``7f86f95``) and ended with none after nine::

   57277, 20198, 17669, 1209, 20, 11, 9, 9, 0

The stage's antenna repair (485 violations) and its route (12,965 to 0 in ten
iterations) followed, and the stage took 35 minutes (55 in the run of ``7f86f95``).

ECO stage
---------

Read with sign-off's extraction, the routed block stood at WNS -1.855 ns (in
``u_control``), TNS -842.7 ns, hold +0.133 ns and 3,297 slew and capacitance
violations; the main path's units were at -0.70 to -1.41 ns. The stage held 224 SRAM
port nets direct (58 buffers taken off), changed 4,080 cells, took out 908 antenna
diodes and routed every signal net again; its whole global route left no congested
gcell. Three repair rounds on the global routes took the slew and capacitance count to
56. The detailed route ended with no violation after seven iterations, and its antenna
rounds left none. After the stage, with extracted wires:

.. list-table::
   :header-rows: 1

   * - After the ECO stage
     - This run
     - Run of ``7f86f95``
   * - WNS at ss
     - -1.491 ns (``u_control``)
     - -3.419 ns (``u_main.u_carrier``)
   * - TNS at ss
     - -717.4 ns
     - -1,555.7 ns
   * - Hold
     - +0.122 ns
     - -0.280 ns
   * - Slew and capacitance violations
     - 306
     - 525
   * - Worst in ``u_main``
     - -1.256 ns (``u_equalizer``, 504 endpoints)
     - -3.419 ns
   * - Stage time
     - 52 min
     - 1 h 27 min

The clock tree before the clock ECO read, at ss with extracted wires, main leaves at
3.447 to 3.771 ns (3.991 to 5.087 ns in the run of ``7f86f95``), shadow 3.073 to 3.424,
predictor 3.612 to 3.888, buffer 3.488 to 3.877 and ungated 3.119 to 3.728 ns.

Clock ECO
---------

The three rounds ran the hooks of ``f10a5ef`` from 17:28 to 18:05 (37 minutes). The
first route of round 1 stopped with DRT-1231 on the RESET_B pin of
``u_shadow/u_gardner.timing_rate[1]``, the pin of the run of ``7f86f95``, and the route
went on in a second session to no violation. Leaves at ss with extracted wires, as each
round measured them:

.. list-table::
   :header-rows: 1

   * - Branch
     - Before
     - Round 1
     - Round 2
     - Round 3
   * - ungated
     - 3.119 to 3.728 ns
     - 3.398 to 3.731
     - 3.557 to 3.817
     - 3.542 to 3.752
   * - buffer
     - 3.488 to 3.877
     - 3.327 to 3.813
     - 3.550 to 3.810
     - 3.585 to 3.825
   * - shadow
     - 3.073 to 3.424
     - 3.340 to 3.883
     - 3.574 to 3.877
     - 3.574 to 3.877
   * - main
     - 3.447 to 3.771
     - 3.497 to 3.786
     - 3.509 to 3.790
     - 3.572 to 3.796
   * - predictor
     - 3.612 to 3.888
     - 3.285 to 3.806
     - 3.484 to 3.807
     - 3.586 to 3.807

The rounds resized 437, 686 and 146 cells, added 487, 146 and 14 leaf stages (7 taken
out in the first), and rerouted 1,040, 961 and 233 nets. Rounds 2 and 3 routed in one
session each.

Sign-off
--------

The make's views and sign-off ran from 18:06 to 19:24. Its sign-off run gave
``SIGNOFF FAIL coua_hsa (not signed off): 27 passed; failed: slack, clocks; open:
electrical``, and its only failed items were the pending rows for hold and the clk_dsp
port spread, under which nothing failed any more. ``0405732`` took the two rows out and
wrote the others anew, and the sign-off command ran again on the same databases (19:29
to 20:21, ``--out build/signoff/full2 --record``)::

   SIGNOFF OPEN coua_hsa (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, record

The two runs gave the same figures, apart from the mutants' draw (``runs/signoff_6b12823.txt``):

.. list-table::
   :header-rows: 1

   * - Item
     - This run
     - Release 1.3
   * - Setup at ss
     - -1.530 ns, 1,474 of 22,365 endpoints, -781.1 ns in all
     - -1.840 ns, 1,377 endpoints, -725.2 ns
   * - Hold at ss, tt and ff
     - +0.295, +0.168, +0.087 ns
     - +0.348, +0.184, +0.107 ns
   * - Slew over 0.5 ns
     - 286 pins at ss, none at tt or ff, worst 0.676 ns
     - 321 at ss, worst 0.804 ns
   * - clk_dsp port-register spread at ss
     - 0.077 ns
     - 0.190 ns
   * - Trunk report at ss
     - 4 of 40 missed
     - 3 of 40
   * - LVS
     - 710,410 instances, clean
     - clean

Of the project's checks, the trunk report failed (4 of 40 at ss, ``runs/trunk_6b12823.txt``)
and so did the port model, at ss only: ``scan_out[7]`` reads 2.010 and 2.631 ns on the
block and 2.085 and 2.555 ns on the Liberty view, 0.076 ns apart against 0.075 ns. The
scan shift simulation, four-state reset, floorplan check and carrier loop latency
passed.

Views of ``11168e6``
--------------------

The views of this make were written with the driving cells removed from the SDC, an
ideal edge at each input pin. There every ``clk_fec`` output of the model read 0.070 to
0.076 ns early at ss (``scan_out[7]`` 0.076 ns, the rest 0.070 to 0.071 ns) and every
``clk_dsp`` scan output about 0.033 ns early. At ss the SDC's buffer gives the
``clk_fec`` pin a 0.143 ns rise and the ``clk_dsp`` pin 0.068 ns, and the first clock
stage behind each pin is slower for it in the block than in the model.

``11168e6`` writes each corner's model from an SDC with the driving cell replaced by
the transitions that it gives at each input pin. A clone of ``11168e6``, with ``build/``
linked to this run's, ran ``make -o final signoff THREADS=12`` from 21:29 to 22:39 UTC on
2026-12-27: the views again (extracted again by the same script from the same database),
then the sign-off command and the project checks. The port timing check passed
at every corner (``runs/port_timing_6b12823.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference, views of ``11168e6``
     - Largest difference, views of this make
   * - ss_100C_1v60
     - 0.034 ns (``scan_in[7]``); ``scan_out[7]`` 0.012 ns
     - 0.076 ns (``scan_out[7]``), over 0.075 ns
   * - tt_025C_1v80
     - 0.022 ns (``scan_in[7]``)
     - 0.038 ns (``scan_out[7]``)
   * - ff_n40C_1v95
     - 0.016 ns (``scan_in[7]``)
     - 0.023 ns (``scan_out[7]``)

The sign-off command gave ``SIGNOFF OPEN coua_hsa (not signed off): 29 passed; open:
slack, electrical`` with the same figures as its run on ``0405732``; ``faults``, whose
planted fault moves the ``clk_dsp`` mean in the tt side file, passed on the new views,
and ``record`` passed against ``runs/signoff.csv`` (``runs/signoff_6b12823_11168e6.txt``).
The target failed on the trunk report alone (4 of 40 at ss, as before). A trial of the
script before this make, on the same database with the SPEFs of the first views, had
written the same three models byte for byte.

Clock ECO retry in a session of its own
---------------------------------------

The clock ECO of ``a952d5a`` retried a detailed route that had stopped with DRT-1231 in
the same OpenROAD session. On 7f86f95's ECO database that retry kept 516 violations
through 40 iterations (439 shorts, 76 spacing faults and one cut short, between
rerouted clock nets and signal wires such as ``u_input`` and ``u_shadow`` nets). Two
trials on that database, 8 threads each, both beside this run:

.. list-table::
   :header-rows: 1

   * - Trial
     - Route
     - Violations by iteration
   * - t2
     - the round's hook up to its incremental global route, database written; a new
       session took the wire of ``u_shadow/u_gardner.timing_rate[1]``'s RESET_B net off
       and routed
     - 2,090, 302, 241, 7, 0
   * - ceco3
     - the round as ``f10a5ef`` runs it: the first route session stopped with DRT-1231
       on the same pin and wrote the block, and the second session routed it, then
       repaired antennas and routed again
     - 2,090, 302, 241, 7, 0; after the antenna repair 57, 2, 1, 0

The second session of ceco3 first stopped inside its tail on a script that had been
edited while it ran, and was run again from the same block to the end (no violation,
no antenna violation, round database written). The hook's last step, reading the
round's extracted wires into its own session, read them with two STA-1648 warnings for
the antenna diodes that the route session had added, and 0 errors.
