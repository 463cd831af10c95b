foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
report_units
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# CONSTRAINTS
# As the timing views are written: no driving cells, the tree built, parasitics extracted.
set ::env(LZD_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]
unset_timing_derate

# OUTPUT ARRIVALS
# The search runs once before the arrivals are read, which crash the timer otherwise.
report_wns
# Early and late arrival of each edge at the pin that drives an output port.
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set drivers [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    puts "output: $name no_driver"
    continue
  }
  foreach edge {rise fall} {
    set early [get_property $drivers arrival_min_$edge]
    set late [get_property $drivers arrival_max_$edge]
    puts "output: $name $edge $early $late"
  }
}
puts "end_of_outputs"
