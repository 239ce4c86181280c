source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "chain_order: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# clock port of a clock pin, through the tree's buffers, inverters and clock gates, and whether it arrives
# inverted
proc clock_port {iterm} {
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
    if {[regexp {^(INV|CKINV)} $cell]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  error "chain_order: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock port"
}

# partition chains, from the partition's own chain order file
set partition_chains {}
if {[info exists ::env(BLOCK_CHAIN_ORDER)] && $::env(BLOCK_CHAIN_ORDER) ne ""} {
  set file [open $::env(BLOCK_CHAIN_ORDER)]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) length (\d+) in \S+ out \S+ output (true|inverted)$} $line -> index length output]} {
      dict set partition_chains $index [list $length [expr {$output eq "inverted"}]]
    }
  }
  close $file
  if {[dict size $partition_chains] == 0} {
    error "chain_order: no chain in $::env(BLOCK_CHAIN_ORDER)"
  }
}

# flops whose scan input is a mux in front of D, as the scan swap recorded them
# Repair may swap the mux's equivalent inputs (A1 and A2 of an AO22), so a pin is known by its group.
set muxed {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_in]
  if {$property ne "NULL"} {
    dict set muxed [regsub {\d+$} [$property getValue] ""] $inst
  }
}

# the next element of a chain on a net
# The scan wire may pass buffers and inverters that the repairs added, and the same net or buffer may feed
# functional logic too. Every scan input reachable through buffers and inverters is collected, and exactly
# one must be found.
proc scan_sinks {net inverted seen} {
  upvar $seen visited
  set found {}
  if {[dict exists $visited [$net getName]]} {
    return {}
  }
  dict set visited [$net getName] 1
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    global muxed
    if {[regexp {^SDF[HL]} $cell] && $pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[dict exists $muxed [$inst getName]/[regsub {\d+$} $pin ""]]} {
      lappend found [list flop [dict get $muxed [$inst getName]/[regsub {\d+$} $pin ""]] $inverted]
    } elseif {[regexp {^(DLL|DHL)} $cell] && $pin eq "D"} {
      lappend found [list lockup $inst $inverted]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list partition $inst $inverted $index]
    } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
      lappend found {*}[scan_sinks [output_net $inst Y] $inverted visited]
    } elseif {[regexp {^INV} $cell] && $pin eq "A"} {
      lappend found {*}[scan_sinks [output_net $inst Y] [expr {!$inverted}] visited]
    }
  }
  return $found
}

# trace each chain
set scan_ins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_ins $index
  }
}
if {[llength $scan_ins] == 0} {
  error "chain_order: $::env(DESIGN) has no scan_in port"
}
set lines [list "# scan chains of $::env(DESIGN) in shift order from scan_in, traced in the routed database"]
set totals {}
foreach index [lsort -integer $scan_ins] {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  if {$net eq "NULL"} {
    error "chain_order: scan_in\[$index\] is not connected"
  }
  # the polarity of the bit on the net, against the bit driven on scan_in
  set inverted 0
  set length 0
  set members {}
  set visited {}
  while 1 {
    set sinks [scan_sinks $net $inverted visited]
    if {[llength $sinks] != 1} {
      error "chain_order: chain $index has [llength $sinks] scan inputs after $length flops at net\
        [$net getName]: [lmap sink $sinks {lindex $sink 0}]"
    }
    lassign [lindex $sinks 0] kind object inverted partition_chain
    set polarity [expr {$inverted ? "inverted" : "true"}]
    if {$kind eq "port"} {
      set out $object
      break
    }
    set inst $object
    set name [$inst getName]
    switch $kind {
      flop {
        lassign [clock_port [$inst findITerm CLK]] clock clock_inverted
        set falling [expr {[regexp {^SDFL} [[$inst getMaster] getName]] != $clock_inverted}]
        lappend members "  $name $clock [expr {$falling ? "falling" : "rising"}] $polarity"
        incr length
        set net [output_net $inst QN]
        set inverted [expr {!$inverted}]
      }
      lockup {
        lassign [clock_port [$inst findITerm CLK]] clock
        lappend members "  lockup $name $clock"
        set net [output_net $inst Q]
      }
      partition {
        if {![dict exists $partition_chains $partition_chain]} {
          error "chain_order: $name scan_in\[$partition_chain\] has no chain in the partition's chain order file"
        }
        lassign [dict get $partition_chains $partition_chain] inner_length inner_inverted
        lassign [clock_port [$inst findITerm clk]] clock
        lappend members "  $name/$partition_chain $clock partition $polarity"
        incr length $inner_length
        set net [output_net $inst scan_out\[$partition_chain\]]
        set inverted [expr {$inverted != $inner_inverted}]
      }
    }
  }
  lappend lines "chain $index length $length in scan_in\[$index\] out $out output $polarity" {*}$members
  lappend totals $length
}

set file [open $::env(OUT_CHAINS) w]
puts $file [join $lines \n]
close $file
puts "chain_order: [llength $totals] chains, lengths [tcl::mathfunc::min {*}$totals] to\
  [tcl::mathfunc::max {*}$totals], [tcl::mathop::+ {*}$totals] scan cells"
