# Before global routing

# Reserve capacity on the lower layers
# Cell pins crowd met1 and their escapes met2. These adjustments replace the floorplan's
# 0.2 on every layer, here rather than at the floorplan, because the placer reads them too.
# With 0.3, 0.25, 0.05 and 0.05 the r8b route pass routed globally without overflow, but
# put 38 % of its wire on met1, and detailed routing was left with 63,432 violations after
# three iterations, 43,161 of them met1 shorts (runs/route_r8b.rst).
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15

# Keep a site free on each side of a tie cell
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
