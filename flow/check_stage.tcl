source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(IN_DB)

proc count_lines {file pattern} {
  set channel [open $file]
  set count [llength [lsearch -all -regexp -nocase [split [read $channel] "\n"] $pattern]]
  close $channel
  return $count
}

# constraints: every object that the SDC names must exist
set sdc_log $::env(OUT_REPORT).sdc.log
log_begin $sdc_log
read_sdc $::env(SDC)
log_end
set unmatched [count_lines $sdc_log {not found|no such|matches nothing|unknown (port|pin|cell|net|clock)}]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints and other setup faults
set setup_report $::env(OUT_REPORT).setup
log_begin $setup_report
check_setup -verbose
log_end
set unconstrained [count_lines $setup_report {unconstrained|no clock|unclocked|loop}]

# legal placement, macros included
set placement_report $::env(OUT_REPORT).placement
log_begin $placement_report
set placement_fault [catch {check_placement -verbose} message]
log_end

# supplies: every instance's power and ground pins on a net
set open_supply 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open_supply
    }
  }
}

set report [open $::env(OUT_REPORT) w]
puts $report "unmatched_constraints $unmatched"
puts $report "unconstrained $unconstrained"
puts $report "placement_fault $placement_fault"
puts $report "unconnected_supply_pins $open_supply"
close $report
if {$unmatched || $unconstrained || $placement_fault || $open_supply} {
  error "check_stage: unmatched $unmatched, unconstrained $unconstrained, placement $placement_fault, open supply pins $open_supply"
}

# the netlist that the equivalence check compares with the RTL
if {[info exists ::env(OUT_NETLIST)]} {
  write_verilog $::env(OUT_NETLIST)
}
