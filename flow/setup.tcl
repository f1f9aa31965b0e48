# =============================================================================
# setup.tcl
# Libraries, design and constraints for every stage
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir

set_thread_count $thread_count

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

define_corners slow fast

set liberty_slow [list \
  $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $pdk_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $pdk_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set liberty_fast [list \
  $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $pdk_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $pdk_ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]

foreach file $liberty_slow {
  read_liberty -corner slow $file
}
foreach file $liberty_fast {
  read_liberty -corner fast $file
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {[info exists stage_input]} {
  read_db $out_dir/$stage_input.odb
} else {
  read_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $pdk_ref/sg13g2_io/lef/sg13g2_io.lef
  read_lef $pdk_ref/sg13g2_sram/lef/$sram_master.lef
  read_verilog $::env(FLOW_NETLIST)
  link_design $design_name
}

read_sdc $::env(FLOW_SDC)
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Parasitic estimates
# -----------------------------------------------------------------------------

# Per-micron values of the RC fit that the PDK publishes with its LibreLane
# set-up. Metal1 capacitance is near zero in that fit.
set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1.0e-10
set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
set_layer_rc -via   Via1   -resistance 2.0e-03
set_layer_rc -via   Via2   -resistance 2.0e-03
set_layer_rc -via   Via3   -resistance 2.0e-03
set_layer_rc -via   Via4   -resistance 2.0e-03
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock  -layers {Metal4 Metal5}

if {[info exists stage_input]} {
  set_routing_layers -signal [join $signal_layers -]
}

# -----------------------------------------------------------------------------
# Shared procedures
# -----------------------------------------------------------------------------

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Names of added cells and nets. Brackets and dots would read as bus bits
# and hierarchy in the written netlist and parasitics, where the names that
# synthesis gave carry them escaped, so they become underscores.
proc added_name {name suffix} {
  return "[string map {\\ {} [ _ ] _ . _} $name]_$suffix"
}

proc find_instance {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    set found [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc to_um {dbu_value} {
  return [expr {double($dbu_value) / $::dbu}]
}

proc apply_route_adjustments {} {
  dict for {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Entries of a router or congestion report
proc violation_count {report} {
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

proc flow_fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

proc write_stage {name} {
  write_db  $::out_dir/$name.odb
  write_def $::out_dir/$name.def
}

proc scan_registers {} {
  set registers {}
  foreach cell [all_registers -clock $::scan_clocks -edge_triggered -cells] {
    set name [get_full_name $cell]
    set excluded 0
    foreach prefix $::scan_excluded {
      if {[string match $prefix.* $name] || [string match $prefix/* $name]} {
        set excluded 1
      }
    }
    set inst [sta::sta_to_db_inst $cell]
    if {!$excluded && [[$inst getMaster] isCore]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc scan_enable_net {} {
  set drivers {}
  foreach inst [$::block getInsts] {
    set name [plain_name [$inst getName]]
    if {$name ne $::scan_enable_prefix && ![string match $::scan_enable_prefix.* $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend drivers $iterm
      }
    }
  }
  if {[llength $drivers] != 1} {
    flow_fail "expected one scan enable driver under $::scan_enable_prefix, found [llength $drivers]"
  }
  return [[lindex $drivers 0] getNet]
}

# Cells that placement or repair added, and top-level cells that landed in a
# region, join that region's group, because legal placement keeps cells
# outside a group out of its region.
proc adopt_region_cells {} {
  set boxes {}
  foreach region [$::block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} {
      continue
    }
    foreach boundary [$region getBoundaries] {
      lappend boxes [list $group [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
    }
  }
  set adopted 0
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region_box $boxes {
      lassign $region_box group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  return $adopted
}

# The tree builder and the repairs place each new cell legally at once, and
# a fenced region is closed to cells outside its group, so their cells land
# outside the bands and tiles, up to a millimetre from their loads. Hold and
# slew cells for the SRAM pins then crowd the mouths of the tile channels.
# The groups are taken down while these steps work and built again
# afterwards, with the new cells joining the region where they stand. A
# region whose group is only emptied stays closed to every cell, its own
# members too.
proc open_regions {} {
  set saved {}
  foreach region [$::block getRegions] {
    foreach group [$region getGroups] {
      lappend saved [list [$region getName] [$group getName] [lmap inst [$group getInsts] {$inst getName}]]
      odb::dbGroup_destroy $group
    }
  }
  return $saved
}

proc close_regions {saved} {
  foreach entry $saved {
    lassign $entry region_name group_name names
    set group [odb::dbGroup_create [$::block findRegion $region_name] $group_name]
    foreach name $names {
      set inst [$::block findInst $name]
      if {$inst ne "NULL"} {
        $group addInst $inst
      }
    }
  }
  return [adopt_region_cells]
}

# A step run with the fences taken down. Setup repair is never run so,
# because it moves cells, and those that left their region would be pulled
# back into it afterwards.
proc unfenced {script} {
  set saved [open_regions]
  uplevel 1 $script
  return [close_regions $saved]
}
