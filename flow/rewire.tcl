# =============================================================================
# rewire.tcl
# Metal-only patch that follows a plan on the routed database
# =============================================================================

# The plan in eco/ names every pin that changes. spare_plan takes spare cells
# into use: each input leaves its own tie for a net, each output drives a net
# of its own. rewire_plan moves pins of the released cells from one net to
# another. No cell is added, removed, moved or resized, and only the nets
# whose pins change are routed again. The equivalence checks prove the
# result against the patched RTL; this stage checks the plan's form.

set stage_input start
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/report.tcl

read_corner_spef start
add_modes start
report_corner_slack start

set spare_plan  {}
set rewire_plan {}
source $::env(REWIRE_PLAN)

set max_fanout 8

# -----------------------------------------------------------------------------
# Lookups
# -----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_pin {instance pin} {
  set inst [find_instance $instance]
  if {$inst eq "NULL"} {
    flow_fail "the plan names $instance, which the database does not hold"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "$instance has no pin $pin"
  }
  return $iterm
}

proc pin_name {iterm} {
  return "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# -----------------------------------------------------------------------------
# The database before the patch
# -----------------------------------------------------------------------------

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
}

set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# -----------------------------------------------------------------------------
# The plan's form
# -----------------------------------------------------------------------------

# A spare is a cell of the spare clusters. Each pin appears once. An input
# must be alone on its own tie, an output open, before the patch. A new net
# is made for a name that the database does not hold, and it must be driven
# by a spare output of the plan.
set failures {}
set planned_pins [dict create]
set new_nets [dict create]
foreach entry $spare_plan {
  lassign $entry instance pin net_name
  if {![string match "${spare_prefix}_*" $instance]} {
    lappend failures "$instance is not a spare cell"
    continue
  }
  set iterm [find_pin $instance $pin]
  if {[dict exists $planned_pins "$instance/$pin"]} {
    lappend failures "$instance/$pin is planned twice"
  }
  dict set planned_pins "$instance/$pin" $net_name
  set net [$iterm getNet]
  if {[$iterm isOutputSignal]} {
    if {$net ne "NULL"} {
      lappend failures "$instance/$pin already drives [$net getName]"
    }
    if {[find_net $net_name] ne "NULL"} {
      lappend failures "$instance/$pin would drive $net_name, which has a driver"
    }
    if {[dict exists $new_nets $net_name]} {
      lappend failures "$net_name is driven twice"
    }
    dict set new_nets $net_name "$instance/$pin"
  } elseif {$pin eq "CLK"} {
    lappend failures "$instance/CLK stays on its clock tree leaf"
  } else {
    set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    if {$driver eq "NULL" || ![is_tie [$driver getInst]] || [llength [net_loads $net]] != 1} {
      lappend failures "$instance/$pin is not alone on a tie"
    }
  }
}
foreach entry $spare_plan {
  lassign $entry instance pin net_name
  if {![[find_pin $instance $pin] isOutputSignal] && [find_net $net_name] eq "NULL" \
      && ![dict exists $new_nets $net_name]} {
    lappend failures "$instance/$pin takes $net_name, which nothing drives"
  }
}
foreach move $rewire_plan {
  lassign $move instance pin before after
  set iterm [find_pin $instance $pin]
  if {[string match "${spare_prefix}_*" $instance]} {
    lappend failures "$instance belongs in the spare plan"
  }
  if {[$iterm getNet] eq "NULL" || [plain_name [[$iterm getNet] getName]] ne $before} {
    lappend failures "$instance/$pin is not on $before as planned"
  }
  if {[find_net $after] eq "NULL" && ![dict exists $new_nets $after]} {
    lappend failures "$instance/$pin moves to $after, which nothing drives"
  }
}
foreach failure $failures {
  puts "REWIRE: $failure"
}
if {[llength $failures] > 0} {
  flow_fail "the plan does not fit the database"
}

# -----------------------------------------------------------------------------
# Reconnection
# -----------------------------------------------------------------------------

global_route -start_incremental

# Spare cells, tie nets and some released nets are dont_touch, which refuses
# connections. The flags are cleared on what the plan touches, and set again
# on the nets and cells that had them.
set locked {}
proc open_object {object} {
  if {[$object isDoNotTouch]} {
    lappend ::locked $object
    $object setDoNotTouch 0
  }
}

proc plan_net {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    puts "REWIRE: new net $name"
  }
  open_object $net
  return $net
}

set touched [dict create]
set freed_ties {}
foreach entry $spare_plan {
  lassign $entry instance pin net_name
  set iterm [find_pin $instance $pin]
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  if {![$iterm isOutputSignal]} {
    set tie_net [$iterm getNet]
    open_object $tie_net
    $iterm disconnect
    lappend freed_ties $tie_net
  }
  set net [plan_net $net_name]
  $iterm connect $net
  dict set touched [$net getName] 1
  puts "REWIRE: spare $instance/$pin on $net_name"
}

foreach move $rewire_plan {
  lassign $move instance pin before after
  set iterm [find_pin $instance $pin]
  set old_net [$iterm getNet]
  open_object $old_net
  open_object [$iterm getInst]
  $iterm disconnect
  set net [plan_net $after]
  $iterm connect $net
  dict set touched [$old_net getName] 1
  dict set touched [$net getName] 1
  puts "REWIRE: $instance/$pin from $before to $after"
}

# A tie whose input has gone keeps its place and its net, which then has no
# load and no wire
foreach tie_net $freed_ties {
  if {[$tie_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$tie_net getWire]
  }
}
puts "REWIRE: [llength $freed_ties] ties left without a load"

foreach object $locked {
  $object setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Form after the change
# -----------------------------------------------------------------------------

# Every net of the plan has one driver and at least one load, no more than
# max_fanout new loads, and every input of a used spare is on a net of the
# plan or still on its own tie
dict for {name unused} $touched {
  set net [find_net $name]
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
  set loads [llength [net_loads $net]]
  if {$drivers != 1} {
    lappend failures "$name has $drivers drivers"
  }
  if {$loads == 0} {
    lappend failures "$name is left without a load"
  }
  if {[dict exists $new_nets $name] && $loads > $max_fanout} {
    lappend failures "$name drives $loads loads, more than $max_fanout"
  }
}
set used_spares [lsort -unique [lmap entry $spare_plan {lindex $entry 0}]]
foreach instance $used_spares {
  foreach iterm [[find_instance $instance] getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set name "$instance/[[$iterm getMTerm] getName]"
    if {[dict exists $planned_pins $name] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [net_driver $net] eq "NULL" || ![is_tie [[net_driver $net] getInst]]} {
      lappend failures "$name is neither planned nor on its tie"
    }
  }
}

# No cell was added, removed, moved or resized
set cells_after [dict create]
foreach inst [$block getInsts] {
  dict set cells_after [$inst getName] [cell_state $inst]
}
if {$cells_after ne $cells_before} {
  lappend failures "the cells differ from those of the start database"
}

foreach failure $failures {
  puts "REWIRE: $failure"
}
if {[llength $failures] > 0} {
  flow_fail "the patched netlist does not keep the plan's form"
}
puts "REWIRE: [llength $used_spares] spare cells in use, [llength $rewire_plan] pins of released cells moved"

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again. Every other
# routed net is marked special while the router works, so that its wires
# stay as they are.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# A spare output was open when the layout was routed, so wires of other nets
# may cover it on the lower layers and leave the router no access to it.
# Those nets are routed again as well. A clock net there stops the stage.
set opened_pins {}
foreach entry $spare_plan {
  lassign $entry instance pin
  if {[[find_pin $instance $pin] isOutputSignal]} {
    lappend opened_pins [find_pin $instance $pin]
  }
}
set access_layers {Metal1 Via1 Metal2}
set margin [to_dbu 0.3]
set boxes {}
foreach iterm $opened_pins {
  set box [$iterm getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set cleared {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $rerouted [$net getName]] >= 0} {
    continue
  }
  set covers 0
  $iterator begin [$net getWire]
  while {!$covers && [$iterator next $shape]} {
    if {[$shape getTechLayer] eq "NULL" || [lsearch -exact $access_layers [[$shape getTechLayer] getName]] < 0} {
      continue
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
        set covers 1
        break
      }
    }
  }
  if {$covers} {
    if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
      flow_fail "clock net [$net getName] covers a spare output"
    }
    lappend cleared [$net getName]
    lappend rerouted [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
}
puts "REWIRE: [llength $cleared] nets over spare outputs routed again: [join [lsort $cleared] {, }]"
puts "REWIRE: [llength $rerouted] nets to route: [join [lsort $rerouted] {, }]"

global_route -end_incremental

set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net setSpecial
    lappend held $net
  }
}
detailed_route \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer    [lindex $signal_layers end] \
  -output_drc           [file normalize $out_dir/rewire_drc.rpt] \
  -verbose 1
foreach net $held {
  $net clearSpecial
}

foreach name $rerouted {
  set net [find_net $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    flow_fail "$name was not routed"
  }
}

set antenna_count [check_antennas -report_file $out_dir/rewire_antenna.rpt]
puts "REWIRE: [violation_count $out_dir/rewire_drc.rpt] router violations, $antenna_count antenna violations"
if {$antenna_count > 0} {
  flow_fail "the new wires break antenna rules, which this stage mends only by a new plan"
}

if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal after the patch: $message"
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

write_stage rewire
extract_corners rewire
report_corner_slack rewire
report_gating_slack rewire

# The new paths: setup and hold at the spare flip-flops and at the moved
# pins' cells, in each scene
set ends {}
foreach instance $used_spares {
  if {[string match sg13g2_dfr* [[[find_instance $instance] getMaster] getName]]} {
    lappend ends [get_pins [plain_name $instance]/D]
  }
}
set through {}
foreach move $rewire_plan {
  lappend through [get_pins [plain_name [lindex $move 0]]/[lindex $move 1]]
}
foreach scene [sta::scenes] {
  set line [format "REWIRE: new paths %-18s" [$scene name]]
  foreach {check side} {setup max hold min} {
    set worst {}
    foreach group [list [list -to $ends] [list -through $through]] {
      set paths [find_timing_paths {*}$group -path_delay $side -scenes [$scene name] \
        -group_path_count 1 -sort_by_slack]
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    append line [format "  %s %7s" $check [expr {$worst eq "" ? "-" : [format %.3f $worst]}]]
  }
  puts "$line ns"
}

set worst_setup 1e9
set worst_hold  1e9
foreach scene [sta::scenes] {
  set worst_setup [expr {min($worst_setup, 1e9 * [sta::worst_slack_scene $scene max])}]
  set worst_hold  [expr {min($worst_hold, 1e9 * [sta::worst_slack_scene $scene min])}]
}
puts [format "REWIRE: worst setup %.3f ns, worst hold %.3f ns over all scenes" $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
  flow_fail "the patched database misses timing, which this stage does not repair"
}

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

write_stage final
write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner} $out_dir/final.v
extract_corners final

puts "REWIRE: 0 cells added, 0 removed, 0 moved, 0 resized, [llength $rerouted] nets rerouted"
report_clock_figures final
report_check_types -max_slew -max_capacitance -max_fanout -violators
