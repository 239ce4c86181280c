source $::env(FLOW_DIR)/open_stage.tcl

# A first placement for the scan stitch: the chains are still open, so the data paths alone place the flops.
global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(OUT_DB)
