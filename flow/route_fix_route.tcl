# Repair on the routed database, second session (after flow/route_fix.tcl): the detailed router
# lays the nets whose wires were removed, among the kept ones, and the rows are filled again.
# On a routed database the router can stop with DRT-1231 on a pin of a net that was not touched
# (run 23's engine: u_range_decoder/fifo_data[0][87]/SE, 12 minutes in). The flow then lists the
# pin in its pins file (LZD_ROUTE_PINS) and starts this session again, which removes that net's
# wires too.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LZD_ROUTE_IN) 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

set pins_file $::env(RESULTS_DIR)/$::env(LZD_ROUTE_PINS)
if {[file exists $pins_file]} {
  set file [open $pins_file]
  foreach pin [split [string trim [read $file]] "\n"] {
    if {$pin eq ""} continue
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} { error "route_fix_route: no cell for pin $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "route_fix_route: pin $pin has no net" }
    set net [$iterm getNet]
    puts "route_fix_route: the wires of [$net getName] are removed for pin $pin"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  close $file
}

# With LZD_ROUTE_ALL set, every signal net loses its wires and the router lays them all again
# on the kept guides. The top's incremental route (run 26) stopped with DRT-1231 in its second
# search-and-repair iteration, an hour in, on a scan input whose net it had ripped up but whose
# pin access it had not computed; the full route computes access for every pin.
if {[env_var_exists_and_non_empty LZD_ROUTE_ALL] && $::env(LZD_ROUTE_ALL)} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "route_fix_route: the wires of all $count routed signal nets are removed"
}

set_propagated_clock [all_clocks]
set arguments {}
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set report $::env(REPORTS_DIR)/5_route_fix_drc.rpt
file delete $report
detailed_route -output_drc $report -verbose 1 {*}$arguments
# Kept whatever the router left, for a look at its markers.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_fix_drt.odb
if {![design_is_routed]} { error "route_fix_route: the design has unrouted nets" }
set file [open $report]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "route_fix_route: $markers router markers"
if {$markers} { error "route_fix_route: $markers router markers left (see $report)" }
check_antennas -report_file $::env(REPORTS_DIR)/route_fix_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(LZD_ROUTE_OUT)
puts "route_fix_route: done"
