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

# cells by channel
# At a top the standard cells live in the channels around the blocks. Each cell counts in the channel that
# its centre lies in: a vertical channel between block columns, a horizontal one between block rows, or a
# crossing of the two.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BLOCK)} {
    lappend blocks [$inst getBBox]
  }
}
if {[llength $blocks] > 0} {
  proc bands {edges low high} {
    set edges [lsort -integer -unique $edges]
    set bands {}
    set previous $low
    foreach {from to} $edges {
      if {$from > $previous} {
        lappend bands [list $previous $from channel]
      }
      lappend bands [list $from $to block]
      set previous $to
    }
    lappend bands [list $previous $high channel]
    return $bands
  }
  proc band_of {bands value} {
    set index 0
    foreach band $bands {
      if {$value >= [lindex $band 0] && $value < [lindex $band 1]} {
        return $index
      }
      incr index
    }
    return [expr {[llength $bands] - 1}]
  }
  set die [$block getDieArea]
  set xs [bands [lsort -integer -unique [concat {*}[lmap box $blocks {list [$box xMin] [$box xMax]}]]] \
    [$die xMin] [$die xMax]]
  set ys [bands [lsort -integer -unique [concat {*}[lmap box $blocks {list [$box yMin] [$box yMax]}]]] \
    [$die yMin] [$die yMax]]
  set regions [dict create]
  set area [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set column [band_of $xs [expr {([$box xMin] + [$box xMax]) / 2}]]
    set row [band_of $ys [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict incr regions "$column $row" 1
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set area "$column $row" [expr {([dict exists $area "$column $row"] ? [dict get $area "$column $row"] : 0.0)
      + $size}]
  }
  set file [open $out a]
  puts $file "\ncells by channel: band x and y (um), kind, cells, cell area (um2), share of the region's area"
  foreach key [lsort -command {apply {{a b} {
    expr {[lindex $a 0] != [lindex $b 0] ? [lindex $a 0] - [lindex $b 0] : [lindex $b 1] - [lindex $a 1]}
  }}} [dict keys $regions]] {
    set count [dict get $regions $key]
    lassign $key column row
    lassign [lindex $xs $column] x1 x2 xkind
    lassign [lindex $ys $row] y1 y2 ykind
    set kind [expr {$xkind eq "channel" && $ykind eq "channel" ? "crossing" :
      $xkind eq "channel" ? "vertical channel" : $ykind eq "channel" ? "horizontal channel" : "over a block"}]
    set region [expr {[microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]
    puts $file [format "%7.1f-%-7.1f %7.1f-%-7.1f %-18s %6d %8.1f %5.1f%%" [microns $x1] [microns $x2] \
      [microns $y1] [microns $y2] $kind $count [dict get $area $key] [expr {100 * [dict get $area $key] / $region}]]
  }
  close $file
}

# congestion of a trial global route, which is not kept
# The router writes the file only where gcells overflow, so an empty one stands for none.
set congestion_file $::env(OUT_CONGESTION)
file delete -force $congestion_file
tee -file $out -append "global_route -allow_congestion -verbose -congestion_report_file $congestion_file"
if {![file exists $::env(OUT_CONGESTION)]} {
  close [open $::env(OUT_CONGESTION) w]
}

# nets through the crowded gcells, by the signal that they carry
# A net is named by its source: through buffers and inverters back to a register, a block or a port. Logic
# gates have no names of their own, so a gate's net is named by the first register, block pin or port that
# it feeds. Bit indices and numbers are taken off, so that a bus counts once.
proc sink_name {net} {
  set front [list $net]
  set seen [dict create]
  for {set level 0} {$level < 12 && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        return "logic into port [$bterm getName]"
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          return "logic into block [$inst getName]/[[$iterm getMTerm] getName]"
        }
        if {[$master isSequential]} {
          return "logic into register [$inst getName]"
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [set load [$output getNet]] ne "NULL" && ![dict exists $seen [$load getId]]} {
            dict set seen [$load getId] 1
            lappend next $load
          }
        }
      }
    }
    set front $next
  }
  return "logic into nothing near"
}
proc source_name {net} {
  for {set step 0} {$step < 50} {incr step} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      set name [$inst getName]
      if {[[$inst getMaster] isBlock]} {
        return "block [$inst getName]/[[$driver getMTerm] getName]"
      }
      if {[[$inst getMaster] isSequential]} {
        return "register $name"
      }
      return [sink_name $net]
    }
    set net [[$inst findITerm A] getNet]
  }
  return "deep buffer chain"
}
set crowded [dict create]
set markers [open $::env(OUT_CONGESTION)]
foreach line [split [read $markers] \n] {
  if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [set net [$block findNet $name]] ne "NULL"} {
        set signal [regsub -all {\\?\[[0-9]+\\?\]} [source_name $net] {[*]}]
        set signal [regsub -all {_[0-9]+_} $signal {_*_}]
        dict incr crowded $signal
      }
    }
  }
}
close $markers
set file [open $out a]
puts $file "\nsignals through crowded gcells: gcell crossings, source"
foreach {signal count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $crowded] 0 79] {
  puts $file [format "%7d  %s" $count $signal]
}
close $file
