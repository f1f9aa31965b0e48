# =============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# =============================================================================

# Run in openroad with CHECK_DEF naming the placed DEF

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set required_utilization 0.52
set utilization_margin   0.03
set required_keepout     350.0
set required_halo        40.0
set required_chains      8
set required_balance     0.01
set required_stitch      0.10
set required_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}

set failures 0

proc result {item pass detail} {
  if {$pass} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set root_dir [file normalize [file join [file dirname [info script]] ..]]
set flow_dir [file join $root_dir flow]
source $flow_dir/settings.tcl

set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk_ref/sg13g2_io/lef/sg13g2_io.lef
read_lef $pdk_ref/sg13g2_sram/lef/$sram_master.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc area_of {box} {
  lassign $box x0 y0 x1 y1
  return [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

result "settings utilization" [expr {abs($target_utilization - $required_utilization) < 1e-6}] \
  "target $target_utilization, required $required_utilization"
result "settings keep-out" [expr {$keepout_side >= $required_keepout}] \
  "$keepout_side um, required $required_keepout um"
result "settings halo" [expr {$macro_halo >= $required_halo}] \
  "$macro_halo um, required $required_halo um"
result "settings chains" [expr {$chain_count == $required_chains && $chain_tolerance <= $required_balance}] \
  "$chain_count chains within [expr {100.0 * $chain_tolerance}]%"
set low  [lsearch -exact $required_layers [lindex $signal_layers 0]]
set high [lsearch -exact $required_layers [lindex $signal_layers end]]
result "settings routing layers" [expr {$low >= 0 && $high == [llength $required_layers] - 1}] \
  "signals on [join $signal_layers { to }]"

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------

set keepout {}
foreach blockage [$block getBlockages] {
  set box [box_list [$blockage getBBox]]
  if {[lindex $box 2] == [$core xMax] && [lindex $box 3] == [$core yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  result "keep-out" 0 "no placement blockage in the north-east corner of the core"
} else {
  lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
  set width  [um [expr {$keep_x1 - $keep_x0}]]
  set height [um [expr {$keep_y1 - $keep_y0}]]
  result "keep-out size" [expr {$width >= $required_keepout && $height >= $required_keepout}] \
    [format "%.2f x %.2f um" $width $height]

  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [box_list [$inst getBBox]] $keepout]} {
      lappend intruders [plain_name [$inst getName]]
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [box_list [$row getBBox]] $keepout]} {
      lappend intruders "row [$row getName]"
    }
  }
  result "keep-out empty" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells or rows inside [lrange $intruders 0 4]"

  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[box_list $box] eq $keepout} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer $required_layers {
    if {$layer ni $blocked} {
      lappend missing $layer
    }
  }
  result "keep-out routing" [expr {[llength $missing] == 0}] \
    "obstructions on [join [lsort $blocked] {, }], missing [llength $missing]"
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cells      {}
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set free_core [expr {[area_of [box_list $core]] - ($keepout eq "" ? 0.0 : [area_of $keepout])}]
set utilization [expr {($cell_area + $macro_area) / $free_core}]
result "utilization" [expr {abs($utilization - $required_utilization) <= $utilization_margin}] \
  [format "%.1f%% of the core less the keep-out, target %.0f%% within %.0f points" \
     [expr {100.0 * $utilization}] [expr {100.0 * $required_utilization}] [expr {100.0 * $utilization_margin}]]

# Local density of the hub: cell area over the row area in its box
set hub [$block findRegion $open_region]
if {$hub eq "NULL"} {
  result "hub density" 0 "no region $open_region"
} else {
  set hub_box [box_list [lindex [$hub getBoundaries] 0]]
  set used 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $hub_box]} {
      set used [expr {$used + [area_of [box_list $box]]}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    lassign [box_list [$row getBBox]] x0 y0 x1 y1
    lassign $hub_box hx0 hy0 hx1 hy1
    set cut [list [expr {max($x0, $hx0)}] [expr {max($y0, $hy0)}] [expr {min($x1, $hx1)}] [expr {min($y1, $hy1)}]]
    if {[lindex $cut 0] < [lindex $cut 2] && [lindex $cut 1] < [lindex $cut 3]} {
      set rows [expr {$rows + [area_of $cut]}]
    }
  }
  set density [expr {$rows > 0 ? $used / $rows : 1.0}]
  result "hub density" [expr {$density <= $hub_density_limit}] \
    [format "%.1f%%, limit %.0f%%" [expr {100.0 * $density}] [expr {100.0 * $hub_density_limit}]]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

result "macro count" [expr {[llength $macros] == $sram_count}] "[llength $macros] of $sram_count"

set by_index [dict create]
set halo_faults {}
set halo_boxes {}
foreach inst $macros {
  set name [plain_name [$inst getName]]
  if {![regexp {u_mem([0-9]+)[./]} $name -> index]} {
    result "macro index" 0 "cannot tell the index of $name"
    continue
  }
  dict set by_index $index $inst

  # Halo sides in the die, with the pin edge lowest in the macro's own frame
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend halo_faults "$name has no halo"
    continue
  }
  lassign [box_list $halo] left pin right top
  set orient [$inst getOrient]
  if {$orient eq "MX"} {
    lassign [list $top $pin] below above
  } else {
    lassign [list $pin $top] below above
  }
  if {min($left, $right, $top) < round($required_halo * $dbu) || $pin < round($channel_halo * $dbu)} {
    lappend halo_faults [format "%s halo %.1f %.1f %.1f %.1f" $name [um $left] [um $pin] [um $right] [um $top]]
  }
  set box [$inst getBBox]
  lappend halo_boxes [list $name [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $below}] \
                                        [expr {[$box xMax] + $right}] [expr {[$box yMax] + $above}]]]
}
result "macro halos" [expr {[llength $halo_faults] == 0}] \
  "[llength $halo_faults] faults [lrange $halo_faults 0 2]"

set inside {}
foreach inst $cells {
  set box [box_list [$inst getBBox]]
  foreach entry $halo_boxes {
    if {[overlaps $box [lindex $entry 1]]} {
      lappend inside "[plain_name [$inst getName]] in [lindex $entry 0]"
      break
    }
  }
}
result "halos empty" [expr {[llength $inside] == 0}] "[llength $inside] cells [lrange $inside 0 2]"

# Each tile: bank 0 upright above, bank 1 mirrored below, pin edges facing
set tile_faults {}
for {set upper 0} {$upper < $sram_count} {incr upper 2} {
  set lower [expr {$upper + 1}]
  if {![dict exists $by_index $upper] || ![dict exists $by_index $lower]} {
    lappend tile_faults "macros $upper and $lower missing"
    continue
  }
  set top_macro    [dict get $by_index $upper]
  set bottom_macro [dict get $by_index $lower]
  set gap [um [expr {[[$top_macro getBBox] yMin] - [[$bottom_macro getBBox] yMax]}]]
  if {[$top_macro getOrient] ne "R0" || [$bottom_macro getOrient] ne "MX"} {
    lappend tile_faults "macros $upper $lower are [$top_macro getOrient] [$bottom_macro getOrient]"
  } elseif {[[$top_macro getBBox] xMin] != [[$bottom_macro getBBox] xMin] || abs($gap - $channel_height) > 0.01} {
    lappend tile_faults [format "macros %d %d stand %.2f um apart" $upper $lower $gap]
  }
}
result "macro orientation" [expr {[llength $tile_faults] == 0}] \
  "[llength $tile_faults] faults [lrange $tile_faults 0 2]"

# -----------------------------------------------------------------------------
# Pads
# -----------------------------------------------------------------------------

set handle [open $flow_dir/pads.csv]
set pad_faults {}
set pad_count 0
set clock_pad {}
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match edge,* $line]} {
    continue
  }
  lassign [split $line ,] edge position name cell signal
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    lappend pad_faults "$name missing"
    continue
  }
  incr pad_count
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  switch $edge {
    west  {set placed [expr {$x1 <= [$core xMin]}]}
    east  {set placed [expr {$x0 >= [$core xMax]}]}
    south {set placed [expr {$y1 <= [$core yMin]}]}
    north {set placed [expr {$y0 >= [$core yMax]}]}
    default {set placed 0}
  }
  if {!$placed} {
    lappend pad_faults "$name is not on the $edge edge"
  }
  if {$edge eq "north" && [string match adc* $signal] && $keepout ne "" && $x1 > [lindex $keepout 0]} {
    lappend pad_faults "$name is not west of the keep-out"
  }
  if {$signal eq "adc_clk"} {
    set clock_pad [list $y0 $y1]
  }
}
close $handle
result "pad sides" [expr {[llength $pad_faults] == 0 && $pad_count == 88}] \
  "$pad_count pads, [llength $pad_faults] faults [lrange $pad_faults 0 2]"

# The released pad list: every pad keeps its name, edge, order and centre,
# so that a board built for the release before takes the chip unchanged
set released_faults {}
set released_count 0
set handle [open $root_dir/doc/pads.csv]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match edge,* $line]} {
    continue
  }
  lassign [split $line ,] edge position signal cell name x y
  incr released_count
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    lappend released_faults "$name missing"
    continue
  }
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set centre_y [expr {($y0 + $y1) / 2.0 / $dbu}]
  if {abs($centre_x - $x) > 0.0005 || abs($centre_y - $y) > 0.0005 || [[$inst getMaster] getName] ne $cell} {
    lappend released_faults "$name at ($centre_x, $centre_y), released at ($x, $y)"
  }
  lappend released_order($edge) [list $position $name]
}
close $handle
foreach edge {west north east south} {
  set names {}
  foreach entry [lsort -integer -index 0 $released_order($edge)] {
    lappend names [lindex $entry 1]
  }
  set along [expr {$edge in {west east} ? 1 : 0}]
  set placed [lsort -real -index 1 [lmap name $names {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { continue }
    list $name [lindex [box_list [$inst getBBox]] $along]
  }]]
  if {$edge in {east north}} {
    set placed [lreverse $placed]
  }
  if {[lmap entry $placed {lindex $entry 0}] ne $names && [lmap entry [lreverse $placed] {lindex $entry 0}] ne $names} {
    lappend released_faults "the $edge edge is out of order"
  }
}
result "released pad list" [expr {[llength $released_faults] == 0 && $released_count == 88}] \
  "$released_count pads against doc/pads.csv, [llength $released_faults] faults [lrange $released_faults 0 2]"

set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
result "forwarded clock pad" [expr {$clock_pad ne "" && abs(([lindex $clock_pad 0] + [lindex $clock_pad 1]) / 2 - $middle) < 100 * $dbu}] \
  "adc_clk pad centre within 100 um of the middle of the west edge"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Clock root of a pin: its net is traced back through clock gates, buffers
# and inverters to the pad that drives it.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [plain_name [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isPad]} {
      return [plain_name [$inst getName]]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [plain_name [$inst getName]]
    }
  }
  return {}
}

proc enable_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inverted]
}

# Loads of a net, seen through the buffers and inverters that repair added
proc loads_of {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

set scan_flops [dict create]
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}

set enable_net {}
foreach inst $cells {
  if {[string match $scan_enable_prefix.* [plain_name [$inst getName]]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set enable_net [$iterm getNet]
      }
    }
  }
}
set enable_faults 0
dict for {inst visits} $scan_flops {
  set net [[$inst findITerm SCE] getNet]
  if {$enable_net eq "" || $net eq "NULL" || [enable_root $net] ne [list $enable_net 0]} {
    incr enable_faults
  }
}
result "scan enable" [expr {$enable_net ne "" && $enable_faults == 0}] \
  "[dict size $scan_flops] scan flip-flops, $enable_faults not on the $scan_enable_prefix net"

# Stitch wire, as the distance from each chain net's driver to the next scan
# input, against the half-perimeter length of every signal net
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return [lindex [$net getITerms] 0]
}

proc pin_distance {from to} {
  lassign [pin_centre $from] x0 y0
  lassign [pin_centre $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set signal_length 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] > 1} {
    set signal_length [expr {$signal_length + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
}

set lengths {}
set chain_faults {}
set lockups 0
set stitch_length 0
for {set chain 0} {$chain < [llength $scan_in_pads]} {incr chain} {
  set pad [$block findInst [string map {[ \\[ ] \\]} [lindex $scan_in_pads $chain]]]
  if {$pad eq "NULL" || [[$pad findITerm p2c] getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no scan-in pad"
    continue
  }
  set net [[$pad findITerm p2c] getNet]
  set length 0
  set previous_root {}
  set latched 0
  set ended {}
  for {set step 0} {$step < 100000} {incr step} {
    set next {}
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" && [dict exists $scan_flops $inst]} {
        lappend next $iterm
      } elseif {$pin eq "D" && $master eq $lockup_master} {
        lappend next $iterm
      } elseif {$pin eq "A1" && [string match "$scan_out_prefix\\\[*" [plain_name [$inst getName]]]} {
        set ended [plain_name [$inst getName]]
      }
    }
    if {$ended ne "" || [llength $next] != 1} {
      break
    }
    set stitch_length [expr {$stitch_length + [pin_distance [net_driver $net] [lindex $next 0]]}]
    set inst [[lindex $next 0] getInst]
    if {[[$inst getMaster] getName] eq $lockup_master} {
      set latched 1
      incr lockups
    } else {
      set root [clock_root [$inst findITerm CLK]]
      if {$previous_root ne "" && $root ne $previous_root && !$latched} {
        lappend chain_faults "chain $chain changes clock at [plain_name [$inst getName]] without a lockup latch"
      }
      set previous_root $root
      set latched 0
      dict incr scan_flops $inst
      incr length
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {![string match "$scan_out_prefix\\\[$chain\\\].*" $ended]} {
    lappend chain_faults "chain $chain ends at '$ended' after $length cells"
  }
  lappend lengths $length
}
set unvisited 0
set repeated 0
dict for {inst visits} $scan_flops {
  if {$visits == 0} {
    incr unvisited
  } elseif {$visits > 1} {
    incr repeated
  }
}
if {[llength $lengths] == 0} {
  set lengths 0
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread   [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
result "scan chains" [expr {[llength $lengths] == $required_chains && [llength $chain_faults] == 0}] \
  "[llength $lengths] chains, $lockups lockup latches, faults [llength $chain_faults] [lrange $chain_faults 0 2]"
result "scan coverage" [expr {$unvisited == 0 && $repeated == 0}] \
  "$unvisited scan flip-flops on no chain, $repeated on more than one"
result "scan balance" [expr {$spread <= $required_balance}] \
  [format "lengths %d to %d, %.2f%% apart" $shortest $longest [expr {100.0 * $spread}]]
set stitch_share [expr {$signal_length > 0 ? double($stitch_length) / $signal_length : 1.0}]
result "scan stitch wire" [expr {$stitch_share < $required_stitch}] \
  [format "%.0f um, %.1f%% of %.0f um of signal nets, limit %.0f%%" [um $stitch_length] \
     [expr {100.0 * $stitch_share}] [um $signal_length] [expr {100.0 * $required_stitch}]]

# -----------------------------------------------------------------------------
# Synchronizers
# -----------------------------------------------------------------------------

# A synchronizer's first stage may feed only its own second stage: its D pin,
# and its SCD pin where the chain runs through the pair. A first stage is
# known by its name, or by its data, which comes from a pad or from a
# flip-flop of another clock while its functional output feeds one flip-flop
# of its own clock. A chain that ends on a first stage shows here as a load
# on the scan-out mux.
set first_stage_pattern {*.stage_q\[0\]*}

# Driver of a net through buffers and inverters
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

set second_by_prefix [dict create]
foreach inst $cells {
  set name [plain_name [$inst getName]]
  set cut [string first {stage_q[1]} $name]
  if {$cut >= 0 && [is_flop $inst]} {
    dict set second_by_prefix [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

set sync_stages [dict create]
set sync_faults {}
set by_name 0
foreach inst $cells {
  if {![is_flop $inst]} {
    continue
  }
  set name    [plain_name [$inst getName]]
  set out_net [[$inst findITerm Q] getNet]
  set loads   {}
  if {$out_net ne "NULL"} {
    set loads [loads_of $out_net]
  }
  set second {}
  if {[string match $first_stage_pattern $name]} {
    set prefix [string range $name 0 [expr {[string first {stage_q[0]} $name] - 1}]]
    if {![dict exists $second_by_prefix $prefix]} {
      lappend sync_faults "$name has no second stage"
      continue
    }
    set second [dict get $second_by_prefix $prefix]
    incr by_name
  } else {
    set source [source_of [[$inst findITerm D] getNet]]
    if {$source eq ""} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![[$source getMaster] isPad] && !([is_flop $source] && [clock_root [$source findITerm CLK]] ne $root)} {
      continue
    }
    set functional {}
    foreach load $loads {
      set pin [[$load getMTerm] getName]
      set load_inst [$load getInst]
      if {$pin eq "SCD" || ($pin eq "D" && [[$load_inst getMaster] getName] eq $lockup_master) || \
          ($pin eq "A1" && [string match "$scan_out_prefix\\\[*" [plain_name [$load_inst getName]]])} {
        continue
      }
      lappend functional $load
    }
    if {[llength $functional] != 1} {
      continue
    }
    set load_inst [[lindex $functional 0] getInst]
    if {[[[lindex $functional 0] getMTerm] getName] ne "D" || ![is_flop $load_inst] || \
        [clock_root [$load_inst findITerm CLK]] ne $root} {
      continue
    }
    set second $load_inst
  }
  dict set sync_stages $inst $second

  set feeds_second 0
  set others {}
  foreach load $loads {
    set pin [[$load getMTerm] getName]
    if {[$load getInst] eq $second && $pin eq "D"} {
      set feeds_second 1
    } elseif {[$load getInst] ne $second || $pin ne "SCD"} {
      lappend others "[plain_name [[$load getInst] getName]]/$pin"
    }
  }
  if {!$feeds_second} {
    lappend sync_faults "$name does not feed [plain_name [$second getName]]/D"
  }
  if {[llength $others] > 0} {
    lappend sync_faults "$name feeds [join $others {, }]"
  }
}
result "synchronizer stages" [expr {[dict size $sync_stages] > 0 && [llength $sync_faults] == 0}] \
  "[dict size $sync_stages] first stages, $by_name by name, faults [llength $sync_faults] [lrange $sync_faults 0 2]"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $required_layers} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result "port layers" [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] ports above [lindex $required_layers end] [lrange $high_pins 0 2]"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures > 0} {
  puts "CHECK FAILED: $failures items"
  exit 1
}
puts "CHECK PASSED"
exit 0
