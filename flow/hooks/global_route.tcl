# Before global routing

# Reserve capacity on the lower layers
# Cell pins crowd met1 and their escapes met2. These adjustments replace the floorplan's
# 0.2 on every layer, here rather than at the floorplan, because the placer reads them too.
# With these values the r8b route pass routed globally without overflow, but put 38 % of
# its wire on met1, and detailed routing was left with 63,432 violations after three
# iterations, 43,161 of them met1 shorts. With 0.6, 0.45, 0.2 and 0.15 the global route
# of r10b ended with 11,548 overflowing tracks (runs/route_r8b.rst), so the placement's
# pin density, not these values, has to change next.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Keep a site free on each side of a tie cell
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
