# OpenSTA lists a driver with no net or no load as unannotated, so such drivers are left out.
# A port is found by the net of its own name.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net in {"" NULL}} {
    return 0
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {$other ne $pin} {
      return 1
    }
  }
  return 0
}

proc report_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]

  set found [dict create unannotated {} partial {}]
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
      set section [expr {$partially ne "" ? "partial" : "unannotated"}]
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "unannotated" && ![has_loads $name]} continue
      dict lappend found $section $name
    }
  }
  if {$section eq ""} {
    error "report_parasitic_annotation printed no summary"
  }
  dict for {kind names} $found {
    puts "annotation: $kind [llength $names] [join [lrange $names 0 4]]"
  }
}
