# Hold repair by delay cells in front of each failing input, for what the resizer's own hold
# repair leaves. Its repair undoes a buffer whenever the design's worst setup slack falls while
# it is negative, or the driver's slew rises, so on the top it stopped at -106.6 ps (RSZ-0064)
# with endpoints whose own setup slack was over 1 ns (run 22: discard_tag[10]/SI).
#
# For each endpoint under the target at a loaded corner, delay cells go in one at a time at one
# input pin (insert_buffer -load_pins), so no other load of that net sees them: first at the
# endpoint itself, then at each input back along its hold path. A cell that leaves its input
# with less setup slack than the guard is taken out again, and the walk moves on. Rounds go on
# until no endpoint is under the target or none takes a cell. Procedures only; the caller
# legalizes and routes.

# HB4xp67 at RVT gives 67 ps (SS) and 34 ps (FF) at its smallest load in the kit's Liberty.
set ::lzd_hold_cell HB4xp67_ASAP7_75t_R
set ::lzd_hold_corners {slow fast}
set ::lzd_hold_max_cells 6

proc lzd_hold_pin_slack {pin which} {
  set slack [get_property $pin $which]
  if {$slack eq "" || $slack eq "INF"} { return 1e30 }
  return $slack
}

# Endpoints under the target at one corner, as a dictionary of pin name to its slack and the
# inputs along its worst hold path, from the endpoint back to the launching register.
proc lzd_hold_ends {corner target} {
  set result [dict create]
  set paths [find_timing_paths -path_delay min -corner $corner -slack_max $target \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [$path pin]
    # Output ports are left to the port budgets.
    if {[sta::sta_to_db_pin $pin] eq "NULL"} { continue }
    set inputs {}
    foreach path_pin [[$path path] pins] {
      set dbpin [sta::sta_to_db_pin $path_pin]
      if {$dbpin eq "NULL"} break
      if {[$dbpin isOutputSignal]} {
        if {[regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram)} [[[$dbpin getInst] getMaster] getName]]} break
        continue
      }
      lappend inputs [get_full_name $path_pin]
    }
    dict set result [get_full_name $pin] [list [sta::time_sta_ui [$path slack]] $inputs]
  }
  return $result
}

# One delay cell in front of an input pin. It is taken out again, and 0 returned, when the
# pin is left with less setup slack than the guard: the cell's delay depends on its load,
# and a macro's input pin took 190 ps at the slow corner.
proc lzd_hold_insert {pin_name guard tag} {
  set block [ord::get_db_block]
  set pin [get_pins $pin_name]
  set dbpin [sta::sta_to_db_pin $pin]
  set old_net [$dbpin getNet]
  lassign [$dbpin getAvgXY] ok x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::lzd_hold_cell_ss -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $tag -net_name ${tag}_net
  if {[lzd_hold_pin_slack [get_pins $pin_name] slack_max] >= $guard} { return 1 }
  set new_net [$dbpin getNet]
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
  }
  $dbpin disconnect
  $dbpin connect $old_net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $new_net
  return 0
}

proc lzd_hold_fix {target guard max_rounds} {
  set ::lzd_hold_cell_ss [get_lib_cells -quiet "*_SS_*/$::lzd_hold_cell"]
  if {[llength $::lzd_hold_cell_ss] != 1} { error "hold_fix: no single slow-corner cell $::lzd_hold_cell" }
  # The platform lists every *xp* cell as don't-use; the delay cell is freed for this step only.
  unset_dont_use [get_lib_cells "*/$::lzd_hold_cell"]
  set inserted 0
  set undone 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [dict create]
    set counts {}
    foreach corner $::lzd_hold_corners {
      set corner_ends [lzd_hold_ends $corner $target]
      lappend counts "$corner [dict size $corner_ends]"
      dict for {name entry} $corner_ends {
        if {![dict exists $ends $name]} { dict set ends $name [lindex $entry 1] }
      }
    }
    puts "hold_fix: round $round, endpoints under $target ps: [join $counts {, }]"
    if {[dict size $ends] == 0} { break }

    # Cells go in one at a time at the endpoint, and then at each input back along the hold
    # path, while the endpoint misses the target and the input keeps the guard.
    set cells_round 0
    set pins_round 0
    set inside 0
    set refused 0
    dict for {name inputs} $ends {
      set cells_end 0
      foreach input $inputs {
        while {$cells_end < $::lzd_hold_max_cells
               && [lzd_hold_pin_slack [get_pins $name] slack_min] < $target} {
          if {![lzd_hold_insert $input $guard lzd_hold_${round}_$inserted]} {
            incr undone
            break
          }
          incr inserted
          incr cells_end
          if {$input ne $name} { incr inside }
        }
        if {[lzd_hold_pin_slack [get_pins $name] slack_min] >= $target} break
      }
      if {$cells_end} {
        incr cells_round $cells_end
        incr pins_round
      } else {
        incr refused
      }
    }
    puts "hold_fix: round $round, $cells_round cells for $pins_round endpoints ($inside cells inside\
      the paths), $refused endpoints without setup room for a cell"
    if {$cells_round == 0} { break }
  }
  foreach corner $::lzd_hold_corners {
    set worst [find_timing_paths -path_delay min -corner $corner -group_path_count 1]
    if {[llength $worst]} {
      puts "hold_fix: worst hold at $corner [format %.2f [sta::time_sta_ui [[lindex $worst 0] slack]]] ps,\
        [get_full_name [[lindex $worst 0] pin]]"
    }
  }
  puts "hold_fix: $inserted delay cells inserted, $undone taken out again for setup"
  set_dont_use [get_lib_cells "*/$::lzd_hold_cell"]
  return $inserted
}
