source $::env(FLOW_DIR)/open_stage.tcl
source $::env(FLOW_DIR)/block_views.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# register files and partitions off the clock
# The tree builder would give the register files a tree of their own, clocked well apart from the registers
# that feed them, and would count a partition's own tree as a leaf's delay deep in the register tree. Their
# clock pins leave the net while the tree is built and join it after. A register file whose clock pins lie
# behind clock gates leaves with the gates' clock pins; its own clock pin is the one that the lead is aimed at,
# and the gates take the size CTS_MACRO_GATE.
proc macro_behind_gate {inst} {
  # the register file's clock pin that a clock gate drives, or "" if the gate drives none
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    return ""
  }
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] in $::env(MACROS)} {
      return $load
    }
  }
  return ""
}
set macro_pins {}
set macro_aim [dict create]
set block_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  if {$cell in $::env(MACROS)} {
    lappend macro_pins $iterm
    dict set macro_aim [$inst getName] $iterm
  } elseif {$cell eq $::env(BLOCK)} {
    lappend block_pins $iterm
  } elseif {[string match ICG* $cell] && [set load [macro_behind_gate $inst]] ne ""} {
    lappend macro_pins $iterm
    dict set macro_aim [[$load getInst] getName] $load
  }
}
set gate_master [[ord::get_db] findMaster $::env(CTS_MACRO_GATE)]
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
foreach iterm [concat $macro_pins $block_pins] {
  $iterm disconnect
}
puts "cts: [llength $macro_pins] register file and clock gate pins, [llength $block_pins] partition clock pins held off the tree"

# tree
set_cts_config -buf_list $::env(CTS_BUFFERS)
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_ARGS)

proc arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}
proc register_mean {} {
  set total 0.0
  set registers 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock] && abs($time) < 1e6} {
      set total [expr {$total + $time}]
      incr registers
    }
  }
  return [expr {$total / $registers}]
}

# partitions onto a tree of their own
# A partition's registers lie behind its own tree, whose delay the partition's timing view gives as the clock
# tree path of its clock pin. The partitions get a small tree from the clock port, built for their pins
# alone, and then the earlier of the two trees is delayed at its root until the partitions' registers see
# the clock when the top's registers do.
proc delay_root {root_iterm delay} {
  # buffers one after another in front of a tree's root, until the root comes delay later
  set start [arrival $root_iterm]
  set count 0
  while {[arrival $root_iterm] - $start < $delay - 8.0 && $count < 40} {
    set net [$root_iterm getNet]
    set box [[$root_iterm getInst] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins [list [sta::db_to_sta_pin $root_iterm]] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name clock_delay -net_name clock_delay
    incr count
    estimate_parasitics -placement
  }
  return $count
}

if {[llength $block_pins] > 0} {
  set view ""
  foreach file $::env(BLOCK_LIBS) {
    if {[string match *_slow.lib $file]} {
      set view $file
    }
  }
  set root_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
  set root [odb::dbInst_create $block $root_master clock_partition_root]
  set net [odb::dbNet_create $block clock_partition_root_y]
  $net setSigType CLOCK
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $net
  foreach iterm $block_pins {
    $iterm connect $net
  }
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  lassign [centre $port_box] x y
  set core [$block getCoreArea]
  $root setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$root_master getWidth]))}] \
    [expr {min($y, [$core yMax] - 3 * [$root_master getHeight])}]
  $root setPlacementStatus PLACED
  detailed_placement
  clock_tree_synthesis -clk_nets clock_partition_root_y -max_skew $::env(CTS_MAX_SKEW)
  estimate_parasitics -placement

  set registers [register_mean]
  set partitions {}
  foreach iterm $block_pins {
    set pin [sta::db_to_sta_pin $iterm]
    set slew [get_property $pin slew_max_rise]
    set inside [view_latency $view clk $slew]
    lappend partitions [list [arrival $iterm] $inside]
  }
  set late 0.0
  foreach partition $partitions {
    set late [expr {$late + [tcl::mathop::+ {*}$partition] / [llength $partitions]}]
  }
  puts [format "cts: registers' mean clock arrival %.1f, partitions' registers %.1f (pin and view)" \
    $registers $late]
  set roots {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
      lappend roots $iterm
    }
  }
  if {[llength $roots] != 1} {
    error "cts: the clock port drives [llength $roots] cells besides the partitions' tree, not one root"
  }
  set first_buffer [lindex $roots 0]
  if {$late > $registers} {
    set count [delay_root $first_buffer [expr {$late - $registers}]]
    puts "cts: register tree delayed by $count buffers"
  } else {
    set count [delay_root [$root findITerm A] [expr {$registers - $late}]]
    puts "cts: partition tree delayed by $count buffers"
  }
  estimate_parasitics -placement
  foreach iterm $block_pins {
    set pin [sta::db_to_sta_pin $iterm]
    set time [arrival $iterm]
    set inside [view_latency $view clk [get_property $pin slew_max_rise]]
    puts [format "cts: %s clock pin at %.1f, view's tree %.1f, its registers at %.1f" \
      [[$iterm getInst] getName] $time $inside [expr {$time + $inside}]]
  }
}

# register files onto the tree
# Each register file gets a clock buffer of its own beside its clock pins, which keeps their 50 fF off the
# registers' branches. The buffer hangs on the upright net of the tree, near the register file, whose
# arrival puts the register file CTS_MACRO_LEAD ahead of the registers' mean at the slow corner. The lead
# gives the wrapper registers' short paths into the register file part of its 50 ps hold time, and the read
# data more time; the paths into it start from a register beside it and have time to spare.
proc tree_nets {net inverted} {
  set found [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKINV|INV)} $cell] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[tree_nets [[$inst findITerm Y] getNet] [expr {$inverted != [regexp {INV} $cell]}]]
    }
  }
  return $found
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set sources {}
foreach item [tree_nets $clock_net 0] {
  lassign $item net inverted
  if {!$inverted && [driver $net] ne ""} {
    lappend sources $net
  }
}
if {[llength $sources] == 0} {
  error "cts: the tree of clk has no upright net behind a buffer"
}

estimate_parasitics -placement
set mean [register_mean]
set target [expr {$mean - $::env(CTS_MACRO_LEAD)}]
puts [format "cts: registers' mean clock arrival %.1f, register files aimed at %.1f" $mean $target]

set macros [dict create]
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set inst [[macro_behind_gate $inst] getInst]
  }
  dict lappend macros [$inst getName] $iterm
}
set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set reach [expr {$::env(CTS_MACRO_REACH) * $dbu}]
set count 0
dict for {name pins} $macros {
  set aim [dict get $macro_aim $name]
  lassign [centre [$aim getBBox]] x y
  set near {}
  foreach net $sources {
    lassign [centre [[[driver $net] getInst] getBBox]] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance <= $reach} {
      lappend near [list $distance $net [arrival [driver $net]]]
    }
  }
  if {[llength $near] == 0} {
    error "cts: no net of the tree within $::env(CTS_MACRO_REACH) um of $name"
  }
  set near [lsort -real -index 0 $near]

  set buffer [odb::dbInst_create $block $buffer_master clock_macro_buffer_$count]
  incr count
  set net [odb::dbNet_create $block [$buffer getName]_y]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {$x + 2 * $dbu}] [expr {$y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED

  # The buffer's delay from a first hookup to the nearest net ranks the nets; the best few are tried.
  lassign [lindex $near 0] distance source source_arrival
  [$buffer findITerm A] connect $source
  estimate_parasitics -placement
  set delay [expr {[arrival $aim] - $source_arrival}]
  # A long wire from a far net is priced, since its delay after routing strays furthest from the estimate.
  set wire_cost [expr {$::env(CTS_MACRO_WIRE_COST) / $dbu}]
  set ranked [lsort -real -index 0 [lmap candidate $near {
    lassign $candidate distance net time
    list [expr {abs($time + $delay - $target) + $wire_cost * $distance}] $net $distance
  }]]
  set best ""
  foreach candidate [lrange $ranked 0 [expr {$::env(CTS_MACRO_TRIES) - 1}]] {
    lassign $candidate rank source distance
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $source
    estimate_parasitics -placement
    set cost [expr {abs([arrival $aim] - $target) + $wire_cost * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $source]
    }
  }
  set source [lindex $best 1]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $source
  estimate_parasitics -placement
  puts [format "cts: %s behind %s on %s, clock at %.1f" $name [$buffer getName] [$source getName] \
    [arrival $aim]]
}
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# repair behind the tree
# The constraints are read again with the tree in place, so that the port budgets count from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# scan_en hold
# The enable reaches every scan flop through one tree from its pin, so it must come a whole clock latency
# after the edge. Placement parasitics give the clock less delay than the global route does, so buffers go in
# front of the tree until its worst hold slack at the fast corner reaches SCAN_EN_HOLD_MARGIN.
if {[info exists ::env(SCAN_EN_HOLD_MARGIN)]} {
  proc enable_hold_slack {port} {
    set worst 1e9
    foreach path [find_timing_paths -from $port -path_delay min -corner fast -sort_by_slack] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
  }
  set enable_port [get_ports scan_en]
  set inserted 0
  while {$inserted < 40 && [enable_hold_slack $enable_port] < $::env(SCAN_EN_HOLD_MARGIN)} {
    set loads [get_pins -of_objects [get_nets -of_objects $enable_port] -filter "direction == input"]
    set box [[sta::sta_to_db_inst [get_property [lindex $loads 0] instance]] getBBox]
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $loads \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name scan_en_delay -net_name scan_en_delay
    incr inserted
    estimate_parasitics -placement
  }
  puts "cts: $inserted buffers in front of the scan_en tree, worst hold slack\
    [format %.1f [enable_hold_slack $enable_port]] ps"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
write_db $::env(OUT_DB)
