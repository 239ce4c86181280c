source [file join [file dirname [info script]] load_flat.tcl]

# worst slack and count of the paths that one side finds
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e9]
  set slack 1e30
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return [list $slack [llength $paths]]
}

# the partitions' data pins
set block_names [lmap block $blocks {get_full_name $block}]
set block_pins {input {} output {}}
foreach block $blocks {
  foreach direction {input output} {
    foreach pin [get_pins -of_objects $block -filter "direction == $direction"] {
      if {[lindex [split [get_full_name $pin] /] end] ni $::env(BLOCK_CLOCKS)} {
        dict lappend block_pins $direction $pin
      }
    }
  }
}

# paths into a partition end at its input pins in the view and at its registers flat; paths out of a
# partition leave through its output pins on both sides
set out [open $::env(OUT) w]
puts $out "blocks [llength $blocks]"
puts $out "view $by_view"
foreach side {max min} {
  if {$by_view} {
    lassign [worst $side -to [dict get $block_pins input]] slack count
  } else {
    set inside_ends {}
    foreach pin [all_registers -data_pins] {
      if {[lindex [split [get_full_name $pin] /] 0] in $block_names} {
        lappend inside_ends $pin
      }
    }
    lassign [worst $side -through [dict get $block_pins input] -to $inside_ends] slack count
  }
  puts $out [format "inputs %s %.2f %d" $side $slack $count]
  lassign [worst $side -through [dict get $block_pins output]] slack count
  puts $out [format "outputs %s %.2f %d" $side $slack $count]
}
close $out
