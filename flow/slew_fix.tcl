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

# A repeater (LZD_REPEATER_CELL, default BUFx6f at LVT) on a net whose driver no size or Vt
# brings under the limit: it takes all the net's loads and stands halfway between the driver
# and their centroid, so each half keeps about a quarter of the wire's delay. The new nets are
# not yet extracted, so it is judged on the next extraction (the ECO's). A net takes one.
set ::lzd_repeaters 0
proc lzd_repeater {net driver_name} {
  set cell BUFx6f_ASAP7_75t_L
  if {[info exists ::env(LZD_REPEATER_CELL)]} { set cell $::env(LZD_REPEATER_CELL) }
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
  set x [expr {($dx + $sx / [llength $loads]) / 2.0 / $dbu}]
  set y [expr {($dy + $sy / [llength $loads]) / 2.0 / $dbu}]
  set tag lzd_repeater_$::lzd_repeaters
  incr ::lzd_repeaters
  insert_buffer -buffer_cell [lindex [get_lib_cells "*_SS_*/$cell"] 0] \
    -load_pins [get_pins $loads] -location [list $x $y] -buffer_name $tag -net_name lzd_repeater_net_$tag
  puts [format "slew_fix: %s drives %s: repeater %s (%s) for %d loads at %.1f %.1f um" \
    $driver_name [$net getName] $tag $cell [llength $loads] $x $y]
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
        # Sizes alone do not reach the limit: the wire needs a repeater.
        replace_cell $sta_inst [lindex [get_lib_cells "*_SS_*/$master"] 0]
        if {[lzd_repeater $net $name]} { incr changed }
        continue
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
