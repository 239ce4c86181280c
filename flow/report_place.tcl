source $::env(FLOW_DIR)/open_stage.tcl
estimate_parasitics -placement
write_def $::env(OUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUT_REPORT)

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the unit of a path's end is the first level of its instance's name
proc unit {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return port
  }
  set name [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# area and cells
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set counts [dict create cells 0 macros 0 scan_flops 0 clock_gates 0 lockups 0 taps 0 buffers 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  switch -regexp -- $cell {
    {^SDF} { dict incr counts scan_flops }
    {^ICG} { dict incr counts clock_gates }
    {^DLL} { dict incr counts lockups }
    {^TAPCELL} { dict incr counts taps }
    {^(BUF|HB)} { dict incr counts buffers }
  }
}
set file [open $out w]
puts $file "placement of $::env(DESIGN) at the slow corner, ideal clocks, wires estimated from placement"
puts $file [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]
puts $file [format "utilization %.1f%% (cells %.1f um2 and macros %.1f um2 over core %.1f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
dict for {kind count} $counts {
  puts $file "$kind $count"
}
close $file

# setup at placement
report_clock_properties >> $out
report_worst_slack -max -digits 1 >> $out
report_tns -max -digits 1 >> $out

# worst endpoints by unit, over all path groups
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  lappend rows [list [get_property $path slack] [unit $start] [unit $end] [get_full_name $start] \
    [get_full_name $end] [get_full_name [get_property $path endpoint_clock]]]
}
set file [open $out a]
puts $file "\nworst endpoints: slack (ps), clock, start unit, end unit, startpoint, endpoint"
foreach row [lrange [lsort -real -index 0 $rows] 0 39] {
  lassign $row slack start_unit end_unit start end clock
  puts $file [format "%8.1f  %-9s %-16s %-16s %s -> %s" $slack $clock $start_unit $end_unit $start $end]
}
close $file

# clock gate enables
set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == ENA"]
if {[llength $enables] > 0} {
  report_checks -path_delay max -to $enables -format full_clock_expanded -digits 1 >> $out
}

# worst paths in full, with the clock's uncertainty and the derated delays
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out

# congestion of a trial global route, which is not kept
tee -file $out -append {global_route -allow_congestion -verbose}
