# TIMING-DRIVEN PLACEMENT
# Runs after the chains are stitched, starting from the first placement.
global_placement -timing_driven -routability_driven -incremental -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
