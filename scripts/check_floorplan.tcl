# Holds the placed aoa_top and the flow settings to the floorplan targets, and exits 1 on a miss
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : [file join [file dirname [info script]] .. flow]}]
source $flow_dir/settings.tcl

# databases, from PLACED_DB and START_DB or the flow's build folder
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/place.odb"}]
set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build/floorplan.odb"}]
set misses 0

proc miss {message} {
  global misses
  puts "MISS: $message"
  incr misses
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# settings
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set top_index [lsearch -exact $layer_order Metal5]
foreach layer [concat $signal_layers [list $min_signal_layer $max_signal_layer]] {
  set index [lsearch -exact $layer_order $layer]
  if {$index < 1 || $index > $top_index} {
    miss "settings: signal layer $layer is outside Metal2 to Metal5"
  }
}
foreach {group side layers patterns} $pin_groups {
  foreach layer $layers {
    if {$layer ni $signal_layers} {
      miss "settings: pins $group on $layer, which is no signal layer"
    }
  }
}

# the placed design, and the floorplan for the utilization at the start
read_db $placed_db
set block [ord::get_db_block]
set core [box_um [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set die [box_um [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# utilization at the start: scan-inserted cells and macros over the core
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set used 0.0
foreach inst [[[$start getChip] getBlock] getInsts] {
  if {[[$inst getMaster] getName] ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
    set used [expr {$used + [area_of $inst]}]
  }
}
set start_utilization [expr {$used / $core_area}]
set band 0.02
puts [format "utilization at the start: %.4f (target %.2f +- %.2f)" $start_utilization $target_utilization $band]
if {abs($start_utilization - $target_utilization) > $band} {
  miss [format "utilization at the start %.4f is outside %.2f +- %.2f" $start_utilization $target_utilization $band]
}

# outline
set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
puts [format "core %.2f x %.2f um, aspect %.3f" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $aspect]
if {abs($aspect - $aspect_ratio) > 0.05} {
  miss [format "core aspect %.3f is not %.2f with the long side east-west" $aspect $aspect_ratio]
}

# macros: rows, orientations and keep-outs
set tolerance 0.01
set keep_outs {}
foreach {pattern master row orient} $macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    miss "macro $pattern of $master: [llength $found] matches"
    continue
  }
  set inst [lindex $found 0]
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {[$inst getOrient] ne $orient} {
    miss "macro [$inst getName] is [$inst getOrient], not $orient"
  }
  switch $row {
    corner {
      if {abs($y1 - $core_bottom) > $tolerance || abs($x2 - $core_right) > $tolerance} {
        miss "macro [$inst getName] is not in the south-east corner of the core"
      }
    }
    facing {
      if {abs($x2 - $core_right) > $tolerance} {
        miss "macro [$inst getName] is not flush with the east core edge"
      }
    }
    north {
      if {abs($y2 - $core_top) > $tolerance} {
        miss "macro [$inst getName] is not flush with the north core edge"
      }
    }
    south {
      if {abs($y1 - $core_bottom) > $tolerance} {
        miss "macro [$inst getName] is not flush with the south core edge"
      }
    }
  }
  lappend keep_outs [$inst getName] [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] \
    [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
}

# no cell in a halo
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells [list [$inst getName] [box_um [$inst getBBox]]]
  }
}
foreach {name keep_out} $keep_outs {
  set inside 0
  foreach cell $cells {
    if {[overlap [lindex $cell 1] $keep_out]} {
      incr inside
      if {$inside <= 3} {
        puts "  [lindex $cell 0] lies in the halo of $name"
      }
    }
  }
  if {$inside} {
    miss "$inside cells in the halo of $name"
  }
}

# pin-edge bands
# In front of each macro's pin edge, from its halo out to pin_edge_depth, no
# other macro, halo or blockage may stand. Blockages are read from the
# floorplan, before placement drops the partial ones.
set start_block [[$start getChip] getBlock]
set bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {[$inst getOrient] in {R0 MY}} {
    set band [list $x1 [expr {$y1 - $macro_halo - $pin_edge_depth}] $x2 [expr {$y1 - $macro_halo}]]
  } else {
    set band [list $x1 [expr {$y2 + $macro_halo}] $x2 [expr {$y2 + $macro_halo + $pin_edge_depth}]]
  }
  lappend bands [$inst getName] $band
}
foreach {name band} $bands {
  foreach {other keep_out} $keep_outs {
    if {$other ne $name && [overlap $band $keep_out]} {
      miss "the macro or halo of $other stands in the pin-edge band of $name"
    }
  }
  foreach blockage [$start_block getBlockages] {
    set area [box_um [$blockage getBBox]]
    # the macro's own halo, clipped to the core
    set own 0
    foreach {other keep_out} $keep_outs {
      lassign $keep_out kx1 ky1 kx2 ky2
      lassign $area bx1 by1 bx2 by2
      if {$other eq $name && $bx1 >= $kx1 - $tolerance && $by1 >= $ky1 - $tolerance &&
          $bx2 <= $kx2 + $tolerance && $by2 <= $ky2 + $tolerance} {
        set own 1
      }
    }
    if {!$own && [overlap $band $area]} {
      miss [format "a blockage (%.2f, %.2f) to (%.2f, %.2f) stands in the pin-edge band of %s" {*}$area $name]
    }
  }
  foreach region [$start_block getRegions] {
    foreach box [$region getBoundaries] {
      if {[overlap $band [box_um $box]]} {
        miss "region [$region getName] stands in the pin-edge band of $name"
      }
    }
  }
}

# SRAM pin distances
# For every signal pin of a macro but its clocks: the Manhattan distance to
# the cell that drives it, or to the farthest cell that it drives.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set longest 0.0
  set longest_pin ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] in $sram_clock_pins || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      miss "[$inst getName]/[$mterm getName] has no pin shape"
      continue
    }
    set far 0.0
    set far_cell ""
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        continue
      }
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {!$found} {
        set box [[$other getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      if {$distance > $far} {
        set far $distance
        set far_cell [[$other getInst] getName]
      }
    }
    if {$far_cell eq "" && [$iterm isInputSignal]} {
      miss "[$inst getName]/[$mterm getName] has no driving cell"
    }
    if {$far > $longest} {
      set longest $far
      set longest_pin "[$mterm getName] and $far_cell"
    }
  }
  puts [format "pin distance %s: %.1f um (%s), bound %.1f um" [$inst getName] $longest $longest_pin $sram_pin_distance]
  if {$longest > $sram_pin_distance} {
    miss [format "%s: %.1f um from %s, over the bound of %.1f um" [$inst getName] $longest $longest_pin $sram_pin_distance]
  }
}

# bus stage cells inside their areas
# The stage areas are the corridor's ends.
set corridor_bottom [expr {$core_bottom + round(($core_top - $core_bottom - $corridor_height) / 2 / $row_height) * $row_height}]
set corridor_top [expr {$corridor_bottom + $corridor_height}]
set stage_areas [dict create \
  first [list $core_left $corridor_bottom [expr {$core_left + $stage_width}] $corridor_top] \
  second [list [expr {$core_right - $stage_width}] $corridor_bottom $core_right $corridor_top]]
foreach {stage patterns} [list first $bus_stage_first second $bus_stage_second] {
  set area [dict get $stage_areas $stage]
  lassign $area rx1 ry1 rx2 ry2
  set members 0
  foreach inst [$block getInsts] {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    incr members
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {$x1 < $rx1 - $tolerance || $y1 < $ry1 - $tolerance || $x2 > $rx2 + $tolerance || $y2 > $ry2 + $tolerance} {
      miss "[$inst getName] lies outside the area of bus stage $stage"
    }
  }
  if {!$members} {
    miss "bus stage $stage: no cell matches $patterns"
  }
  puts "bus stage $stage: $members cells"
}

# pins: edge and layer by interface
set edge_tolerance 1.0
foreach {group side layers patterns} $pin_groups {
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    incr count
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lassign [box_um $box] x1 y1 x2 y2
        set layer [[$box getTechLayer] getName]
        switch $side {
          west { set on_edge [expr {abs($x1 - $die_left) < $edge_tolerance}] }
          east { set on_edge [expr {abs($x2 - $die_right) < $edge_tolerance}] }
          north { set on_edge [expr {abs($y2 - $die_top) < $edge_tolerance}] }
          south { set on_edge [expr {abs($y1 - $die_bottom) < $edge_tolerance}] }
        }
        if {!$on_edge} {
          miss "pin $name is not on the $side edge"
        }
        if {$layer ni $layers} {
          miss "pin $name is on $layer, not on [join $layers { or }]"
        }
      }
    }
  }
  if {!$count} {
    miss "pins $group: no port matches $patterns"
  }
  puts "pins $group: $count on $side"
}

# no signal shape above Metal5 and nothing on TopMetal2
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[lsearch -exact $layer_order [[$box getTechLayer] getName]] > $top_index} {
          miss "pin [$bterm getName] is above Metal5"
        }
      }
    }
  }
}
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$wire getTechLayer] getName]
      }
      if {$layer eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
if {$top_shapes} {
  miss "$top_shapes supply shapes on TopMetal2"
}

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
