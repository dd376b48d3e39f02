# SDC view of aoa_top for one mode and corner, every figure resolved
source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads
set mode $::env(MODE)
set corner $::env(CORNER)
set role [lindex [split $corner _] 0]
set project_sdc $::env(PROJECT_SDC)
set helper /opt/signoff/sdc.tcl

read_liberty $cell_lib($role)
foreach lib $macro_libs($role) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)

# The SDC picks its reference registers by their clock arrival while it is
# read, so the parasitics come first, as at sign-off. Read without them, it
# picks other registers (about 40 ps later for clk_dsp at the slow corner).
# The SPEF is read again after the SDC, because a set_load that comes after
# the parasitics is timed wrongly until then.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $project_sdc
read_spef $::env(SPEF)

# reference pins as the timer holds them
set applied $::env(VIEWS_WORK)/applied_${mode}_$corner.sdc
write_sdc -no_timestamp $applied
set channel [open $applied]
set references {}
while {[gets $channel line] >= 0} {
  if {![string match {*-reference_pin*} $line]} {
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    error "sdc: no clock and reference pin in '$line' of $applied"
  }
  dict set references $clock $pin 1
}
close $channel

# A delay with -reference_pin counts from that pin's clock arrival, the late
# one for -max and the early one for -min, both derated. An input delay adds
# it and an output delay takes it off.
set header {}
set late {}
set early {}
foreach clock [lsort [dict keys $references]] {
  set pins [dict keys [dict get $references $clock]]
  if {[llength $pins] != 1} {
    error "sdc: $clock has the reference pins $pins, the view takes one for each clock"
  }
  set pin [get_pins [lindex $pins 0]]
  dict set late $clock [format %.6f [get_property $pin arrival_max_rise]]
  dict set early $clock [format %.6f [get_property $pin arrival_min_rise]]
  lappend header [format "# Port delays on %s include the clock arrival at register pin %s of %s ns late (-max) and %s ns early (-min)." \
    $clock [lindex $pins 0] [dict get $late $clock] [dict get $early $clock]]
}

# Resolved commands
# The SDC runs in a safe interpreter where every SDC command is unknown and
# comes here: queries return their own text, the helper's at_mean_arrival
# the clock and pin that the timer holds, and each constraint is written out
# with its words evaluated.
proc word {text} {
  if {[regexp {^(\[.*\]|[-+\w.:/]+)$} $text]} {
    return $text
  }
  return "{[regsub -all {\s+} [string trim $text] { }]}"
}

proc port_delay {words} {
  global late early
  lassign {} clock pin value sides
  set kept {}
  for {set i 1} {$i < [llength $words]} {incr i} {
    set item [lindex $words $i]
    switch -glob -- $item {
      -reference_pin { set pin [lindex $words [incr i]]; continue }
      -clock { set clock [lindex $words [expr {$i + 1}]] }
      -max - -min { lappend sides [string range $item 1 end] }
      -* {}
      default {
        if {$value eq "" && [string is double -strict $item]} {
          set value $item
          lappend kept @value
          continue
        }
      }
    }
    lappend kept $item
  }
  if {$pin eq ""} {
    return [list [join [lmap item $words { word $item }]]]
  }
  if {![llength $sides]} {
    set sides {max min}
    set kept [lreplace $kept [lsearch $kept @value] [lsearch $kept @value] -@side @value]
  }
  set lines {}
  foreach side $sides {
    set arrival [dict get [expr {$side eq "max" ? $late : $early}] $clock]
    set sign [expr {[lindex $words 0] eq "set_input_delay" ? 1 : -1}]
    set resolved [format %.6f [expr {$value + $sign * $arrival}]]
    set line [list [lindex $words 0]]
    foreach item $kept {
      switch -- $item {
        @value { lappend line $resolved }
        -@side { lappend line -$side }
        default { lappend line [word $item] }
      }
    }
    lappend lines [join $line]
  }
  return $lines
}

proc sdc_command {args} {
  global emitted references helper
  set command [lindex $args 0]
  switch -- $command {
    source {
      if {[lindex $args end] ne $helper} {
        error "sdc: the SDC sources [lindex $args end], which the view can't take in"
      }
      return
    }
    at_mean_arrival {
      set clock [lindex $args 1]
      if {![dict exists $references $clock]} {
        return [list -clock $clock]
      }
      return [list -clock $clock -reference_pin [lindex [dict keys [dict get $references $clock]] 0]]
    }
    get_ports - get_pins - get_cells - get_nets - get_clocks - get_lib_cells -
    all_clocks - all_inputs - all_outputs - all_registers {
      return "\[[join [lmap item $args { word $item }]]\]"
    }
    set_input_delay - set_output_delay {
      lappend emitted {*}[port_delay $args]
    }
    default {
      lappend emitted [join [lmap item $args { word $item }]]
    }
  }
  return
}

set interpreter [interp create -safe]
interp alias $interpreter unknown {} sdc_command
$interpreter eval {set ::clock_tree_built 1}

# Comments go with the next line written out. A block that heads only
# settings of variables is dropped, and so is the one above the tree's
# condition, whose set_propagated_clock joins the clocks.
set channel [open $project_sdc]
set lines [split [read $channel] \n]
close $channel
set body {}
set comments {}
set gap 0
set chunk ""
set title 1
foreach line $lines {
  if {$chunk eq ""} {
    if {[string trim $line] eq ""} {
      set gap [expr {!$title}]
      set title 0
      set comments {}
      continue
    }
    if {[regexp {^\s*#} $line]} {
      if {!$title} {
        lappend comments $line
      }
      continue
    }
  }
  set title 0
  append chunk $line \n
  if {![info complete $chunk]} {
    continue
  }
  set emitted {}
  $interpreter eval $chunk
  if {[regexp {^\s*if\M} $chunk]} {
    set comments {}
    set gap 0
  }
  if {[llength $emitted]} {
    if {$gap && [llength $body]} {
      lappend body ""
    }
    lappend body {*}$comments {*}$emitted
    set comments {}
    set gap 0
  }
  set chunk ""
}
if {$chunk ne ""} {
  error "sdc: $project_sdc ends inside a command"
}
interp delete $interpreter

set root [file dirname $::env(FLOW_DIR)]
set source_name [string map [list $root/ ""] $project_sdc]
set out [open $::env(VIEW_SDC).tmp w]
puts $out "# aoa_top, $mode mode at $corner, written by views/sdc.tcl from $source_name with every figure resolved"
if {[llength $header]} {
  puts $out [join $header \n]
}
puts $out ""
puts $out [join $body \n]
close $out
file rename -force $::env(VIEW_SDC).tmp $::env(VIEW_SDC)
