# Abstract LEF of aoa_top from the final layout, checked against the floorplan
source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set top [$block getName]
set lef $::env(LEF)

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

write_abstract_lef -bloat_occupied_layers $lef.tmp
set in [open $lef.tmp]
set text [read $in]
close $in
set out [open $lef.tmp w]
puts $out "# $top abstract, written by views/lef.tcl with write_abstract_lef from the final layout"
puts -nonewline $out $text
close $out

# checks on the LEF as read back
# Each failure is listed, and the LEF is kept only when there is none.
read_lef -library $lef.tmp
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "lef: no macro $top in $lef.tmp"
}
set failures {}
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

# summary
set report [open $::env(LEF_REPORT) w]
puts $report "# Pins and obstructions of $lef, read back by views/lef.tcl"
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
