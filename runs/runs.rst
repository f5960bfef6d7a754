Runs
====

Each row is one run that decided something. Timing is at ss_100C_1v60 with ideal clocks
unless the record says otherwise. Area is the total of standard cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - synth8
     - working tree before ``4bb2c53``, ``EQ_TAPS`` 8
     - synthesis, 94,092 cells
     - 
     - 
     - 
     - 
     - 
     - 3.25
     - :doc:`sizing`
   * - sizing
     - ``15d86d6``, ``EQ_TAPS`` 6, 8 and 10
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - see record
     - :doc:`sizing`
   * - floorplan-sdc
     - ``ecc3cb2`` working tree
     - floorplan, stopped at macro placement (STA-0560)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`floorplan_sdc`
   * - place1
     - ``ecc3cb2`` working tree, ``EQ_TAPS`` 6
     - detailed placement
     - -25.206
     - -16,384
     - +0.154
     - not routed
     - not routed
     - 3.40
     - :doc:`place1`
   * - place2-operators
     - ``593a202``, wrapped operators
     - global placement, resizer crashed (signal 11)
     - not valid
     - 
     - 
     - not routed
     - not routed
     - 3.15
     - :doc:`place2_operators`
   * - ci
     - ``9f1a848``
     - global placement, not timing-driven, 75,590 cells
     - 
     - 
     - 
     - not routed
     - not routed
     - 3.08 (synthesis)
     - :doc:`ci_9f1a848`
   * - cts-trial
     - ``fcab560`` hook on the place1 database
     - clock tree, 6 of 40 trunk checks missed at ss
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - :doc:`cts_trial`
   * - synth-mapping
     - working tree before ``4bb2c53``, ``EQ_TAPS`` 8
     - synthesis, three mappings (223,868, 109,490 and 94,092 cells)
     - 
     - 
     - 
     - 
     - 
     - 3.53, 3.25 and 3.25
     - :doc:`synth_mapping`
   * - regions
     - ``e772619`` and the region hooks that followed, on the place1 netlist
     - global placement with regions, detailed placement failed
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - :doc:`regions`
   * - place2
     - ``b20f4df`` hooks, place1 netlist, ``EQ_TAPS`` 6
     - detailed placement, with regions
     - -25.83
     - -18,163
     - +0.15
     - not routed
     - not routed
     - 3.42
     - :doc:`regions`
   * - mapping-speed
     - ``0e83919``, unit syntheses and run ``r2``
     - synthesis, 117,402 cells (over the 114,000 ceiling)
     - see record
     - 
     - 
     - 
     - 
     - 
     - :doc:`synth_mapping`
   * - r2
     - ``0e83919``, timing-driven global placement
     - global placement diverged, stopped
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - :doc:`place_r2`
   * - r2c
     - ``0e83919``, non-timing-driven, scan stitched, fanout trees
     - resize (3_4), 189,718 instances with taps and buffers
     - -5.863
     - -3,968
     - +0.163
     - not routed
     - not routed
     - 
     - :doc:`place_r2`
   * - r3 to r6
     - ``f416b47`` to ``85ca41a``
     - resize (3_4); density 0.7 from r5, paths kept whole in r6
     - -2.746 (r6)
     - -1,578 (r6)
     - +0.106 (r6)
     - not routed
     - not routed
     - 
     - :doc:`place_r6`
   * - r8
     - ``1af6107``, settings of ``8e42783``
     - detailed placement, 115,719 cells
     - -3.010
     - -1,143
     - +0.125
     - not routed
     - not routed
     - 
     - :doc:`place_r6`
   * - r9
     - ``1af6107`` with each equalizer kept apart (not committed)
     - detailed placement, 116,918 cells
     - -3.036
     - -1,504
     - +0.108
     - not routed
     - not routed
     - 
     - :doc:`place_r6`
   * - r8b
     - ``1af6107``, r8 with the placement repair hook
     - detailed placement and setup repair
     - -1.013
     - -320
     - +0.125
     - not routed
     - not routed
     - 
     - :doc:`place_r6`
   * - r10
     - ``1af6107`` RTL, r8's netlist, placement repair of ``11eac53``
     - detailed placement, repeaters replaced, two setup repair rounds, 616 probe cells from outside the platform's list (global route stopped on one)
     - -0.401
     - -32.1
     - +0.125
     - GRT-0029
     - not routed
     - 
     - :doc:`place_r10`
   * - r10b
     - ``1af6107`` RTL, r8's netlist, placement repair of ``dd7701e``
     - detailed placement, as r10 with the platform's dont_use list
     - -0.399
     - -52.2
     - +0.125
     - not routed
     - not routed
     - 
     - :doc:`place_r10`
   * - r8b route
     - r8b's placement, flow of ``7ff0578``, variant ``na`` from global route (``f007a2d``)
     - clock tree, global route, detailed route stopped after three iterations
     - -2.291 (global route)
     - -2,030
     - -0.144
     - 0
     - 63,432 router violations
     - 
     - :doc:`route_r8b`
   * - r10b global route
     - r10b's tree, global-route hooks of ``c5db572`` (0.6, 0.45, 0.2, 0.15)
     - global route stopped with congestion (GRT-0116)
     - 
     - 
     - 
     - 11,548
     - not routed
     - 
     - :doc:`route_r8b`
   * - hookdev to hookdev5, r2route
     - hooks of ``5fec68e`` to ``21e6f3b`` on the place2 and r2c databases
     - clock tree and global route
     - -1.890 (r2route after the clock tree)
     - -1,564
     - +0.141
     - 0 (r2route)
     - not routed
     - 
     - :doc:`flow_hooks`
   * - pC, pA, pB (global-route probes)
     - ``1af6107`` RTL, flow of ``a0c216c``, density 0.7, 0.55 and 0.5
     - global placement, probe global route (0.45, 0.35, 0.1, 0.1)
     - 
     - 
     - 
     - 118, 271, 84 (over the SRAM rows in pA and pB)
     - not routed
     - 
     - :doc:`route_p`
   * - pA
     - ``1af6107`` RTL, density 0.55, padding 2 and 1
     - clock tree
     - -3.360 (after the tree)
     - -1,322
     - +0.143
     - 0 (probe of the placement)
     - not routed
     - 
     - :doc:`route_p`
   * - pB
     - ``1af6107`` RTL, flow of ``a65ba77`` (density 0.5, padding 2 and 1)
     - global route with setup repair; antenna reroute stopped (GRT-0232)
     - -2.075 (global route)
     - -2,204
     - +0.148
     - GRT-0232 after 2,631 diodes
     - not routed
     - 
     - :doc:`route_p`
   * - pBna
     - pB's tree, global-route hook of ``6eb84b4`` without setup and antenna repair
     - GDS, views, whole sign-off run (SIGNOFF FAIL, 23 passed)
     - -3.117 (sign-off, func ss)
     - -1,800
     - +0.092 (ff)
     - 0
     - 0 router violations, 0 DRC markers, LVS clean
     - 3.44
     - :doc:`route_p`
   * - pB2
     - pB's tree, flow of ``310c552`` (setup and hold repair at global route, antennas at detailed route)
     - GDS, views, whole sign-off run (SIGNOFF FAIL, 25 passed, electrical failed, rtl, slack and clocks open)
     - -2.040 (sign-off, func ss)
     - -1,247
     - +0.081 (ff)
     - 0
     - 0 router violations, 0 DRC markers, LVS clean
     - 3.45
     - :doc:`route_p`
   * - hA
     - frozen netlist, host region over the north middle channel
     - global placement (108 s), every host cell in the channel
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_c`
   * - c1
     - RTL of ``79ca4d4`` (host ports registered, duplicates kept), host region
     - stopped in detailed placement (DPL-0036); legalized after the region's release
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_c`
   * - pB2e
     - pB2's routed database, ``flow/eco.tcl`` (four versions)
     - ECO to a routed database (13 met1 shorts on one net)
     - -1.753 (flow RCX, was -1.896)
     - -524.8
     - +0.055
     - 
     - 13 router violations
     - 3.45
     - :doc:`closure_c`
   * - c2
     - RTL of ``db2beec``, flow of ``f27b00c`` without the ECO stage
     - placed -1.079 ns; GDS, views, whole sign-off run (SIGNOFF FAIL, 26 passed)
     - -2.071 (sign-off, func ss)
     - -1,059
     - +0.130 (ff)
     - 0
     - 0 router violations, 0 DRC markers, LVS clean
     - 3.46
     - :doc:`closure_c`
   * - c2e
     - c2's routed database, ECO stage of ``39025a9``, then the clock ECO
     - GDS, whole sign-off run (275 open nets from the ECO stage; routing, lvs, parasitics, clocks and electrical failed)
     - -1.845 (sign-off, func ss; -1.698 by the flow's RCX after the ECO stage)
     - -721.6
     - +0.091 (flow RCX)
     - 
     - 0 router violations, 275 open nets
     - 
     - :doc:`closure_c`
   * - c2f
     - c2's routed database, ECO stage of ``0c6d390`` (repair nets made again inside the incremental route) at 6 threads
     - every signal net guided and wired (ECO stage 3 h 16 min), clock ECO, GDS, views, whole sign-off run (SIGNOFF FAIL, 28 passed; ``runs/signoff_c2f.txt``)
     - -1.831 (sign-off, func ss; -1.703 by the flow's RCX after the ECO stage)
     - -646.5
     - +0.076 (ff)
     - none (incremental route)
     - 0 router violations, 0 DRC markers, LVS clean
     - 
     - :doc:`closure_c`
   * - c3td
     - c2's floorplan, ``GPL_TIMING_DRIVEN=1`` (placer's resizing kept)
     - global placement diverged (reverted at overflow 0.195, area +20.85 %), detailed placement stopped (DPL-0033)
     - -2.945 (placement estimates before the repair hook; c2 -6.007 there)
     - -1,073.1
     - 
     - not routed
     - not routed
     - 
     - :doc:`closure_d`
   * - c3tv
     - c2's floorplan, ``GPL_TIMING_DRIVEN=1``, ``GPL_KEEP_OVERFLOW=0`` (virtual)
     - detailed placement with the repair hook
     - -2.553 (placed; c2 -1.079)
     - -1,482.0
     - +0.126
     - not routed
     - not routed
     - 
     - :doc:`closure_d`
   * - c2h, c2i, c2k
     - c2f's ECO-stage database, one, two and three rounds of the revised clock ECO
     - GDS, views and trunk report each; whole sign-off run on c2k (SIGNOFF FAIL, 28 passed, failed record only; ``runs/signoff_c2k.txt``)
     - -1.832 (sign-off c2k, func ss)
     - -739.3
     - +0.071 (ff)
     - none (incremental route)
     - 0 router violations, 0 DRC markers, LVS clean; trunk report 5, 3 and 0 misses
     - 
     - :doc:`closure_d`
   * - c2j
     - c2's routed database, ECO stage keeping unchanged wires, 2 threads
     - stopped in detailed routing after three iterations (DRT-0206)
     - 
     - 
     - 
     - 
     - 17,775 violations when stopped
     - 
     - :doc:`closure_d`
   * - release attempt
     - clean clone of ``dcfc898``, ``make signoff THREADS=12 SIGNOFF_ARGS=--record``
     - stopped at 22:41 in the ECO stage's second antenna round (5 h 27 min), figures equal to c2 and c2f so far
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`closure_d`
   * - c2m
     - c2's routed database, ECO stage routing the whole block as the route stage does (``072ad75``, ``247f645``, ``a30a0b5``), then ``make eco``'s three clock ECO rounds, 5 and 3 threads
     - first try GRT-0116 (2 gcells over), second DRT-0352 after the first antenna repair, third through the ECO stage (detailed route 0 violations after 6 iterations, 27 min at 5 threads) and three clock ECO rounds by ``make``
     - -1.763 (flow extraction after the ECO stage; c2f -1.703)
     - -539.3
     - +0.036 (flow extraction)
     - 2 congested gcells, allowed
     - 0 router violations; 615 slew and capacitance violations by the flow's extraction (c2f 218), 862 at ss by the kit's maximum rules; clock ECO left the buffer branch at 3.580 to 4.156 ns and main at 3.552 to 3.835 ns
     - 
     - :doc:`release_1_0`
   * - e1
     - release 1.0's routed database (clean run of ``a30a0b5``), ECO stage of ``9098692`` with ``42777c1``'s fill check, three clock ECO rounds of ``6ff6ae0``, 13 threads
     - ECO stage (64 min; detailed route 0 violations after 5 iterations, three antenna rounds) and three clock ECO rounds
     - -2.056 (the stage's extraction with sign-off's rules)
     - -708.3
     - +0.084
     - 3 congested gcells after the whole global route, 0 after the repair rounds
     - 0 router violations; 446 slew and capacitance lines by sign-off's rules after the stage (worst 0.74 ns); after the clock ECO and the final stage, sign-off: SIGNOFF FAIL on ``record`` only, setup ss -2.036 ns, slew 430/1/0 pins, capacitance 2/1/1 SRAM pins, DRC, LVS and routing clean, trunk report 3 of 40 missed at ss
     - 1.206 (cells)
     - :doc:`eco_e1`
   * - e1c
     - e1's ECO database, three clock ECO rounds of ``f8d4167`` (late groups judged by the window), 2 threads
     - three clock ECO rounds and the trunk report at ss; no sign-off
     - 
     - 
     - 
     - 
     - trunk report at ss 3 of 40 missed: predictor last leaf 3.802 ns, buffer 3.942 ns, shadow, main and predictor matching 0.458 ns (e1: 0.280, met); the rule was taken back (``ae43a15``)
     - 
     - :doc:`eco_e3`
   * - e3
     - release 1.0's routed database, ECO stage of ``0b6b82d`` (SRAM read nets held direct), 2 threads
     - ECO stage (2 h; detailed route 0 violations, three antenna rounds); no clock ECO or sign-off
     - -1.955 (the stage's extraction with sign-off's rules; e1 -2.056)
     - -697.2
     - +0.089
     - 0 congested gcells after the whole global route
     - 0 router violations; 339 slew and capacitance lines by sign-off's rules after the stage (e1 446), none on SRAM pins; no buffer on any ``dout0`` net (e1 233)
     - 
     - :doc:`eco_e3`
   * - release 1.1
     - clean clone of ``0a5633a``, ``make signoff THREADS=13 SIGNOFF_ARGS=--record``, one invocation
     - sign-off: SIGNOFF OPEN (28 passed; open: slack, electrical); trunk report 3 of 40 missed at ss, the other project checks pass; 4 h 49 min
     - -2.036 (sign-off, ss; tt +1.337, ff +2.794)
     - -735.4
     - +0.110 (ff)
     - 
     - 0 DRC markers, LVS clean, 0 router violations; slew 430/1/0 pins, capacitance 2/1/1 SRAM ``dout0`` pins; the same figures as e1
     - 1.206 (cells)
     - ``signoff_0a5633a.txt``, ``trunk_0a5633a.txt``
   * - e3 sign-off
     - e3's ECO database, three clock ECO rounds of ``ae43a15`` (11 threads), final stage, ``make -o final signoff VARIANT=e3 THREADS=13`` at ``c8cbbae``
     - sign-off: SIGNOFF FAIL (29 passed; failed: electrical, only on the capacitance row with nothing under it; open: slack); trunk report 3 of 40 missed at ss
     - -1.838 (sign-off, ss; tt +3.105, ff +3.672)
     - -729.4
     - +0.108 (ff)
     - 
     - 0 DRC markers, LVS clean, 0 router violations; slew 327/2/0 pins, capacitance none; trunk report: buffer last leaf 4.165 ns, clk_dsp skew 0.785 ns, matching 0.308 ns
     - 1.202 (cells)
     - :doc:`eco_e3`, ``signoff_e3.txt``, ``trunk_e3.txt``
   * - release 1.2
     - clean clone of ``0b2b2f2``, ``make signoff THREADS=13 SIGNOFF_ARGS=--record``, one invocation
     - sign-off: SIGNOFF OPEN (28 passed; open: slack, electrical); trunk report 3 of 40 missed at ss, the other project checks pass; 4 h 27 min
     - -1.838 (sign-off, ss; tt +3.105, ff +3.672)
     - -729.4
     - +0.108 (ff)
     - 
     - 0 DRC markers, LVS clean, 0 router violations; slew 327/2/0 pins, capacitance none; trunk report: buffer last leaf 4.165 ns, clk_dsp skew 0.785 ns, matching 0.308 ns; the same figures as e3
     - 1.202 (cells)
     - ``signoff_0b2b2f2.txt``, ``trunk_0b2b2f2.txt``
   * - e3d
     - e3's ECO database, three clock ECO rounds with stale antenna diodes taken off and diode names closed up (``flow/hooks/clock_eco.tcl`` after ``0b2b2f2``), 2 threads
     - three clock ECO rounds, extraction at each corner and the trunk report; no final stage or sign-off
     - 
     - 
     - 
     - 
     - trunk report at ss 3 of 40 missed: buffer last leaf 4.032 ns (e3 4.165), clk_dsp skew 0.653 ns (0.785), matching 0.315 ns (0.308); tt and ff pass
     - 
     - :doc:`clock_e3d`, ``trunk_e3d.txt``
   * - ccd2ac6 on release 1.2
     - release 1.2's databases up to the ECO stage, three clock ECO rounds of ``ccd2ac6`` (13 threads), then ``make -o eco signoff THREADS=13 SIGNOFF_ARGS=--record`` in a clone of ``ccd2ac6``
     - sign-off: SIGNOFF OPEN (28 passed; open: slack, electrical); trunk report 3 of 40 missed at ss, the other project checks pass
     - -1.840 (sign-off, ss; tt +3.106, ff +3.672)
     - -725.2
     - +0.107 (ff)
     - 
     - 0 DRC markers, LVS clean, 0 router violations; slew 321/0/0 pins, capacitance none; trunk report: buffer last leaf 4.032 ns, clk_dsp skew 0.653 ns, matching 0.315 ns
     - 
     - :doc:`clock_e3d`, ``signoff_ccd2ac6.txt``, ``trunk_ccd2ac6.txt``
   * - e3f
     - release 1.2's ECO database, three clock ECO rounds of ``169698f`` with stages far off the way to their loads moved (``scripts/probes/clock_eco_stray_move.diff``; variant 1 halfway, variant 2 to the loads' box), 13 threads
     - three clock ECO rounds each; no final stage or sign-off
     - 
     - 
     - 
     - 
     - clock ECO windows at ss after round 3: buffer last leaf 4.093 / 4.177 ns (``ccd2ac6`` 4.032), clk_dsp skew 0.718 / 0.790 ns (0.653), matching 0.305 / 0.307 ns (0.315); not taken into the flow
     - 
     - :doc:`clock_e3f`
   * - e3g
     - ``ccd2ac6``'s clock ECO database (release 1.2's ECO database), 1,171 upper clock nets rerouted incrementally with ``set_routing_layers -clock met3-met4`` (``scripts/probes/upper_clock_layers.tcl``), 2 threads
     - incremental route, extraction at ss and the trunk report at ss
     - 
     - 
     - 
     - 
     - the guides kept the old layers (upper nets 18.8 mm on met1 before and after); trunk report at ss within 4 ps of before (buffer last leaf 4.034 ns, skew 0.657 ns, matching 0.314 ns)
     - 
     - :doc:`clock_e3g`
   * - e3h
     - release 1.2's ``4_cts.odb``, the route stage's first global route alone, without and with ``set_routing_layers -clock met3-met4`` (``scripts/probes/grt_clock_layers.tcl``), 2 threads
     - global route and global-route parasitics
     - 
     - 
     - 
     - 0 (both)
     - guide files identical with and without the clock range; buffer branch 3.610 to 4.086 ns at ss with global-route parasitics in both
     - 
     - :doc:`clock_e3g`
   * - release 1.3
     - clean clone of ``169698f``, ``make signoff THREADS=13 SIGNOFF_ARGS=--record``, one invocation
     - sign-off: SIGNOFF OPEN (28 passed; open: slack, electrical); trunk report 3 of 40 missed at ss, the other project checks pass; 4 h 48 min beside other work
     - -1.840 (sign-off, ss; tt +3.106, ff +3.672)
     - -725.2
     - +0.107 (ff)
     - 
     - 0 DRC markers, LVS clean, 0 router violations; slew 321/0/0 pins, capacitance none; trunk report: buffer last leaf 4.032 ns, clk_dsp skew 0.653 ns, matching 0.315 ns; the same figures as ``ccd2ac6`` on release 1.2
     - 1.202 (cells)
     - ``signoff_169698f.txt``, ``trunk_169698f.txt``, ``run_169698f.png``
   * - pr1 to pr3
     - netlist and floorplan database of ``e75ec2d``'s clean run, a compact predictor region across the strip (``scripts/probes/predictor_region.diff``), 3 threads
     - global placement (pr1 diverged, pr2 ``GPL-0301``), detailed placement (pr3 ``DPL-0036``, 185 repair buffers unplaced)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`predictor_region`
   * - clean e75ec2d
     - clean clone of ``e75ec2d``, ``make signoff THREADS=12 SIGNOFF_ARGS=--record``; from its placed database on under ``c536a1b`` at 14 threads
     - global route, stopped with ``GRT-0116`` (after a stop at the clock tree hook, fixed by ``c536a1b``)
     - -0.833 placed, -1.168 after the clock tree stage
     - -389.2 placed, -922.8 after the clock tree stage
     - +0.150
     - 2,314 tracks after 30 extra iterations, in the strip's middle
     - not routed
     - 
     - :doc:`clean_e75ec2d`
   * - e75ec2d under 146b769
     - the floorplan database of the clean run of ``e75ec2d``, ``make signoff THREADS=14`` under ``146b769`` (load multiplexer in the main region)
     - global route, stopped with ``GRT-0116``
     - -0.791 placed, -0.981 after the clock tree stage
     - -261.0 placed, -682.2 after the clock tree stage
     - +0.149
     - 2,626 tracks after 30 extra iterations, in the strip's middle
     - not routed
     - 
     - :doc:`clean_e75ec2d`
   * - s200
     - the floorplan database of the clean run of ``e75ec2d``, the flow of ``146b769`` with a 200 um strip, 10 threads; ``scripts/grt_probe.tcl`` with ``PROBE_SKIP_PINS=200`` on it and on the run under ``146b769``
     - placement, probe global route
     - -1.135 placed (120 um strip -0.791)
     - -250.9 (120 um strip -261.0)
     - 
     - 11 tracks by the probe (120 um strip 1,404)
     - not routed
     - 
     - :doc:`strip_probe`
   * - clean 09dbdb7
     - clean clone of ``09dbdb7``, ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` (200 um strip); checkout moved to ``dfad7e2`` before its global route (adjustments 0.65, 0.25, 0.05, 0.05)
     - global route, stopped with ``GRT-0116``
     - -1.374 placed, -1.700 after the clock tree stage
     - -726.9 placed, -933.2 after the clock tree stage
     - +0.151
     - 325 tracks after 30 extra iterations, 150 of 203 gcells in the strip's middle (probe of the placement: 61 with the old adjustments, 0 with the new)
     - not routed
     - 
     - :doc:`clean_09dbdb7`
   * - v260
     - ``dfad7e2``'s flow with a 260 um strip, from synthesis, 6 threads
     - global route, stopped with ``GRT-0116``
     - -1.201 placed, -1.439 after the clock tree stage
     - -706.8 placed, -567.2 after the clock tree stage
     - +0.149
     - 158 tracks in 20 gcells, none in the strip, all at the south SRAM row's middle channel
     - not routed
     - 
     - :doc:`clean_09dbdb7`
   * - v260rd
     - as v260 with ``GPL_ROUTABILITY_DRIVEN`` = 1, 4 threads
     - global route, stopped with ``GRT-0116``
     - -2.050 placed, -1.314 after the clock tree stage
     - -491.3 placed, -504.0 after the clock tree stage
     - +0.139
     - 136 tracks in 15 gcells, all along the top of the south SRAM row
     - not routed
     - 
     - :doc:`clean_09dbdb7`
   * - grt probes on v260rd
     - v260rd's ``4_cts.odb``, 10 global routes of 4 threads with other clock layers, pin access, adjustments and iterations
     - global route
     - 
     - 
     - 
     - clock nets on met3 and met4: 135 tracks; on met1 to met4: 12; with 100 iterations as well: 0
     - not routed
     - 
     - :doc:`route_v260rd`
   * - run 7f86f95
     - clone of ``7f86f95``, ``make signoff THREADS=12 SIGNOFF_ARGS=--record``, seeded with v260rd's databases through the clock tree stage; first clock ECO round stopped (``DRT-1231``), no clock ECO round in the result
     - sign-off: SIGNOFF FAIL (slack, clocks failed; electrical open)
     - -3.419 at ss after the ECO stage and by sign-off (-3.690 at global route after its repair)
     - -1,556
     - -0.280 at ss, -0.179 at ff (shift and func)
     - none at global route (100 iterations)
     - 0 router violations; DRC and LVS pass
     - 
     - :doc:`clean_7f86f95`
   * - met1 probes on v260rd
     - v260rd's ``4_cts.odb``, 4 global routes of 2 threads with met1 reserved at 0.65, 0.55, 0.5 and 0.45, clock nets on met3 and met4, 30 iterations
     - global route
     - -3.303, -2.493, -2.413 and -2.439 with global-route parasitics
     - -2,708 to -2,146
     - 
     - 136, 115, 0 and 0 tracks
     - not routed
     - 
     - :doc:`route_v260rd`
   * - run 6b12823
     - clone of ``6b12823``, ``make signoff THREADS=12 SIGNOFF_ARGS=--record``, seeded with v260rd's databases through the clock tree stage; checkout moved to ``f10a5ef`` before the clock ECO (three rounds); sign-off command run again on ``0405732`` with ``--record``
     - sign-off: SIGNOFF OPEN (slack, electrical open); trunk report and port model failed
     - -1.530 at ss by sign-off (-1.491 after the ECO stage, -1.796 at global route after its repair)
     - -781.1
     - +0.295 at ss, +0.087 at ff
     - none at global route (27 iterations)
     - 0 router violations; DRC and LVS pass
     - 
     - :doc:`clean_6b12823`
   * - views 11168e6
     - clone of ``11168e6``, ``make -o final signoff THREADS=12`` on the run of 6b12823's databases: views written again with input transitions in place of the driving cells, sign-off command and project checks
     - sign-off: SIGNOFF OPEN (slack, electrical open), 29 passed; port model passed (0.034 ns at ss), trunk report failed
     - -1.530 at ss by sign-off
     - -781.1
     - +0.295 at ss, +0.087 at ff
     - 
     - DRC and LVS pass
     - 
     - :doc:`clean_6b12823`
