Global route probes on v260rd's clock tree database
===================================================

v260rd (``runs/clean_09dbdb7.rst``) placed the RTL of ``09dbdb7`` with the 260 um strip
and routability-driven global placement, and its global route after the clock tree stage
stopped with ``GRT-0116`` at 136 overflowing tracks, every one of them along the top of
the south SRAM row (y 434.7 to 441.6 um, x 1,800 to 3,100 um). The congested nets were
the SRAM data nets (``u_buffer.macro_dout``, ``macro_data``, ``macro_read_data``) and
one clock leaf net, with vertical capacities of 0 to 2 tracks in those gcells.

Cause
-----

The south SRAMs' port-0 pins are met4 rectangles 1.06 um tall on the row's top edge
(y 434.52 to 435.58 um), and the macro's met1 to met4 obstructions between them end at
y 434.96 um, 0.26 um into the gcell row from 434.7 um that holds the pins. The router
counts few free vertical tracks in that row, so each pin net must leave its gcell on one
of them. The platform routes clock nets on met3 and met4 only (``MIN_CLK_ROUTING_LAYER``),
and the leaf nets of the SRAM registers beside the pins then take the same met4 tracks.
The north row, whose bottom edge lies 0.9 um below a gcell edge, has the same geometry
and less demand, and did not overflow.

Probes
------

Each probe read v260rd's ``4_cts.odb`` in its own OpenROAD session (4 threads), set the
flow's adjustments (0.65, 0.25, 0.05 and 0.05 on met1 to met4 unless stated), routed
signals on met1 to met4 and wrote a congestion report. "Pin access" is the
``pin_access`` step that the flow's global route stage runs first. The scripts were
throw-away copies of ``scripts/grt_probe.tcl`` and are not in the tree.

.. list-table::
   :header-rows: 1

   * - Clock layers
     - Pin access
     - Other settings
     - Overflowing tracks (gcells)
     - Route time
   * - met3 to met4
     - yes
     - as the flow's stage (30 extra iterations)
     - 135 (10): met2 8, met3 80, met4 47
     - 4 min 13 s
   * - met3 to met4
     - no
     -
     - 151 (4)
     - 4 min 16 s
   * - met2 to met4
     - yes
     -
     - 97 (10), all in the pin row
     - 4 min 50 s
   * - met1 to met4
     - yes
     -
     - 12 (12): 9 in the pin row, 3 in the main region and the strip
     - 4 min 13 s
   * - met1 to met4
     - no
     -
     - 2 (2)
     - 4 min 16 s
   * - met1 to met4
     - no
     - ``-grid_origin {0 900}`` and ``{0 3500}``
     - 2 (2), the same route to the micron: the option had no effect
     - 4 min 32 s, 4 min 20 s
   * - met1 to met4
     - yes
     - met2 0.2
     - 7 (7), 6 in the pin row
     - 3 min 21 s
   * - met1 to met4
     - yes
     - met3 and met4 0.01
     - 12 (12), the same route as with 0.05
     - 4 min 20 s
   * - met1 to met4
     - yes
     - met3 and met4 0.0
     - 1 (1), not usable: see below
     - 49 s
   * - met1 to met4
     - yes
     - 100 extra iterations
     - 0, met1 demand 233,356 tracks against 225,481 after 30
     - 11 min 18 s
   * - met3 to met4
     - yes
     - 100 extra iterations, timing read after the route
     - 125 in 2 gcells, both in the pin row; WNS -5.826 ns
     - not noted

With an adjustment of 0.0 the router reported a resource reduction of -0.01 % on met3
and -0.10 % on met4, against 10.5 % and 15.5 % with 0.05: on a layer without an
adjustment it took off neither the SRAMs' obstructions nor the power straps, so its
capacity counts tracks over the SRAMs. That setting was not used.

Change
------

``7f86f95`` routes clock nets on met1 to met4 in the global route hook, as the clock ECO
and the slew ECO already did, and gives the flow's global route 100 congestion
iterations (``GLOBAL_ROUTE_ARGS``). The table's last row was run after that commit: with
the platform's clock layers and 100 iterations the overflow shrinks to two gcells, which
the ECO stage's rule of at most ten congested gcells would pass. The route repair hook's
incremental reroutes now stop only on more than ten congested gcells, the ECO stage's
rule. The run of ``7f86f95`` (``runs/clean_7f86f95.rst``) goes on from v260rd's clock
tree database.

met1 adjustment
---------------

The run of ``7f86f95`` read -5.865 ns at global route against -1.314 ns after the clock
tree stage, and the router had detoured main-path nets by millimetres. A count over the
guides of the probe with met1 to met4 clock layers and 30 iterations (its guide file)
put the demand of met1 and met3 at 20 to 22 nets a gcell row in the middle of the main
region (x 1,500 to 2,300 um), against about 16 tracks left by the adjustments (met1
0.65, met3 0.05), and the detoured nets were those whose pins span that middle. Four
probes then read v260rd's ``4_cts.odb`` with the stage's own setting for clock nets (met3
and met4), 30 congestion iterations, and four adjustments (2 threads each,
``diag.tcl``-style: ``pin_access``, ``global_route -allow_congestion``,
``estimate_parasitics -global_routing``). "Excess" is the sum over all nets of the
guides' length less the half perimeter of their pin gcells.

.. list-table::
   :header-rows: 1

   * - met1 to met4 adjustments
     - Overflowing tracks
     - met1 usage (tracks)
     - Excess (m)
     - of it in ``u_main`` (m)
     - WNS (ns)
     - TNS (ns)
   * - 0.65, 0.25, 0.05, 0.05 (the stage's)
     - 136
     - 227,199
     - 1.235
     - 0.377
     - -3.303
     - -2,708
   * - 0.55, 0.25, 0.05, 0.05
     - 115
     - 277,958
     - not counted
     - not counted
     - -2.493
     - -2,225
   * - 0.5, 0.25, 0.05, 0.05
     - 0
     - 319,576
     - 0.591
     - 0.131
     - -2.413
     - -2,169
   * - 0.45, 0.35, 0.1, 0.1
     - 0
     - 330,559
     - 0.578
     - 0.120
     - -2.439
     - -2,146

The global route hook reserves 0.5 of met1 since ``6b12823``. The risk was the detailed
route, since met1 carries 41 % more global-route demand than with 0.65, and a placement
at density 0.7 with 0.3 on met1 had not converged (``runs/route_r8b.rst``). In the run of
``6b12823`` the detailed route ended with no violation after nine iterations, 35 minutes
for the stage with its antenna repair (``runs/clean_6b12823.rst``).
