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

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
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

proc place_vias {swire rect} {
  set pitch  [::to_dbu $::feed_via_pitch]
  set margin [::to_dbu $::feed_via_margin]
  lassign $rect x0 y0 x1 y1
  for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
    for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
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
      foreach shape $blocked {
        if {[overlap $rect $shape] ne ""} {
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
  odb::dbSBox_create $swire $layer {*}$strap STRIPE
  if {$pin_layer ne $layer} {
    switch $side {
      south {set pin_rect [list [lindex $strap 0] [expr {[$box yMax] - $depth + $pin_low}] [lindex $strap 2] [expr {[$box yMax] - $depth + $pin_high}]]}
      north {set pin_rect [list [lindex $strap 0] [expr {[$box yMin] + $depth - $pin_high}] [lindex $strap 2] [expr {[$box yMin] + $depth - $pin_low}]]}
      west  {set pin_rect [list [expr {[$box xMax] - $depth + $pin_low}] [lindex $strap 1] [expr {[$box xMax] - $depth + $pin_high}] [lindex $strap 3]]}
      east  {set pin_rect [list [expr {[$box xMin] + $depth - $pin_high}] [lindex $strap 1] [expr {[$box xMin] + $depth - $pin_low}] [lindex $strap 3]]}
    }
    place_vias $swire $pin_rect
  }
  if {$ring_layer ne $layer} {
    place_vias $swire [overlap $strap [lrange $ring 1 end]]
  }
  return "$side [$layer getName] [::to_um [expr {[lindex $strap 2] - [lindex $strap 0]}]] x [::to_um [expr {[lindex $strap 3] - [lindex $strap 1]}]] um"
}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $feed_pins $master_name]} {
    puts "PDN: feed [$inst getName] [feed_strap $inst [dict get $feed_pins $master_name]]"
  }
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
