# =============================================================================
# scan_enable.tcl
# Balanced buffer tree for the scan enable
# =============================================================================

set stage_input global
source [file join [file dirname [file normalize [info script]]] setup.tcl]

set root_net [scan_enable_net]
set gate [lindex [lmap iterm [$root_net getITerms] {
  expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]

# -----------------------------------------------------------------------------
# Buffers from synthesis
# -----------------------------------------------------------------------------

# Synthesis splits the gate's fanout with a pair of inverters. Every buffer
# and inverter below the gate is taken out, so that all the pins hang on the
# gate's own net before the tree is built. A pin reached through an odd number
# of inverters would change its logic, which stops the stage.
proc enable_loads {net inverted} {
  set loads {}
  set removed {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      lassign [enable_loads [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]] \
        below below_removed
      lappend loads {*}$below
      lappend removed $inst {*}$below_removed
    } elseif {$inverted} {
      flow_fail "[$inst getName] takes the scan enable inverted"
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $removed]
}

lassign [enable_loads $root_net 0] sinks removed
foreach inst $removed {
  set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
  set net [$output getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root_net
}

set flop_count 0
set gate_count 0
foreach iterm $sinks {
  if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
    incr flop_count
  } else {
    incr gate_count
  }
}
puts "ENABLE: [llength $removed] buffers and inverters taken out,\
      $flop_count scan flip-flops and $gate_count SRAM enable gates on the gate"

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

# Points are {object x y}. They are split into the given number of groups by
# halving the wider side of their box, each half taking its share of groups
# and of points, so that no group holds more than the fanout.
proc split_points {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]

  set low_count  [expr {$count / 2}]
  set high_count [expr {$count - $low_count}]
  set total [llength $points]
  set cut [expr {($total * $low_count) / $count}]
  set cut [expr {min($cut, $::scan_enable_fanout * $low_count)}]
  set cut [expr {max($cut, $total - $::scan_enable_fanout * $high_count)}]
  return [concat \
    [split_points [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
    [split_points [lrange $sorted $cut end] $high_count]]
}

proc group_count {points} {
  return [expr {([llength $points] + $::scan_enable_fanout - 1) / $::scan_enable_fanout}]
}

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# A buffer whose centre stands at x and y, driving the given input pins
proc tree_buffer {master name loads x y} {
  set master [[ord::get_db] findMaster $master]
  set buffer [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc level_master {level} {
  set masters $::scan_enable_masters
  return [lindex $masters [expr {min($level, [llength $masters]) - 1}]]
}

# The lower levels are clustered inside each region, so that a buffer stands
# in the region of the flip-flops that it drives and only the upper levels
# cross between regions.
set by_region [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set group [$inst getGroup]
  set region [expr {$group eq "NULL" ? "" : [$group getName]}]
  dict lappend by_region $region [list $iterm {*}[inst_centre $inst]]
}
set by_region [lsort -stride 2 -index 0 $by_region]

proc build_level {level groups} {
  set upper {}
  set count 0
  foreach points $groups {
    set nodes {}
    foreach cluster [split_points $points [group_count $points]] {
      set name [format "%s_%d_%04d" $::scan_enable_name $level [incr count]]
      set buffer [tree_buffer [level_master $level] $name [lmap point $cluster {lindex $point 0}] \
                    {*}[centre $cluster]]
      lappend nodes [list [$buffer findITerm A] {*}[centre $cluster]]
    }
    lappend upper $nodes
  }
  puts [format "ENABLE: level %d, %5d %s in %d groups" $level $count [level_master $level] [llength $groups]]
  return $upper
}

set level 0
set groups [dict values $by_region]
while {$level < $scan_enable_region_levels} {
  set groups [build_level [incr level] $groups]
}
set nodes [concat {*}$groups]
while {[llength $nodes] > 1} {
  set nodes [lindex [build_level [incr level] [list $nodes]] 0]
}

# The gate is a small AND cell that global placement leaves far from the
# centre of the pins. A trunk buffer beside it takes the long wire to the top
# of the tree, and every pin stays behind the same number of buffers.
incr level
set trunk [tree_buffer $scan_enable_trunk ${scan_enable_name}_trunk [lindex $nodes 0 0] {*}[inst_centre $gate]]
[$trunk findITerm A] connect $root_net
puts [format "ENABLE: level %d, trunk %s beside the gate" $level $scan_enable_trunk]

# Repair must leave the tree as it is built, so its buffers and nets, and the
# gate's own net, are dont_touch. Connections are made before, because a
# dont_touch cell refuses them.
$root_net setDoNotTouch 1
foreach inst [$block getInsts] {
  if {[string match $scan_enable_name* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
}

# New cells that landed in a region join its group, and legal placement
# follows once repair has run.
puts "ENABLE: [adopt_region_cells] cells joined the region around them"

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

source $flow_dir/report.tcl
report_scan_enable_tree enable

write_stage scan_enable
