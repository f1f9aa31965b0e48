# =============================================================================
# patch.tcl
# Functional patch on the routed database
# =============================================================================

set stage_input start
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/report.tcl

read_corner_spef start
add_modes start
report_corner_slack start

source $::env(PATCH_FILE)

# -----------------------------------------------------------------------------
# Database before the patch
# -----------------------------------------------------------------------------

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Registers, macros, pads and clock gates by the names that synthesis gave
# them, without the suffix that it adds to a register's name
set boxes [dict create]
foreach inst [$block getInsts] {
  set name [regsub {\$_[A-Za-z0-9_]+_$} [plain_name [$inst getName]] {}]
  dict set boxes $name $inst
}

proc box_instance {name} {
  if {![dict exists $::boxes $name]} {
    flow_fail "the patch names $name, which the database does not hold"
  }
  return [dict get $::boxes $name]
}

# -----------------------------------------------------------------------------
# Netlist edits
# -----------------------------------------------------------------------------

global_route -start_incremental

set added_cells   {}
set removed_cells {}

proc patch_net {reference local_nets prefix} {
  lassign $reference kind first second
  switch $kind {
    net {
      return [dict get $local_nets $first]
    }
    pin {
      set iterm [[box_instance $first] findITerm $second]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        flow_fail "$first/$second has no net in the database"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$::block findBTerm $first]
      if {$bterm eq "NULL"} {
        flow_fail "port $first is not in the database"
      }
      return [$bterm getNet]
    }
    const {
      set master [expr {$first eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set net [odb::dbNet_create $::block [added_name $prefix tie_net$first]]
      set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [added_name $prefix tie$first]]
      [$tie findITerm [expr {$first eq "1" ? "L_HI" : "L_LO"}]] connect $net
      lappend ::added_cells $tie
      return $net
    }
  }
  flow_fail "unknown net reference $reference"
}

# Gates whose outputs no longer drive anything are taken out, back along
# their inputs, up to the registers and macros
proc sweep_net {net} {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || [llength $drivers] != 1} {
    return
  }
  set inst [[lindex $drivers 0] getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDontTouch]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend ::removed_cells [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    sweep_net $input
  }
}

foreach entry $eco_patch {
  lassign $entry box pin source gates
  set prefix "eco_[string map {. _ [ _ ] _} $box]_$pin"
  set sink [[box_instance $box] findITerm $pin]
  if {$sink eq "NULL"} {
    flow_fail "$box has no pin $pin"
  }

  set local_nets [dict create]
  set index 0
  foreach gate $gates {
    foreach {gate_pin reference} [lindex $gate 1] {
      if {[lindex $reference 0] eq "net" && ![dict exists $local_nets [lindex $reference 1]]} {
        dict set local_nets [lindex $reference 1] \
          [odb::dbNet_create $block [added_name $prefix [lindex $reference 1]]]
      }
    }
  }
  foreach gate $gates {
    lassign $gate master_name connections
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] [added_name $prefix g$index]]
    incr index
    lappend added_cells $inst
    foreach {gate_pin reference} $connections {
      [$inst findITerm $gate_pin] connect [patch_net $reference $local_nets $prefix]
    }
  }

  set old_net [$sink getNet]
  $sink disconnect
  $sink connect [patch_net $source $local_nets $prefix]
  puts "PATCH: $box/$pin from [$old_net getName] to [[$sink getNet] getName]"
  sweep_net $old_net
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Each new cell takes the place of a fill cell of its own width near its
# loads, so no other cell moves. The router may find a pin shut in by the
# wires around it, which stay where they are, so the next fill cell in order
# of distance is tried then.
proc fill_candidates {inst count} {
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
        lassign [[$other getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
    }
  }
  if {$loads == 0} {
    flow_fail "[$inst getName] has no placed neighbour"
  }
  set x [expr {$sum_x / $loads}]
  set y [expr {$sum_y / $loads}]
  set width [[$inst getMaster] getWidth]
  set fills {}
  foreach fill [$::block getInsts] {
    set master [$fill getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getWidth] == $width} {
      lassign [$fill getLocation] fill_x fill_y
      lappend fills [list [expr {abs($fill_x - $x) + abs($fill_y - $y)}] [$fill getName]]
    }
  }
  set names [lmap entry [lrange [lsort -real -index 0 $fills] 0 [expr {$count - 1}]] {lindex $entry 1}]
  if {$names eq ""} {
    flow_fail "no fill cell as wide as [$inst getName]"
  }
  return $names
}

# A cell placed inside a fenced region joins that region's group
proc join_region {inst} {
  lassign [$inst getLocation] x y
  foreach region [$::block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach boundary [$region getBoundaries] {
      if {$group ne "" && $x >= [$boundary xMin] && $x < [$boundary xMax]
          && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        $group addInst $inst
        return
      }
    }
  }
}

# Returns the fill cell that was taken out, to be put back if need be
proc place_on_fill {inst fill_name} {
  set fill [$::block findInst $fill_name]
  lassign [$fill getLocation] x y
  set orient [$fill getOrient]
  set taken [list $fill_name [[$fill getMaster] getName] $x $y $orient]
  odb::dbInst_destroy $fill
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  join_region $inst
  puts [format "PATCH: %s (%s) placed at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [to_um $x] [to_um $y] $orient]
  return $taken
}

proc put_fill_back {taken} {
  lassign $taken name master_name x y orient
  set fill [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  $fill setOrient $orient
  $fill setLocation $x $y
  $fill setPlacementStatus PLACED
}

# Nets whose pins changed, with their wires taken up
proc changed_nets {} {
  set names {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_pins $net]} {
      lappend names $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $names
}

# The router moves sound wires to make way for new ones. Every other routed
# net is marked special while it works, so that its wires stay as they are.
proc route_held {options} {
  set held {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net setSpecial
      lappend held $net
    }
  }
  set failed [catch {detailed_route {*}$options} message]
  foreach net $held {
    $net clearSpecial
  }
  if {$failed} {
    puts "PATCH: routing failed: $message"
  }
  return [expr {!$failed}]
}

set route_options [list \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer    [lindex $signal_layers end] \
  -output_drc           [file normalize $out_dir/patch_drc.rpt] \
  -verbose 1]

set tries 8
set candidates [dict create]
foreach inst $added_cells {
  dict set candidates [$inst getName] [fill_candidates $inst $tries]
}

set routed 0
for {set try 0} {$try < $tries && !$routed} {incr try} {
  if {$try > 0} {
    global_route -start_incremental
  }
  set taken_fills {}
  foreach inst $added_cells {
    set names [dict get $candidates [$inst getName]]
    lappend taken_fills [place_on_fill $inst [lindex $names [expr {min($try, [llength $names] - 1)}]]]
  }
  global_connect
  if {[catch {check_placement -verbose} message]} {
    flow_fail "placement is not legal after the patch: $message"
  }
  set rerouted [changed_nets]
  puts "PATCH: [llength $rerouted] nets to route: [join [lsort $rerouted] {, }]"
  global_route -end_incremental
  set routed [route_held $route_options]
  if {!$routed} {
    foreach taken $taken_fills {
      put_fill_back $taken
    }
    foreach name $rerouted {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
if {!$routed} {
  flow_fail "the patch's nets could not be routed with the other wires held, in $tries places"
}
foreach taken $taken_fills {
  lappend removed_cells [lrange $taken 0 1]
}

# Diodes that the antenna repair adds take the place of fill cells too
set antenna_count [check_antennas]
if {$antenna_count > 0} {
  puts "PATCH: $antenna_count antenna violations after the reroute"
  set known [dict create]
  foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
  }
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend added_cells $inst
      lappend removed_cells [lrange [place_on_fill $inst [lindex [fill_candidates $inst 1] 0]] 0 1]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  if {![route_held $route_options]} {
    flow_fail "the antenna repair's nets could not be routed with the other wires held"
  }
}

filler_placement sg13g2_fill_*
global_connect
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal after fill: $message"
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

write_stage patch
extract_corners patch
report_corner_slack patch

set worst_setup 1e9
set worst_hold  1e9
foreach scene [sta::scenes] {
  set worst_setup [expr {min($worst_setup, 1e9 * [sta::worst_slack_scene $scene max])}]
  set worst_hold  [expr {min($worst_hold, 1e9 * [sta::worst_slack_scene $scene min])}]
}
puts [format "PATCH: worst setup %.3f ns, worst hold %.3f ns over all scenes" $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
  flow_fail "the patched database misses timing, which this stage does not repair"
}

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

set antenna_count [check_antennas -report_file $out_dir/final_antenna.rpt]
puts "PATCH: [violation_count $out_dir/patch_drc.rpt] router violations, $antenna_count antenna violations"

write_stage final
write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner} $out_dir/final.v
extract_corners final

foreach inst $added_cells {
  puts "PATCH: added [$inst getName] ([[$inst getMaster] getName])"
}
foreach entry $removed_cells {
  puts "PATCH: removed [lindex $entry 0] ([lindex $entry 1])"
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    puts "PATCH: resized $name to [[$inst getMaster] getName]"
    incr resized
  }
}
puts "PATCH: [llength $added_cells] cells added, $resized resized, [llength $removed_cells] removed,\
  [llength $rerouted] nets rerouted"
report_clock_figures final
report_check_types -max_slew -max_capacitance -max_fanout -violators
