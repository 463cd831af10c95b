foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
report_units
read_db $::env(CHECK_ODB)

set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set masters [$master getName] 1
  }
}
puts "block_masters: [dict keys $masters]"

# PARASITICS
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "parasitics: extracted from $::env(CHECK_SPEF)"
  source [file join [file dirname [info script]] parasitic_annotation.tcl]
  report_annotation
} else {
  source $::env(CHECK_RC)
  if {$::env(CHECK_CLOCK_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CHECK_CLOCK_LAYER)
  }
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# CONSTRAINTS
# Port budgets in the SDC follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# SINKS
# Each line gives the early and late arrival of the rising clock and the worst slew at the pin.
set clock [get_clocks $::env(CHECK_CLOCK)]
proc sink {kind pin} {
  puts "sink: $kind [get_full_name $pin] [get_property $pin arrival_min_rise]\
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]"
}

set macros [list $::env(CHECK_SRAM) {*}[dict keys $::env(CHECK_BLOCKS)]]
foreach pin [all_registers -clock $clock -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
  sink register $pin
}
foreach cell [get_cells -hierarchical * -filter "ref_name == $::env(CHECK_SRAM)"] {
  sink sram [get_pins [get_full_name $cell]/$::env(CHECK_SRAM_CLOCK)]
}
foreach {master clock_pin} $::env(CHECK_BLOCKS) {
  foreach cell [get_cells -hierarchical * -filter "ref_name == $master"] {
    sink block:$master [get_pins [get_full_name $cell]/$clock_pin]
  }
}
puts "end_of_sinks"
