# Repair on the routed database, first of two sessions (the second is flow/route_fix_route.tcl).
# The slew limit is judged here on the extracted routing (flow/eco_extract.tcl), since nets that
# read under the limit on the global routes came out over it once routed: on run 24 the top's
# BUFx3 repeaters between the engines drive 150 to 195 um of wire and read up to 660 ps against
# 320, and on run 23 the engine kept 26 such pins. Nets that the detailed router left with
# markers are taken as well. The session repairs slew by the drivers (flow/slew_fix.tcl),
# splits clock leaves where the level asks for it, legalizes the new and resized cells alone,
# routes the changed nets globally and removes their wires; it writes a database in which only
# those nets are unrouted.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LZD_ROUTE_IN) 5_route.sdc
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_sdc $::env(LZD_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(LZD_ROUTE_SPEF)
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# A net's signature: its pins with each cell's master, place and orientation. A net whose
# signature changes has lost its routing's meaning.
proc lzd_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
proc lzd_signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}
set before [dict create]
foreach net [$block getNets] {
  if {[lzd_signal_net $net]} { dict set before [$net getName] [lzd_signature $net] }
}

puts "route_fix: before"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# MARKED NETS
# The detailed router's last report names the nets of each marker that it left.
set marked {}
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach {all name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route_fix: net $name of the router's marker report not found" }
  if {[lzd_signal_net $net] && $name ni $marked} { lappend marked $name }
}
close $report
puts "route_fix: [llength $marked] nets with router markers: $marked"

# SLEW
# On the extracted parasitics (flow/slew_fix.tcl): faster Vts and larger sizes of each driver,
# until its net's worst slew is 10 ps under the limit, keeping 5 ps of hold at the driver.
source flow/slew_fix.tcl
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed $inst }
}
global_route -start_incremental
set resized [lzd_slew_fix 1 10 4 5]

# CLOCK LEAVES
# Sign-off allows 60 ps at a clock pin (TT). On run 24 the top kept 13 pins over it, on two
# leaf nets whose few registers lie far apart (clknet_leaf_2_clk: four registers over 241 um,
# 131.7 ps here at SS; clknet_4_10__leaf__13686_: nine over 118 um). With LZD_CLOCK_SPLIT (ps)
# set, each clock net driven by a buffer or an inverter whose worst pin reads over it here is
# split: the half of its registers farther from the driver, along the longer side of their box,
# moves to a copy of the driver placed at their centroid and fed from the driver's input net.
proc lzd_mean {entries index} {
  set sum 0.0
  foreach entry $entries { set sum [expr {$sum + [lindex $entry $index]}] }
  return [expr {$sum / [llength $entries]}]
}
proc lzd_split_leaf {net index} {
  set block [ord::get_db_block]
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![string match clkload* [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [llength $sinks] < 2} { return 0 }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV)} [$master getName]]} { return 0 }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
  set keyed {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    lappend keyed [list [lindex [list 0 $x $y] $axis] $x $y $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low [lrange $keyed 0 [expr {$half - 1}]]
  set high [lrange $keyed $half end]
  lassign [$driver getAvgXY] ok dx dy
  set at [lindex [list 0 $dx $dy] $axis]
  set far [expr {abs([lzd_mean $low 0] - $at) > abs([lzd_mean $high 0] - $at) ? $low : $high}]
  set cx [expr {int([lzd_mean $far 1]) - [$master getWidth] / 2}]
  set cy [expr {int([lzd_mean $far 2]) - [$master getHeight] / 2}]
  set copy [odb::dbInst_create $block $master lzd_leaf_split_$index]
  set copy_net [odb::dbNet_create $block lzd_leaf_split_net_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [$input getNet]
  [$copy findITerm Y] connect $copy_net
  foreach entry $far {
    set iterm [lindex $entry 3]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation $cx $cy
  $copy setPlacementStatus PLACED
  puts [format "route_fix: clock net %s split, %d of %d registers to %s (%s) at %.1f %.1f um" \
    [$net getName] [llength $far] [llength $sinks] [$copy getName] [$master getName] \
    [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
  return 1
}
set splits 0
if {[env_var_exists_and_non_empty LZD_CLOCK_SPLIT]} {
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [lzd_net_slew $net] > $::env(LZD_CLOCK_SPLIT)} {
      lappend over $net
    }
  }
  foreach net $over {
    incr splits [lzd_split_leaf $net $splits]
  }
  global_connect
}
puts "route_fix: [llength $resized] cells resized, $splits clock nets split"

# Only new and resized cells move: the others are locked while the placer legalizes.
foreach inst $placed {
  if {[$inst getName] ni $resized} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_fix.rpt

# WIRES
set changed 0
set created 0
foreach net [$block getNets] {
  if {![lzd_signal_net $net]} continue
  set name [$net getName]
  set touched [expr {$name in $marked}]
  if {![dict exists $before $name]} {
    incr created
    set touched 1
  } elseif {[dict get $before $name] ne [lzd_signature $net]} {
    incr changed
    set touched 1
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route_fix: $changed nets changed, $created new, [llength $marked] marked; their wires are removed"

puts "route_fix: after (changed nets as the resizer estimates them, the others extracted)"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/$::env(LZD_ROUTE_OUT)
puts "route_fix: done"
