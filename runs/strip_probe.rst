Strip width probe (s200)
========================

Global routing of the RTL of ``e75ec2d`` stopped twice with overflow in the middle of
the 120 um strip between the shadow and main regions, where the predictor sits free
(``runs/clean_e75ec2d.rst``). This probe widened the strip to 200 um in the regions hook
(``strip_height``; the path regions lose 40 um each) and placed the netlist of
``e75ec2d`` from the run's floorplan database under ``146b769``, through placement and
its repair hook, at 10 threads. Both placements were then judged with
``scripts/grt_probe.tcl`` (``PROBE_SKIP_PINS=200``, which leaves out the seven unbuilt
clock and other nets of over 200 pins, and the flow's layer adjustments 0.65, 0.3, 0.1
and 0.1).

.. list-table::
   :header-rows: 1

   * - Placement
     - Strip
     - Placed WNS, TNS (ns)
     - Overflowing tracks (gcells)
   * - run under ``146b769``
     - 120 um
     - -0.791, -261.0
     - 1,404 (1,102)
   * - s200
     - 200 um
     - -1.135, -250.9
     - 11 (11)

With the wider strip the probe left 11 overflowing tracks, against 1,404 in the same
place with the 120 um strip::

   Total          2619835        910979           34.77%             1 /  2 / 11
   grt_probe: 11 overflowing gcells in /var/cache/coua_hsa/probe_strip/place_strip_probe.rpt

   Total          2619520        991418           37.85%             9 /  9 / 1404
   grt_probe: 1102 overflowing gcells in /var/cache/coua_hsa/probe_strip/place_base_probe.rpt

The 120 um strip's 1,102 gcells sat in the fifth and sixth rows of the core's tenths
and its fifth to seventh columns, the strip's middle, where the run's own global
routing stopped after the clock tree stage. Placed WNS fell from -0.791 to -1.135 ns (TNS
-261.0 to -250.9 ns), with a shadow equalizer path at the worst end, so the wider strip
costs the paths' regions some timing. The regions hook takes the 200 um strip since the
commit of this record. The probe routes no clock tree, so a whole run still has to show
that global routing passes after the tree stage and what the slack becomes.
