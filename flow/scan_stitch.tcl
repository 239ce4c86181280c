source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan_stitch: no cell $name"
  }
  return $master
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a clock pin back through buffers, inverters and clock gates to its port; returns the port and
# whether the clock arrives inverted.
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set source [driver $net]
    if {$source eq ""} {
      break
    }
    set inst [$source getInst]
    set cell [[$inst getMaster] getName]
    if {[string match INV* $cell]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
  error "scan_stitch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
}

# The clock gate, if any, that a clock pin hangs behind, through buffers and inverters
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set source [driver $net]] ne ""} {
    set inst [$source getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      return [$inst getName]
    } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# scan elements
# An element is a scan flop (length 1) or, at the top, one chain of a partition (its length from the
# partition's chain file). Each records its scan input and output pins, clock, edge and place.
set elements {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set property [odb::dbStringProperty_find $inst scan_in]
  if {[regexp {^SDF([HL])} $cell -> edge]} {
    set scan_in [$inst findITerm SI]
  } elseif {$property ne "NULL"} {
    lassign [split [$property getValue] /] mux pin
    set scan_in [[$block findInst $mux] findITerm $pin]
    set edge H
  } else {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] clock inverted
  set falling [expr {($edge eq "L") != $inverted}]
  lappend elements [dict create name [$inst getName] in $scan_in out [$inst findITerm QN] length 1 \
    clock $clock falling $falling place [centre [$inst findITerm CLK]] clock_net [[$inst findITerm CLK] getNet] \
    gate [clock_gate [$inst findITerm CLK]]]
}
set flops [llength $elements]

foreach chain_file $::env(BLOCK_SCAN_CHAINS) {
  set lengths {}
  set file [open $chain_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) length (\d+)} $line -> index length]} {
      dict set lengths $index $length
    }
  }
  close $file
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BLOCK)} {
      continue
    }
    dict for {index length} $lengths {
      set scan_in [$inst findITerm scan_in\[$index\]]
      lassign [clock_source [$inst findITerm clk]] clock inverted
      lappend elements [dict create name [$inst getName]/$index in $scan_in \
        out [$inst findITerm scan_out\[$index\]] length $length clock $clock falling 0 \
        place [centre $scan_in] clock_net [[$inst findITerm clk] getNet] block 1]
    }
  }
}

# order by place
# Elements follow a serpentine through horizontal strips of the die. Falling-edge flops go first, so that
# they head a chain, then the other clocks' flops, so that each chain changes clock at most once or twice.
set strip [expr {round($::env(SCAN_STRIP) * $dbu)}]
set clock_counts [dict create]
foreach element $elements {
  dict incr clock_counts [dict get $element clock] [dict get $element length]
}
set main_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_counts] 0]
# With SCAN_GATE_BIN (um) over 0, each strip is cut into bins of that length, and within a bin the flops
# behind one clock gate keep together, each group in the serpentine's direction. A chain then passes from one
# clock branch to another about once a gate in each bin, not at every other flop, at the cost of a little
# scan wire: after routing, the branches of the top's gates arrive up to 100 ps apart, and each pass between
# them needs hold padding. Kept together over the whole die, a gate's flops took 2.5 times the scan wire.
set bin_length [expr {[info exists ::env(SCAN_GATE_BIN)] ? round($::env(SCAN_GATE_BIN) * $dbu) : 0}]
set keyed {}
foreach element $elements {
  lassign [dict get $element place] x y
  set row [expr {$y / $strip}]
  set along [expr {$row % 2 ? -$x : $x}]
  if {$bin_length > 0} {
    set bin [expr {$x / $bin_length}]
    set bin_along [expr {$row % 2 ? -$bin : $bin}]
    set gate [expr {[dict exists $element gate] ? [dict get $element gate] : ""}]
  } else {
    set bin_along $along
    set gate ""
  }
  set group [expr {[dict get $element falling] ? 0 : ([dict get $element clock] eq $main_clock ? 2 : 1)}]
  lappend keyed [list $group $row $bin_along $gate $along $element]
}
set keyed [lsort -integer -index 4 $keyed]
set keyed [lsort -index 3 $keyed]
set keyed [lsort -integer -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]
set ordered [lmap item $keyed {lindex $item 5}]

# hops between clock branches: a hop from one flop to the next whose clock pins hang on different nets
set branch_hops 0
set previous ""
foreach element $ordered {
  if {$previous ne "" && ![dict exists $element block] && ![dict exists $previous block]
      && [dict get $element clock_net] ne [dict get $previous clock_net]} {
    incr branch_hops
  }
  set previous $element
}
set scan_wire 0
set previous ""
foreach element $ordered {
  if {$previous ne ""} {
    lassign [dict get $previous place] x1 y1
    lassign [dict get $element place] x2 y2
    incr scan_wire [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set previous $element
}
puts [format "scan_stitch: %d hops between clock nets in scan order, %.0f um between consecutive elements" \
  $branch_hops [expr {double($scan_wire) / $dbu}]]

# chains of equal length
# Every chain gets an equal share of the total length. Partition chains go first, one to each chain in the
# order of places while there are chains enough; the flops then fill each chain up to its share, also in the
# order of places, so that a chain's flops lie together and near its partition chain.
set scan_ins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_ins $index
  }
}
set chain_count [llength $scan_ins]
set total 0
foreach element $ordered {
  incr total [dict get $element length]
}
set needed [expr {int(ceil(double($total) / $::env(SCAN_CHAIN_MAX)))}]
puts "scan_stitch: $flops flops and [expr {[llength $elements] - $flops}] partition chains, length $total;\
  $chain_count chains, at least $needed needed"
if {$chain_count < $needed} {
  error "scan_stitch: $total flops need $needed chains of at most $::env(SCAN_CHAIN_MAX), the design has $chain_count"
}

set room {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend room [expr {$total / $chain_count + ($index < $total % $chain_count)}]
}
set chains [lrepeat $chain_count {}]
set singles {}
set rank 0
foreach element $ordered {
  dict set element rank [incr rank]
  if {![dict exists $element block]} {
    lappend singles $element
    continue
  }
  set best 0
  for {set index 1} {$index < $chain_count} {incr index} {
    if {[lindex $room $index] > [lindex $room $best]} {
      set best $index
    }
  }
  lset chains $best [concat [lindex $chains $best] [list $element]]
  lset room $best [expr {[lindex $room $best] - [dict get $element length]}]
}
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
  set count [lindex $room $index]
  if {$count < 0} {
    error "scan_stitch: partition chains overrun chain $index by [expr {-$count}] flops"
  }
  set members [concat [lindex $chains $index] [lrange $singles $start [expr {$start + $count - 1}]]]
  lset chains $index [lsort -command {apply {{a b} {
    expr {[dict get $a rank] - [dict get $b rank]}
  }}} $members]
  incr start $count
}

# no chain ends on a synchronizer's first stage
proc first_stage {element} {
  if {[dict exists $element block]} {
    return 0
  }
  set net [[[[dict get $element out] getInst] findITerm D] getNet]
  if {$net eq "NULL" || [set source [driver $net]] eq ""} {
    return 0
  }
  set inst [$source getInst]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[lindex [clock_source [$inst findITerm CLK]] 0] ne [dict get $element clock]}]
}
set balanced {}
foreach chain $chains {
  if {[llength $chain] > 1 && [first_stage [lindex $chain end]]} {
    set chain [concat [lrange $chain 0 end-2] [list [lindex $chain end] [lindex $chain end-1]]]
  }
  lappend balanced $chain
}
set chains $balanced

# stitch
# Each flop's QN feeds the next SI (the chain inverts at every flop). A lockup latch, clocked by the
# launching side's clock, goes where the clock changes and where a chain enters or leaves a partition.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_[[$iterm getMTerm] getName]]
    $iterm connect $net
  }
  return $net
}

# a tie cell left without loads goes
proc feed {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    set source [driver $old]
    if {$source ne "" && [regexp {^TIE} [[[$source getInst] getMaster] getName]]
        && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      odb::dbInst_destroy [$source getInst]
      odb::dbNet_destroy $old
    }
  }
  $iterm connect $net
}

set latches 0
proc lockup {from to net} {
  global latches
  set block [ord::get_db_block]
  set name scan_lockup_$latches
  incr latches
  set latch [odb::dbInst_create $block [master DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm CLK] connect [dict get $from clock_net]
  [$latch findITerm D] connect $net
  set passed [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $passed
  lassign [dict get $from place] x1 y1
  lassign [dict get $to place] x2 y2
  $latch setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  $latch setPlacementStatus PLACED
  return $passed
}

set report {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set scan_out [$block findBTerm scan_out\[$index\]]
  # The constant that the RTL drives on scan_out goes, with the buffers that synthesis may have put behind its
  # tie cell; a net left with its driver alone would be written out under the port's name, beside the chain.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    while {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set source [driver $tied]
      if {$source eq ""} {
        break
      }
      set inst [$source getInst]
      set cell [[$inst getMaster] getName]
      if {![regexp {^(TIE|BUF)} $cell]} {
        error "scan_stitch: scan_out\[$index\] was driven by $cell [$inst getName], not a constant"
      }
      set input [expr {[regexp {^BUF} $cell] ? [[$inst findITerm A] getNet] : "NULL"}]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $tied
      set tied $input
    }
  }
  set net [port_net scan_in\[$index\]]
  set previous ""
  set length 0
  set lines {}
  foreach element $chain {
    if {$previous ne "" && ([dict get $previous clock] ne [dict get $element clock]
        || [dict exists $previous block] || [dict exists $element block])} {
      set net [lockup $previous $element $net]
      lappend lines "  lockup [expr {$latches - 1}]"
    }
    feed [dict get $element in] $net
    set net [output_net [dict get $element out]]
    set previous $element
    incr length [dict get $element length]
    lappend lines "  [dict get $element name] [dict get $element clock][expr {[dict get $element falling] ? " falling" : ""}]"
  }
  $scan_out connect $net
  lappend report "chain $index length $length in scan_in\[$index\] out scan_out\[$index\]" {*}$lines
  puts "scan_stitch: chain $index length $length"
}

# scan_en buffer tree
# The enable's loads are clustered by place, at most SCAN_FANOUT to a buffer, level by level up to the port;
# the leaves are BUFx6f, the levels above BUFx12f, which drive the longer wires between clusters.
proc clusters {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [clusters [lrange $sorted $half end] $limit]]
}

# Buffers and inverters that placement put on the enable are taken out first. Loads that it reached
# inverted (none but logic of the design's own) get one inverter of their own.
proc enable_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $cell] && [$inst getName] ne "scan_en_n_inv"} {
      set output [[$inst findITerm Y] getNet]
      lappend loads {*}[enable_loads $output [expr {$inverted != [regexp {INV} $cell]}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend loads [concat [centre $iterm] [list $iterm $inverted]]
    }
  }
  return $loads
}
set enable [[$block findBTerm scan_en] getNet]
set loads {}
set inverted_loads {}
foreach load [enable_loads $enable 0] {
  if {[lindex $load 3]} {
    lappend inverted_loads $load
  } else {
    lappend loads [lrange $load 0 2]
  }
}
if {[llength $inverted_loads] > 0} {
  set inverter [odb::dbInst_create $block [master INVx2_ASAP7_75t_R] scan_en_inverted]
  set net [odb::dbNet_create $block scan_en_inverted_y]
  [$inverter findITerm Y] connect $net
  foreach load $inverted_loads {
    feed [lindex $load 2] $net
  }
  lassign [lindex $inverted_loads 0] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  lappend loads [list $x $y [$inverter findITerm A]]
}

set buffers 0
set level 0
set tree {}
while {[llength $loads] > $::env(SCAN_FANOUT)} {
  set upper {}
  foreach cluster [clusters $loads $::env(SCAN_FANOUT)] {
    set name scan_en_buffer_${level}_$buffers
    incr buffers
    set buffer [odb::dbInst_create $block [master [expr {$level ? "BUFx12f_ASAP7_75t_R" : "BUFx6f_ASAP7_75t_R"}]] $name]
    set net [odb::dbNet_create $block ${name}_y]
    [$buffer findITerm Y] connect $net
    lappend tree $buffer $net
    set x 0
    set y 0
    foreach load $cluster {
      feed [lindex $load 2] $net
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $enable
    lappend upper [list $x $y [$buffer findITerm A]]
  }
  set loads $upper
  incr level
}

# The tree is kept as built: placement's repairs would chain its buffers again. Over a die as large as the
# top's, the upper nets span the die, so there only the buffers are kept and repair may add repeaters on
# the nets.
set keep_nets [expr {![info exists ::env(SCAN_EN_REPEATERS)] || !$::env(SCAN_EN_REPEATERS)}]
foreach {buffer net} $tree {
  $buffer setDoNotTouch 1
  if {$keep_nets} {
    $net setDoNotTouch 1
  }
}
puts "scan_stitch: $latches lockup latches, $buffers scan_en buffers in $level levels"

# chain trace
# Each chain is followed from its scan_in port to its scan_out port over the nets just made, and must hold
# the flops that it was given.
proc chain_step {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set name [$inst getName]
    if {$pin eq "SI" && [regexp {^SDF} [[$inst getMaster] getName]]} {
      return [list [[$inst findITerm QN] getNet] 1]
    } elseif {$pin eq "A2" && [string match *_scan_mux $name]} {
      set flop [[ord::get_db_block] findInst [string range $name 0 end-9]]
      return [list [[$flop findITerm QN] getNet] 1]
    } elseif {$pin eq "D" && [string match scan_lockup_* $name]} {
      return [list [[$inst findITerm Q] getNet] 0]
    } elseif {[regexp {^scan_in\[(\d+)\]$} $pin -> index] && [[$inst getMaster] getName] eq $::env(BLOCK)} {
      global block_lengths
      return [list [[$inst findITerm scan_out\[$index\]] getNet] [dict get $block_lengths $index]]
    }
  }
  return ""
}
set block_lengths {}
foreach element $elements {
  if {[dict exists $element block]} {
    dict set block_lengths [lindex [split [dict get $element name] /] end] [dict get $element length]
  }
}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set length 0
  set expected 0
  foreach element [lindex $chains $index] {
    incr expected [dict get $element length]
  }
  while {[[$block findBTerm scan_out\[$index\]] getNet] ne $net} {
    set step [chain_step $net]
    if {$step eq "" || $length > $expected} {
      error "scan_stitch: chain $index breaks after $length flops at net [$net getName]"
    }
    lassign $step net count
    incr length $count
  }
  if {$length != $expected} {
    error "scan_stitch: chain $index holds $length flops, $expected expected"
  }
}
puts "scan_stitch: all $chain_count chains traced from scan_in to scan_out"

global_connect
set file [open $::env(OUT_CHAINS) w]
puts $file "# scan chains of $::env(DESIGN), in shift order from scan_in; written by the layout flow's scan stitch"
puts $file [join $report \n]
close $file
write_db $::env(OUT_DB)
