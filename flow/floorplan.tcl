# =============================================================================
# floorplan.tcl
# Outline, pad ring, SRAM tiles, keep-out and unit regions
# =============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# -----------------------------------------------------------------------------
# Core side
# -----------------------------------------------------------------------------

set cell_area  0.0
set sram_area  0.0
set scan_delta 0.0
set sram_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
    lappend sram_insts $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $sram_insts] != $sram_count} {
  flow_fail "found [llength $sram_insts] instances of $sram_master, expected $sram_count"
}

# The swap to scan flip-flops happens after this stage, so its area is
# counted here from the flip-flops that it will replace.
set scan_area [expr {[to_um [[[ord::get_db] findMaster $scan_master] getWidth]] * \
                     [to_um [[[ord::get_db] findMaster $scan_master] getHeight]]}]
foreach inst [scan_registers] {
  set master [$inst getMaster]
  if {![string match sg13g2_sdf* [$master getName]]} {
    set scan_delta [expr {$scan_delta + $scan_area - \
                          [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}

if {$core_cell_area ne ""} {
  set sized_area $core_cell_area
} else {
  set sized_area [expr {$cell_area + $scan_delta}]
}
set side [expr {sqrt(($sized_area + $sram_area) / $target_utilization + $keepout_side ** 2)}]

# Track offsets and pitches are the ones that the PDK lists for its cells
set tracks_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/sg13g2_stdcell/tracks.info
set tracks [dict create]
set handle [open $tracks_file]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 0} {
    continue
  }
  lassign $line layer direction offset pitch
  dict set tracks $layer $direction [list $offset $pitch]
}
close $handle

# Side and core origin on a common multiple of the site, the row and the
# horizontal track pitch, so that rows, tracks and cell pins stay in step.
set site_master [[ord::get_db] findMaster sg13g2_inv_1]
set site_width  [[$site_master getSite] getWidth]
set row_height  [[$site_master getSite] getHeight]
set track_pitch [to_dbu [lindex [dict get $tracks Metal1 Y] 1]]
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set grid_step [expr {$site_width * $row_height / [gcd $site_width $row_height]}]
set grid_step [expr {$grid_step * $track_pitch / [gcd $grid_step $track_pitch]}]
set side_dbu [expr {int(round([to_dbu $side] / double($grid_step))) * $grid_step}]

set pad_height [[[ord::get_db] findMaster sg13g2_IOPadIn] getHeight]
set ring_depth [to_dbu [expr {$seal_ring_offset + $bond_pad_depth}]]
set core_dbu   [expr {$ring_depth + $pad_height + [to_dbu $pad_to_core]}]
set core_dbu   [expr {int(ceil($core_dbu / double($grid_step))) * $grid_step}]
set die_dbu    [expr {2 * $core_dbu + $side_dbu}]

puts [format "FLOORPLAN: cell area %.0f um2, scan allowance %.0f um2, SRAM area %.0f um2" \
        $cell_area $scan_delta $sram_area]
puts [format "FLOORPLAN: core side %.2f um (formula %.2f um), die side %.2f um" \
        [to_um $side_dbu] $side [to_um $die_dbu]]

# -----------------------------------------------------------------------------
# Outline, rows and tracks
# -----------------------------------------------------------------------------

set core_x0 [to_um $core_dbu]
set core_x1 [to_um [expr {$core_dbu + $side_dbu}]]
initialize_floorplan \
  -die_area  [list 0 0 [to_um $die_dbu] [to_um $die_dbu]] \
  -core_area [list $core_x0 $core_x0 $core_x1 $core_x1] \
  -site      [[$site_master getSite] getName]

dict for {layer axes} $tracks {
  lassign [dict get $axes X] x_offset x_pitch
  lassign [dict get $axes Y] y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_routing_layers -signal [join $signal_layers -]

# -----------------------------------------------------------------------------
# Pad ring
# -----------------------------------------------------------------------------

set pad_offset [to_um $ring_depth]
make_io_sites -horizontal_site $pad_site -vertical_site $pad_site \
  -corner_site $corner_site -offset $pad_offset

set handle [open $flow_dir/pads.csv]
set pad_rows [dict create west {} north {} south {} east {}]
set pad_count 0
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match edge,* $line]} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 5} {
    flow_fail "pads.csv: cannot read line '$line'"
  }
  lassign $fields edge position name cell signal
  if {$edge ni {west north south east}} {
    flow_fail "pads.csv: $name is on no edge ($edge)"
  }
  set inst [find_instance $name]
  if {$inst eq "NULL"} {
    flow_fail "pads.csv: no instance $name in the netlist"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    flow_fail "pads.csv: $name is [[$inst getMaster] getName], not $cell"
  }
  set pad_iterm [$inst findITerm pad]
  if {$pad_iterm ne "NULL"} {
    set pad_net [$pad_iterm getNet]
    if {$pad_net eq "NULL" || [plain_name [$pad_net getName]] ne $signal} {
      flow_fail "pads.csv: $name does not drive or receive $signal"
    }
  }
  dict lappend pad_rows $edge [list $position $inst $signal]
  incr pad_count
}
close $handle

set netlist_pads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    incr netlist_pads
  }
}
if {$pad_count != $netlist_pads} {
  flow_fail "pads.csv lists $pad_count pads, the netlist holds $netlist_pads"
}

# Pads are spread evenly along each edge. On the north edge the signal pads
# stay west of the keep-out, and the supply pads after them go above it.
set row_start  [expr {$ring_depth + $pad_height}]
set row_end    [expr {$die_dbu - $ring_depth - $pad_height}]
set keepout_x0 [expr {$core_dbu + $side_dbu - \
  int(ceil([to_dbu $keepout_side] / double($site_width))) * $site_width}]
set keepout_y0 [expr {$core_dbu + $side_dbu - \
  int(ceil([to_dbu $keepout_side] / double($row_height))) * $row_height}]

proc spread_pads {row pads from to} {
  set pitch [expr {double($to - $from) / [llength $pads]}]
  set index 0
  foreach pad $pads {
    set inst [lindex $pad 1]
    set left [expr {$from + ($index + 0.5) * $pitch - [[$inst getMaster] getWidth] / 2.0}]
    set left [expr {round($left / $::dbu) * $::dbu}]
    place_pad -row $row -location [to_um $left] [$inst getName]
    incr index
  }
}

foreach edge {west north south east} {
  set pads [lsort -integer -index 0 [dict get $pad_rows $edge]]
  set row IO_[string toupper $edge]
  if {$edge eq "north"} {
    set split 0
    foreach pad $pads {
      if {[lindex $pad 2] ni {VDD VSS IOVDD IOVSS}} {
        set split [expr {[lsearch -exact $pads $pad] + 1}]
      }
    }
    set west_part [lrange $pads 0 [expr {$split - 1}]]
    set east_part [lrange $pads $split end]
    spread_pads $row $west_part $row_start $keepout_x0
    spread_pads $row $east_part $keepout_x0 $row_end
  } else {
    spread_pads $row $pads $row_start $row_end
  }
}

# Supply pads of the kit break its rules where they abut another pad, so
# every supply pad must keep a gap that an I/O filler fills.
set ring_pads {}
foreach edge {west north south east} {
  foreach pad [lsort -integer -index 0 [dict get $pad_rows $edge]] {
    lappend ring_pads [list $edge {*}$pad]
  }
}
foreach edge {west north south east} {
  set row_pads [lsearch -all -inline -index 0 $ring_pads $edge]
  for {set index 1} {$index < [llength $row_pads]} {incr index} {
    set before [lindex $row_pads [expr {$index - 1}]]
    set after  [lindex $row_pads $index]
    set box_before [[lindex $before 2] getBBox]
    set box_after  [[lindex $after 2] getBBox]
    if {$edge in {west east}} {
      set gap [expr {[$box_after yMin] - [$box_before yMax]}]
    } else {
      set gap [expr {[$box_after xMin] - [$box_before xMax]}]
    }
    if {$gap < $dbu} {
      flow_fail "pads [[lindex $before 2] getName] and [[lindex $after 2] getName] leave no room for a filler"
    }
  }
}

place_corners $corner_cell
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$pad_fillers
}
remove_io_rows

# Chip ports sit on the pads' bond pins
set bond_pins {}
foreach pad [$block getInsts] {
  set iterm [$pad findITerm pad]
  if {[[$pad getMaster] isPad] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend bond_pins [$pad getName]/pad
  }
}
place_io_terminals [get_pins $bond_pins]

# The pad pin is stacked from Metal2 to TopMetal2 in the same outline. The
# port is put on the top signal layer, so that no signal shape lies above it.
set port_layer [$tech findLayer [lindex $signal_layers end]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $bpin
    set port_pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $port_pin $port_layer {*}$rect
    $port_pin setPlacementStatus FIRM
  }
}

# -----------------------------------------------------------------------------
# SRAM tiles
# -----------------------------------------------------------------------------

# Tiles by macro index: tile 1 to 4 hold the histogram banks of positron
# channels 1 to 4, and the ring tile the pending-hit ring.
set sram_width  [[[ord::get_db] findMaster $sram_master] getWidth]
set sram_height [[[ord::get_db] findMaster $sram_master] getHeight]
set halo        [to_dbu $macro_halo]
set channel     [to_dbu $channel_height]
set tile_height [expr {2 * $sram_height + $channel}]
set stack       [expr {3 * $tile_height + 2 * $halo}]

proc snap {value step} {
  return [expr {int(round(double($value) / $step)) * $step}]
}

# The west band holds the channel 0 capture and CFD beside its pads. The east
# column stands against the east edge of the core, so that the hub between
# the columns takes all the width that is left.
set west_x [expr {$core_dbu + [snap [to_dbu $west_band_width] $site_width]}]
set east_x [expr {$core_dbu + $side_dbu - $sram_width}]
set east_x [expr {$core_dbu + ($east_x - $core_dbu) / $site_width * $site_width}]
set hub_dbu [expr {$east_x - $west_x - $sram_width - 2 * $halo}]
if {$hub_dbu < 2 * $halo} {
  flow_fail "core side [to_um $side_dbu] um leaves a hub of [to_um $hub_dbu] um"
}
puts [format "FLOORPLAN: west band %.2f um, hub %.2f um between the halos" \
        [to_um [expr {$west_x - $core_dbu}]] [to_um $hub_dbu]]
set stack_y [expr {$core_dbu + [snap [expr {($side_dbu - $stack) / 2}] $row_height]}]

set tile_slots [dict create \
  tile1 [list $west_x 2] \
  ring  [list $west_x 1] \
  tile3 [list $west_x 0] \
  tile2 [list $east_x 1] \
  tile4 [list $east_x 0]]
set tile_macros [dict create tile1 {0 1} tile2 {2 3} tile3 {4 5} tile4 {6 7} ring {8 9}]

set channel_boxes [dict create]
foreach inst $sram_insts {
  if {![regexp {u_mem([0-9]+)[./]} [plain_name [$inst getName]] -> index]} {
    flow_fail "cannot tell the macro index of [$inst getName]"
  }
  dict for {tile indices} $tile_macros {
    if {$index in $indices} {
      break
    }
  }
  lassign [dict get $tile_slots $tile] tile_x level
  set tile_y [expr {$stack_y + $level * ($tile_height + $halo)}]

  # Bank 0 is the upper macro with its pins on its lower edge, and bank 1
  # is mirrored below it, so that both pin edges face the channel.
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
      -location [list [to_um $tile_x] [to_um [expr {$tile_y + $sram_height + $channel}]]]
  } else {
    place_macro -macro_name [$inst getName] -orientation MX -exact \
      -location [list [to_um $tile_x] [to_um $tile_y]]
  }
  $inst setPlacementStatus FIRM

  # Halo in the macro's own frame, where the pin edge is the lower one
  odb::dbBox_create $inst $halo [to_dbu $channel_halo] $halo $halo

  dict set channel_boxes $tile [list $tile_x [expr {$tile_y + $sram_height}] \
    [expr {$tile_x + $sram_width}] [expr {$tile_y + $sram_height + $channel}]]
}
cut_rows

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------

# The north-east corner is kept free of cells, rows and signal wires for the
# next revision's process monitor and temperature diode.
set keepout [list $keepout_x0 $keepout_y0 [expr {$core_dbu + $side_dbu}] [expr {$core_dbu + $side_dbu}]]
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $keep_y0 || [$box xMax] <= $keep_x0} {
    continue
  }
  set name      [$row getName]
  set row_site  [$row getSite]
  set origin    [$row getOrigin]
  set orient    [$row getOrient]
  set spacing   [$row getSpacing]
  set remaining [expr {($keep_x0 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$remaining > 0} {
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $remaining $spacing
  }
}

# -----------------------------------------------------------------------------
# Unit regions
# -----------------------------------------------------------------------------

set core_top   [expr {$core_dbu + $side_dbu}]
set stack_top  [expr {$stack_y + $stack}]
set tile2_top  [expr {$stack_y + 2 * $tile_height + $halo}]
set region_boxes [dict create \
  north   [list $core_dbu $stack_top $keep_x0 $core_top] \
  south   [list $core_dbu $core_dbu $core_top $stack_y] \
  west    [list $core_dbu $stack_y $west_x $stack_top] \
  hub     [list [expr {$west_x + $sram_width}] $stack_y $east_x $stack_top] \
  control [list $east_x $tile2_top $core_top $keep_y0]]

# The histogram dispatcher and its readout stand in the middle of the hub,
# level with the middle row of tile channels. Left free, the readout's
# AND-OR of the four tile counts and its result register spread between
# the tile 2 channel and the control block, and its 32-bit buses crossed
# the hub's east edge three times just below the control block.
set hub_middle_x     [expr {($west_x + $sram_width + $east_x) / 2}]
set middle_channel_y [expr {$stack_y + $tile_height + $halo + $sram_height + $channel / 2}]
set dispatch_x       [snap [expr {[to_dbu $dispatch_width] / 2}] $site_width]
set dispatch_y       [snap [expr {[to_dbu $dispatch_height] / 2}] $row_height]
dict set region_boxes dispatch [list \
  [expr {$hub_middle_x - $dispatch_x}] [expr {$middle_channel_y - $dispatch_y}] \
  [expr {$hub_middle_x + $dispatch_x}] [expr {$middle_channel_y + $dispatch_y}]]
dict for {tile box} $channel_boxes {
  dict set region_boxes $tile $box
}

# Units by instance name, first match first. Sorter input FIFO j belongs to
# positron channel j, which is chip channel j + 1 and histogram tile j + 1.
set region_units {
  tile1   {{^u_hist[./]g_tile\[0\][./]}}
  tile2   {{^u_hist[./]g_tile\[1\][./]}}
  tile3   {{^u_hist[./]g_tile\[2\][./]}}
  tile4   {{^u_hist[./]g_tile\[3\][./]}}
  ring    {{^u_gate[./]u_ring[./]}}
  north   {{^g_adc\[[12]\][./]} {^g_cfd\[[12]\][./]} {^u_sorter[./]g_channel\[[01]\][./]}}
  south   {{^g_adc\[[34]\][./]} {^g_cfd\[[34]\][./]} {^u_sorter[./]g_channel\[[23]\][./]}}
  west    {{^g_adc\[0\][./]} {^g_cfd\[0\][./]}}
  control {{^u_spi[./]} {^u_regs[./]} {^u_tap[./]}}
  dispatch {{^u_hist[./]}}
  hub     {{^u_sorter[./]} {^u_gate[./]} {^u_hist[./]} {^u_mbist[./]}}
}

# A region that holds cells is closed to every other cell, and the cells that
# placement and repair add belong to none. The hub is therefore kept as a box
# without members, and its own cells with them fill it from outside.
set groups [dict create]
foreach {region_name patterns} $region_units {
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $region_boxes $region_name]
  if {$region_name ne $open_region} {
    dict set groups $region_name [odb::dbGroup_create $region $region_name]
  }
}

set region_of [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set name [plain_name [$inst getName]]
  set found {}
  foreach {region_name patterns} $region_units {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set found $region_name
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found ne ""} {
    dict set region_of $inst $found
  } else {
    lappend unnamed $inst
  }
}

# Synthesis names registers by unit but not the logic between them. An
# unnamed cell goes with the registers that it feeds, found in passes back
# from the register inputs, and where it feeds none, with the cells that
# drive it. Nets wider than the limit, such as resets and enables, say
# nothing of where a cell belongs and are passed over.
set loads   [dict create]
set drivers [dict create]
foreach inst $unnamed {
  dict set loads $inst {}
  dict set drivers $inst {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $region_net_limit} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {$output && [$other isInputSignal]} {
        dict lappend loads $inst [$other getInst]
      } elseif {!$output && [$other isOutputSignal]} {
        dict lappend drivers $inst [$other getInst]
      }
    }
  }
}
foreach direction {loads drivers} {
  for {set pass 0} {$pass < $region_passes} {incr pass} {
    set joined [dict create]
    foreach inst $unnamed {
      set votes [dict create]
      foreach other [dict get [set $direction] $inst] {
        if {[dict exists $region_of $other]} {
          dict incr votes [dict get $region_of $other]
        }
      }
      if {[dict size $votes] > 0} {
        dict set joined $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    if {[dict size $joined] == 0} {
      break
    }
    set region_of [dict merge $region_of $joined]
    set unnamed [lmap inst $unnamed {expr {[dict exists $joined $inst] ? [continue] : $inst}}]
  }
}
# The few cells left, such as the reset synchronizers, join the control block
# beside the east pads, where the clock, reset and TAP pins enter.
puts "FLOORPLAN: [llength $unnamed] cells claimed by no unit join $fallback_region"
foreach inst $unnamed {
  dict set region_of $inst $fallback_region
}

dict for {inst region_name} $region_of {
  if {$region_name ne $open_region} {
    [dict get $groups $region_name] addInst $inst
  }
}

# Density of each region from its members' area, with the scan swap counted
proc row_area_in {box} {
  set area 0.0
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    set x0 [expr {max([$row_box xMin], [lindex $box 0])}]
    set y0 [expr {max([$row_box yMin], [lindex $box 1])}]
    set x1 [expr {min([$row_box xMax], [lindex $box 2])}]
    set y1 [expr {min([$row_box yMax], [lindex $box 3])}]
    if {$x0 < $x1 && $y0 < $y1} {
      set area [expr {$area + [to_um [expr {$x1 - $x0}]] * [to_um [expr {$y1 - $y0}]]}]
    }
  }
  return $area
}

set scan_set [dict create]
foreach inst [scan_registers] {
  dict set scan_set $inst 1
}
puts "FLOORPLAN: region      cells   cell area   row area   density"
foreach {region_name patterns} $region_units {
  set members [dict keys [dict filter $region_of value $region_name]]
  if {[llength $members] == 0} {
    flow_fail "no instance matches region $region_name"
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    if {[dict exists $scan_set $inst] && ![string match sg13g2_sdf* [$master getName]]} {
      set area [expr {$area + $scan_area}]
    } else {
      set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
  }
  set rows [row_area_in [dict get $region_boxes $region_name]]
  puts [format "FLOORPLAN: %-10s %6d %11.0f %10.0f %8.1f%%" $region_name [llength $members] \
          $area $rows [expr {100.0 * $area / $rows}]]
}

write_stage floorplan
