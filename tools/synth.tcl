# gatesyn tools/synth.tcl LEVEL RTL_LIST OUT_DIR, from the repository's root
lassign $argv level rtl_list out_dir
if {$level ni {qgroup evsched} || ![file exists $rtl_list] || $out_dir eq ""} {
    error "usage: gatesyn tools/synth.tcl qgroup|evsched RTL_LIST OUT_DIR"
}
set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Slow corner, cells first. The macros' views are in ns, and the first library sets the unit. SLVT stays out,
# since adding it gained no slack on the first builds.
set flavours {RVT LVT}
set libraries {}
foreach flavour $flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libraries [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
    }
}
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib
foreach library $libraries {
    read_liberty $library
}

# layout estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
read_lef -library [list $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl

# Weak cells as the platform bars them, and the scan flops, which layout swaps in. Flops other than DFFHQNx1,
# DFFLQNx1 and DFFASRHQNx1 have no one-to-one scan twin.
set_dont_use -quiet {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFHQNx2_ASAP7_75t_* DFFHQNx3_ASAP7_75t_*
    DFFLQNx2_ASAP7_75t_* DFFLQNx3_ASAP7_75t_*}

# Registers as written, for the register-level checks. These also hold each register's polarity, so a flop
# that is read only inverted keeps an inverter behind QN. Only the free policy stores complements, and the
# sign-off RTL check then fails to pair those registers with the RTL's.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates, synchronizers and reset synchronizers keep their cells and borders. Patterns, since a level
# may lack one of them.
set_keep_hierarchy -ports clock_gate* sync_2ff* reset_sync*

# sources
set files {}
foreach line [split [read [open $rtl_list]] "\n"] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
if {$level eq "evsched"} {
    read_rtl -top evsched -blackbox qgroup {*}$files
    set_reset_inputs {rst_n trst_n}
} else {
    read_rtl -top qgroup {*}$files
    set_reset_inputs rst_n
}

# The constraints source the sign-off command's arrival procedures and pieces from beside them.
set env(DESIGN_HOME) [pwd]
read_sdc -read_dir /opt/signoff sdc/$level/flow.sdc

file mkdir $out_dir
set list [open $out_dir/liberty.f w]
puts $list [join $libraries "\n"]
close $list

synthesize -stages $out_dir/stages

# netlist and reports
write_netlist -flat $out_dir/$level.v
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 -format end > $out_dir/timing_ends.txt
report_checks -path_count 5 > $out_dir/timing_paths.txt
report_check_types > $out_dir/electrical.txt
write_register_record $out_dir/registers.tsv

# cell summary
set counts [dict create total 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 blocks 0 slvt 0 lvt 0 rvt 0]
set area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    dict incr counts total
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        dict incr counts blocks
        continue
    }
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        continue
    }
    if {[get_property $cell is_buffer]} { dict incr counts buffers }
    if {[string match TIE* $ref]} { dict incr counts ties }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $ref]} { dict incr counts flops }
    if {[string match ICG* $ref]} { dict incr counts clock_gates }
    switch -glob -- $ref {
        *_ASAP7_75t_SL { dict incr counts slvt }
        *_ASAP7_75t_L { dict incr counts lvt }
        *_ASAP7_75t_R { dict incr counts rvt }
    }
}
set cells [expr {[dict get $counts total] - [dict get $counts macros] - [dict get $counts blocks]}]
set summary [open $out_dir/summary.txt w]
puts $summary "level $level"
puts $summary "cells $cells"
puts $summary "cells_without_buffers_ties [expr {$cells - [dict get $counts buffers] - [dict get $counts ties]}]"
foreach key {buffers ties flops clock_gates macros blocks slvt lvt rvt} {
    puts $summary "$key [dict get $counts $key]"
}
puts $summary "slvt_share [format %.3f [expr {double([dict get $counts slvt]) / max($cells, 1)}]]"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "worst_slack_ideal_clock_ps [format %.1f [worst_slack -max]]"
close $summary
