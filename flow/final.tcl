source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(PNR_HOOKS)
read_db $::env(IN_DB)

# The DEF and the GDS come from the routed database as it stands, before any extraction.
write_def $::env(OUT_DEF)

# The register files have no layout of their own, so they stay empty cells in the GDS, in a partition's too.
write_layout_gds $::env(GDS_TECH) $::env(GDS_FILES) "^([join $::env(GDS_EMPTY) |])\$" $::env(OUT_GDS)
