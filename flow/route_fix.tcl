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
# signature changes has lost its routing's meaning. The master is taken without its Vt, since
# the kit draws each Vt of a cell with the same outline and pins.
proc lzd_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation] [$inst getOrient]]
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

# With LZD_ROUTE_ALL set (the top), every net is routed again after this session, so every
# figure read here is an estimate of the routing to come: on run 32, after the top's full reroute,
# sign-off read three pins over the slew limit (place9609/A 344.7 ps against 320 at SS) that this
# session had left at least 10 ps under it, and a hold path into a register moved to a split
# clock leaf at -9.0 ps (FF). Such a session judges slew 30 ps under the kit's limit
# (LZD_SLEW_MARGIN; the Liberty's max_transition is 320 ps at every corner), so that each pin
# over 290 ps is repaired to 280 ps, and repairs hold after the splits (LZD_ROUTE_HOLD, ps at the
# slow and fast corners).
set route_all [expr {[env_var_exists_and_non_empty LZD_ROUTE_ALL] && $::env(LZD_ROUTE_ALL)}]
set slew_margin [expr {$route_all ? 30 : 0}]
if {[env_var_exists_and_non_empty LZD_SLEW_MARGIN]} { set slew_margin $::env(LZD_SLEW_MARGIN) }
set hold_target [expr {$route_all ? 10 : ""}]
if {[env_var_exists_and_non_empty LZD_ROUTE_HOLD]} { set hold_target $::env(LZD_ROUTE_HOLD) }
puts "route_fix: slew judged $slew_margin ps under the limit, hold target\
  [expr {$hold_target eq "" ? "none" : "$hold_target ps"}]"
if {$slew_margin > 0} {
  set_max_transition [expr {320 - $slew_margin}] [current_design]
}

# SLEW
# On the extracted parasitics (flow/slew_fix.tcl): faster Vts and larger sizes of each driver,
# until its net's worst slew is 10 ps under the limit, keeping 5 ps of hold at the driver.
source flow/slew_fix.tcl
source flow/hold_fix.tcl
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed $inst }
}
global_route -start_incremental
set resized [lzd_slew_fix 1 10 4 5]

# CLOCK PIN SLEW
# Sign-off allows 60 ps of slew at a register's clock pin at TT. With LZD_ROUTE_CLOCK_SLEW (ps,
# read at the slow corner here) set, each buffer that drives register clock pins whose worst
# slew reads over it takes the first faster Vt or larger size of its family (flow/slew_fix.tcl)
# that brings them under it, or the best one tried. Hold is not judged here: the hold step below
# mends what the faster clock costs. On run 41 the top's ECO undid such a swap on
# clkbuf_4_10__f__13686_, because it took hold from 14.6 to 9.9 ps against its 12 ps target, and
# sign-off read 75.9 ps at TT on u_merger.fifo_data[7][70].
set clock_resized 0
if {[env_var_exists_and_non_empty LZD_ROUTE_CLOCK_SLEW]} {
  set clock_limit $::env(LZD_ROUTE_CLOCK_SLEW)
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set clock_pins 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        incr clock_pins
      }
    }
    if {$clock_pins == 0} continue
    set slew_before [lzd_net_slew $net]
    if {$slew_before <= $clock_limit} continue
    set sta_inst [get_cells [$inst getName]]
    set best $master
    set best_slew $slew_before
    foreach candidate [lzd_slew_candidates $master 1] {
      replace_cell $sta_inst [lindex [get_lib_cells "*_SS_*/$candidate"] 0]
      set slew [lzd_net_slew $net]
      if {$slew < $best_slew} {
        set best $candidate
        set best_slew $slew
      }
      if {$slew <= $clock_limit} break
    }
    replace_cell $sta_inst [lindex [get_lib_cells "*_SS_*/$best"] 0]
    puts [format "route_fix: clock pin slew: %s %s to %s, %.1f to %.1f ps at %d register clock pins" \
      [$inst getName] $master $best $slew_before $best_slew $clock_pins]
    if {$best ne $master} {
      incr clock_resized
      if {[$inst getName] ni $resized} { lappend resized [$inst getName] }
    }
  }
  puts "route_fix: $clock_resized clock buffers changed for clock pin slew over $clock_limit ps"
}

# CLOCK LEAVES
# Sign-off allows 60 ps at a clock pin (TT). On run 24 the top kept 13 pins over it, on two
# leaf nets whose few registers lie far apart (clknet_leaf_2_clk: four registers over 241 um,
# 131.7 ps here at SS; clknet_4_10__leaf__13686_: nine over 118 um). With LZD_CLOCK_SPLIT (ps)
# set, each clock net driven by a buffer or an inverter whose worst pin reads over it here is
# split at the widest gap between its registers along the longer side of their box: the group on
# the side farther from the driver moves to a copy of the driver placed at its centroid and fed
# from the driver's input net. Run 29 split at the median instead: on clknet_4_10__leaf__13686_
# (eight registers within 10 um and a ninth 110 um away) the copy then stood between the cluster
# and the far register, and sign-off read that register's clock pin at 66.8 ps (TT) on run 32;
# and every register moved to a copy is clocked later, so the fewer move, the fewer hold paths
# change.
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
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $keyed]} {incr i} {
    set gap [expr {[lindex $keyed $i 0] - [lindex $keyed [expr {$i - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set low [lrange $keyed 0 [expr {$cut - 1}]]
  set high [lrange $keyed $cut end]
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
    dict set ::lzd_split_sinks [string map {\\ {}} [[$iterm getInst] getName]] 1
  }
  $copy setLocation $cx $cy
  $copy setPlacementStatus PLACED
  set dbu [$block getDbUnitsPerMicron]
  puts [format "route_fix: clock net %s split at a gap of %.1f um, %d of %d registers to %s (%s) at %.1f %.1f um" \
    [$net getName] [expr {double($widest) / $dbu}] [llength $far] [llength $sinks] [$copy getName] \
    [$master getName] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
  return 1
}
set splits 0
set ::lzd_split_sinks [dict create]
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

# REGISTER SKEW
# With LZD_ROUTE_SKEW (ps) set, the tree is trimmed on the extraction until the registers' skew
# and each SRAM pin's distance from their mean (LZD_ROUTE_SRAM_OFFSET) are within the targets at
# SS and FF (flow/clock_skew_fix.tcl). The tree stage balances on estimated wires, and
# a few long tree nets read much slower once routed: on run 56 the engine's skew rose from
# 38.7 ps at the tree stage to 105.8 ps at SS on its extraction (lzd_balance_net_172 read
# 56.8 ps of wire against 18.0 estimated). Clock pins keep LZD_ROUTE_SKEW_SLEW (ps, SS) or the
# slew they had.
# With LZD_ROUTE_BLOCK_OFFSET (ps) the engines' registers, read from the views in LZD_VIEWS,
# are kept that near the top registers' mean as well.
if {[env_var_exists_and_non_empty LZD_ROUTE_SKEW]} {
  source flow/clock_skew_fix.tcl
  set block_args {}
  if {[env_var_exists_and_non_empty LZD_ROUTE_BLOCK_OFFSET]} {
    set block_args [list $::env(LZD_ROUTE_BLOCK_OFFSET) $::env(LZD_VIEWS)]
  }
  foreach cell [lzd_clock_skew_fix $::env(LZD_ROUTE_SKEW) $::env(LZD_ROUTE_SRAM_OFFSET) 300 \
      $::env(LZD_ROUTE_SKEW_SLEW) {*}$block_args] {
    if {$cell ni $resized} { lappend resized $cell }
  }
}

# DELAY CELLS ON SETUP PATHS
# The global-route stage repairs hold on the global routes' parasitics, whose register clock
# arrivals spread about 1.5 times as far as the routed extraction's (run 62's engine: 240 against
# 157 ps), so some of its delay cells stand on paths that need no hold once routed, and cost
# setup there. On run 62's routed engine the worst setup endpoint after the ECO, the clock gate
# u_window/_5788_ (-75.4 ps on its extraction at SS), had an HB4xp67 of 61.7 ps in front of it,
# and 160.5 ps of hold slack at FF. With LZD_ROUTE_SETUP_DELAY (ps) set, each delay cell
# (HB2xp67 to HB4xp67) on the worst path of an endpoint under 0 ps of setup at SS takes the
# fastest smaller cell of its family and Vt that leaves its output that much hold slack at every
# loaded corner and raises its setup slack. On the same paths, a driver whose output slew reads
# over 120 ps at SS takes the faster Vt or larger size of its family (flow/slew_fix.tcl) that
# gives its output the most setup slack, where that keeps its hold slack and the setup slack of
# the drivers before it: on run 62's engine the worst endpoint left, u_range_decoder/fifo_count[1]
# (-54.8 ps), had an OR4x1 and an INVx1 driving 22 and 19 fF at 247 and 232 ps. Rounds go on
# while a cell changes.
# With LZD_ROUTE_SETUP_BUFFER set, a driver still over 120 ps of slew at its largest size
# (AOI21x1 has no larger one) takes a buffer beside it that drives the wire. On run 69's engine
# u_range_decoder/_8675_ drove 21.7 fF to in_ready at 341 ps, and that endpoint alone missed
# sign-off, by 10.9 ps. The buffer stays where the setup slack at its loads rises and their hold
# keeps the target or what it had.
set ::lzd_setup_buffers 0
proc lzd_setup_buffer {out_name hold_target} {
  set cell BUFx6f_ASAP7_75t_L
  set out [sta::sta_to_db_pin [get_pins $out_name]]
  set net [$out getNet]
  set pins {}
  set setup_before 1e30
  set hold_before 1e30
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $load]
    if {[llength $pin] != 1} { error "route_fix: load pin $load of [$net getName] not found" }
    lappend pins $pin
    set setup_before [expr {min($setup_before, [lzd_hold_pin_slack $pin slack_max])}]
    set hold_before [expr {min($hold_before, [lzd_hold_pin_slack $pin slack_min])}]
  }
  if {[llength $pins] == 0} { return 0 }
  set first [sta::sta_to_db_pin [lindex $pins 0]]
  lassign [$out getAvgXY] ok x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tag lzd_setup_buffer_$::lzd_setup_buffers
  incr ::lzd_setup_buffers
  insert_buffer -buffer_cell [lindex [get_lib_cells "*_SS_*/$cell"] 0] -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $tag \
    -net_name lzd_setup_buffer_net_$tag
  set buffer NULL
  foreach iterm [[$first getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  # Inside a module the buffer takes the module's path before its name.
  if {$buffer eq "NULL" || ![regexp "(^|/)$tag\[0-9\]*\$" [$buffer getName]]} {
    error "route_fix: buffer $tag on [$net getName] not found after insert_buffer"
  }
  set setup 1e30
  set hold 1e30
  foreach pin $pins {
    set setup [expr {min($setup, [lzd_hold_pin_slack $pin slack_max])}]
    set hold [expr {min($hold, [lzd_hold_pin_slack $pin slack_min])}]
  }
  set kept [expr {$setup > $setup_before + 1.0 && $hold >= min($hold_before, $hold_target)}]
  puts [format "route_fix: buffer %s on %s, setup at its loads %.1f to %.1f ps, hold %.1f to %.1f ps, %s" \
    [$buffer getName] [$net getName] $setup_before $setup $hold_before $hold [expr {$kept ? "kept" : "taken out"}]]
  if {!$kept} {
    remove_buffers [$buffer getName]
  }
  return $kept
}

if {[env_var_exists_and_non_empty LZD_ROUTE_SETUP_DELAY]} {
  set delay_target $::env(LZD_ROUTE_SETUP_DELAY)
  set delay_swaps 0
  set driver_swaps 0
  set driver_buffers 0
  set setup_buffers [expr {[env_var_exists_and_non_empty LZD_ROUTE_SETUP_BUFFER] && $::env(LZD_ROUTE_SETUP_BUFFER)}]
  set delay_tried [dict create]
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set cells {}
    set drivers {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set dbpin [sta::sta_to_db_pin $pin]
        if {$dbpin eq "NULL" || ![$dbpin isOutputSignal]} continue
        set inst [$dbpin getInst]
        set name [$inst getName]
        if {[dict exists $delay_tried $name]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^HB[234]xp67_ASAP7_75t_} $master]} {
          dict set delay_tried $name 1
          lappend cells $name [get_full_name $pin]
        } elseif {[string match *_ASAP7_75t_* $master] && ![regexp {^(DFF|SDF|ICG|DLL|DHL|HB)} $master] &&
            [lzd_hold_pin_slack $pin slew_max] > 120} {
          dict set delay_tried $name 1
          lappend drivers $name [get_full_name $pin]
        }
      }
    }
    puts "route_fix: delay cells, round $round, [llength $ends] setup endpoints under 0 ps,\
      [expr {[llength $cells] / 2}] delay cells and [expr {[llength $drivers] / 2}] slow drivers on their paths"
    set changed_round 0
    foreach {name out_name} $cells {
      set sta_inst [get_cells $name]
      set master [get_property $sta_inst ref_name]
      regexp {^HB([234])xp67_ASAP7_75t_(.*)$} $master all size vt
      set out [get_pins $out_name]
      set setup_before [lzd_hold_pin_slack $out slack_max]
      set hold_before [lzd_hold_pin_slack $out slack_min]
      set best $master
      for {set smaller 1} {$smaller < $size} {incr smaller} {
        set candidate HB${smaller}xp67_ASAP7_75t_$vt
        replace_cell $sta_inst [lindex [get_lib_cells "*_SS_*/$candidate"] 0]
        set hold [lzd_hold_pin_slack [get_pins $out_name] slack_min]
        set setup [lzd_hold_pin_slack [get_pins $out_name] slack_max]
        if {$hold >= $delay_target && $setup > $setup_before} {
          set best $candidate
          break
        }
      }
      replace_cell $sta_inst [lindex [get_lib_cells "*_SS_*/$best"] 0]
      if {$best ne $master} {
        puts [format "route_fix: delay cell %s %s to %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" $name \
          $master $best $setup_before [lzd_hold_pin_slack [get_pins $out_name] slack_max] $hold_before \
          [lzd_hold_pin_slack [get_pins $out_name] slack_min]]
        incr delay_swaps
        incr changed_round
        if {$name ni $resized} { lappend resized $name }
      }
    }
    foreach {name out_name} $drivers {
      set sta_inst [get_cells $name]
      set master [get_property $sta_inst ref_name]
      set setup_before [lzd_hold_pin_slack [get_pins $out_name] slack_max]
      set hold_before [lzd_hold_pin_slack [get_pins $out_name] slack_min]
      set best $master
      set best_setup $setup_before
      # The drivers of its inputs keep their setup slack, or stay at 0 ps or more: a larger cell
      # loads the net before it, whose other paths its own output does not see. (The timer's
      # design-wide worst slack is not read here: after replace_cell on extracted nets it read
      # -1,405.9 ps in the session where a fresh session read -30.8 ps on the same database.)
      set upstream {}
      foreach input [get_pins -of_objects $sta_inst -filter "direction == input"] {
        foreach driver_pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
          lappend upstream [get_full_name $driver_pin] [lzd_hold_pin_slack $driver_pin slack_max]
        }
      }
      foreach candidate [lzd_slew_candidates $master 1] {
        replace_cell $sta_inst [lindex [get_lib_cells "*_SS_*/$candidate"] 0]
        set setup [lzd_hold_pin_slack [get_pins $out_name] slack_max]
        set hold [lzd_hold_pin_slack [get_pins $out_name] slack_min]
        set kept 1
        foreach {driver_name driver_before} $upstream {
          if {[lzd_hold_pin_slack [get_pins $driver_name] slack_max] < min($driver_before, 0.0)} { set kept 0 }
        }
        if {$kept && $setup > $best_setup + 1.0 && $hold >= min($hold_before, $delay_target)} {
          set best $candidate
          set best_setup $setup
        }
      }
      replace_cell $sta_inst [lindex [get_lib_cells "*_SS_*/$best"] 0]
      if {$best ne $master} {
        puts [format "route_fix: slow driver %s %s to %s, setup %.1f to %.1f ps" $name $master $best \
          $setup_before [lzd_hold_pin_slack [get_pins $out_name] slack_max]]
        incr driver_swaps
        incr changed_round
        if {$name ni $resized} { lappend resized $name }
      }
      if {$setup_buffers && [lzd_hold_pin_slack [get_pins $out_name] slew_max] > 120 &&
          [lzd_setup_buffer $out_name $delay_target]} {
        incr driver_buffers
        incr changed_round
      }
    }
    if {!$changed_round} break
  }
  puts "route_fix: $delay_swaps delay cells made faster, $driver_swaps slow drivers changed and\
    $driver_buffers buffered for setup"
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

# HOLD
# With a hold target, the session's parasitics are estimated again from the global routes, which
# now hold the split leaves and the repeaters (the extraction does not), and delay cells go in
# front of each endpoint under the target (flow/hold_fix.tcl). Only the endpoints on the
# registers that a split moved are taken: their clock now comes later, while the rest of the
# design kept the hold that its global route repaired. This session's global routes are not
# those of the global-route stage: on a smoke test of this step on the engine's global-route
# database (with 83 splits forced by a low threshold), the session read setup +24.0 ps and hold
# -49.7 ps where the stage had read -192.7 and +12.1 ps. So a delay cell is kept only where its
# pin keeps 250 ps of setup here, which a scan input (a register's output straight to the next
# one's SI) has; the miss of run 32 was such a path.
#
# With LZD_ROUTE_HOLD_ALL set, where only the changed nets are routed again after this session
# (the engine's repair, the top's second), every endpoint under the target is taken, on this
# session's extraction, which the changed nets alone leave; a cell is then kept where its pin
# keeps LZD_ROUTE_HOLD_GUARD (ps) of setup. The ECO that follows swaps Vts only, and a register's
# output wired straight to the next one's scan input has no cell to swap: run 41's top failed
# sign-off's hold at FF by 8.8 ps on four such links, and run 40's engine by 1.8 ps.
set held 0
set hold_all [expr {[env_var_exists_and_non_empty LZD_ROUTE_HOLD_ALL] && $::env(LZD_ROUTE_HOLD_ALL)}]
set hold_guard 250
if {[env_var_exists_and_non_empty LZD_ROUTE_HOLD_GUARD]} { set hold_guard $::env(LZD_ROUTE_HOLD_GUARD) }
if {$hold_target ne "" && ($hold_all || [dict size $::lzd_split_sinks] > 0)} {
  if {$hold_all} {
    puts "route_fix: hold on every endpoint, on the extraction, setup guard $hold_guard ps"
  } else {
    rename lzd_hold_ends lzd_hold_ends_all
    proc lzd_hold_ends {corner target} {
      set result [dict create]
      dict for {pin entry} [lzd_hold_ends_all $corner $target] {
        # Names are compared without their escapes, which the timer doubles.
        set inst [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {[dict exists $::lzd_split_sinks $inst]} {
          dict set result $pin $entry
        }
      }
      return $result
    }
    estimate_parasitics -global_routing
    puts "route_fix: on the global routes"
  }
  report_worst_slack -max
  report_worst_slack -min
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed $inst }
  }
  global_route -start_incremental
  set held [lzd_hold_fix $hold_target $hold_guard 4]
  foreach inst $placed { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $placed { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_fix_hold.rpt
  puts "route_fix: $held delay cells for hold"
  if {!$hold_all} { estimate_parasitics -global_routing }
}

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

puts "route_fix: after ([expr {$held && !$hold_all ? "global routes" : "changed nets as the resizer estimates them, the others extracted"}])"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/$::env(LZD_ROUTE_OUT)
puts "route_fix: done"
