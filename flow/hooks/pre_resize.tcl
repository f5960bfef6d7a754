# Before the resizer

# Stitch the scan chains, then give the scan enable and reset their fanout trees
source $::env(FLOW_HOOKS)/scan_stitch.tcl
source $::env(FLOW_HOOKS)/fanout_trees.tcl

# Lift the case on scan_mode for this step
# The resizer skips a net under case analysis, and scan_mode's port net runs about 1,700 um
# from the south edge to the clk_fec reset bypass beside the east edge (1.83 ns of slew at
# ss in run pB2). Only repair_design runs in this step, and later steps read the
# constraints again.
unset_case_analysis [get_ports scan_mode]
