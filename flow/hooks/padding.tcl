# Placement padding

# Keep a site free on each side of a tie cell
# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks the npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
