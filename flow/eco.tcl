# Only Vt swaps are made here. Each keeps its cell's outline and pins, so the routing stands
# as the router left it. Sizing, buffering and hold buffers on the routed database need the
# changed nets routed again, and the detailed router laid new wires over the kept ones (over
# 600,000 markers in its first pass, on the engine), so they are not done. Setup is repaired
# by swapping cells on the failing paths to a faster Vt, hold by swapping them to a slower one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LZD_ECO_IN) 5_route.sdc
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_sdc $::env(LZD_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/eco.spef

# PARASITICS
# Extracted by flow/eco_extract.tcl in a session of its own, since extraction drops the
# router's patches from the database that this session writes. The one SPEF serves every corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

source flow/slew_fix.tcl
set slew_limit [sta::time_sta_ui [sta::max_slew_check_limit]]

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# VT SWAPS
# A swap is made with replace_cell, which keeps the routing. The resizer's own Vt repair
# (repair_timing -sequence vt_swap) removed the wires of every net that touched a cell it had
# swapped (535 nets on run 21, found open at sign-off), so it is not used. Each swap is judged
# on the extracted parasitics, at the swapped cell's output pin, and undone when it fails.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}
set routed_before {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { lappend routed_before [$net getName] }
}
# The setup target (ps) of every step below; LZD_ECO_SETUP_MARGIN, where given, stands in for
# the flow's SETUP_SLACK_MARGIN, since this session's extraction can read a few ps better than
# sign-off's (3.0 ps on the input path that the engine of make signoff at 3a6edb4 missed).
set setup_margin $::env(SETUP_SLACK_MARGIN)
if {[env_var_exists_and_non_empty LZD_ECO_SETUP_MARGIN]} {
  set setup_margin $::env(LZD_ECO_SETUP_MARGIN)
}
set hold_margin $::env(LZD_ECO_HOLD_MARGIN)
set setup_guard $::env(LZD_ECO_SETUP_GUARD)
# The SLVT share is held under this fraction of the standard cells (the specification allows 25%).
set slvt_cap 0.20

proc lzd_vt_step {name direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt]} { return "" }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index > 2} { return "" }
  return $stem[lindex $order $index]
}
# The cell is taken from the slow corner's library, as the netlist is linked at load.
proc lzd_replace {sta_inst name} {
  set lib_cell [get_lib_cells -quiet "*_SS_*/$name"]
  if {[llength $lib_cell] != 1} { error "eco: no single slow-corner cell $name" }
  replace_cell $sta_inst $lib_cell
}
proc lzd_slack {pin which} {
  set slack [get_property $pin $which]
  if {$slack eq "" || $slack eq "INF"} { return 1e30 }
  return $slack
}
# Combinational cells on the worst path to each endpoint, as pairs of cell and output-pin names.
# A change to the netlist frees the paths, so they are read off by name first. A path's pins run
# from the endpoint back to the launching register or port, and on into the clock network,
# which is where the walk stops.
proc lzd_path_cells {ends direction skip} {
  set cells {}
  set seen [dict create]
  foreach end $ends {
    foreach pin [lrange [[$end path] pins] 1 end] {
      set dbpin [sta::sta_to_db_pin $pin]
      if {$dbpin eq "NULL"} break
      set inst [$dbpin getInst]
      set master [[$inst getMaster] getName]
      set output [expr {[get_property $pin direction] eq "output"}]
      if {$output && [regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram)} $master]} break
      set name [$inst getName]
      if {!$output || [dict exists $seen $name] || [dict exists $skip $name]} continue
      dict set seen $name 1
      if {[lzd_vt_step $master $direction] ne ""} {
        lappend cells $name [get_full_name $pin]
      }
    }
  }
  return $cells
}

set std_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master]} { incr std_cells }
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt_cells }
}

# PORT SKEW
# Sign-off holds each register on a port path within 5% of the period (55.6 ps) of their mean
# clock arrival, at every corner. Here the registers that start or end a port path in
# functional mode (test_mode and scan_en held low) are found, and each leaf clock buffer that
# drives one of them later than their mean by more than LZD_ECO_PORT_SKEW (ps, slow corner)
# goes one Vt faster, which keeps its outline and pins. On run 21 a single leaf with eight port
# registers stood 58.6 ps late at sign-off (63.5 ps in this count, whose register set and mean
# differ a little from sign-off's; the next leaf stood at 50.7 ps).
proc lzd_port_registers {} {
  set regs [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set dbpin [sta::sta_to_db_pin [$path pin]]
    if {$dbpin ne "NULL"} { dict set regs [[$dbpin getInst] getName] 1 }
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [[$path path] pins] {
      set dbpin [sta::sta_to_db_pin $pin]
      if {$dbpin eq "NULL"} continue
      set inst [$dbpin getInst]
      if {[[$dbpin getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        dict set regs [$inst getName] 1
        break
      }
    }
  }
  return [dict keys $regs]
}
proc lzd_clock_driver {inst_name} {
  set net [[[[ord::get_db_block] findInst $inst_name] findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
set port_swaps 0
if {[info exists ::env(LZD_ECO_PORT_SKEW)]} {
  set port_limit $::env(LZD_ECO_PORT_SKEW)
  set test_ports [get_ports -quiet {test_mode scan_en}]
  if {[llength $test_ports] != 2} { error "eco: test_mode and scan_en not found" }
  set_case_analysis 0 $test_ports
  set registers [lzd_port_registers]
  for {set round 1} {$round <= 3} {incr round} {
    set arrivals [dict create]
    set sum 0.0
    foreach name $registers {
      set pin [get_pins -quiet "$name/CLK"]
      if {[llength $pin] != 1} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} continue
      dict set arrivals $name $arrival
      set sum [expr {$sum + $arrival}]
    }
    if {[dict size $arrivals] == 0} { error "eco: no port registers found" }
    set mean [expr {$sum / [dict size $arrivals]}]
    set leaves [dict create]
    set worst 0.0
    dict for {name arrival} $arrivals {
      set worst [expr {max($worst, $arrival - $mean)}]
      if {$arrival - $mean <= $port_limit} continue
      set driver [lzd_clock_driver $name]
      if {$driver ne "NULL"} { dict set leaves [$driver getName] 1 }
    }
    puts [format "eco: port skew round %d, %d port registers, mean %.1f ps, latest +%.1f ps, %d leaves over +%s ps" \
      $round [dict size $arrivals] $mean $worst [dict size $leaves] $port_limit]
    set swaps_round 0
    foreach name [dict keys $leaves] {
      set sta_inst [get_cells $name]
      set master [get_property $sta_inst ref_name]
      set faster [lzd_vt_step $master faster]
      if {$faster eq ""} continue
      lzd_replace $sta_inst $faster
      puts "eco: port skew: $name $master to $faster"
      incr port_swaps
      incr swaps_round
    }
    if {$swaps_round == 0} break
  }
  unset_case_analysis $test_ports
}
puts "eco: $port_swaps leaf clock buffers swapped to a faster Vt for port skew"

# SETUP
# A cell on a failing setup path goes one Vt faster (RVT to LVT, LVT to SLVT) when that raises
# the setup slack at its output and keeps its hold slack at the hold target, or at what it was.
set setup_swaps 0
set setup_undone 0
set refused [dict create]
for {set round 1} {$round <= 12} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  puts "eco: setup round $round, [llength $ends] endpoints under $setup_margin ps"
  if {[llength $ends] == 0} break
  set cells [lzd_path_cells $ends faster $refused]
  set ends {}
  set swaps_round 0
  foreach {name pin_name} $cells {
    set pin [get_pins $pin_name]
    set max_before [lzd_slack $pin slack_max]
    if {$max_before >= $setup_margin} continue
    set sta_inst [get_cells $name]
    set master [get_property $sta_inst ref_name]
    set faster [lzd_vt_step $master faster]
    if {[string match *_SL $faster] && $slvt_cells + 1 > $slvt_cap * $std_cells} continue
    set min_before [lzd_slack $pin slack_min]
    lzd_replace $sta_inst $faster
    set max_after [lzd_slack $pin slack_max]
    set min_after [lzd_slack $pin slack_min]
    if {$max_after <= $max_before || $min_after < min($min_before, $hold_margin)} {
      lzd_replace $sta_inst $master
      dict set refused $name 1
      incr setup_undone
    } else {
      if {[string match *_SL $faster]} { incr slvt_cells }
      incr setup_swaps
      incr swaps_round
    }
  }
  if {$swaps_round == 0} break
}
puts "eco: $setup_swaps cells swapped to a faster Vt for setup, $setup_undone swaps undone"
puts "eco: after the setup swaps"
report_worst_slack -max
report_worst_slack -min

# HOLD
# A cell on a failing hold path goes one Vt slower (SLVT to LVT, LVT to RVT) when its output
# keeps LZD_ECO_SETUP_GUARD of setup slack afterwards and its net stays under the slew limit;
# otherwise the swap is undone. The paths are taken again after each round, since a swap also
# moves the paths that share the cell.
set hold_swaps 0
set hold_undone 0
set refused [dict create]
for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  puts "eco: hold round $round, [llength $ends] endpoints under $hold_margin ps"
  if {[llength $ends] == 0} break
  set cells [lzd_path_cells $ends slower $refused]
  set ends {}
  set swaps_round 0
  foreach {name pin_name} $cells {
    set pin [get_pins $pin_name]
    if {[lzd_slack $pin slack_max] < $setup_guard} continue
    set sta_inst [get_cells $name]
    set master [get_property $sta_inst ref_name]
    lzd_replace $sta_inst [lzd_vt_step $master slower]
    if {[lzd_slack $pin slack_max] < $setup_guard
        || [lzd_net_slew [[sta::sta_to_db_pin $pin] getNet]] > $slew_limit} {
      lzd_replace $sta_inst $master
      dict set refused $name 1
      incr hold_undone
    } else {
      incr hold_swaps
      incr swaps_round
    }
  }
  if {$swaps_round == 0} break
}
puts "eco: $hold_swaps cells swapped to a slower Vt for hold, $hold_undone swaps undone for setup or slew"

# CLOCK LEAVES
# An endpoint that the swaps above leave under the setup margin, with no cell left to swap on
# its path, can still gain by an earlier launch: the leaf clock buffer of its launching
# register goes one Vt faster. An endpoint left under the hold target gains by an earlier
# capture: the leaf buffer of its capturing register goes one Vt faster. A leaf swap moves every
# register of the leaf, so it is kept only when the worst setup and hold slack over those
# registers' data and output pins stay at the margin and the target, or at what they were. On
# run 26 the top's routed repair had split clock nets whose copies clocked a few registers 20
# to 45 ps later, and the data swaps left 15 setup endpoints (-19.6 ps, all cells at SLVT) and
# one hold endpoint (-16.1 ps, on a scan input behind an RVT hold buffer).
proc lzd_leaf_registers {driver} {
  set pins {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "CLK"} continue
      set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
      if {[llength $pin] == 1} { lappend pins $pin }
    }
  }
  return $pins
}
proc lzd_leaf_worst {pins which} {
  set worst 1e30
  foreach pin $pins { set worst [expr {min($worst, [lzd_slack $pin $which])}] }
  return $worst
}
proc lzd_launch_register {end} {
  foreach pin [lrange [[$end path] pins] 1 end] {
    set dbpin [sta::sta_to_db_pin $pin]
    if {$dbpin eq "NULL"} continue
    set inst [$dbpin getInst]
    if {[get_property $pin direction] eq "output" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
  return ""
}
set leaf_swaps 0
set leaf_undone 0
set refused [dict create]
proc lzd_target_worst {targets} {
  set worst 1e30
  foreach {name which} $targets {
    set worst [expr {min($worst, [lzd_slack [get_pins $name] $which])}]
  }
  return $worst
}
for {set round 1} {$round <= 10} {incr round} {
  # leaf name: {endpoint pin name, slack_max or slack_min, ...}
  set leaves [dict create]
  foreach end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set register [lzd_launch_register $end]
    if {$register eq ""} continue
    set driver [lzd_clock_driver $register]
    if {$driver ne "NULL"} { dict lappend leaves [$driver getName] [get_full_name [$end pin]] slack_max }
  }
  foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set dbpin [sta::sta_to_db_pin [$end pin]]
    if {$dbpin eq "NULL"} continue
    set inst [$dbpin getInst]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set driver [lzd_clock_driver [$inst getName]]
    if {$driver ne "NULL"} { dict lappend leaves [$driver getName] [get_full_name [$end pin]] slack_min }
  }
  puts "eco: clock leaves round $round, [dict size $leaves] leaves launch or capture an endpoint left"
  set swaps_round 0
  dict for {name targets} $leaves {
    if {[dict exists $refused $name]} continue
    set driver [$block findInst $name]
    set master [[$driver getMaster] getName]
    set faster [lzd_vt_step $master faster]
    if {$faster eq "" || ![string match BUF* $master]} continue
    set pins [lmap pin [lzd_leaf_registers $driver] {get_full_name $pin}]
    if {[llength $pins] == 0} continue
    set setup_before [lzd_leaf_worst [get_pins $pins] slack_max]
    set hold_before [lzd_leaf_worst [get_pins $pins] slack_min]
    set target_before [lzd_target_worst $targets]
    set sta_inst [get_cells $name]
    lzd_replace $sta_inst $faster
    set setup_after [lzd_leaf_worst [get_pins $pins] slack_max]
    set hold_after [lzd_leaf_worst [get_pins $pins] slack_min]
    set target_after [lzd_target_worst $targets]
    if {$target_after <= $target_before || $setup_after < min($setup_before, $setup_margin)
        || $hold_after < min($hold_before, $hold_margin)} {
      lzd_replace $sta_inst $master
      dict set refused $name 1
      incr leaf_undone
    } else {
      puts [format "eco: clock leaf %s %s to %s: endpoints %.1f to %.1f ps; its registers' setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        $name $master $faster $target_before $target_after $setup_before $setup_after $hold_before $hold_after]
      incr leaf_swaps
      incr swaps_round
    }
  }
  if {$swaps_round == 0} break
}
puts "eco: $leaf_swaps leaf clock buffers swapped to a faster Vt for the endpoints left, $leaf_undone undone"

# CLOCK PIN SLEW
# Sign-off allows 60 ps of slew at a register's clock pin at TT. With LZD_ECO_CLOCK_SLEW (ps, read
# at the slow corner here) set, each buffer that drives register clock pins whose worst slew
# reads over it goes one Vt faster, which keeps its outline and pins; the swap is kept when the
# worst setup and hold slack over its registers' pins stay at the margin and the target, or at
# what they were. On run 34 two clock pins of the top read 60.454 ps at TT at sign-off.
set clock_slew_swaps 0
if {[env_var_exists_and_non_empty LZD_ECO_CLOCK_SLEW]} {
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
    if {$slew_before <= $::env(LZD_ECO_CLOCK_SLEW)} continue
    set faster [lzd_vt_step $master faster]
    if {$faster eq ""} {
      puts [format "eco: clock pin slew: %s (%s) reads %.1f ps and has no faster Vt" [$inst getName] $master $slew_before]
      continue
    }
    set pins [lmap pin [lzd_leaf_registers $inst] {get_full_name $pin}]
    set setup_before [lzd_leaf_worst [get_pins $pins] slack_max]
    set hold_before [lzd_leaf_worst [get_pins $pins] slack_min]
    set sta_inst [get_cells [$inst getName]]
    lzd_replace $sta_inst $faster
    set slew_after [lzd_net_slew $net]
    set setup_after [lzd_leaf_worst [get_pins $pins] slack_max]
    set hold_after [lzd_leaf_worst [get_pins $pins] slack_min]
    if {$slew_after >= $slew_before || $setup_after < min($setup_before, $setup_margin)
        || $hold_after < min($hold_before, $hold_margin)} {
      lzd_replace $sta_inst $master
      puts [format "eco: clock pin slew: %s %s to %s undone (slew %.1f to %.1f ps, setup %.1f to %.1f ps, hold %.1f to %.1f ps)" \
        [$inst getName] $master $faster $slew_before $slew_after $setup_before $setup_after $hold_before $hold_after]
    } else {
      puts [format "eco: clock pin slew: %s %s to %s, %.1f to %.1f ps; its registers' setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        [$inst getName] $master $faster $slew_before $slew_after $setup_before $setup_after $hold_before $hold_after]
      incr clock_slew_swaps
    }
  }
}
puts "eco: $clock_slew_swaps clock buffers swapped to a faster Vt for clock pin slew"

# CAPTURE REGISTERS
# An endpoint still under the setup margin after the steps above, with every cell on its path
# at SLVT or refused and no leaf to swap, can still gain by its own register: one Vt faster has
# a shorter setup time. On the engine built from a clean checkout (make signoff of 3a6edb4) the
# one endpoint left, u_range_decoder/fifo_count[1] from the input in_last, read -5.4 ps here and
# -8.4 ps at sign-off, its path all SLVT but for the input buffer and the hold buffer that the
# hold target keeps. The swap also makes the register's clock-to-output shorter, so it is kept
# only when the endpoint gains and the worst setup and hold slack over the register's data and
# output pins stay at the margin and the target, or at what they were. An endpoint that its own
# register leaves under the margin takes its launching register next, by the same rule (a
# shorter clock-to-output): on run 34 the top's last endpoint, u_input_buffer.slot_page[3][4]
# from in_valid[3], read -1.75 ps here with its capture register and path at SLVT.
proc lzd_register_pins {inst} {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "CLK"} continue
    set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
    if {[llength $pin] == 1} { lappend pins $pin }
  }
  return $pins
}
set register_swaps 0
set register_undone 0
set refused [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set swaps_round 0
  # A swap frees the paths, so the endpoints and their launching registers are read off by name
  # first: each endpoint's own register, then its launching register.
  set candidates {}
  foreach end [find_timing_paths -path_delay max -slack_max $setup_margin \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end_name [get_full_name [$end pin]]
    set dbpin [sta::sta_to_db_pin [$end pin]]
    if {$dbpin eq "NULL"} continue
    lappend candidates $end_name [[$dbpin getInst] getName]
    set launch [lzd_launch_register $end]
    if {$launch ne ""} { lappend candidates $end_name $launch }
  }
  foreach {end_name name} $candidates {
    if {[lzd_slack [get_pins $end_name] slack_max] >= $setup_margin} continue
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $refused $name] || ![regexp {^(DFF|SDF)} $master]} continue
    set faster [lzd_vt_step $master faster]
    if {$faster eq ""} continue
    if {[string match *_SL $faster] && $slvt_cells + 1 > $slvt_cap * $std_cells} continue
    set pins [lmap pin [lzd_register_pins $inst] {get_full_name $pin}]
    set end_before [lzd_slack [get_pins $end_name] slack_max]
    set setup_before [lzd_leaf_worst [get_pins $pins] slack_max]
    set hold_before [lzd_leaf_worst [get_pins $pins] slack_min]
    set sta_inst [get_cells $name]
    lzd_replace $sta_inst $faster
    set end_after [lzd_slack [get_pins $end_name] slack_max]
    set setup_after [lzd_leaf_worst [get_pins $pins] slack_max]
    set hold_after [lzd_leaf_worst [get_pins $pins] slack_min]
    if {$end_after <= $end_before || $setup_after < min($setup_before, $setup_margin)
        || $hold_after < min($hold_before, $hold_margin)} {
      lzd_replace $sta_inst $master
      dict set refused $name 1
      incr register_undone
    } else {
      puts [format "eco: register %s %s to %s: endpoint %s %.1f to %.1f ps; its pins' setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        $name $master $faster $end_name $end_before $end_after $setup_before $setup_after $hold_before $hold_after]
      if {[string match *_SL $faster]} { incr slvt_cells }
      incr register_swaps
      incr swaps_round
    }
  }
  if {$swaps_round == 0} break
}
puts "eco: $register_swaps endpoint or launching registers swapped to a faster Vt, $register_undone undone"

# SLEW
# What the routed repair (flow/route_fix.tcl) left over the limit on this extraction: drivers go
# to a faster Vt only (flow/slew_fix.tcl), 5 ps under the limit, keeping the hold target.
set slew_left [lzd_slew_fix 0 5 3 $hold_margin]
if {[llength $slew_left]} { error "eco: the slew step changed outlines: $slew_left" }

# Every change must be a master of the same outline and pins.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { error "eco: new cell $name" }
  set old [dict get $before $name]
  set new [$inst getMaster]
  if {$old eq $new} continue
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "eco: $name changed outline from [$old getName] to [$new getName]"
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      error "eco: $name pin [$mterm getName] missing from [$new getName]"
    }
    set a [$mterm getBBox]
    set b [$other getBBox]
    if {[list [$a xMin] [$a yMin] [$a xMax] [$a yMax]] ne [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]} {
      error "eco: $name pin [$mterm getName] moved from [$old getName] to [$new getName]"
    }
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $before]} { error "eco: cells were removed" }
puts "eco: $swapped cells swapped to another Vt"

# Every net keeps its wires.
set lost {}
foreach name $routed_before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { lappend lost $name }
}
if {[llength $lost]} {
  error "eco: [llength $lost] nets lost their wires, first [lrange $lost 0 4]"
}
puts "eco: all [llength $routed_before] routed nets keep their wires"

# After the hold swaps, report_worst_slack in this session read -581.28 ps on run 21, while the
# worst path that find_timing_paths gave, and a fresh session on the written database, read
# +0.07 ps. The worst path is named here, and the parasitics are read again before the figures
# of the stage are reported, which then agree with the fresh session.
set worst [find_timing_paths -path_delay max -group_path_count 1]
if {[llength $worst]} {
  puts "eco: in-session worst setup endpoint [get_full_name [[lindex $worst 0] pin]],\
    slack [[lindex $worst 0] slack]"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "eco: after"
set report $::env(REPORTS_DIR)/5_4_eco.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report

orfs_write_db $::env(RESULTS_DIR)/$::env(LZD_ECO_OUT)
puts "eco: done"
