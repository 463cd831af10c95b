foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
report_units
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# ENGINE COPIES
set spefs {}
foreach cell [get_cells * -filter "ref_name == $::env(CHECK_ENGINE)"] {
  set copy [get_full_name $cell]
  if {[dict exists $::env(CHECK_COPY_SPEFS) $copy]} {
    dict set spefs $copy [dict get $::env(CHECK_COPY_SPEFS) $copy]
  } elseif {$::env(CHECK_ENGINE_SPEF) ne ""} {
    dict set spefs $copy $::env(CHECK_ENGINE_SPEF)
  } else {
    puts "copy_without_spef: $copy"
    continue
  }
  puts "copy: $copy [dict get $spefs $copy]"
}

proc read_parasitics {spefs} {
  read_spef $::env(CHECK_TOP_SPEF)
  dict for {copy spef} $spefs {
    read_spef -path $copy $spef
  }
}

# PARASITICS AND CONSTRAINTS
# The top's own port reference is named, so the SDC measures nothing and parasitics are read
# once, after its set_load. Two reads with no timing between them add up.
set ::clock_tree_built 1
if {$::env(CHECK_PORT_REFERENCE) ne ""} {
  set ::lzd_port_reference $::env(CHECK_PORT_REFERENCE)
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_parasitics $spefs

# PORT BUDGETS
# The SDC sets its port budgets from the register nearest the mean clock arrival of the
# registers that it sees. The top's sign-off sees the top's own registers only, since a hardened
# block is no register to it, so the session names the register that the top alone takes. A
# reference that the SDC chose here instead is printed, and fails the check.
if {[array exists ::clock_arrival::chosen]} {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "port_budget: reference [lindex [split $key ,] 0] [get_full_name $pin]"
  }
}
if {[info exists ::lzd_port_reference]} {
  dict for {clock name} $::lzd_port_reference {
    puts "port_budget: named $clock [get_full_name [get_pins $name]]"
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sums [dict create all 0.0 top 0.0]
  set counts [dict create all 0 top 0]
  foreach pin [all_registers -clock_pins -clock $name] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set inside 0
    dict for {copy spef} $spefs {
      if {[string match $copy/* [get_full_name $pin]]} { set inside 1 }
    }
    foreach part [expr {$inside ? {all} : {all top}}] {
      dict set sums $part [expr {[dict get $sums $part] + $arrival}]
      dict incr counts $part
    }
  }
  foreach part {all top} {
    set count [dict get $counts $part]
    if {$count} {
      puts [format "port_budget: %s mean arrival over %s registers: %.1f ps (%d)" $name \
        [expr {$part eq "all" ? "all" : "the top's own"}] [expr {[dict get $sums $part] / $count}] $count]
    }
  }
}

source [file join [file dirname [info script]] parasitic_annotation.tcl]
report_annotation

# SLACK
# A path through any port of a copy starts or ends inside it and has its other end outside.
set boundary {}
dict for {copy spef} $spefs {
  lappend boundary {*}[get_pins -of_objects [get_cells $copy]]
}
set fields {slew cap input_pins}

foreach side {max min} {
  puts "violations: $side [sta::endpoint_violation_count $side]"
  report_tns -$side -digits 3

  puts "report: $side"
  report_checks -path_delay $side -sort_by_slack -format full_clock_expanded -fields $fields -digits 3
  puts "end_of_report"

  if {[llength $boundary]} {
    puts "report: crossing_$side"
    report_checks -path_delay $side -through $boundary -sort_by_slack -format full_clock_expanded \
      -fields $fields -digits 3
    puts "end_of_report"
  }
}
