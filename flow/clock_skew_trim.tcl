# Routed register-skew trim by Vt swaps (a trial, not yet a stage of the flow).
# On a routed database and its extraction, at the slow corner, the latest register's clock path
# is walked from the root down, and the highest buffer whose registers would all stay later than
# the earliest register (with LZD_TRIM_GAIN ps of guard) goes one Vt faster (RVT to LVT, LVT to
# SLVT). A Vt swap keeps the footprint and the wires, so the extraction stays valid. This repeats
# for LZD_TRIM_SWAPS swaps at most, or until the latest register has no such buffer.
#   DB=routed.odb SDC=level.func.sdc SPEF=routed.spef [LZD_TRIM_OUT=trimmed.odb] \
#     openroad -exit flow/clock_skew_trim.tcl
# Run 60 (runs/balanced_trees.rst) used it on run 56's routed engine.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $nldm/asap7sc7p5t_*_SS_nldm_*]] {
  if {[regexp {_(R|L|SL)VT_SS} $lib]} { read_liberty $lib }
}
read_liberty $nldm/fakeram_256x128.lib
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set swap_limit [expr {[info exists ::env(LZD_TRIM_SWAPS)] ? $::env(LZD_TRIM_SWAPS) : 60}]
set gain [expr {[info exists ::env(LZD_TRIM_GAIN)] ? $::env(LZD_TRIM_GAIN) : 12.0}]

# Register clock pins of clk, without the SRAMs.
set ::lzd_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} continue
  lappend ::lzd_pins $pin
}

# Arrival of each register: midway between early and late, as the clock-tree check reads it.
proc lzd_arrivals {} {
  set arrivals {}
  foreach pin $::lzd_pins {
    dict set arrivals $pin [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  return $arrivals
}

# Clock buffers above a register pin, from its leaf up to the first cell that is not a buffer.
proc lzd_buffers_above {pin} {
  set cells {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    if {![regexp {^BUF} [get_property $cell ref_name]]} break
    lappend cells [get_full_name $cell]
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
  }
  return $cells
}

proc lzd_summary {arrivals} {
  set values [dict values $arrivals]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

set arrivals [lzd_arrivals]
set above {}
set below {}
foreach pin $::lzd_pins {
  set cells [lzd_buffers_above $pin]
  dict set above $pin $cells
  foreach cell $cells { dict lappend below $cell $pin }
}
lassign [lzd_summary $arrivals] low high mean
puts [format "clock_skew_trim: start, registers %.1f to %.1f ps, mean %.1f, skew %.1f ps" $low $high $mean \
  [expr {$high - $low}]]
set swaps 0
while {$swaps < $swap_limit} {
  set latest ""
  set latest_time -1e30
  dict for {pin time} $arrivals {
    if {$time > $latest_time} { set latest_time $time; set latest $pin }
  }
  # The list runs from the leaf up, so the last fit is the highest.
  set chosen ""
  foreach cell [dict get $above $latest] {
    set master [[sta::sta_to_db_inst [get_cells $cell]] getMaster]
    if {![regexp {_(R|L)$} [$master getName]]} continue
    set earliest 1e30
    foreach pin [dict get $below $cell] { set earliest [expr {min($earliest, [dict get $arrivals $pin])}] }
    if {$earliest - $gain < $low + 2.0} continue
    set chosen $cell
  }
  if {$chosen eq ""} {
    puts "clock_skew_trim: no buffer above [get_full_name $latest] can go faster without passing the earliest register"
    break
  }
  set inst [sta::sta_to_db_inst [get_cells $chosen]]
  set old [[$inst getMaster] getName]
  set new [regsub {_(R|L)$} $old [expr {[string match *_R $old] ? "_L" : "_SL"}]]
  $inst swapMaster [[ord::get_db] findMaster $new]
  incr swaps
  set arrivals [lzd_arrivals]
  lassign [lzd_summary $arrivals] low high mean
  puts [format "clock_skew_trim: %d %s %s to %s, registers %.1f to %.1f ps, mean %.1f, skew %.1f ps" $swaps $chosen \
    $old $new $low $high $mean [expr {$high - $low}]]
}
if {[info exists ::env(LZD_TRIM_OUT)]} {
  write_db $::env(LZD_TRIM_OUT)
}
