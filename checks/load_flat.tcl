set platform $::env(PLATFORM_DIR)
set code [dict get {slow SS fast FF typical TT} $::env(CORNER)]

# libraries of the corner
foreach flavor {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_${code}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${code}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_${code}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${code}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${code}_nldm_220123.lib
}
# The register files have a typical view only, which stands in at both corners.
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# A partition can stand in by its timing view of the corner (BLOCK_LIB), in place of its netlist and
# parasitics.
set by_view [expr {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""}]
if {$by_view} {
  read_liberty $::env(BLOCK_LIB)
}

# netlists of both levels, linked flat
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# parasitics: the level's own, then the partition's on each of its instances
read_spef $::env(SPEF)
set blocks {}
if {$::env(BLOCK) ne ""} {
  set blocks [get_cells -filter "ref_name == $::env(BLOCK)" *]
  if {[llength $blocks] != $::env(BLOCK_COUNT)} {
    error "flat_timing: [llength $blocks] instances of $::env(BLOCK), $::env(BLOCK_COUNT) expected"
  }
  if {!$by_view} {
    foreach block $blocks {
      read_spef -path [get_full_name $block] $::env(BLOCK_SPEF)
    }
  }
}

# The clock tree is built, so the mode's port budgets take the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

