foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
report_units
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# CONSTRAINTS
# The top alone on the engine's views, as its sign-off times it: the SDC picks each clock's
# port reference among the top's own registers.
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {[array exists ::clock_arrival::chosen]} {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "port_reference: [lindex [split $key ,] 0] [get_full_name $pin]"
  }
}
puts "end_of_references"
