# =============================================================================
# scan_stitch.tcl
# Stitch placed scan flip-flops into balanced chains
# =============================================================================

# Sourced by the placement stage once global placement has run

# -----------------------------------------------------------------------------
# Scan cells and their clocks
# -----------------------------------------------------------------------------

set cell_domain [dict create]
foreach clock_name $scan_clocks {
  foreach cell [all_registers -clock $clock_name -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $cell_domain $inst]} {
      flow_fail "[$inst getName] is clocked by more than one scan clock"
    }
    dict set cell_domain $inst $clock_name
  }
}

# Placement may have buffered the scan enable, so each enable pin is traced
# back through buffers and inverters to its root.
proc enable_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master_name]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master_name]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list $net $inverted]
}

set scan_enable [scan_enable_net]
set scan_cells {}
foreach inst [scan_registers] {
  set master_name [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $master_name]} {
    flow_fail "[$inst getName] ($master_name) was not swapped to a scan flip-flop"
  }
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL" || [enable_root $enable] ne [list $scan_enable 0]} {
    flow_fail "[$inst getName] has its scan enable on another net"
  }
  lappend scan_cells $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [added_name [$inst getName] $pin]]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Synchronizer pairs
# -----------------------------------------------------------------------------

# A synchronizer's first stage may feed only its own second stage, on the
# scan path too, so each pair is stitched as one unit: first stage, then
# second stage, in one clock and with no lockup latch between them. A first
# stage is known by its name or by its data, which comes from another clock
# or from a pad while its output feeds one flip-flop of its own clock.
set first_stage_pattern {*.stage_q\[0\]*}

# Driver of a net through buffers and inverters
proc source_cell {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master_name [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_inv_* $master_name]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Loads of a net through buffers and inverters
proc load_pins {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend found [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

set second_of   [dict create]
set first_of    [dict create]
set named_pairs 0
foreach inst $scan_cells {
  set data_net [[$inst findITerm D] getNet]
  set out_net  [[$inst findITerm Q] getNet]
  set domain   [dict get $cell_domain $inst]
  set named    [string match $first_stage_pattern [plain_name [$inst getName]]]

  set foreign 0
  if {$data_net ne "NULL"} {
    set driver [source_cell $data_net]
    if {$driver ne ""} {
      set master [$driver getMaster]
      if {[$master isPad]} {
        set foreign 1
      } elseif {[dict exists $cell_domain $driver]} {
        set foreign [expr {[dict get $cell_domain $driver] ne $domain}]
      } elseif {[$master isCore] && [$master isSequential]} {
        set foreign 1
      }
    }
  }
  if {!$named && !$foreign} {
    continue
  }

  set loads {}
  if {$out_net ne "NULL"} {
    set loads [load_pins $out_net]
  }
  set stages {}
  foreach load $loads {
    lassign $load next pin
    if {$pin eq "D" && [dict exists $cell_domain $next] && [dict get $cell_domain $next] eq $domain} {
      lappend stages $next
    }
  }
  if {[llength $stages] == 1 && ($named || [llength $loads] == 1)} {
    set next [lindex $stages 0]
    set taken 0
    foreach cell [list $inst $next] {
      if {[dict exists $first_of $cell] || [dict exists $second_of $cell]} {
        set taken 1
      }
    }
    if {$taken || $next eq $inst} {
      flow_fail "[$inst getName] and [$next getName] belong to more than one synchronizer"
    }
    dict set second_of $inst $next
    dict set first_of $next $inst
    incr named_pairs $named
  } elseif {$named} {
    flow_fail "synchronizer first stage [$inst getName] feeds no single second stage of its clock"
  }
}

puts [format "SCAN: %d synchronizer pairs stitched as units, %d by name and %d by their data alone" \
        [dict size $second_of] $named_pairs [expr {[dict size $second_of] - $named_pairs}]]

# -----------------------------------------------------------------------------
# Chain ends
# -----------------------------------------------------------------------------

set scan_inputs {}
foreach pad_name $scan_in_pads {
  set pad [find_instance $pad_name]
  if {$pad eq "NULL"} {
    flow_fail "no scan-in pad $pad_name"
  }
  lappend scan_inputs [list $pad [output_net $pad p2c]]
}

set scan_outputs {}
for {set index 0} {$index < $chain_count} {incr index} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "$scan_out_prefix\\\[$index\\\].*" [plain_name [$inst getName]]] && \
        [$inst findITerm A1] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "expected one scan-out mux under $scan_out_prefix\[$index\], found [llength $found]"
  }
  lappend scan_outputs [lindex $found 0]
}

# -----------------------------------------------------------------------------
# Partition and order
# -----------------------------------------------------------------------------

# Stripes of equal count from south to north go to the chains whose scan-in
# pads lie in the same order. Each stripe is walked in columns from the end
# nearest its scan-in pad, up and down in turn, and inside a column the cells
# of the clock just walked come first, to keep lockup latches few. A
# synchronizer pair moves as one unit at the midpoint of its two stages.
set by_height {}
foreach inst $scan_cells {
  if {[dict exists $first_of $inst]} {
    continue
  }
  if {[dict exists $second_of $inst]} {
    set unit [list $inst [dict get $second_of $inst]]
  } else {
    set unit [list $inst]
  }
  set x 0
  set y 0
  foreach cell $unit {
    lassign [centre $cell] cell_x cell_y
    incr x $cell_x
    incr y $cell_y
  }
  lappend by_height [list $unit [expr {$x / [llength $unit]}] [expr {$y / [llength $unit]}]]
}
set by_height [lsort -integer -index 2 $by_height]

set pad_order {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend pad_order [list $index {*}[centre [lindex $scan_inputs $index 0]]]
}
set pad_order [lsort -integer -index 1 $pad_order]
set pad_order [lsort -integer -index 2 $pad_order]

# Each stripe ends at its share of all cells, or one cell past it where a
# pair would otherwise be split.
set column_width [to_dbu $stitch_column]
set total [llength $scan_cells]
set chains [dict create]
set next_unit 0
set counted 0
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
  set target [expr {($stripe + 1) * $total / $chain_count}]
  set members {}
  while {$next_unit < [llength $by_height] && $counted < $target} {
    set member [lindex $by_height $next_unit]
    lappend members $member
    incr counted [llength [lindex $member 0]]
    incr next_unit
  }
  lassign [lindex $pad_order $stripe] chain pad_x pad_y

  set xs [lmap member $members {lindex $member 1}]
  set mid [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set from_west [expr {$pad_x <= $mid}]

  set columns [dict create]
  foreach member $members {
    set column [expr {[lindex $member 1] / $column_width}]
    dict lappend columns $column $member
  }
  set column_keys [lsort -integer [dict keys $columns]]
  if {!$from_west} {
    set column_keys [lreverse $column_keys]
  }

  set order {}
  set upward 1
  set domain [lindex $scan_clocks 0]
  foreach column $column_keys {
    set units [lsort -integer -index 2 [dict get $columns $column]]
    if {!$upward} {
      set units [lreverse $units]
    }
    set same {}
    set other {}
    foreach member $units {
      set unit [lindex $member 0]
      if {[dict get $cell_domain [lindex $unit 0]] eq $domain} {
        lappend same {*}$unit
      } else {
        lappend other {*}$unit
      }
    }
    lappend order {*}$same {*}$other
    if {[llength $other] > 0} {
      set domain [dict get $cell_domain [lindex $other end]]
    }
    set upward [expr {!$upward}]
  }
  dict set chains $chain $order
}
if {$next_unit != [llength $by_height]} {
  flow_fail "[expr {[llength $by_height] - $next_unit}] scan units fell outside the stripes"
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

set tie_master    [[ord::get_db] findMaster $tie_high_master]
set lockup_cell   [[ord::get_db] findMaster $lockup_master]
set lockup_count  0
set stitch_length 0

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc add_lockup {chain position source} {
  set name    scan_lockup_${chain}_$position
  set latch   [odb::dbInst_create $::block $::lockup_cell $name]
  set tie     [odb::dbInst_create $::block $::tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $::block ${name}_high]
  set out_net [odb::dbNet_create $::block ${name}_q]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect [output_net $source Q]
  [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
  [$latch findITerm Q] connect $out_net
  lassign [centre $source] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    if {[$source getGroup] ne "NULL"} {
      [$source getGroup] addInst $cell
    }
  }
  return $out_net
}

dict for {chain order} $chains {
  lassign [lindex $scan_inputs $chain] pad input_net
  [[lindex $order 0] findITerm SCD] connect $input_net
  set stitch_length [expr {$stitch_length + [distance $pad [lindex $order 0]]}]

  for {set position 1} {$position < [llength $order]} {incr position} {
    set previous [lindex $order [expr {$position - 1}]]
    set current  [lindex $order $position]
    if {[dict exists $second_of $previous] && [dict get $second_of $previous] ne $current} {
      flow_fail "synchronizer first stage [$previous getName] is not followed by its second stage"
    }
    if {[dict get $cell_domain $previous] ne [dict get $cell_domain $current]} {
      set link [add_lockup $chain $position $previous]
      incr lockup_count
    } else {
      set link [output_net $previous Q]
    }
    [$current findITerm SCD] connect $link
    set stitch_length [expr {$stitch_length + [distance $previous $current]}]
  }

  # The scan-out mux input is tied low until now
  set mux       [lindex $scan_outputs $chain]
  set mux_input [$mux findITerm A1]
  set tie_net   [$mux_input getNet]
  if {$tie_net ne "NULL"} {
    $mux_input disconnect
    set remaining [$tie_net getITerms]
    if {[llength $remaining] == 1 && [[[lindex $remaining 0] getInst] getMaster] eq \
        [[ord::get_db] findMaster sg13g2_tielo]} {
      odb::dbInst_destroy [[lindex $remaining 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  if {[dict exists $second_of [lindex $order end]]} {
    flow_fail "chain $chain ends on synchronizer first stage [[lindex $order end] getName]"
  }
  $mux_input connect [output_net [lindex $order end] Q]
  set stitch_length [expr {$stitch_length + [distance [lindex $order end] $mux]}]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set lengths {}
dict for {chain order} $chains {
  lappend lengths [llength $order]
  puts [format "SCAN: chain %d  %5d cells  from %s" $chain [llength $order] \
          [plain_name [[lindex $scan_inputs $chain 0] getName]]]
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread   [expr {double($longest - $shortest) / $longest}]
puts [format "SCAN: %d cells in %d chains, lengths %d to %d (%.2f%%), %d lockup latches" \
        $total $chain_count $shortest $longest [expr {100.0 * $spread}] $lockup_count]
puts [format "SCAN: stitch length %.0f um" [to_um $stitch_length]]
if {$spread > $chain_tolerance} {
  flow_fail "chain lengths differ by more than [expr {100.0 * $chain_tolerance}]%"
}
