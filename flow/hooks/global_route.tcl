# Before global routing

# Reserve capacity on the lower layers
# Cell pins crowd met1 and their escapes met2. These adjustments replace the floorplan's
# 0.2 on every layer, here rather than at the floorplan, because the placer reads them too.
# With 0.3, 0.25, 0.05 and 0.05 the r8b route pass put 38 % of its wire on met1, and
# detailed routing stood at 63,432 violations after three iterations, 43,161 of them
# met1 shorts (runs/route_r8b.rst). On the spread placements pA and pB (density 0.55
# and 0.5, two sites of padding) global routing had no overflow in about 30 s with 0.5,
# 0.3, 0.1 and 0.1 and with 0.65, 0.3, 0.1 and 0.1, which cut met1's demand from 304,460
# to 217,233 tracks; 0.75 and 0.35 left one overflowing gcell after four minutes
# (scripts/grt_probe.tcl, runs/route_p.rst). On the placement of 09dbdb7 the probe left
# 61 overflowing tracks in the predictor's part of the strip, 52 of them on met2 to met4,
# with 0.3, 0.1 and 0.1 there, and none with 0.25, 0.05 and 0.05 (runs/clean_09dbdb7.rst).
# met1 keeps half of its tracks. With 0.65 the band's horizontal layers offered about 16
# tracks a gcell row against a demand of 20 to 22 in the middle of the main region, and
# the router detoured main-path nets by millimetres; on v260rd's clock tree database 0.5
# took the route from 136 overflowing tracks to none in 30 iterations, halved the guides'
# length over the pins' half perimeters (1.24 to 0.59 m) and moved the worst setup slack
# from -3.303 to -2.413 ns (runs/route_v260rd.rst).
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Clock nets keep the layers that the database holds from the floorplan
# The platform routes them on met3 and met4. On v260rd's clock tree database, with 0.65
# reserved on met1, they took the vertical tracks beside the south SRAM row's met4 pins,
# and the route ended with 135 overflowing tracks in 10 gcells of that row after 30
# congestion iterations, and with 125 in 2 gcells after 100 (runs/route_v260rd.rst). With
# 0.5 on met1 it ended with none. The stage lets the detailed router resolve up to ten
# congested gcells, as the ECO stage does. With
# met1 to met4 the route had no overflow, but the ECO stage's whole route, which sources
# this hook, then put the clock nets on met1 and met2 as well, and the main path's clock
# leaves ended at 3.991 to 5.087 ns at ss (run of 7f86f95, runs/clean_7f86f95.rst).

# Keep a site free on each side of a tie cell
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Note when this route starts, so that the route repair hook reads only a congestion
# report that this route wrote
set ::global_route_started [clock seconds]
