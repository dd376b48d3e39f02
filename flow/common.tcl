# Libraries, corners and constraints shared by the OpenROAD stages
source $::env(FLOW_DIR)/settings.tcl
set build $::env(FLOW_BUILD)
set root $::env(ROOT)
set_thread_count $threads

proc read_views {} {
  global corners cell_lib macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach lib $macro_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage {name} {
  global build
  read_db $build/$name.odb
  read_views
}

# A name in the SDC that matches nothing stops the flow. These are the
# warnings of get_ports, get_pins, get_cells, get_nets, get_clocks and
# get_lib_cells for a pattern without a match.
proc read_constraints {file} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id msg} {
    if {$id in {349 351 353 354 361 363 366}} {
      ::sta::sta_error $id $msg
    }
    ::sta::sta_warn_plain $id $msg
  }
  try {
    read_sdc $file
  } finally {
    rename ::sta::sta_warn ""
    rename ::sta::sta_warn_plain ::sta::sta_warn
  }
}

proc setup_timing {} {
  global platform_dir dont_use root clock_wire_layers
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layers $clock_wire_layers
  set_dont_use $dont_use
  read_constraints $root/constraints/aoa_func.sdc
  # The flow leaves scan_en and test_mode free, so that design repair buffers
  # their nets, which reach every flop, and later repair sees the scan paths
  # as well as the functional ones. Sign-off holds both at fixed values in
  # each mode, so here their paths need only fit the scan shift period, 24 ns
  # of the 40 ns after the port.
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_max_delay 24.0 -from [get_ports {scan_en test_mode}]
  # Scan data pins take setup only in shift mode, 40 ns a cycle, while the
  # functional mode of sign-off holds scan_en at 0. Timed at the functional
  # period here, they took most of the repair at global route (run r08-d:
  # TNS -115 ns, worst on a scan input). They keep their hold check, so hold
  # repair still covers the shift paths.
  set_false_path -setup -to [get_pins -quiet */SCD]
}

# Each SRAM signal pin, clocks aside, whose driver or farthest receiver
# stands more than limit um away gets a buffer of its own, placed in front of
# the pin outside the halo: an input pin a buffer that drives it alone, an
# output pin one that drives all its receivers. Tied pins are left alone.
# Returns the count.
proc buffer_far_sram_pins {limit} {
  global macro_halo sram_clock_pins sram_input_buffer sram_output_buffer tie_low tie_high
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins_south [expr {[$inst getOrient] in {R0 MY}}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] in $sram_clock_pins || $net eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set cells {}
      set far 0
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} {
          continue
        }
        if {[$iterm isInputSignal] != [$other isOutputSignal]} {
          continue
        }
        # a tie cell is placed beside its pins already
        if {[[[$other getInst] getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
          set cells {}
          break
        }
        lappend cells $other
        lassign [$other getAvgXY] found x y
        set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
      if {![llength $cells] || [um $far] <= $limit} {
        continue
      }
      set master [$db findMaster [expr {[$iterm isInputSignal] ? $sram_input_buffer : $sram_output_buffer}]]
      set name sram_pin_buffer_[incr added]
      set buffer [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $new_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $new_net
      } else {
        foreach other $cells {
          $other disconnect
          $other connect $new_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $new_net
      }
      set gap [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]
      set y [expr {$pins_south ? $pin_y - $gap - [$master getHeight] : $pin_y + $gap}]
      $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
    }
  }
  return $added
}

# The bus stage areas at the corridor's ends, in database units
proc bus_stage_areas {} {
  global corridor_height stage_width row_height
  set core [[ord::get_db_block] getCoreArea]
  set height [ord::microns_to_dbu $corridor_height]
  set width [ord::microns_to_dbu $stage_width]
  set row [ord::microns_to_dbu $row_height]
  set bottom [expr {[$core yMin] + round(([$core dy] - $height) / 2.0 / $row) * $row}]
  return [list [list [$core xMin] $bottom [expr {[$core xMin] + $width}] [expr {$bottom + $height}]] \
    [list [expr {[$core xMax] - $width}] $bottom [$core xMax] [expr {$bottom + $height}]]]
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb.tmp
  file rename -force $build/$name.odb.tmp $build/$name.odb
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# instances whose names match a glob pattern
proc find_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Macro supply pins that no via of the grid lands on. A pin on its net in
# the netlist can still miss every strap, which check_power_grid does not see.
proc unreached_supply_pins {} {
  set block [ord::get_db_block]
  set vias {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          dict lappend vias [$net getName],[[$via getBottomLayer] getName] \
            [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  set missing {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set reached 0
      set net [$iterm getNet]
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {$net eq "NULL" || ![dict exists $vias [$net getName],[$layer getName]]} {
          continue
        }
        foreach box [dict get $vias [$net getName],[$layer getName]] {
          lassign $box x1 y1 x2 y2
          if {$x1 < [$rect xMax] && [$rect xMin] < $x2 && $y1 < [$rect yMax] && [$rect yMin] < $y2} {
            set reached 1
            break
          }
        }
        if {$reached} {
          break
        }
      }
      if {!$reached} {
        lappend missing [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $missing
}

# Setup repair can string dozens of buffers of drive 1 in series on one
# path and then fail on it (run r08-d: 32 on a filter bank adder, -0.40 ns).
# Only the tree stage calls this: after global routing, remove_buffers
# crashed in the global router's net removal (r08-d, signal 11).
# Each group of at least min_length rebuffer cells joined output to input
# is removed, and the names are returned. remove_buffers with an empty list
# would strip every buffer, the clock tree too, so it is called only with names.
proc remove_rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set parent {}
  proc ::chain_root {name} {
    upvar 1 parent parent
    while {[dict get $parent $name] ne $name} {
      set name [dict get $parent $name]
    }
    return $name
  }
  foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      dict set parent [$inst getName] [$inst getName]
    }
  }
  dict for {name -} $parent {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set driver [[$other getInst] getName]
        if {[$other isOutputSignal] && [dict exists $parent $driver]} {
          dict set parent [chain_root $name] [chain_root $driver]
        }
      }
    }
  }
  set groups {}
  dict for {name -} $parent {
    dict lappend groups [chain_root $name] $name
  }
  set names {}
  dict for {root members} $groups {
    if {[llength $members] >= $min_length} {
      lappend names {*}$members
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return $names
}
