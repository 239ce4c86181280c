source $::env(FLOW_DIR)/open_stage.tcl

# placement with the chains
# The stitch left the flops where the first placement put them and added lockup latches and the scan_en
# tree; the placer goes on from there.
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# electrical repair
estimate_parasitics -placement
repair_design

# setup repair
# Hold waits for the clock tree.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
write_db $::env(OUT_DB)
