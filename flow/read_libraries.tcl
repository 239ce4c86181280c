set platform $::env(PLATFORM_DIR)

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach view $::env(BLOCK_LEFS) {
  read_lef $view
}

# timing views by corner, the slow one alone unless CORNERS names more
# The standard cells go first, since the first library sets the units. The register files have a typical
# view only, which stands in at every corner; a block's view is the one of the corner in its name.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set codes {slow SS fast FF typical TT}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set code [dict get $codes $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavor {RVT LVT SLVT} {
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_${code}_nldm_211120.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${code}_nldm_220122.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_${code}_nldm_211120.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${code}_nldm_211120.lib.gz
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${code}_nldm_220123.lib
  }
  foreach macro $::env(MACROS) {
    read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
  }
  foreach view $::env(BLOCK_LIBS) {
    if {[string match *_$corner.lib $view]} {
      read_liberty {*}$scope $view
    }
  }
}
