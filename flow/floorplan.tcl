# Floorplan of aoa_top: scan flops, outline, macros, keep-outs, bus regions and pins
source $::env(FLOW_DIR)/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_views
read_verilog $build/synth.v
link_design $top
setup_timing
set block [ord::get_db_block]

# areas of the synthesized netlist
proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc cell_area {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set total [expr {$total + [master_area $master]}]
    }
  }
  return $total
}

set db [ord::get_db]
set synth_area [cell_area]
set flop_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $flop_master]]
set scan_step [expr {[master_area [$db findMaster $scan_flop_master]] - [master_area [$db findMaster $flop_master]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
  }
}

# scan flops
# Every flop becomes its scan twin here, before the power grid exists,
# because scan_replace crashes once the grid is built. Chains are stitched later.
scan_replace
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $name] && $name ne $scan_flop_master} {
    error "flop [$inst getName] is $name after scan_replace, not $scan_flop_master"
  }
}

# Until the chains are stitched, every scan enable hangs on scan_en and every
# scan input on a tie-low net, so no flop input floats and scan_en gets its
# buffer tree in repair like any other net.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_low_net ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [lindex $tie_low 0]} {
    set tie_low_net [[$inst findITerm [lindex $tie_low 1]] getNet]
    break
  }
}
if {$tie_low_net eq ""} {
  set tie_inst [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] scan_tie_low]
  set tie_low_net [odb::dbNet_create $block scan_tie_low_net]
  [$tie_inst findITerm [lindex $tie_low 1]] connect $tie_low_net
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop_master} {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $tie_low_net
  }
}
set scan_area [cell_area]

# outline
# The core is frozen in the settings. The core that the scan-inserted cells
# and the six macros would fill to target_utilization is printed beside it.
set estimate [expr {$synth_area + $flop_count * $scan_step}]
set core_area [expr {($estimate + $macro_area) / $target_utilization}]
set utilization [expr {($scan_area + $macro_area) / ($core_width * $core_height)}]
puts "outline: synthesized cells [format %.0f $synth_area] um2"
puts "outline: scan step $flop_count x [format %.4f $scan_step] = [format %.0f [expr {$flop_count * $scan_step}]] um2"
puts "outline: scan-inserted cells [format %.0f $estimate] um2 (measured [format %.0f $scan_area] um2)"
puts "outline: macros [format %.0f $macro_area] um2"
puts "outline: core ([format %.0f $estimate] + [format %.0f $macro_area]) / $target_utilization = [format %.0f $core_area] um2"
puts "outline: frozen core [format %.2f $core_width] x [format %.2f $core_height] um, utilization [format %.4f $utilization]"
if {abs($scan_area - $estimate) > 1.0} {
  error "scan-inserted area [format %.1f $scan_area] differs from the estimate [format %.1f $estimate]"
}

# The core starts on the site and row grid, a margin inside the die.
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_left}]
set die_height [expr {$core_top + $core_bottom}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site $site
set core [$block getCoreArea]
foreach {name value} [list xMin $core_left yMin $core_bottom xMax $core_right yMax $core_top] {
  if {abs([um [$core $name]] - $value) > 0.001} {
    error "core $name is [um [$core $name]], not $value"
  }
}

# Tracks follow the cells' grid: sites of 0.48 um and rows of 9 x 0.42 um.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# macros, by master and instance name
proc find_macro {pattern master} {
  set found {}
  foreach inst [find_instances $pattern] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern of $master: [llength $found] matches"
  }
  return [lindex $found 0]
}

proc place_at {inst x y orient} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

set corridor_bottom [expr {$core_bottom + round(($core_height - $corridor_height) / 2 / $row_height) * $row_height}]
set corridor_top [expr {$corridor_bottom + $corridor_height}]
set strip_x [dict create north $core_left south $core_left]
set strips [dict create north {} south {}]
foreach {pattern master row orient} $macros {
  set inst [find_macro $pattern $master]
  lassign [macro_size $inst] width height
  switch $row {
    north - south {
      # strips flush with the north and south edges, history macros at the west end
      set y [expr {$row eq "north" ? $core_top - $height : $core_bottom}]
      place_at $inst [dict get $strip_x $row] $y $orient
      dict set strip_x $row [expr {[dict get $strip_x $row] + $width + $strip_channel}]
      dict lappend strips $row $inst
    }
    corner {
      # flush with the south and east edges, in line with the south strip
      place_at $inst [expr {$core_right - $width}] $core_bottom $orient
      set corner_top [expr {$core_bottom + $height}]
    }
    facing {
      # flush with the east edge, back edge one halo below the corridor
      set facing_bottom [expr {$corridor_bottom - $macro_halo - $height}]
      place_at $inst [expr {$core_right - $width}] $facing_bottom $orient
    }
  }
  set box [$inst getBBox]
  puts "macro [$inst getName]: [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]])"
}

# keep-outs
# A hard halo rings every macro. Nothing else is kept out at a pin edge, so
# the registers and hold delay cells of the pins can stand right there.
proc clip_to_core {x1 y1 x2 y2} {
  global core_left core_bottom core_right core_top
  return [list [expr {max($x1, $core_left)}] [expr {max($y1, $core_bottom)}] \
    [expr {min($x2, $core_right)}] [expr {min($y2, $core_top)}]]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  create_blockage -region [clip_to_core [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] \
    [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
}

# No row runs under a macro or its halo, so neither cells nor the grid's
# Metal1 rails reach the macro's own Metal1.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channel between the two macros of a strip lies inside their halos.
dict for {row insts} $strips {
  lassign $insts west east
  puts "channel $row: x [um [[$west getBBox] xMax]] to [um [[$east getBBox] xMin]]"
}

# bus corridor
# Stage 1 of the bus fills a region at the west end of the corridor and stage 2
# one at the east end. Between them a partial blockage keeps Metal3 and Metal5
# free for the 257 wires and their repeaters.
proc make_region {name x1 y1 x2 y2 patterns} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach pattern $patterns {
    set found [find_instances $pattern]
    if {![llength $found]} {
      error "region $name: $pattern matches no instance"
    }
    foreach inst $found {
      $group addInst $inst
    }
  }
  puts [format "region %s: %d instances in (%.2f, %.2f) to (%.2f, %.2f)" $name [llength [$group getInsts]] $x1 $y1 $x2 $y2]
  return $group
}

set stage_groups [list \
  [make_region bus_first $core_left $corridor_bottom [expr {$core_left + $stage_width}] $corridor_top $bus_stage_first] \
  [make_region bus_second [expr {$core_right - $stage_width}] $corridor_bottom $core_right $corridor_top $bus_stage_second]]
create_blockage -region [list [expr {$core_left + $stage_width}] $corridor_bottom \
  [expr {$core_right - $stage_width}] $corridor_top] -max_density $corridor_density

# pins
# Each interface has its own edge segment and layers. Pins are spread evenly
# over the segment on routing tracks, in the order of their bits.
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc spread_pins {names side layers from to} {
  global die_width die_height pin_length
  set count [llength $names]
  set pitch [expr {$side in {west east} ? 0.42 : 0.48}]
  set step [expr {($to - $from) / max($count, 1)}]
  set used {}
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [expr {round(($from + ($index + 0.5) * $step) / $pitch) * $pitch}]
    while {[dict exists $used $layer,$position]} {
      set position [expr {$position + $pitch}]
    }
    if {$position > $to} {
      error "pins $side: no room for $name below $to"
    }
    dict set used $layer,$position 1
    switch $side {
      west { set location [list [expr {$pin_length / 2}] $position] }
      east { set location [list [expr {$die_width - $pin_length / 2}] $position] }
      north { set location [list $position [expr {$die_height - $pin_length / 2}]] }
    }
    set size [expr {$side in {west east} ? [list $pin_length 0.2] : [list 0.2 $pin_length]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

lassign [dict get $strips north] west east
set channel_middle [expr {([um [[$west getBBox] xMax]] + [um [[$east getBBox] xMin]]) / 2}]
set strip_end [expr {[um [[$east getBBox] xMax]] + $macro_halo + 10.0}]
set segments [dict create \
  stave [list [expr {$corridor_top + 10}] [expr {$corridor_top + 130}]] \
  bus_in [list [expr {$corridor_bottom + 5}] [expr {$corridor_top - 5}]] \
  angle [list [expr {$corner_top + $macro_halo + 10}] [expr {$facing_bottom - $macro_halo - 10}]] \
  bus_out [list [expr {$corridor_bottom + 5}] [expr {$corridor_top - 5}]] \
  clock [list [expr {$channel_middle - 1}] [expr {$channel_middle + 1}]] \
  control [list $strip_end [expr {$core_right - 10}]]]

foreach {group side layers patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    set matched [port_names $pattern]
    if {![llength $matched]} {
      error "pins $group: $pattern matches no port"
    }
    lappend names {*}$matched
  }
  spread_pins $names $side $layers {*}[dict get $segments $group]
  puts [format "pins %s: %d on %s from %.2f to %.2f" $group [llength $names] $side {*}[dict get $segments $group]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# port buffers
# Every port that switches meets a buffer, so its load and drive don't
# depend on the logic behind it. The clock ports get theirs from the clock
# tree, and the scan ports from scan stitching, so their nets are left alone
# here. A bus port's buffer joins the region of the stage flop that it serves.
set held {}
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]]} {
    lappend held [$bterm getNet]
  }
}
foreach net $held {
  $net setDoNotTouch 1
}
set before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach net $held {
  $net setDoNotTouch 0
}
puts "port buffers: [expr {[llength [$block getInsts]] - $before}]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]] ||
      [$bterm getName] in {clk_dsp clk_cfg}} {
    continue
  }
  set masters [lmap iterm [[$bterm getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
  # an input that the logic doesn't read
  if {![llength $masters]} {
    continue
  }
  if {$masters ne [list $port_buffer]} {
    error "port [$bterm getName] meets $masters, not one $port_buffer"
  }
}

# The buffer of a bus port goes into the group of the stage cell on its
# other side, and so does a buffer that synthesis put between them.
proc stage_group_of {inst from_net depth} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq $from_net || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[$cell getGroup] ne "NULL"} {
        return [$cell getGroup]
      }
      if {$depth < 2 && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        set group [stage_group_of $cell $net [expr {$depth + 1}]]
        if {$group ne ""} {
          $group addInst $cell
          return $group
        }
      }
    }
  }
  return ""
}

set bus_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match bus_* [$bterm getName]]} {
    continue
  }
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set group [stage_group_of $buffer [$bterm getNet] 0]
  if {$group eq ""} {
    error "port [$bterm getName]: no stage cell behind its buffer"
  }
  $group addInst $buffer
  incr bus_buffers
}
puts "bus port buffers in the stage regions: $bus_buffers"

# bus stage flops
# Each stage cell goes on the row of the bus pin that it serves, from the
# region's outer edge inwards, the port's buffer first, so the bits keep their
# order across the corridor. The clock gate sits in the middle row. The global
# placer mishandles a fence among macros, so these cells are placed here and fixed.
# the port that a cell serves, through at most two buffers
proc port_of {inst {depth 0}} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {D Q A X}} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return [lindex [$net getBTerms] 0]
    }
    if {$depth >= 2} {
      continue
    }
    foreach other [$net getITerms] {
      set buffer [$other getInst]
      if {$buffer ne $inst && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        set port [port_of $buffer [expr {$depth + 1}]]
        if {$port ne ""} {
          return $port
        }
      }
    }
  }
  return ""
}

proc place_stage {group} {
  global core_left core_right core_bottom row_height site_width
  set block [ord::get_db_block]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set west [expr {[um [$box xMax]] < ($core_left + $core_right) / 2}]
  set bottom_row [expr {int(ceil(([um [$box yMin]] - $core_bottom) / $row_height))}]
  set top_row [expr {int(floor(([um [$box yMax]] - $core_bottom) / $row_height)) - 1}]
  # Rows are cut at the macros, so a row is found by its height.
  set orients {}
  foreach row_box [$block getRows] {
    dict set orients [lindex [$row_box getOrigin] 1] [$row_box getOrient]
  }
  # port buffers first, so they sit at the region's outer edge
  set first {}
  set rest {}
  foreach inst [$group getInsts] {
    set on_port 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
        set on_port 1
      }
    }
    if {$on_port} {
      lappend first $inst
    } else {
      lappend rest $inst
    }
  }
  set filled {}
  foreach inst [concat $first $rest] {
    set bterm [port_of $inst]
    if {$bterm eq ""} {
      set row [expr {($bottom_row + $top_row) / 2}]
    } else {
      set pin_y [um [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yMin]]
      set row [expr {min(max(int(($pin_y - $core_bottom) / $row_height), $bottom_row), $top_row)}]
    }
    # each cell takes its width and two free sites
    set width [expr {([[$inst getMaster] getWidth] / [ord::microns_to_dbu $site_width] + 2) * $site_width}]
    set offset [expr {[dict exists $filled $row] ? [dict get $filled $row] : 0.0}]
    if {$offset + $width > [um [$box xMax]] - [um [$box xMin]]} {
      error "stage [[$group getRegion] getName]: row $row is full at [$inst getName]"
    }
    dict set filled $row [expr {$offset + $width}]
    if {$west} {
      set x [expr {[um [$box xMin]] + $offset}]
    } else {
      set x [expr {[um [$box xMax]] - $offset - $width + 2 * $site_width}]
    }
    set y [ord::microns_to_dbu [expr {$core_bottom + $row * $row_height}]]
    if {![dict exists $orients $y]} {
      error "stage [[$group getRegion] getName]: no row at [um $y]"
    }
    $inst setOrient [dict get $orients $y]
    $inst setLocation [ord::microns_to_dbu $x] $y
    $inst setPlacementStatus FIRM
  }
  puts "stage [[$group getRegion] getName]: [llength [concat $first $rest]] cells placed in [dict size $filled] rows"
}

foreach group $stage_groups {
  place_stage $group
}

# The stage cells are fixed now, so each region becomes a hard blockage that
# keeps other cells out in global placement, where it ends. A region is of
# no use here: with rows cut at the macros, the detailed placer's region
# check takes region cells in the upper rows for misplaced (569 of them,
# run p09-a), and it takes fixed cells under a blockage for cells off the rows.
foreach group $stage_groups {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set name [$region getName]
  $region removeGroup $group
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  odb::dbBlockage_create $block {*}$area
  puts "stage $name: fixed cells under a hard blockage"
}

# tie cells
# Every eight loads of one tie net share a tie cell, taken in the order of
# their names, so a cell serves neighbouring bits of one register or one
# macro's pins, and the placer puts it beside them. Macro pins lie far apart
# along the macro's edge, so a tie cell serves four of them, neighbours by position.
proc split_ties {cell port fanout macro_fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    # groups of loads: all cells together, each macro on its own
    set groups [dict create cells {}]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} {
        continue
      }
      if {[[$load getMaster] isBlock]} {
        lassign [$iterm getAvgXY] -> x
        dict lappend groups [$load getName] [list $x $iterm]
      } else {
        dict lappend groups cells [list [$load getName]/[[$iterm getMTerm] getName] $iterm]
      }
    }
    dict for {group members} $groups {
      if {$group eq "cells"} {
        set size $fanout
        set sorted [lsort -dictionary -index 0 $members]
      } else {
        set size $macro_fanout
        set sorted [lsort -integer -index 0 $members]
      }
      for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        set name ${cell}_[incr count]
        set tie [odb::dbInst_create $block $master $name]
        # A net named as its cell makes the written netlist unreadable.
        set tie_net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm $port] connect $tie_net
        foreach load [lrange $sorted $first [expr {$first + $size - 1}]] {
          set iterm [lindex $load 1]
          $iterm disconnect
          $iterm connect $tie_net
        }
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "ties $cell: $count cells"
}

foreach tie [list $tie_low $tie_high] {
  split_ties {*}$tie 8 4
}

report_design_area
write_stage floorplan
