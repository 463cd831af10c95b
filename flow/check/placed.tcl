set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "FAIL: $message"
  incr failures
}

source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LZD_CHECK_DB)
set block [ord::get_db_block]

# CONSTRAINTS
# The SDC is read from the project, not from the flow's copy, so a pattern that matches
# nothing shows here even where write_sdc would have dropped it. It is read as sign-off
# reads it, with test_mode and scan_en held low.
# OpenSTA only warns on a pattern that matches nothing. Those warnings go to the log, which
# the make target searches after this session.
unset -nocomplain ::env(LZD_FLOW_TEST_FREE)
read_sdc $::env(SDC_FILE)
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

with_output_to_variable setup_output {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
}
puts $setup_output
if {[regexp -line {^Warning: There (is|are) ([0-9]+) unconstrained endpoints?} $setup_output -> _ count]} {
  fail "$count unconstrained endpoints"
}
foreach line [split $setup_output \n] {
  if {[regexp {^Warning: There (is|are) [0-9]+} $line] && ![string match *unconstrained* $line]} {
    fail [string range $line 9 end]
  }
}

# MACROS
with_output_to_variable placement_output {
  check_placement -verbose
}
if {[string match *ERROR* $placement_output] || [string match *violation* $placement_output]} {
  puts $placement_output
  fail "check_placement reports violations"
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr floating
      if {$floating <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$floating > 5} {
  fail "[expr {$floating - 5}] more supply pins off their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  }
}

if {$failures > 0} {
  puts "placed check: $failures failures"
  exit 1
}
puts "placed check: passed"
exit 0
