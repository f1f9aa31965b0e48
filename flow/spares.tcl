# =============================================================================
# spares.tcl
# Spare cell clusters for metal-only fixes
# =============================================================================

# -----------------------------------------------------------------------------
# Cluster contents
# -----------------------------------------------------------------------------

proc spare_kind {master_name} {
  return [regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1}]
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set tie_low  [[ord::get_db] findMaster $spare_tie_low]
set tie_high [[ord::get_db] findMaster $spare_tie_high]

# Each cell is followed by its own ties, so that every tie net stays a few
# sites long. The cells fill the rows of the block one after another.
set spare_members {}
set total_width 0
foreach {master_name count} $spare_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "spare cell $master_name is not in the libraries"
  }
  for {set index 1} {$index <= $count} {incr index} {
    set cell_name [spare_kind $master_name]_$index
    lappend spare_members [list $cell_name $master]
    incr total_width [$master getWidth]
    foreach pin [input_pins $master] {
      if {$pin eq "CLK"} {
        continue
      }
      set tie_master [expr {$pin in $spare_high_pins ? $tie_high : $tie_low}]
      lappend spare_members [list ${cell_name}_${pin}_tie $tie_master $cell_name $pin]
      incr total_width [$tie_master getWidth]
    }
  }
}

set site_master [[ord::get_db] findMaster sg13g2_inv_1]
set row_height  [$site_master getHeight]
set site_width  [[$site_master getSite] getWidth]
set row_limit   [expr {($total_width + $spare_rows - 1) / $spare_rows}]

set offsets {}
set offset_x 0
set offset_y 0
set block_width 0
foreach member $spare_members {
  set width [[lindex $member 1] getWidth]
  if {$offset_x > 0 && $offset_x + $width > $row_limit} {
    set offset_x 0
    incr offset_y $row_height
  }
  lappend offsets [list $offset_x $offset_y]
  incr offset_x $width
  set block_width [expr {max($block_width, $offset_x)}]
}
set block_height [expr {$offset_y + $row_height}]

# A cluster stands where the middle of its cells is, as the spare check
# measures it on the final layout; the block's corner is offset from it.
set sum_x 0
set sum_y 0
foreach member $spare_members offset $offsets {
  incr sum_x [expr {[lindex $offset 0] + [[lindex $member 1] getWidth] / 2}]
  incr sum_y [expr {[lindex $offset 1] + $row_height / 2}]
}
set centre_x [expr {$sum_x / [llength $spare_members]}]
set centre_y [expr {$sum_y / [llength $spare_members]}]

# -----------------------------------------------------------------------------
# Free row area
# -----------------------------------------------------------------------------

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Macro box with its halo, taken in the macro's own frame and turned with it
proc macro_keepout {inst} {
  set box [$inst getBBox]
  set left   [to_dbu $::macro_halo]
  set bottom $left
  set right  $left
  set top    $left
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
    if {[$inst getOrient] in {MX R180}} {
      lassign [list $top $bottom] bottom top
    }
    if {[$inst getOrient] in {MY R180}} {
      lassign [list $right $left] left right
    }
  }
  return [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
               [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}

set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [macro_keepout $inst]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc cut_spans {spans cut_start cut_end} {
  set pieces {}
  foreach span $spans {
    lassign $span start end
    if {$cut_end <= $start || $cut_start >= $end} {
      lappend pieces $span
      continue
    }
    if {$cut_start > $start} {
      lappend pieces [list $start $cut_start]
    }
    if {$cut_end < $end} {
      lappend pieces [list $cut_end $end]
    }
  }
  return $pieces
}

proc common_spans {spans others} {
  set common {}
  foreach span $spans {
    foreach other $others {
      set start [expr {max([lindex $span 0], [lindex $other 0])}]
      set end   [expr {min([lindex $span 1], [lindex $other 1])}]
      if {$start < $end} {
        lappend common [list $start $end]
      }
    }
  }
  return $common
}

# Row pieces clear of the macro halos and the keep-out, by row bottom
set free_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      set spans [cut_spans $spans $x0 $x1]
    }
  }
  if {[dict exists $free_spans [$box yMin]]} {
    set spans [concat [dict get $free_spans [$box yMin]] $spans]
  }
  dict set free_spans [$box yMin] $spans
}

# A slot is a row bottom and the range of sites where a cluster's block has
# free rows along its whole width and height
set core [$block getCoreArea]
set block_rows [expr {$block_height / $row_height}]
set slots {}
foreach y0 [lsort -integer [dict keys $free_spans]] {
  set spans [dict get $free_spans $y0]
  for {set index 1} {$index < $block_rows} {incr index} {
    set y [expr {$y0 + $index * $row_height}]
    set spans [expr {[dict exists $free_spans $y] ? [common_spans $spans [dict get $free_spans $y]] : {}}]
  }
  foreach span $spans {
    lassign $span start end
    set first [expr {[$core xMin] + ($start - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
    set last  [expr {[$core xMin] + ($end - $block_width - [$core xMin]) / $site_width * $site_width}]
    if {$first <= $last} {
      lappend slots [list $y0 $first $last]
    }
  }
}

set clusters {}

# Nearest slot to a wanted block corner, no further than limit and clear of
# the clusters already placed
proc nearest_slot {x y limit} {
  set best {}
  set best_distance [expr {$limit + 1}]
  foreach slot $::slots {
    lassign $slot y0 first last
    set dy [expr {abs($y0 - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    set x0 [expr {min(max($x, $first), $last)}]
    set x0 [expr {$first + ($x0 - $first) / $::site_width * $::site_width}]
    set distance [expr {abs($x0 - $x) + $dy}]
    if {$distance >= $best_distance} {
      continue
    }
    set footprint [list $x0 $y0 [expr {$x0 + $::block_width}] [expr {$y0 + $::block_height}]]
    set crowded 0
    foreach cluster $::clusters {
      lassign $cluster name cluster_x cluster_y
      if {[overlaps $footprint [list $cluster_x $cluster_y [expr {$cluster_x + $::block_width}] \
                                  [expr {$cluster_y + $::block_height}]]]} {
        set crowded 1
        break
      }
    }
    if {!$crowded} {
      set best [list $x0 $y0]
      set best_distance $distance
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

# Samples along the middle of every row, each with the Manhattan distance to
# its nearest cluster
set sample_step [to_dbu $spare_sample_step]
set sample_points {}
dict for {y0 spans} $free_spans {
  set y [expr {$y0 + $row_height / 2}]
  foreach span $spans {
    lassign $span start end
    for {set x $start} {$x < $end} {incr x $sample_step} {
      lappend sample_points $x $y
    }
    lappend sample_points $end $y
  }
}
set sample_distances [lrepeat [expr {[llength $sample_points] / 2}] [expr {1 << 40}]]

proc cluster_name {x0 y0} {
  return [format "%s_%d_%d" $::spare_prefix [expr {int([to_um $x0])}] [expr {int([to_um $y0])}]]
}

proc nearer {distances x0 y0} {
  return [nearer_point $distances [expr {$x0 + $::centre_x}] [expr {$y0 + $::centre_y}]]
}

proc nearer_point {distances x y} {
  set result {}
  foreach {sample_x sample_y} $::sample_points distance $distances {
    lappend result [expr {min($distance, abs($sample_x - $x) + abs($sample_y - $y))}]
  }
  return $result
}

proc add_cluster {x0 y0 origin} {
  lappend ::clusters [list [cluster_name $x0 $y0] $x0 $y0 $origin]
  set ::sample_distances [nearer $::sample_distances $x0 $y0]
}

# Worst sample as its distance, x and y, and the share within one pitch
proc coverage {{distances ""}} {
  if {$distances eq ""} {
    set distances $::sample_distances
  }
  set worst -1
  set within 0
  set pitch [to_dbu $::spare_pitch]
  foreach {x y} $::sample_points distance $distances {
    if {$distance > $worst} {
      lassign [list $distance $x $y] worst worst_x worst_y
    }
    if {$distance <= $pitch} {
      incr within
    }
  }
  return [list $worst $worst_x $worst_y [expr {100.0 * $within / [llength $::sample_distances]}]]
}

# -----------------------------------------------------------------------------
# Grid points
# -----------------------------------------------------------------------------

# The squares of the grid cover the whole core, so that every point of a
# square is within one pitch of its middle
set pitch [to_dbu $spare_pitch]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($pitch)))}]
set rows    [expr {int(ceil(([$core yMax] - [$core yMin]) / double($pitch)))}]
set first_x [expr {([$core xMin] + [$core xMax] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {([$core yMin] + [$core yMax] - ($rows - 1) * $pitch) / 2}]

set moved 0
set moves {}
set dropped 0
set slide_limit [to_dbu $spare_slide_limit]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x0 [expr {$first_x + $column * $pitch - $centre_x}]
    set y0 [expr {$first_y + $row * $pitch - $centre_y}]
    set slot [nearest_slot $x0 $y0 $slide_limit]
    if {$slot eq ""} {
      incr dropped
      continue
    }
    set shift [expr {abs([lindex $slot 0] - $x0) + abs([lindex $slot 1] - $y0)}]
    if {$shift > $row_height + $site_width} {
      incr moved
      add_cluster {*}$slot [format "moved %.1f um" [to_um $shift]]
      lappend moves [list [cluster_name {*}$slot] $shift]
    } else {
      add_cluster {*}$slot grid
    }
  }
}
lassign [coverage] grid_worst grid_x grid_y grid_share

# A row point still further than one pitch gets a cluster of its own, put
# half a pitch nearer the middle of the row area out of reach around it, so
# that it also covers its neighbours.
set added 0
while {[lindex [coverage] 0] > $pitch} {
  lassign [coverage] worst x y
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {sample_x sample_y} $sample_points distance $sample_distances {
    if {$distance > $pitch && abs($sample_x - $x) + abs($sample_y - $y) <= $pitch} {
      incr sum_x $sample_x
      incr sum_y $sample_y
      incr count
    }
  }
  set middle_x [expr {$sum_x / $count}]
  set middle_y [expr {$sum_y / $count}]
  set reach [expr {abs($middle_x - $x) + abs($middle_y - $y)}]
  set step [expr {$reach > 0 ? min(1.0, $pitch / 2.0 / $reach) : 0.0}]
  set target_x [expr {round($x + $step * ($middle_x - $x))}]
  set target_y [expr {round($y + $step * ($middle_y - $y))}]
  set slot [nearest_slot [expr {$target_x - $centre_x}] [expr {$target_y - $centre_y}] $pitch]
  if {$slot eq "" || abs([lindex $slot 0] + $centre_x - $x) + abs([lindex $slot 1] + $centre_y - $y) > $pitch} {
    set slot [nearest_slot [expr {$x - $centre_x}] [expr {$y - $centre_y}] $pitch]
  }
  if {$slot eq ""} {
    flow_fail [format "no spare cluster fits within one pitch of row point %.2f %.2f um" [to_um $x] [to_um $y]]
  }
  add_cluster {*}$slot added
  incr added
}

# Points above and below a tile often move into the same channel, so a moved
# cluster is taken out again, the furthest moved first, where the others
# still keep every row point within one pitch.
set redundant 0
foreach move [lsort -integer -decreasing -index 1 $moves] {
  set others [lsearch -all -inline -not -index 0 $clusters [lindex $move 0]]
  set distances [lrepeat [llength $sample_distances] [expr {1 << 40}]]
  foreach cluster $others {
    set distances [nearer $distances [lindex $cluster 1] [lindex $cluster 2]]
  }
  if {[lindex [coverage $distances] 0] <= $pitch} {
    set clusters $others
    set sample_distances $distances
    incr redundant
  }
}

lassign [coverage] worst worst_x worst_y share

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

set clock_pad [get_cells -of_objects [get_nets -of_objects [get_ports $spare_clock_port]]]
set clock_net [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $clock_pad]/p2c]]]

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Each cell takes its row's orientation. The cells are legalized with the
# others, which moves them a few micrometres, and fixed (FIRM) afterwards.
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}

# A dont_touch flop stops the tree builder, so the flops stay free. Repair
# has no reason to touch them, because their data is constant and their
# output open. The tie nets are held too, and an ECO clears the flag of the
# net and the cell that it rewires, because dont_touch refuses connections.
proc create_cluster {prefix x0 y0 status} {
  set insts {}
  foreach member $::spare_members offset $::offsets {
    lassign $member name master
    set inst [odb::dbInst_create $::block $master ${prefix}_$name]
    set y [expr {$y0 + [lindex $offset 1]}]
    $inst setOrient [dict get $::row_orients $y]
    $inst setLocation [expr {$x0 + [lindex $offset 0]}] $y
    $inst setPlacementStatus $status
    lappend insts $inst
  }

  foreach member $::spare_members {
    lassign $member name master cell_name pin
    set cell [$::block findInst ${prefix}_$name]
    if {$pin ne ""} {
      set net [odb::dbNet_create $::block ${prefix}_${cell_name}_$pin]
      [output_pin $cell] connect $net
      [[$::block findInst ${prefix}_$cell_name] findITerm $pin] connect $net
    } elseif {[$cell findITerm CLK] ne "NULL"} {
      [$cell findITerm CLK] connect $::clock_net
    }
  }

  foreach inst $insts {
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
    set output [output_pin $inst]
    if {[$output getNet] ne "NULL"} {
      [$output getNet] setDoNotTouch 1
    }
  }
  return $insts
}

set spare_insts {}
foreach cluster $clusters {
  lassign $cluster prefix x0 y0
  lappend spare_insts {*}[create_cluster $prefix $x0 $y0 PLACED]
}

# After legalization a cluster stands where the middle of its placed cells
# is, as the spare check measures it on the final layout. While a row point
# is then further than one pitch from every cluster, a cluster is added,
# fixed, on the free rows nearest to that point, and the other cells are
# legalized around it. Called by the placement stage once the spares are
# fixed.
proc legal_coverage {} {
  set distances [lrepeat [llength $::sample_distances] [expr {1 << 40}]]
  foreach cluster $::clusters {
    set prefix [lindex $cluster 0]
    set sum_x 0
    set sum_y 0
    foreach member $::spare_members {
      set box [[$::block findInst ${prefix}_[lindex $member 0]] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set distances [nearer_point $distances [expr {$sum_x / [llength $::spare_members]}] \
                     [expr {$sum_y / [llength $::spare_members]}]]
  }
  return [coverage $distances]
}

proc cover_after_legalization {} {
  set pitch [to_dbu $::spare_pitch]
  set added 0
  while {[lindex [set measured [legal_coverage]] 0] > $pitch} {
    lassign $measured worst x y
    set slot [nearest_slot [expr {$x - $::centre_x}] [expr {$y - $::centre_y}] $pitch]
    if {$slot eq ""} {
      flow_fail [format "no spare cluster fits within one pitch of row point %.2f %.2f um" [to_um $x] [to_um $y]]
    }
    set prefix [cluster_name {*}$slot]
    puts [format "SPARE: row point %.2f %.2f um is %.1f um from the legalized clusters, %s added" \
            [to_um $x] [to_um $y] [to_um $worst] $prefix]
    lappend ::clusters [list $prefix {*}$slot "added after legalization"]
    lappend ::spare_insts {*}[create_cluster $prefix {*}$slot FIRM]
    adopt_region_cells
    detailed_placement
    incr added
  }
  lassign $measured worst x y share
  puts [format "SPARE: %d clusters after legalization, %d added; coverage %.1f um at %.2f %.2f um, %.1f%% of %d row points within %.1f um" \
          [llength $::clusters] $added [to_um $worst] [to_um $x] [to_um $y] $share \
          [llength $::sample_distances] $::spare_pitch]
}

# -----------------------------------------------------------------------------
# Regions and summary
# -----------------------------------------------------------------------------

puts "SPARE: [adopt_region_cells] cells joined the region around them"

foreach {master_name count} $spare_cells {
  puts [format "SPARE: %-8s %d a cluster, %4d in all" \
          [spare_kind $master_name] $count [expr {$count * [llength $clusters]}]]
}
set tie_count [llength [lmap member $spare_members {expr {[llength $member] == 4 ? 1 : [continue]}}]]
puts [format "SPARE: %-8s %d a cluster, %4d in all" tie $tie_count [expr {$tie_count * [llength $clusters]}]]

# A cluster in the hub, which has no group, is named by the box around it
foreach cluster $clusters {
  lassign $cluster prefix x0 y0 origin
  set first [$block findInst ${prefix}_[lindex $spare_members 0 0]]
  set region none
  if {[$first getGroup] ne "NULL"} {
    set region [[$first getGroup] getName]
  } else {
    foreach candidate [$block getRegions] {
      foreach boundary [$candidate getBoundaries] {
        if {[overlaps [list $x0 $y0 [expr {$x0 + 1}] [expr {$y0 + 1}]] \
              [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]]} {
          set region [$candidate getName]
        }
      }
    }
  }
  puts [format "SPARE: %-16s at %8.2f %8.2f um, region %-9s %s" $prefix \
          [to_um $x0] [to_um $y0] $region $origin]
}
puts [format "SPARE: %d clusters of %d cells, pitch %.1f um, %d of %d grid points moved, %d dropped, %d redundant, %d added" \
        [llength $clusters] [expr {[llength $spare_insts] / [llength $clusters]}] $spare_pitch \
        $moved [expr {$columns * $rows}] $dropped $redundant $added]
puts [format "SPARE: coverage of the grid points alone %.1f um at %.2f %.2f um, %.1f%% of row points within one pitch" \
        [to_um $grid_worst] [to_um $grid_x] [to_um $grid_y] $grid_share]
puts [format "SPARE: coverage %.1f um at %.2f %.2f um, %.1f%% of %d row points within %.1f um" \
        [to_um $worst] [to_um $worst_x] [to_um $worst_y] $share [llength $sample_distances] $spare_pitch]
