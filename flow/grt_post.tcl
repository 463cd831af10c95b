# After global routing: slew, capacitance and fanout are repaired on the global routes'
# parasitics, the top's APB clock leaves are brought to their registers, and hold is repaired
# by delay cells (flow/hold_fix.tcl). Each step is routed again incrementally before the next
# one reads the parasitics, and the guides are written anew for detailed routing. Setup is not
# repaired here (see SKIP_INCREMENTAL_REPAIR in the level's configuration); what the tree's
# repair leaves is closed on the routed database by Vt swaps (flow/eco.tcl).
source flow/hold_fix.tcl

proc lzd_grt_report {title} {
  estimate_parasitics -global_routing
  puts "grt_post: $title"
  report_check_types -max_slew -max_capacitance -max_fanout
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# The order is the flow's own (global_route.tcl): a change, then legalization inside an
# incremental route. With the repair and the hold cells in one incremental route, the router
# stopped on the engine with GRT-0183 (heap underflow in 3D maze routing).
proc lzd_grt_reroute {report_name} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report_name
}

# CLOCK CELLS HELD
# The first global route keeps the tree's nets that drive tree cells alone on the clock layers
# (M4 and M5). A net whose cells the legalizations below move is routed again incrementally,
# and on run 62's engine such nets came back with M2 and M3 and longer detours: the tree's nets
# carried 222 um of M2 and M3 in the final guides against 61 um after a first route of the same
# tree alone, and lzd_balance_net_183 read 52.5 ps of wire delay routed. Where
# LZD_GRT_FIRM_CLOCK is 1, the tree's cells (every cell that drives a clock net) stand FIRM
# through this stage, so that their nets keep the first route, and are PLACED again at its end.
set ::lzd_firm_clock_cells {}
proc lzd_hold_clock_cells {} {
  if {![info exists ::env(LZD_GRT_FIRM_CLOCK)] || !$::env(LZD_GRT_FIRM_CLOCK)} { return }
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend ::lzd_firm_clock_cells $inst
        incr count
      }
    }
  }
  puts "grt_post: $count clock tree cells held FIRM"
}
lzd_hold_clock_cells

# Registers' clock arrivals on the global routes' parasitics (the latest corner), for the log.
# On run 62's engine their order matched the routed extraction's (correlation 0.975, against
# 0.21 for the placement estimate that the tree was balanced on), with the spread 1.5 times.
proc lzd_grt_clock_spread {title} {
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} { lappend arrivals $arrival }
    }
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    if {!$count} continue
    set at {}
    foreach fraction {0 0.05 0.5 0.95 1} {
      lappend at [format %.1f [lindex $arrivals [expr {min($count - 1, int($fraction * $count))}]]]
    }
    puts "grt_post: $title, [get_name $clock], $count register clock pins, arrival min / 5% / 50% / 95% / max\
      [join $at { / }] ps, spread [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]] ps"
  }
}

lzd_grt_report "before repair_design"
lzd_grt_clock_spread "first global route"

# TREE BALANCED AGAIN
# The tree stage balances on the placement estimate, which does not see the routes: on run 65's
# engine, with the far clock pins buffered and the tree held through this stage, the registers'
# clock arrivals at SS spread 121.3 ps on the global routes, and the extraction of the detailed
# route read 101.4 ps of register skew. With LZD_GRT_REBALANCE set to the clock port's name, the
# balance passes of the tree stage (flow/cts_register_balance.tcl) run once more here, on the
# global routes' parasitics, from that port's net down: early branches are padded by chains
# routed incrementally, toward the 95th percentile of the registers' arrivals. The chains'
# cells are held FIRM with the rest of the tree.
if {[info exists ::env(LZD_GRT_REBALANCE)] && $::env(LZD_GRT_REBALANCE) ne ""} {
  set ::lzd_balance_on_routes 1
  set ::lzd_balance_root [[[ord::get_db_block] findBTerm $::env(LZD_GRT_REBALANCE)] getNet]
  set ::env(LZD_BALANCE_ROUND) 0.5
  source flow/cts_register_balance.tcl
  set ::lzd_balance_on_routes 0
  lzd_hold_clock_cells
  # The SDC again, so that the port budgets count from the registers' new mean arrival, as
  # after the tree stage (flow/cts_post.tcl).
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_sdc $::env(LZD_SDC)
  set_propagated_clock [all_clocks]
  lzd_grt_report "after the tree's second balance"
  lzd_grt_clock_spread "after the tree's second balance"
}

# SLEW, CAPACITANCE, FANOUT
# The flow's own limits, without margin. A 20% slew margin cost the engine 53 ps of setup at
# global route (run 23's first try, -192.7 to -246.0 ps), and would not have reached the routed
# misses of run 21 (up to 648 ps against 320), whose nets read under the limit here.
# With LZD_GRT_REPAIR_PARASITICS=placement (the engine's setting, flow/flow.mk) repair_design
# reads placement parasitics. On global-route parasitics it routes each new buffer at once,
# before the buffer is legalized, and on the engine's trees padded at half a stage the router
# stopped there twice with GRT-0183 (heap underflow in 3D maze routing; runs 53 and 56, after
# 121 and 129 buffers). Misses that only the global routes show are then left to the routed
# repair (flow/route_fix.sh), which reads the extracted routing.
proc lzd_repair_design {} {
  if {[info exists ::env(LZD_GRT_REPAIR_PARASITICS)] && $::env(LZD_GRT_REPAIR_PARASITICS) eq "placement"} {
    puts "grt_post: repair_design on placement parasitics"
    estimate_parasitics -placement
  }
  repair_design_helper
}
lzd_repair_design
lzd_grt_reroute congestion_post_repair_design.rpt
lzd_grt_report "after repair_design"

# APB CLOCK LEAVES (top)
# The APB clock (pclk) reaches 45 registers spread over the top. Legalization left four of its
# leaf buffers 74 to 117 um from their registers, and their wires broke the 60 ps clock-pin
# slew limit at 34 pins (run 22, 127.8 ps at TT). Each leaf buffer more than 50 um from the
# mean position of its sinks is moved there, with any dummy load of the tree beside it.
if {$::env(DESIGN_NAME) eq "lzd_top"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  global_route -start_incremental
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_*_pclk [$net getName]]} continue
    set driver NULL
    set dummies {}
    set sx 0.0
    set sy 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lassign [$iterm getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr sinks
      }
    }
    if {$driver eq "NULL" || $sinks == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
    set cx [expr {int($sx / $sinks)}]
    set cy [expr {int($sy / $sinks)}]
    lassign [$driver getLocation] dx dy
    set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
    if {$distance <= 50.0} continue
    puts [format "grt_post: %s moved %.1f um to its %d registers" [$driver getName] $distance $sinks]
    foreach inst [list $driver {*}$dummies] {
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
    }
    incr moved
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_leaves.rpt
  puts "grt_post: $moved APB clock leaf buffers moved"
  lzd_grt_report "after the APB clock leaves"
}

# HOLD
# Target 12 ps at the slow and fast corners on the global routes, which read within 2 ps of the
# extracted routing on run 21 (-19.7 ps at global route, -20.5 ps at sign-off's FF). Setup keeps
# 20 ps at each endpoint that takes a cell. The incremental route is opened first, so that it
# sees the nets that the delay cells split.
global_route -start_incremental
lzd_hold_fix 12 20 6
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
lzd_grt_report "after repair_design and hold"

# SLEW AGAIN
# The reroutes move some repaired nets onto longer paths: on the engine u_window/_3956_/A1 read
# 790 ps here after one repair (run 23's second try), and 648 ps at sign-off on run 21. A second
# repair on the final global routes takes those (on placement parasitics where
# LZD_GRT_REPAIR_PARASITICS says so).
lzd_repair_design
lzd_grt_reroute congestion_post_repair_again.rpt
lzd_grt_report "after the second repair_design"
lzd_grt_clock_spread "final global routes"
report_check_types -max_slew -max_capacitance -violators
foreach inst $::lzd_firm_clock_cells {
  $inst setPlacementStatus PLACED
}
write_guides $::env(RESULTS_DIR)/route.guide
