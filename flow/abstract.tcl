set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_stage.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# routing keep-outs of the abstract
# The block uses every layer up to M6 itself, apart from the M6 bands, which the floorplan left to the
# parent. The abstract blocks those layers over the die, short of the pin edge, and leaves the bands open.
# A level without that setting is a top, whose abstract keeps the writer's own obstructions.
if {[info exists ::env(ABSTRACT_PIN_REACH)]} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set edge [expr {round($::env(ABSTRACT_PIN_REACH) * [$block getDbUnitsPerMicron])}]
  set reach [expr {[$die xMax] - $edge}]
  foreach name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] $reach [$die yMax]
  }
  set m6 [$tech findLayer M6]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box dx] == [$die dx]} {
      lappend bands [list [$box yMin] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  set previous [$die yMin]
  foreach band [concat [lsort -integer -index 0 $bands] [list [list [$die yMax] [$die yMax]]]] {
    lassign $band bottom top
    if {$bottom > $previous} {
      odb::dbObstruction_create $block $m6 [$die xMin] $previous [$die xMax] $bottom
    }
    set previous $top
  }
}

# The session holds one corner, so that the view's delays are all of that corner.
write_timing_model -library_name $::env(DESIGN)_$::env(CORNERS) $::env(OUT_LIB)
if {$::env(OUT_LEF) ne ""} {
  write_abstract_lef $::env(OUT_LEF)
}
