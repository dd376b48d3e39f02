# Abstract LEF of aoa_top from the final layout, checked against the floorplan
source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set top [$block getName]
set lef $::env(LEF)
set failures {}

# obstructions
# -bloat_occupied_layers covers the bounding box of each layer's shapes,
# which leaves the south margin of the die open. One obstruction over the
# whole outline on every layer up to TopMetal1 closes it, so the top crosses
# the block on TopMetal2 alone.
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach name $blocked_layers {
  odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# The clock ports are marked as such for the top's router and tree builder.
foreach name {clk_dsp clk_cfg} {
  [$block findBTerm $name] setSigType CLOCK
}

# antenna figures of the cells
# The Tcl binding of dbMTerm cannot return its antenna figures, so each
# library is written out as LEF and the figures are read from that text.
# Areas are counted in units of 0.0001 um2, the precision of the cell LEF.
proc antenna_figures {file} {
  set figures {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    regexp {^\s*MACRO (\S+)} $line -> macro
    regexp {^\s*PIN (\S+)} $line -> pin
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA (\S+) LAYER (\S+) ;} $line -> kind value layer]} {
      dict lappend figures [list $macro $pin] [list [string tolower $kind] $layer [expr {round($value * 10000)}]]
    }
  }
  close $in
  return $figures
}

proc largest {figures kind} {
  set units 0
  foreach figure $figures {
    lassign $figure figure_kind layer value
    if {$figure_kind eq $kind && $value > $units} {
      set units $value
    }
  }
  return $units
}

proc area {units} {
  return [format %.4f [expr {$units / 10000.0}]]
}

proc describe {figures} {
  if {![llength $figures]} {
    return none
  }
  return [join [lmap figure [lsort $figures] {
    lassign $figure kind layer value
    format "%s %s on %s" $kind [area $value] $layer
  }] {, }]
}

set db [ord::get_db]
set cell_figures {}
foreach lib [$db getLibs] {
  odb::write_macro_lef $lib $lef.cells.tmp
  set cell_figures [dict merge $cell_figures [antenna_figures $lef.cells.tmp]]
}
file delete $lef.cells.tmp
set kit_figures {}
foreach file [concat $cell_lef $macro_lefs] {
  set kit_figures [dict merge $kit_figures [antenna_figures $file]]
}

# write-data inputs that no register reads, from the sign-off allowances
# (none in a configuration without an unread_input allowance)
set in [open $::env(SIGNOFF_CONFIG)]
set config [read $in]
close $in
set unread {}
if {[string match *unread_input* $config]} {
  if {![regexp {what = "unread_input"\nnames = \[([^\n]*)\]} $config -> names]} {
    error "lef: the unread_input allowance in $::env(SIGNOFF_CONFIG) is not in the expected form"
  }
  set unread [lmap {match name} [regexp -all -inline {"([^"]+)"} $names] {set name}]
}

# figures of each signal port from the cells on its net
# A port takes the gate areas of every input on its net and the diffusion
# areas of its driver and antenna diodes. Each cell pin counts with its
# largest figure over the layers that it lists, as the antenna checker does.
lassign $antenna_diode diode_master
set expected {}
set diodes {}
set cell_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  if {$name in $unread} {
    if {[llength $iterms] || ($net ne "NULL" && [llength [$net getBTerms]] > 1)} {
      lappend failures "unread input $name connects to [llength $iterms] cell pins"
    }
    continue
  }
  set gate 0
  set diff 0
  foreach iterm $iterms {
    set master [[$iterm getInst] getMaster]
    set key [list [$master getName] [[$iterm getMTerm] getName]]
    if {![dict exists $cell_figures $key]} {
      lappend failures "pin $name: cell pin [join $key /] has no antenna figures"
      continue
    }
    dict set cell_pins $key 1
    incr gate [largest [dict get $cell_figures $key] gate]
    incr diff [largest [dict get $cell_figures $key] diff]
    if {[$master getName] eq $diode_master} {
      dict incr diodes $name
    }
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  set figures {}
  foreach layer [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]] {
    if {$diff} {
      lappend figures [list diff $layer $diff]
    }
    if {$gate} {
      lappend figures [list gate $layer $gate]
    }
  }
  dict set expected $name $figures
}
foreach name $unread {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend failures "unread input $name is not a port"
  }
}

# cell figures against the kit's LEF
dict for {key present} $cell_pins {
  set held [lsort [dict get $cell_figures $key]]
  set listed [expr {[dict exists $kit_figures $key] ? [lsort [dict get $kit_figures $key]] : {}}]
  if {$held ne $listed} {
    lappend failures "cell pin [join $key /] has antenna figures [describe $held], the kit's LEF [describe $listed]"
  }
}

# abstract with the antenna figures in each signal pin, ahead of its shapes
# A fault run hands in a doctored LEF, which is checked in place of a new one.
if {[info exists ::env(CHECK_LEF)]} {
  file copy -force $::env(CHECK_LEF) $lef.tmp
} else {
  write_abstract_lef -bloat_occupied_layers $lef.tmp
  set in [open $lef.tmp]
  set text [read $in]
  close $in
  set lines [list "# $top abstract, written by views/lef.tcl with write_abstract_lef from the final layout"]
  set pin ""
  foreach line [split $text \n] {
    regexp {^  PIN (\S+)$} $line -> pin
    if {$line eq "    PORT" && [dict exists $expected $pin]} {
      set figures [dict get $expected $pin]
      foreach figure $figures {
        lassign $figure kind layer value
        if {$kind eq "diff"} {
          lappend lines "    ANTENNADIFFAREA [area $value] LAYER $layer ;"
        }
      }
      if {[largest $figures gate]} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;"
      }
      foreach figure $figures {
        lassign $figure kind layer value
        if {$kind eq "gate"} {
          lappend lines "      ANTENNAGATEAREA [area $value] LAYER $layer ;"
        }
      }
      set pin ""
    }
    lappend lines $line
  }
  set out [open $lef.tmp w]
  puts -nonewline $out [join $lines \n]
  close $out
}

# checks on the LEF as read back
# Each failure is listed, and the LEF is kept only when there is none.
read_lef -library $lef.tmp
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "lef: no macro $top in $lef.tmp"
}
set width [$die dx]
set height [$die dy]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  lappend failures "size [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] is not the die's"
}

proc group_of {name} {
  global pin_groups
  foreach {group side layers patterns} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return [list $group $side $layers]
      }
    }
  }
  return ""
}

proc touches {side box} {
  global width height
  switch $side {
    west { return [expr {[$box xMin] == 0}] }
    east { return [expr {[$box xMax] == $width}] }
    north { return [expr {[$box yMax] == $height}] }
    south { return [expr {[$box yMin] == 0}] }
  }
}

# signal pins on their edge and layers, supply pins on TopMetal1
set counts {}
set straps {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend failures "port $name has no pin"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend failures "pin $name is [$mterm getIoType], the port [$bterm getIoType]"
  }
  set type [$bterm getSigType]
  if {[$mterm getSigType] ne $type} {
    lappend failures "pin $name has use [$mterm getSigType], the port $type"
  }
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {![llength $boxes]} {
    lappend failures "pin $name has no shape"
  }
  if {$type in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        lappend failures "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
      dict lappend straps $name [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box getDX]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
    continue
  }
  set group [group_of $name]
  if {$group eq ""} {
    lappend failures "port $name is in no pin group"
    continue
  }
  lassign $group group side layers
  dict incr counts "$group $side"
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} {
      lappend failures "pin $name is on $layer, its group $group on $layers"
    }
    if {![touches $side $box]} {
      lappend failures "pin $name is off the $side edge"
    }
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  lappend failures "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports"
}

# obstructions over the whole outline, and nothing on TopMetal2
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height} {
    lappend covered $layer
  }
}
foreach name $blocked_layers {
  if {$name ni $covered} {
    lappend failures "$name is not obstructed over the whole outline"
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend failures "pin [$mterm getName] has a shape on TopMetal2"
      }
    }
  }
}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "TopMetal2"} {
    lappend failures "an obstruction is on TopMetal2"
  }
}

# antenna figures as read back, against the layout
# An input must carry ANTENNAGATEAREA and an output ANTENNADIFFAREA, except
# the unread inputs, which carry none.
odb::write_macro_lef [$master getLib] $lef.back.tmp
set held [antenna_figures $lef.back.tmp]
file delete $lef.back.tmp
set gate_pins {}
set diff_pins {}
set directions {}
set gate_directions {}
set diff_directions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [$bterm getIoType]
  dict incr directions $direction
  set key [list $top $name]
  set figures [expr {[dict exists $held $key] ? [dict get $held $key] : {}}]
  if {[largest $figures gate]} {
    dict set gate_pins $name [largest $figures gate]
    dict incr gate_directions $direction
  }
  if {[largest $figures diff]} {
    dict set diff_pins $name [largest $figures diff]
    dict incr diff_directions $direction
  }
  if {$name in $unread} {
    if {[llength $figures]} {
      lappend failures "unread input $name has antenna figures [describe $figures]"
    }
    continue
  }
  if {$direction eq "INPUT" && ![dict exists $gate_pins $name]} {
    lappend failures "input pin $name has no ANTENNAGATEAREA"
    continue
  }
  if {$direction eq "OUTPUT" && ![dict exists $diff_pins $name]} {
    lappend failures "output pin $name has no ANTENNADIFFAREA"
    continue
  }
  if {[lsort $figures] ne [lsort [dict get $expected $name]]} {
    lappend failures "pin $name has antenna figures [describe $figures], the layout [describe [dict get $expected $name]]"
  }
}

# summary
set report [open $::env(LEF_REPORT) w]
puts $report "# Pins, antenna figures and obstructions of $lef, read back by views/lef.tcl"
puts $report [format "size %.2f x %.2f um" [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
dict for {group count} $counts {
  puts $report "signal pins $group: $count"
}
dict for {name shapes} $straps {
  set long [lmap shape $shapes {expr {[lindex $shape 3] - [lindex $shape 2] > 0.9 * [ord::dbu_to_microns $height] ? $shape : [continue]}}]
  set short [lmap shape $shapes {expr {$shape in $long ? [continue] : $shape}}]
  set widths [lsort -unique -real [lmap shape $long {lindex $shape 1}]]
  set xs [lsort -real [lmap shape $long {lindex $shape 0}]]
  set steps [lsort -unique -real [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] {format %.2f [expr {$b - $a}]}]]
  puts $report "supply pin $name: [llength $long] straps on TopMetal1, [join $widths {, }] um wide, left edges from [lindex $xs 0] to [lindex $xs end] um every $steps um"
  foreach shape $short {
    lassign $shape x width low high
    puts $report "supply pin $name: short strap at x = $x um, $width um wide, y = $low to $high um"
  }
}
puts $report "obstructed over the outline: $covered"
puts $report "cell pins on the port nets: [dict size $cell_pins], their antenna figures compared with the kit's LEF"
foreach {kind pins counts} [list ANTENNAGATEAREA $gate_pins $gate_directions ANTENNADIFFAREA $diff_pins $diff_directions] {
  set split [join [lmap {direction count} $counts {format "%s %d of %d" [string tolower $direction] $count [dict get $directions $direction]}] {, }]
  puts $report "pins with $kind: [dict size $pins] ($split)"
  if {![dict size $pins]} {
    continue
  }
  set values [lsort -integer -unique [dict values $pins]]
  set range {}
  foreach value [list [lindex $values 0] [lindex $values end]] {
    set names [dict keys [dict filter $pins value $value]]
    set others [expr {[llength $names] > 1 ? " and [expr {[llength $names] - 1}] other pins" : ""}]
    lappend range "[area $value] um2 on [lindex $names 0]$others"
  }
  puts $report "$kind smallest [lindex $range 0], largest [lindex $range 1]"
}
puts $report "pins with antenna diodes: [dict size $diodes] ([tcl::mathop::+ 0 {*}[dict values $diodes]] diodes)"
dict for {name count} $diodes {
  puts $report "antenna diodes on $name: $count"
}
puts $report "pins without antenna figures, connected to nothing: [join $unread { }]"
foreach failure $failures {
  puts $report "FAIL: $failure"
}
puts $report "lef: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report
puts [read [set channel [open $::env(LEF_REPORT)]]][close $channel]
if {[llength $failures]} {
  exit 1
}
file rename -force $lef.tmp $lef
