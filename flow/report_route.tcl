set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_stage.tcl
source $::env(FLOW_DIR)/block_views.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUT_REPORT)

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# area and cells
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set counts [dict create cells 0 fillers 0 taps 0 clock_buffers 0 hold_buffers 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  switch -regexp -- [$master getName] {
    {^FILLER} { dict incr counts fillers; continue }
    {^TAPCELL} { dict incr counts taps }
  }
  switch -glob -- [$inst getName] {
    clkbuf* - clock_* { dict incr counts clock_buffers }
    hold* { dict incr counts hold_buffers }
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
}
set file [open $out w]
puts $file "routed $::env(DESIGN), extracted parasitics, corners $::env(CORNERS)"
puts $file [format "utilization %.1f%% (cells %.1f um2, taps included, and macros %.1f um2 over core %.1f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
dict for {kind count} $counts {
  puts $file "$kind $count"
}

# routing
set violations 0
set drc [open $::env(IN_DRC)]
foreach line [split [read $drc] \n] {
  if {[regexp {^\s*violation type:} $line]} {
    incr violations
  }
}
close $drc
puts $file "router violations $violations"
set length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr length [$wire getLength]
  }
}
puts $file [format "signal wire %.0f um" [microns $length]]

# ports that meet logic with no buffer between
set clock_ports [lmap source [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]] {get_full_name $source}]
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] > 1 || ([llength $cells] == 1 && ![regexp {^BUF} [lindex $cells 0]])} {
    lappend bare [$bterm getName]
  }
}
puts $file "ports without a buffer [llength $bare]: $bare"
close $file

# timing at each corner
# Worst slack, total negative slack and failing ends of setup and hold, over all clocks.
proc slack_summary {corner delay {ends {}}} {
  set worst ""
  set total 0.0
  set failing 0
  set to [expr {[llength $ends] ? [list -to $ends] : {}}]
  foreach path [find_timing_paths -scene $corner -path_delay $delay {*}$to -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1e6] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [format "worst %.1f ps, total negative %.1f ps, %d failing ends" $worst $total $failing]
}

# Clock arrival at the registers' clock pins and at the register files' clock pins: late edge, rising.
proc late_arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double -strict $late]} {
    return $late
  }
  return ""
}
proc clock_arrivals {corner clock} {
  set registers {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {$cell ni $::env(MACROS) && [set time [late_arrival $pin $corner $clock]] ne ""} {
      lappend registers $time
    }
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"
            && [set time [late_arrival [sta::db_to_sta_pin $iterm] $corner $clock]] ne ""} {
          lappend macros $time
        }
      }
    }
  }
  return [list $registers $macros]
}
proc spread {times} {
  if {[llength $times] == 0} {
    return "none"
  }
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%d pins, latency %.1f to %.1f ps, mean %.1f, skew %.1f ps" [llength $times] \
    [lindex $sorted 0] [lindex $sorted end] $mean [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set macro_inputs {}
foreach macro $::env(MACROS) {
  foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
    lappend macro_inputs {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set file [open $out a]
foreach corner $::env(CORNERS) {
  puts $file "\ncorner $corner"
  puts $file "setup: [slack_summary $corner max]"
  puts $file "hold: [slack_summary $corner min]"
  puts $file "hold at the register files' inputs: [slack_summary $corner min $macro_inputs]"
  lassign [clock_arrivals $corner core_clk] registers macros
  puts $file "core_clk registers: [spread $registers]"
  puts $file "core_clk register files: [spread $macros]"
  foreach view $::env(BLOCK_LIBS) {
    if {![string match *_$corner.lib $view]} {
      continue
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $::env(BLOCK)} {
        continue
      }
      set pin [sta::db_to_sta_pin [$inst findITerm clk]]
      set time [late_arrival $pin $corner core_clk]
      set inside [view_latency $view clk [get_property $pin slew_max_rise]]
      puts $file [format "core_clk partition %s: clock pin %.1f ps, view's tree %.1f ps, its registers %.1f ps" \
        [$inst getName] $time $inside [expr {$time + $inside}]]
    }
  }
}
close $file
tee -file $out -append -quiet {report_clock_skew -digits 1}
tee -file $out -append -quiet {report_check_types -violators -max_slew -max_capacitance -max_fanout}

# run times, the last of each stage
if {[file exists $::env(IN_TIMES)]} {
  set times [open $::env(IN_TIMES)]
  set last [dict create]
  foreach line [split [read $times] \n] {
    if {[regexp {^(\S+) (.*wall.*)$} $line -> stage text]} {
      dict set last $stage $text
    }
  }
  close $times
  set file [open $out a]
  puts $file "\nrun times"
  dict for {stage text} $last {
    puts $file "$stage $text"
  }
  close $file
}
