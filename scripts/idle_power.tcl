foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)

# PARASITICS
# Without SPEF the wires are estimated from placement.
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "parasitics: extracted from $::env(CHECK_SPEF)"
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# CLOCKS
# OpenSTA gives every clock pin its clock's full rate, so a gated or stopped clock would count as
# running. The clocks are removed once timing is set up, and clock nets then take the
# simulated activity of the clock ports like any other net.
delete_clock -all
set unit_ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]

# Tie cells hold a constant, but without a clock OpenSTA gives their outputs the default activity.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^TIE(HI|LO)} $master -> level]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set_power_activity -pins [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"] \
        -density 0 -duty [expr {$level eq "HI" ? 1.0 : 0.0}]
    }
  }
}

# RUNS
# Every run annotates the same ports and registers, so each one overwrites the one before.
foreach {name activity scope registers} $::env(CHECK_RUNS) {
  puts "power_run: $name"
  read_saif -scope $scope $activity

  # Register outputs take the activity of their RTL registers. Names are read as data,
  # since they hold brackets and dollar signs.
  set found 0
  set total 0
  set file [open $registers]
  while {[gets $file line] >= 0} {
    lassign $line pin_name density duty
    incr total
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      puts "register pin not found: $pin_name"
      continue
    }
    set_power_activity -pins $pin -density [expr {$density * $unit_ps}] -duty $duty
    incr found
  }
  close $file

  puts "registers: $found of $total pins annotated"
  report_activity_annotation
  report_power -digits 6
  puts "end_of_run: $name"
}
