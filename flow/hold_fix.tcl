# Hold repair by delay cells in front of each failing input, for what the resizer's own hold
# repair leaves. Its repair undoes a buffer whenever the design's worst setup slack falls while
# it is negative, or the driver's slew rises, so on the top it stopped at -106.6 ps (RSZ-0064)
# with endpoints whose own setup slack was over 1 ns (run 22: discard_tag[10]/SI).
#
# For each endpoint under the target at a loaded corner, a chain of delay cells goes in at the
# pin itself (insert_buffer -load_pins), so no other load of the net sees it. The chain's length
# covers the worst corner's shortfall with the cell's delay at that corner, and is cut short
# where the endpoint would keep less setup slack than the guard at the slow corner. Rounds go
# on until no endpoint is under the target or none can take a cell. Procedures only; the
# caller legalizes and routes.

# Delay of one cell (ps) at each corner, for counting; the rounds correct what this misses.
# HB4xp67 at RVT gives 67 ps (SS) and 34 ps (FF) at its smallest load in the kit's Liberty.
set ::lzd_hold_cell HB4xp67_ASAP7_75t_R
set ::lzd_hold_delay [dict create slow 75.0 fast 36.0]

proc lzd_hold_pin_slack {pin which} {
  set slack [get_property $pin $which]
  if {$slack eq "" || $slack eq "INF"} { return 1e30 }
  return $slack
}

# Endpoints under the target at one corner, as a dictionary of pin name to slack.
proc lzd_hold_ends {corner target} {
  set result [dict create]
  set paths [find_timing_paths -path_delay min -corner $corner -slack_max $target \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [$path pin]
    # Output ports are left to the port budgets.
    if {[sta::sta_to_db_pin $pin] eq "NULL"} { continue }
    dict set result [get_full_name $pin] [sta::time_sta_ui [$path slack]]
  }
  return $result
}

proc lzd_hold_fix {target guard max_rounds} {
  set cell [get_lib_cells -quiet "*_SS_*/$::lzd_hold_cell"]
  if {[llength $cell] != 1} { error "hold_fix: no single slow-corner cell $::lzd_hold_cell" }
  # The platform lists every *xp* cell as don't-use; the delay cell is freed for this step only.
  unset_dont_use [get_lib_cells "*/$::lzd_hold_cell"]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set need [dict create]
    set counts {}
    foreach corner [dict keys $::lzd_hold_delay] {
      set ends [lzd_hold_ends $corner $target]
      lappend counts "$corner [dict size $ends]"
      set delay [dict get $::lzd_hold_delay $corner]
      dict for {name slack} $ends {
        set n [expr {int(ceil(($target - $slack) / $delay))}]
        if {![dict exists $need $name] || [dict get $need $name] < $n} {
          dict set need $name $n
        }
      }
    }
    puts "hold_fix: round $round, endpoints under $target ps: [join $counts {, }]"
    if {[dict size $need] == 0} { break }
    set cells_round 0
    set pins_round 0
    set refused 0
    dict for {name n} $need {
      set pin [get_pins $name]
      set setup [lzd_hold_pin_slack $pin slack_max]
      set room [expr {int(floor(($setup - $guard) / [dict get $::lzd_hold_delay slow]))}]
      set n [expr {min($n, $room)}]
      if {$n <= 0} {
        incr refused
        continue
      }
      set dbpin [sta::sta_to_db_pin $pin]
      lassign [$dbpin getAvgXY] ok x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      for {set k 0} {$k < $n} {incr k} {
        set tag lzd_hold_${round}_${inserted}
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
          -buffer_name ${tag} -net_name ${tag}_net
        incr inserted
        incr cells_round
      }
      incr pins_round
    }
    puts "hold_fix: round $round, $cells_round cells at $pins_round endpoints, $refused endpoints\
      without setup room for a cell"
    if {$cells_round == 0} { break }
  }
  foreach corner [dict keys $::lzd_hold_delay] {
    set worst [find_timing_paths -path_delay min -corner $corner -group_path_count 1]
    if {[llength $worst]} {
      puts "hold_fix: worst hold at $corner [format %.2f [sta::time_sta_ui [[lindex $worst 0] slack]]] ps,\
        [get_full_name [[lindex $worst 0] pin]]"
    }
  }
  puts "hold_fix: $inserted delay cells inserted"
  set_dont_use [get_lib_cells "*/$::lzd_hold_cell"]
  return $inserted
}
