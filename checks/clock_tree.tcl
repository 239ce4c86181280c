source [file join [file dirname [info script]] load_flat.tcl]

# clock arrival at every register's active edge, late and early, derates included
set out [open $::env(OUT) w]
foreach block $blocks {
  puts $out "block [get_full_name $block]"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [get_property [get_property $pin instance] ref_name]
      set kind [expr {$cell in $::env(MACROS) ? "macro" : "register"}]
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      puts $out "pin $name $edge $kind $late $early [get_full_name $pin]"
    }
  }
}
close $out
