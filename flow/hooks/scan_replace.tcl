# Scan flops

# Swap every flop for its scan twin
# scan_replace makes new instances under the old names, which empties the exceptions
# loaded in this session. It therefore runs in the tap-cell step, which writes no SDC,
# and every later step reads the floorplan's SDC afresh. It also runs before the power
# grid, on which it has crashed. The chains are stitched by location after placement.
set_dft_config -clock_mixing no_mix
scan_replace
report_dft_config
