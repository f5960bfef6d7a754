Clean run of e75ec2d (the takeover and initialization change)
=============================================================

A fresh clone of ``e75ec2d`` ran ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` with an
empty ``build/`` from 17:39:59 UTC on 2026-12-26. It is the first layout of the RTL with
the takeover and initialization mend. It did not reach sign-off: it stopped twice, and
each stop led to a flow fix.

Synthesis
---------

Synthesis took 3 minutes. The netlist has 118,380 cells, and 113,359 of them are neither
buffers nor ties by a count of the netlist's cell names (release 1.3's sign-off size
check counted 111,390 by its own rule). The additions are the main path's load
multiplexer at the top (512 bits), the 34-bit kick of both paths' timing loops, the
switch control's start time and the predictor's initialization.

Stop 1: clock tree hook
-----------------------

Placement ended at WNS -0.833 ns and TNS -389.2 ns after the placement repair hook
(placement parasitics, ideal clocks; -4.713 ns before it). The clock tree stage then
stopped in its hook::

   Error: cts.tcl, 6 Clock tree: the enable of u_cg_buffer.u_gate does not come straight from a flop

Placement repair had split the buffer region's clock gate, 185 um from its enable flop,
off the flop's net with a slew buffer (``load_slew15417``, ``buf_2``). The hook moves
every enable flop beside its gate at the root, so since ``c536a1b`` it reconnects the
gate to the flop's net past such a buffer and removes the buffer. The run went on from
its placed database under ``c536a1b``, whose other changes touch no input of synthesis
or placement::

   Clock tree: u_cg_buffer.u_gate takes its enable from u_cg_buffer.enable, past load_slew15417

The clock tree stage took 41 minutes and ended at WNS -1.168 ns, TNS -922.8 ns and hold
+0.150 ns after its repair.

Stop 2: global route overflow
-----------------------------

Global routing stopped after its 30 extra iterations::

   Total          2620218       1032985           39.42%             9 / 10 / 2314
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow did not fall with the iterations.

.. list-table::
   :header-rows: 1

   * - Extra iteration
     - 5
     - 10
     - 15
     - 20
     - 25
     - 30
   * - Overflowing tracks
     - 2,884
     - 2,098
     - 1,807
     - 1,948
     - 2,355
     - 2,173

Of the final report's 2,115 overflowing tracks in 1,426 gcells, 2,033 lie at y 900 to
1,200 um, the strip between the shadow and main regions, and 2,023 at x 1,400 to
2,000 um, its middle under the host. The congested gcells' nets are mostly the
predictor's (10,035 mentions), the top level's (4,458), ``u_main``'s (1,682),
``shadow_windback`` (1,294), ``main_load_state`` (808) and ``main_state`` (672). The
main path's load multiplexer, new in ``e75ec2d``, is free top-level logic, and its 512
output gates stood at y 1,017 to 1,115 um, in the strip, with the gates in front of
them. Since ``146b769`` the regions hook joins each bit's output gate and the gate in
front of it on the shadow side (1,024 cells) to the ``u_main`` group. The 32 gates on
the preload side serve 16 bits each and stay free.

Run under 146b769
-----------------

A further run from the same floorplan database under ``146b769`` started at 20:36:44
UTC at 14 threads. The regions hook reported::

   Regions: 1024 load multiplexer cells joined u_main

.. list-table::
   :header-rows: 1

   * - Stage
     - e75ec2d (c536a1b from the clock tree on)
     - 146b769
   * - placement, after the repair hook (WNS, TNS)
     - -0.833 ns, -389.2 ns
     - -0.791 ns, -261.0 ns
   * - clock tree stage, after its repair (WNS, TNS, hold)
     - -1.168 ns, -922.8 ns, +0.150 ns
     - -0.981 ns, -682.2 ns, +0.149 ns
   * - global route, overflowing tracks after 30 extra iterations
     - 2,314, stopped (``GRT-0116``)
     - 2,626, stopped (``GRT-0116``)

The detailed placement stage took 50 minutes, the clock tree stage 49 and global
routing 35. Moving the multiplexer helped timing but not routing::

   Total          2619984       1066754           40.72%            10 / 11 / 2626
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow again swung with the iterations (3,688, 2,530, 2,190, 2,405, 2,884 and 2,466
at the 5th to the 30th), and it stands in the same place: of the report's 2,409
overflowing tracks, 2,247 lie at y 900 to 1,200 um and 2,315 at x 1,400 to 2,000 um. The
predictor's nets lead the congested gcells' sources (12,397 mentions), ahead of the top
level's (4,649), ``u_main``'s (3,003) and ``shadow_windback`` (1,249);
``main_load_state`` fell from 808 to 376. The cause is therefore the crowding around the
predictor in the strip's middle, which release 1.3's layout still routed and the added
wires of ``e75ec2d`` tipped over: the preload words now also go to the main path (32
nets of 16 loads), the select of its load multiplexer has 512 loads, and the predictor
takes the 32-bit start time from the switch control. Unchecked: the wire count of each
of these against release 1.3's database, which this machine no longer holds.
