source [file join [file dirname [info script]] load_flat.tcl]

set out [open $::env(OUT) w]
with_output_to_variable annotation {report_parasitic_annotation}
foreach line [split $annotation \n] {
  if {[string trim $line] ne ""} {
    puts $out "annotation $line"
  }
}
puts $out "blocks [llength $blocks]"
puts $out "cells [llength [get_cells -hierarchical *]]"
puts $out "registers [llength [all_registers]]"
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9]
  set failing 0
  foreach path $ends {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  puts $out [format "%s worst %.2f tns %.2f ends %d failing %d" $side [worst_slack -$side] \
    [total_negative_slack -$side] [llength $ends] $failing]
}
with_output_to_variable worst {report_checks -path_delay max -digits 1 -format end}
puts $out "report $worst"
close $out
