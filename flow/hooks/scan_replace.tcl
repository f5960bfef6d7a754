# Scan flops

# Swap every flop for its scan twin
# This runs before the power grid, because scan_replace has crashed on a built grid. The
# chains are stitched by location once the cells are placed.
set_dft_config -clock_mixing no_mix
scan_replace
report_dft_config
