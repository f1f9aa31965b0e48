# =============================================================================
# rewire.tcl
# Metal-only patch that reconnects pins on the routed database
# =============================================================================

set stage_input start
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/report.tcl

read_corner_spef start
add_modes start
report_corner_slack start

# The plan names each pin to move with its net before and after, and the
# point list of the netlist comparison says which pins changed function
source $::env(REWIRE_PLAN)
source $::env(PATCH_FILE)

set max_fanout 8

# -----------------------------------------------------------------------------
# Tracing through buffers
# -----------------------------------------------------------------------------

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The driving pin of a load behind every buffer and inverter, with the
# number of inversions on the way
proc source_of {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list "[$net getName] (no driver)" $inversions]
    }
    set inst [$driver getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      if {[is_inverter $inst]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list "[box_name $inst]/[[$driver getMTerm] getName]" [expr {$inversions % 2}]]
  }
  return [list "unconnected" 0]
}

# An instance by the name that synthesis gave it, without the suffix that it
# adds to a register's name
proc box_name {inst} {
  return [regsub {\$_[A-Za-z0-9_]+_$} [plain_name [$inst getName]] {}]
}

proc pin_name {iterm} {
  return "[box_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# Loads that are not buffers or inverters, behind the given nets
proc end_loads {nets} {
  set loads {}
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_inverter $inst]} {
        set output [[$inst findITerm [expr {[is_buffer $inst] ? "X" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    flow_fail "the plan names net $name, which the database does not hold"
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

# -----------------------------------------------------------------------------
# Pins that change function
# -----------------------------------------------------------------------------

# Every changed point of the comparison must be a clock gate's test enable
# whose new logic is the scan enable: the AND of the test mode register and
# the scan enable pad, with buffers only
set scan_net    [scan_enable_net]
set scan_driver [net_driver $scan_net]
set scan_inputs [lsort [lmap pin {A B} {lindex [source_of [[$scan_driver getInst] findITerm $pin]] 0}]]
puts "REWIRE: scan enable [pin_name $scan_driver] from [join $scan_inputs { and }]"

set changed_pins [dict create]
foreach entry $eco_patch {
  lassign $entry box pin source gates
  set cone_inputs {}
  set cone_cells {}
  foreach gate $gates {
    lassign $gate master connections
    lappend cone_cells $master
    foreach {gate_pin reference} $connections {
      if {[lindex $reference 0] eq "pin"} {
        lappend cone_inputs "[lindex $reference 1]/[lindex $reference 2]"
      }
    }
  }
  set logic {}
  foreach cell $cone_cells {
    if {![string match sg13g2_buf_* $cell]} {
      lappend logic $cell
    }
  }
  if {$pin ne "SCE" || $logic ne "sg13g2_and2_1" || [lsort $cone_inputs] ne $scan_inputs} {
    flow_fail "$box/$pin changes to $logic of [join $cone_inputs {, }], which is not the scan enable"
  }
  dict set changed_pins "$box/$pin" 1
}
puts "REWIRE: [dict size $changed_pins] test enables change to the scan enable"

# -----------------------------------------------------------------------------
# Sources before the change
# -----------------------------------------------------------------------------

set planned_nets {}
foreach move $rewire_plan {
  lassign $move instance pin before after
  lappend planned_nets [find_net $before] [find_net $after]
}
set planned_nets [lsort -unique $planned_nets]

# Every load behind a net of the plan, before and after, keeps its source
# unless it is a changed test enable, which must come from the scan enable
proc trees_of {nets} {
  set roots {}
  foreach net $nets {
    set driver [net_driver $net]
    while {$driver ne "NULL" && ([is_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} {
      set upper [net_driver [[[$driver getInst] findITerm A] getNet]]
      if {$upper eq "NULL"} {
        break
      }
      set driver $upper
    }
    if {$driver ne "NULL"} {
      lappend roots [$driver getNet]
    }
  }
  return [lsort -unique $roots]
}

set sources_before [dict create]
foreach iterm [end_loads [trees_of $planned_nets]] {
  dict set sources_before [pin_name $iterm] [source_of $iterm]
}

set nets_before [dict create]
foreach net $planned_nets {
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
}

# -----------------------------------------------------------------------------
# Reconnection
# -----------------------------------------------------------------------------

global_route -start_incremental

# The scan enable tree is dont_touch, so that repair leaves it alone. Its
# nets and cells are opened for the reconnection and closed again.
foreach move $rewire_plan {
  lassign $move instance pin before after
  set iterm [find_pin $instance $pin]
  if {[[$iterm getNet] getName] ne $before} {
    flow_fail "$instance/$pin is on [[$iterm getNet] getName], not on $before as planned"
  }
  set locked {}
  foreach object [list [$iterm getInst] [find_net $before] [find_net $after]] {
    if {[$object isDoNotTouch]} {
      lappend locked $object
      $object setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect [find_net $after]
  foreach object $locked {
    $object setDoNotTouch 1
  }
  puts "REWIRE: $instance/$pin from $before to $after"
}

# -----------------------------------------------------------------------------
# Sources after the change
# -----------------------------------------------------------------------------

set failures {}
set sources_after [dict create]
foreach iterm [end_loads [trees_of $planned_nets]] {
  dict set sources_after [pin_name $iterm] [source_of $iterm]
}
set scan_source [list [pin_name $scan_driver] 0]

dict for {name source} $sources_before {
  if {![dict exists $sources_after $name]} {
    lappend failures "$name lost its source"
  }
}
set moved 0
dict for {name source} $sources_after {
  if {[dict exists $changed_pins $name]} {
    if {$source ne $scan_source} {
      lappend failures "$name is driven from $source, not from the scan enable"
    }
    incr moved
  } elseif {![dict exists $sources_before $name]} {
    lappend failures "$name joined a changed tree"
  } elseif {[dict get $sources_before $name] ne $source} {
    lappend failures "$name changed from [dict get $sources_before $name] to $source"
  }
}

# Every changed test enable, anywhere in the design, must now be reached
dict for {name unused} $changed_pins {
  lassign [split $name /] instance pin
  set source [source_of [find_pin $instance $pin]]
  if {$source ne $scan_source} {
    lappend failures "$name is driven from $source, not from the scan enable"
  }
}

foreach net $planned_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    lappend failures "[$net getName] is left without a load"
  } elseif {$loads > $max_fanout} {
    lappend failures "[$net getName] drives $loads loads, more than $max_fanout"
  }
}

foreach failure $failures {
  puts "REWIRE: $failure"
}
if {[llength $failures] > 0} {
  flow_fail "the reconnection does not do what the netlist comparison asks"
}
puts "REWIRE: $moved test enables on the scan enable behind the changed nets,\
  every other load keeps its source"

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again. Every other
# routed net is marked special while the router works, so that its wires
# stay as they are.
set rerouted {}
foreach net $planned_nets {
  set pins [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
  if {$pins ne [dict get $nets_before [$net getName]]} {
    lappend rerouted [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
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
  if {[[$block findNet $name] getWire] eq "NULL"} {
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

# Setup and hold at the test enables, in each scene that times them
set test_enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
  lappend test_enables [get_pins [get_full_name $gate]/SCE]
}
foreach scene [sta::scenes] {
  set line [format "REWIRE: test enable %-18s" [$scene name]]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -to $test_enables -path_delay $side -scenes [$scene name] \
      -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      append line [format "  %s %7s" $check "-"]
    } else {
      append line [format "  %s %7.3f" $check [get_property [lindex $ends 0] slack]]
    }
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
