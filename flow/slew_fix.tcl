# Slew repair by the driver of each net over the limit, judged on the extracted routing (the
# session has read a SPEF). The resizer's repair_design does not read a SPEF: on run 23's
# routed engine it warned EST-0027, used wire-load models, and left 14 of 42 pins over the limit.
# Here each driver tries the faster Vts of its own size first, which keep its outline, and then,
# where allowed, the larger sizes of its family. A candidate is kept when the net's worst slew
# falls under the limit less the guard (ps); otherwise the fastest one tried stays. A driver
# that is not a standard cell (a macro, the engine, a port) is reported and left.

# Pins over the limit, as {pin slew limit}, from the timer's own report.
proc lzd_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew]} {
      lappend found [list $pin $slew $limit]
    }
  }
  return $found
}

# The worst slew (ps, any loaded corner) over a net's pins.
proc lzd_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

proc lzd_lib_pin_names {cell} {
  return [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_property $pin name}]]
}

# Candidates for a driver, in the order tried: the faster Vts of its size, then (resize) each
# larger size of its family, in its own Vt and then the faster ones. Sizes are named xN with an
# optional letter (x2, x6f), so the flow's barred fractional sizes (xp33, x1p5) never match, and
# a cell whose pins are named otherwise is left out.
proc lzd_slew_candidates {master resize} {
  if {![regexp {^(.*?)(x[0-9]+[a-z]*)_ASAP7_75t_(R|L|SL)$} $master -> base size vt]} { return {} }
  set order {R L SL}
  set own_pins [lzd_lib_pin_names [lindex [get_lib_cells */$master] 0]]
  set sizes {}
  foreach cell [get_lib_cells "*_SS_*/${base}x*_ASAP7_75t_$vt"] {
    set name [get_property $cell name]
    if {![regexp "^${base}(x\[0-9\]+\[a-z\]*)_ASAP7_75t_$vt\$" $name -> other]} continue
    if {[lzd_lib_pin_names $cell] ne $own_pins} continue
    lappend sizes [list [get_property $cell area] $other]
  }
  set own_area [get_property [lindex [get_lib_cells "*_SS_*/$master"] 0] area]
  set result {}
  foreach faster [lrange $order [expr {[lsearch $order $vt] + 1}] end] {
    lappend result ${base}${size}_ASAP7_75t_$faster
  }
  if {$resize} {
    foreach entry [lsort -real -index 0 $sizes] {
      lassign $entry area other
      if {$area <= $own_area} continue
      foreach each [lrange $order [lsearch $order $vt] end] {
        if {[llength [get_lib_cells -quiet "*_SS_*/${base}${other}_ASAP7_75t_$each"]] == 1} {
          lappend result ${base}${other}_ASAP7_75t_$each
        }
      }
    }
  }
  return $result
}

proc lzd_hold_slack {pin} {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} { return 1e30 }
  return $slack
}

# Repeaters (LZD_REPEATER_CELL, default BUFx6f at LVT) on a net whose driver no size or Vt
# brings under the limit. They stand evenly on the line from the driver to the loads' centroid,
# at most LZD_REPEATER_SPACING (um, default 90) apart, and the one nearest the loads takes all of
# them. A single repeater halfway leaves 150 um of wire on each side of a 300 um net between an
# engine and the spine. A net whose loads lie within half the spacing of the driver, and whose
# routed wire is no longer than that, gets none, since a repeater there only adds a stage (run 40
# put a BUFx6f 9.7 um from the BUFx10 that drove 131 of rst_n's loads). A net whose routed wire
# is longer than that and either has its loads that near or runs over 1.5 times their distance,
# as where it goes round an SRAM column, gets its repeaters along the wire instead: one at the point of the wire farthest from
# both the driver and the loads (the turn of the detour) and, over 2.5 spacings of wire, one more
# halfway along each leg. On run 62's engine u_window/_0924_ ran from the window channel to the
# port strip, 30 by 16 um apart, with 52.8 fF of wire (286 um), and read 745 ps of slew at
# sign-off. The new nets are not yet extracted, so they are judged on the next extraction (the
# ECO's). A net takes one chain.
set ::lzd_repeaters 0

# A routed net's wire: its length (um) and its points (dbu), from the wire's encoding.
proc lzd_wire_points {net} {
  set wire [$net getWire]
  set length 0
  set points {}
  if {$wire eq "NULL"} { return [list 0.0 {}] }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
        $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set previous ""
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [[$decoder getLayer] getName]
      if {$previous ne "" && [lindex $previous 2] eq $layer} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous [list {*}$point $layer]
      lappend points $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set previous ""
    }
  }
  return [list [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}] $points]
}
proc lzd_repeater {net driver_name} {
  set cell BUFx6f_ASAP7_75t_L
  if {[info exists ::env(LZD_REPEATER_CELL)]} { set cell $::env(LZD_REPEATER_CELL) }
  set spacing 90.0
  if {[info exists ::env(LZD_REPEATER_SPACING)]} { set spacing $::env(LZD_REPEATER_SPACING) }
  if {[string match lzd_repeater_net_* [$net getName]]} { return 0 }
  set loads {}
  set sx 0.0
  set sy 0.0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {$driver eq "NULL" || [llength $loads] == 0} { return 0 }
  lassign [$driver getAvgXY] ok dx dy
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set dx [expr {$dx / double($dbu)}]
  set dy [expr {$dy / double($dbu)}]
  set cx [expr {$sx / [llength $loads] / $dbu}]
  set cy [expr {$sy / [llength $loads] / $dbu}]
  set length [expr {abs($cx - $dx) + abs($cy - $dy)}]
  set detour ""
  lassign [lzd_wire_points $net] routed points
  if {$length < $spacing / 2.0 || $routed > 1.5 * $length} {
    if {$routed < $spacing / 2.0} {
      puts [format "slew_fix: %s drives %s: %.1f um to its loads (%.1f um routed), too short for a repeater" \
        $driver_name [$net getName] $length $routed]
      return 0
    }
    set best -1
    foreach point $points {
      set px [expr {[lindex $point 0] / double($dbu)}]
      set py [expr {[lindex $point 1] / double($dbu)}]
      set away [expr {min(abs($px - $dx) + abs($py - $dy), abs($px - $cx) + abs($py - $cy))}]
      if {$away > $best} {
        set best $away
        set detour [list $px $py]
      }
    }
    # One repeater at the turn; a longer detour takes one more halfway along each leg.
    lassign $detour tx ty
    set legs [list [list [expr {($dx + $tx) / 2}] [expr {($dy + $ty) / 2}]] $detour \
      [list [expr {($tx + $cx) / 2}] [expr {($ty + $cy) / 2}]]]
    set detour [expr {$routed > 2.5 * $spacing ? $legs : [list $detour]}]
    puts [format "slew_fix: %s drives %s: %.1f um to its loads, %.1f um routed; %d repeaters along the detour" \
      $driver_name [$net getName] $length $routed [llength $detour]]
  }
  set count [expr {$detour eq "" ? max(1, int(ceil($length / $spacing)) - 1) : [llength $detour]}]
  set lib_cell [lindex [get_lib_cells "*_SS_*/$cell"] 0]
  set input [get_property [lindex [get_lib_pins -of_objects $lib_cell -filter "direction == input"] 0] name]

  # insert_buffer appends a number to the names given, so each new repeater is found as the
  # driver of the chain's first load.
  # Each name is looked up alone: a list of names handed over whole reaches the timer with its
  # escapes doubled, and names such as in_data\[439\]$_DFF_P_/D (the top's port registers) were
  # then not found (run 63's top, the second routed repair, stopped here).
  set pins {}
  foreach load $loads {
    set pin [get_pins -quiet $load]
    if {[llength $pin] != 1} { error "slew_fix: load pin $load of [$net getName] not found" }
    lappend pins $pin
  }
  set first [sta::sta_to_db_pin [lindex $pins 0]]
  for {set step $count} {$step >= 1} {incr step -1} {
    set fraction [expr {double($step) / ($count + 1)}]
    set x [expr {$dx + $fraction * ($cx - $dx)}]
    set y [expr {$dy + $fraction * ($cy - $dy)}]
    if {$detour ne ""} { lassign [lindex $detour [expr {$step - 1}]] x y }
    set tag lzd_repeater_$::lzd_repeaters
    incr ::lzd_repeaters
    insert_buffer -buffer_cell $lib_cell -load_pins $pins -location [list $x $y] -buffer_name $tag \
      -net_name lzd_repeater_net_$tag
    set repeater NULL
    foreach iterm [[$first getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set repeater [$iterm getInst] }
    }
    if {$repeater eq "NULL" || [[$repeater getMaster] getName] ne $cell} {
      error "slew_fix: repeater $tag on [$net getName] not found after insert_buffer"
    }
    puts [format "slew_fix: %s drives %s: repeater %s (%s, %d of %d over %.1f um) at %.1f %.1f um" \
      $driver_name [$net getName] [$repeater getName] $cell [expr {$count - $step + 1}] $count $length $x $y]
    set first [$repeater findITerm $input]
    set pins [get_pins "[$repeater getName]/$input"]
  }
  return 1
}

# With a hold target (ps), a candidate that takes the hold slack at the driver's output under
# the target, or under what it was, is not kept. Returns the names of the cells whose outline
# changed.
proc lzd_slew_fix {resize guard rounds {hold ""}} {
  set block [ord::get_db_block]
  set resized {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set violators [lzd_slew_violators]
    puts "slew_fix: round $round, [llength $violators] pins over the limit"
    if {[llength $violators] == 0} break
    set drivers [dict create]
    foreach entry $violators {
      lassign $entry pin_name slew limit
      # A port (the report names it without a cell) has no driver here that this step may change.
      set sta_pin [get_pins -quiet $pin_name]
      if {[llength $sta_pin] != 1} {
        puts "slew_fix: $pin_name ([format %.1f $slew] ps) is not a cell's pin; left"
        continue
      }
      set dbpin [sta::sta_to_db_pin $sta_pin]
      set net [expr {$dbpin eq "NULL" ? "NULL" : [$dbpin getNet]}]
      set driver NULL
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver $iterm }
        }
      }
      if {$driver eq "NULL"} {
        puts "slew_fix: $pin_name ([format %.1f $slew] ps) has no cell driving it; left"
        continue
      }
      dict set drivers [$net getName] [list $net $limit [[$driver getInst] getName] [[$driver getMTerm] getName]]
    }
    set changed 0
    dict for {net_name entry} $drivers {
      lassign $entry net limit name pin
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set candidates [lzd_slew_candidates $master $resize]
      if {[llength $candidates] == 0} {
        if {$resize && [lzd_repeater $net $name]} { incr changed; continue }
        puts "slew_fix: $name ($master) has no faster or larger cell; left"
        continue
      }
      set sta_inst [get_cells $name]
      set before [lzd_net_slew $net]
      set best $master
      set best_slew $before
      set output [get_pins "$name/$pin"]
      set hold_before [lzd_hold_slack $output]
      foreach candidate $candidates {
        replace_cell $sta_inst [lindex [get_lib_cells "*_SS_*/$candidate"] 0]
        set slew [lzd_net_slew $net]
        if {$hold ne "" && [lzd_hold_slack $output] < min($hold_before, $hold)} {
          continue
        }
        if {$slew < $best_slew} {
          set best $candidate
          set best_slew $slew
        }
        if {$slew <= $limit - $guard} break
      }
      if {$resize && $best_slew > $limit - $guard} {
        # Sizes alone do not reach the limit: a long wire needs a repeater, and a short one
        # keeps the best size.
        replace_cell $sta_inst [lindex [get_lib_cells "*_SS_*/$master"] 0]
        if {[lzd_repeater $net $name]} {
          incr changed
          continue
        }
      }
      replace_cell $sta_inst [lindex [get_lib_cells "*_SS_*/$best"] 0]
      if {$best eq $master} continue
      incr changed
      set old [[ord::get_db] findMaster $master]
      set new [[ord::get_db] findMaster $best]
      if {[$old getWidth] != [$new getWidth]} { lappend resized $name }
      puts [format "slew_fix: %s %s to %s, %.1f to %.1f ps" $name $master $best $before $best_slew]
    }
    if {$changed == 0} break
  }
  return [lsort -unique $resized]
}
