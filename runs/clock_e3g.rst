Runs e3g and e3h: a clock layer range for the upper clock nets
===============================================================

Run e3f (``runs/clock_e3f.rst``) read on ``ccd2ac6``'s clock ECO database (release 1.2's
databases up to the ECO stage, then the three clock ECO rounds of ``ccd2ac6``;
``runs/clock_e3d.rst``) that the upper clock nets, those whose loads are all clock
buffers, delay cells or gates, carry 18.8 mm of their 88.0 mm of wire on met1
(``scripts/probes/clock_layers.tcl``). ``clknet_2_2_0_clk_buffer_tree``, on the path of
the buffer branch's last leaf (4.032 ns at ss against 3.8), has 677 um of its 1,421 um
there, ``clknet_1_0_0`` and ``clknet_1_1_0_clk_buffer_tree`` 313 and 317 um of about
410 um each. In the kit's extraction rules met1 has several times the resistance per um of
met3 and met4. The route stage gives clock nets the signal layers, met1 to met4: the
flow sets no clock layer range.

Run e3g tried to move those nets up without a new route stage. The probe
``scripts/probes/upper_clock_layers.tcl`` reads the clock ECO's final database with the
slow Liberty and the functional SDC (so that the router knows the clocks), sets
``set_routing_layers -signal met1-met4 -clock met3-met4``, opens an incremental global
route, destroys the wires of the 1,171 upper clock nets and reconnects each net's driver,
so that the router takes them as changed, closes the route, runs the detailed router and
the antenna rounds of the clock ECO, and writes the database; it was then extracted
with the maximum rules and read by the trunk report at ss (2 threads, 07:16 to 07:48 UTC
on 2026-12-26, beside the clean run of ``169698f``). A first try without the Liberty and
the SDC (06:46 to 07:15) gave the same database figures.

Result
------

The detailed router rerouted the nets (2,130 violations after its first pass, none after
the fourth, one diode added by the antenna round), but the router's guides kept the old
layers: the upper nets carry 18.8 mm of met1 after as before (18,782 against
18,757 um), ``clknet_2_2_0_clk_buffer_tree`` the same 677 um, and the trunk report at ss
reads as before within 4 ps (buffer branch 3.582 to 4.034 ns, clk_dsp skew 0.657 ns,
matching 0.314 ns; the same 3 of 40 checks missed). The incremental global route did not
apply the clock layer range to the nets that it rerouted, so this run says nothing about
the layers themselves. The global router applies a clock range to clock nets that drive
no register, and in the route stage it finds the clock nets from the SDC (``GRT-0019
Found 1869 clock nets`` in release 1.2's ``5_1_grt.log``); the place to set the range is
therefore the route stage's hook ``flow/hooks/global_route.tcl``.

Run e3h: the clock layer range in a whole global route
-------------------------------------------------------

Before a new route stage is spent on it, the probe ``scripts/probes/grt_clock_layers.tcl``
ran the route stage's first global route by itself on release 1.2's tree database
(``4_cts.odb`` of the clean run of ``0b2b2f2``) at 2 threads, with the Liberty at ss,
the functional SDC, the hook's layer adjustments and the flow's congestion iterations:
once without a clock range and once with ``set_routing_layers -signal met1-met4 -clock
met3-met4`` (08:07 to 08:27 UTC, beside the clean run). After each it estimates the
parasitics from the global routes and prints the clock arrival windows at ss.

The run without a range repeated the route stage's global route of release 1.2 to the
figure (demand 948,852 of 2,620,505, no overflow, 8,802,019 um; 1,869 clock nets found).
The run with the range gave the same figures, a guide file identical byte for byte, and
the same windows (buffer branch 3.610 to 4.086 ns, main 3.527 to 3.773 ns, shadow 3.426
to 3.640 ns, predictor 3.410 to 3.789 ns, ungated 3.096 to 3.766 ns with global-route
parasitics). So the OpenROAD of this machine did not apply ``-clock met3-met4`` to any
net here, in a whole global route as in the incremental one; the global router's public
source applies such a range only to clock nets that drive no register clock pin, which
the buffer tree's upper nets are, so why it did not take here is not known. Routing the
upper clock nets on met3 and met4 stays untried: it needs a way to give those nets their
layers that this router takes, and then a route stage and everything after it.
