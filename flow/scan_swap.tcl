source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan_swap: no cell $name"
  }
  return $master
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc attach {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Replace a flop by the scan flop of its edge and threshold. D, CLK and the output keep their nets, SE goes to
# scan_en and SI stays open for the stitch. A flop with Q gets an inverter behind QN, since the scan flops have
# QN only.
proc swap_flop {flop scan_cell} {
  global scan_enable
  set block [ord::get_db_block]
  set name [$flop getName]
  regexp {_ASAP7_75t_[A-Z]+$} [[$flop getMaster] getName] flavor
  set scan_master [master $scan_cell$flavor]
  set nets [dict create]
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $flop
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK} {
    if {[dict exists $nets $pin]} {
      attach $scan $pin [dict get $nets $pin]
    }
  }
  attach $scan SE $scan_enable
  if {[dict exists $nets QN]} {
    attach $scan QN [dict get $nets QN]
  }
  if {[dict exists $nets Q]} {
    set inverted [new_net ${name}_qn]
    attach $scan QN $inverted
    set inverter [odb::dbInst_create $block [master INVx1$flavor] ${name}_q_inv]
    attach $inverter A $inverted
    attach $inverter Y [dict get $nets Q]
    return 1
  }
  return 0
}

# flops by kind
set rising {}
set falling {}
set asynchronous {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFH} $name]} {
    lappend rising $inst
  } elseif {[regexp {^DFFL} $name]} {
    lappend falling $inst
  } elseif {[regexp {^DFFASR} $name]} {
    lappend asynchronous $inst
  } elseif {[regexp {^(DFF|SDF)} $name]} {
    error "scan_swap: no scan rule for $name ([$inst getName])"
  }
}

# rising and falling edge flops
set inverters 0
foreach flop $rising {
  incr inverters [swap_flop $flop SDFHx1]
}
foreach flop $falling {
  incr inverters [swap_flop $flop SDFLx1]
}

# flops with asynchronous set and reset
# No scan flop has an asynchronous reset. These keep their cell and get a scan mux (AO22 of scan_en with SI,
# and of its inverse with D) in front of D; their reset and set are held inactive in shift by an OR with
# scan_en. The stitch finds the mux's SI input by the property scan_in.
if {[llength $asynchronous] > 0} {
  set shift_off [new_net scan_en_n]
  set inverter [odb::dbInst_create $block [master INVx2_ASAP7_75t_R] scan_en_n_inv]
  attach $inverter A $scan_enable
  attach $inverter Y $shift_off
}
foreach flop $asynchronous {
  set name [$flop getName]
  set data [$flop findITerm D]
  set functional [$data getNet]
  $data disconnect
  set muxed [new_net ${name}_scan_d]
  set mux [odb::dbInst_create $block [master AO22x1_ASAP7_75t_R] ${name}_scan_mux]
  attach $mux A1 $scan_enable
  attach $mux B1 $shift_off
  attach $mux B2 $functional
  attach $mux Y $muxed
  $data connect $muxed
  odb::dbStringProperty_create $flop scan_in "[$mux getName]/A2"

  foreach pin {RESETN SETN} {
    set iterm [$flop findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    # a pin tied high by a tie cell stays inactive anyway
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    $iterm disconnect
    set held [new_net ${name}_[string tolower $pin]_scan]
    set gate [odb::dbInst_create $block [master OR2x2_ASAP7_75t_R] ${name}_[string tolower $pin]_hold]
    attach $gate A $net
    attach $gate B $scan_enable
    attach $gate Y $held
    $iterm connect $held
  }
}

global_connect
puts "scan_swap: [llength $rising] rising edge flops to SDFHx1, [llength $falling] falling edge flops to SDFLx1,\
  [llength $asynchronous] asynchronous flops with a scan mux, $inverters output inverters"
write_db $::env(OUT_DB)
