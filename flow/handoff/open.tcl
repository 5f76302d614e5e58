# libraries by corner
set file [open $::env(HANDOFF_LIBRARIES)]
foreach line [split [read $file] \n] {
  if { [regexp {^(\w+): (\S.*)$} $line -> name value] } {
    set libraries($name) $value
  }
}
close $file

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
array set kit_corners { slow WC fast BC typical TC }
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach library [concat $libraries($kit_corners($corner)_NLDM_LIB_FILES) $libraries(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}

read_db $::env(HANDOFF_ODB)

# parasitics
# Estimates stand in for the extracted SPEF only when the make variable asks for them, to try the views on a
# placed database.
if { $::env(HANDOFF_PARASITICS) == "estimate" } {
  source flow/layer_rc.tcl
  estimate_parasitics -placement
} else {
  foreach corner $::env(HANDOFF_CORNERS) {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
  }
}

# constraints on the built tree
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
