# =============================================================================
# pdn.tcl
# Core ring, straps, rails and SRAM supply stripes
# =============================================================================

set stage_input scan
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# -----------------------------------------------------------------------------
# Global connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The macros' supply pins run upright on Metal4, out of reach of the rails.
# Metal5 stripes cross them and join the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells $sram_master -grid_over_boundary \
  -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_stripe_width \
  -pitch $sram_stripe_pitch -offset $sram_stripe_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
global_connect

# -----------------------------------------------------------------------------
# Pad feeds
# -----------------------------------------------------------------------------

# Each core supply pad is joined to its own ring by one strap across the gap,
# and no other pad is, although every pad cell carries both core supplies
# along the pad ring. VDD straps run on TopMetal2 to the outer ring. A VSS
# strap crosses the outer ring on the layer that the ring does not use on
# that side.
set feed_pins [dict create sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss]
set core_box  [$block getCoreArea]
set top_metal [dict create 1 [$tech findLayer TopMetal1] 2 [$tech findLayer TopMetal2]]
set feed_via  [$tech findVia $feed_via_name]

proc ring_segment {net side} {
  set best {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set horizontal [expr {[$box getDX] > [$box getDY]}]
      switch $side {
        south {set key [expr {$horizontal ? -[$box yMin] : {}}]}
        north {set key [expr {$horizontal ? [$box yMax] : {}}]}
        west  {set key [expr {$horizontal ? {} : -[$box xMin]}]}
        east  {set key [expr {$horizontal ? {} : [$box xMax]}]}
      }
      if {$key ne "" && ($best eq "" || $key > [lindex $best 0])} {
        set best [list $key [$box getTechLayer] {*}$rect]
      }
    }
  }
  return [lrange $best 1 end]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc other_shapes {net layer} {
  set shapes {}
  foreach other [$::block getNets] {
    if {![$other isSpecial] || $other eq $net} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          foreach cut [$box getViaBoxes] {
            if {[$cut getTechLayer] eq $layer} {
              lappend shapes [list [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]]
            }
          }
        } elseif {[$box getTechLayer] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

# Cuts of the feed via and of the grid's own vias on the same cut layer
foreach box [$feed_via getBoxes] {
  if {[[$box getTechLayer] getType] eq "CUT"} {
    set feed_cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set cut_layer [$box getTechLayer]
  }
}

proc net_cuts {net} {
  set cuts {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      foreach cut [$box getViaBoxes] {
        if {[$cut getTechLayer] eq $::cut_layer} {
          lappend cuts [list [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]]
        }
      }
    }
  }
  return $cuts
}

# A feed via is left out where the grid already has a cut within the cut
# spacing, as where a core strap meets the ring under the feed strap
proc cut_crowded {x y} {
  set spacing [$::cut_layer getSpacing]
  lassign $::feed_cut cx0 cy0 cx1 cy1
  set area [list [expr {$x + $cx0 - $spacing}] [expr {$y + $cy0 - $spacing}] \
                 [expr {$x + $cx1 + $spacing}] [expr {$y + $cy1 + $spacing}]]
  foreach cut $::grid_cuts {
    if {[overlap $area $cut] ne ""} {
      return 1
    }
  }
  return 0
}

# Via arrays of one strap share a grid from its corner, so that where the
# pin band and the ring overlap no two cuts land half on top of each other
proc place_vias {swire rect origin} {
  set pitch  [::to_dbu $::feed_via_pitch]
  set margin [::to_dbu $::feed_via_margin]
  lassign $rect x0 y0 x1 y1
  lassign $origin ox oy
  set first_x [expr {$ox + $pitch * int(ceil(double($x0 + $margin - $ox) / $pitch))}]
  set first_y [expr {$oy + $pitch * int(ceil(double($y0 + $margin - $oy) / $pitch))}]
  for {set x $first_x} {$x <= $x1 - $margin} {incr x $pitch} {
    for {set y $first_y} {$y <= $y1 - $margin} {incr y $pitch} {
      if {[dict exists $::placed_vias $x,$y] || [cut_crowded $x $y]} {
        continue
      }
      dict set ::placed_vias $x,$y 1
      odb::dbSBox_create $swire $::feed_via $x $y STRIPE
    }
  }
}

proc feed_strap {inst pin_name} {
  set net    [[$inst findITerm $pin_name] getNet]
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set core   $::core_box
  if {[$box yMax] <= [$core yMin]} {
    set side south
  } elseif {[$box yMin] >= [$core yMax]} {
    set side north
  } elseif {[$box xMax] <= [$core xMin]} {
    set side west
  } else {
    set side east
  }
  set vertical [expr {$side in {south north}}]

  # Strap layer and the pin band nearest the core, in the pad's own frame
  set ring [ring_segment $net $side]
  lassign $ring ring_layer
  if {$pin_name eq "vss" && $vertical} {
    set layer [dict get $::top_metal 1]
  } else {
    set layer [dict get $::top_metal 2]
  }
  set band {}
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $layer && [$shape getTechLayer] ne [dict get $::top_metal 1]} {
        continue
      }
      if {$band eq "" || [$shape yMin] > [lindex $band 1]} {
        set band [list [$shape getTechLayer] [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]]
      }
    }
  }
  lassign $band pin_layer pin_low pin_high pin_left pin_right
  set depth [$master getHeight]

  # Across the gap from the pin band to the far side of the ring segment
  switch $side {
    south {set across [list [expr {[$box yMax] - $depth + $pin_low}] [lindex $ring 4]]}
    north {set across [list [lindex $ring 2] [expr {[$box yMin] + $depth - $pin_low}]]}
    west  {set across [list [expr {[$box xMax] - $depth + $pin_low}] [lindex $ring 3]]}
    east  {set across [list [lindex $ring 1] [expr {[$box xMin] + $depth - $pin_low}]]}
  }
  if {$vertical} {
    set along_low [$box xMin]
  } else {
    set along_low [$box yMin]
  }

  # Slide along the pad until no shape of the other supply is in the way
  set width   [::to_dbu $::feed_width]
  set blocked [other_shapes $net $layer]
  set clearance [::to_dbu $::feed_clearance]
  set strap {}
  set step    [::to_dbu 1.0]
  set centre  [expr {$along_low + ($pin_left + $pin_right) / 2}]
  set reach   [expr {($pin_right - $pin_left - $width) / 2}]
  for {set shift 0} {$shift <= $reach && $strap eq ""} {incr shift $step} {
    foreach sign {1 -1} {
      set low [expr {$centre + $sign * $shift - $width / 2}]
      if {$vertical} {
        set rect [list $low [lindex $across 0] [expr {$low + $width}] [lindex $across 1]]
      } else {
        set rect [list [lindex $across 0] $low [lindex $across 1] [expr {$low + $width}]]
      }
      set clear 1
      lassign $rect x0 y0 x1 y1
      if {$vertical} {
        set keep_off [list [expr {$x0 - $clearance}] $y0 [expr {$x1 + $clearance}] $y1]
      } else {
        set keep_off [list $x0 [expr {$y0 - $clearance}] $x1 [expr {$y1 + $clearance}]]
      }
      foreach shape $blocked {
        if {[overlap $keep_off $shape] ne ""} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set strap $rect
        break
      }
    }
  }
  if {$strap eq ""} {
    ::flow_fail "no clear path from [$inst getName] to the $side ring"
  }
  if {[overlap $strap [lrange $ring 1 end]] eq ""} {
    ::flow_fail "[$inst getName] lies beyond the end of the $side ring"
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set ::placed_vias [dict create]
  set ::grid_cuts [net_cuts $net]
  set origin [list [expr {[lindex $strap 0] + [::to_dbu $::feed_via_margin]}] \
                   [expr {[lindex $strap 1] + [::to_dbu $::feed_via_margin]}]]
  odb::dbSBox_create $swire $layer {*}$strap STRIPE
  if {$pin_layer ne $layer} {
    switch $side {
      south {set pin_rect [list [lindex $strap 0] [expr {[$box yMax] - $depth + $pin_low}] [lindex $strap 2] [expr {[$box yMax] - $depth + $pin_high}]]}
      north {set pin_rect [list [lindex $strap 0] [expr {[$box yMin] + $depth - $pin_high}] [lindex $strap 2] [expr {[$box yMin] + $depth - $pin_low}]]}
      west  {set pin_rect [list [expr {[$box xMax] - $depth + $pin_low}] [lindex $strap 1] [expr {[$box xMax] - $depth + $pin_high}] [lindex $strap 3]]}
      east  {set pin_rect [list [expr {[$box xMin] + $depth - $pin_high}] [lindex $strap 1] [expr {[$box xMin] + $depth - $pin_low}] [lindex $strap 3]]}
    }
    place_vias $swire $pin_rect $origin
  }
  if {$ring_layer ne $layer} {
    place_vias $swire [overlap $strap [lrange $ring 1 end]] $origin
  }
  return "$side [$layer getName] [::to_um [expr {[lindex $strap 2] - [lindex $strap 0]}]] x [::to_um [expr {[lindex $strap 3] - [lindex $strap 1]}]] um at [lmap value $strap {::to_um $value}]"
}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $feed_pins $master_name]} {
    puts "PDN: feed [$inst getName] [feed_strap $inst [dict get $feed_pins $master_name]]"
  }
}

# -----------------------------------------------------------------------------
# I/O supply ports
# -----------------------------------------------------------------------------

# The I/O supplies run only inside the pad ring, joined by abutment, so their
# chip ports sit on the bond pins of their own pads, as the signal ports do.
set io_supply_pads [dict create sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS]
set bond_depth [::to_dbu 3.0]
set bond_inset [::to_dbu 5.0]
set port_layer [$tech findLayer [lindex $signal_layers end]]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $io_supply_pads $master_name]} {
    continue
  }
  set net [$block findNet [dict get $io_supply_pads $master_name]]
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  set box [$inst getBBox]
  set core $core_box
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$y1 <= [$core yMin]} {
    set rect [list [expr {$x0 + $bond_inset}] $y0 [expr {$x1 - $bond_inset}] [expr {$y0 + $bond_depth}]]
  } elseif {$y0 >= [$core yMax]} {
    set rect [list [expr {$x0 + $bond_inset}] [expr {$y1 - $bond_depth}] [expr {$x1 - $bond_inset}] $y1]
  } elseif {$x1 <= [$core xMin]} {
    set rect [list $x0 [expr {$y0 + $bond_inset}] [expr {$x0 + $bond_depth}] [expr {$y1 - $bond_inset}]]
  } else {
    set rect [list [expr {$x1 - $bond_depth}] [expr {$y0 + $bond_inset}] $x1 [expr {$y1 - $bond_inset}]]
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer {*}$rect
  $bpin setPlacementStatus FIRM
  puts "PDN: port [$net getName] on [$inst getName] at [lmap value $rect {::to_um $value}] um"
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

foreach net_name {VDD VSS IOVDD IOVSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning -dont_require_terminals} message]} {
    flow_fail "supply $net_name is not connected: $message"
  }
}

write_stage pdn
