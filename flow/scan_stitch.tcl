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
    set net [odb::dbNet_create $::block "[plain_name [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Synchronizer first stages
# -----------------------------------------------------------------------------

# A first stage takes its data from another clock or from a pad and feeds
# only the second stage. No chain may end on one.
set first_stages [dict create]
foreach inst $scan_cells {
  set data_net [[$inst findITerm D] getNet]
  set out_net  [[$inst findITerm Q] getNet]
  if {$data_net eq "NULL" || $out_net eq "NULL"} {
    continue
  }
  set foreign 0
  foreach iterm [$data_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[[$driver getMaster] isPad]} {
      set foreign 1
    } elseif {[dict exists $cell_domain $driver] && [dict get $cell_domain $driver] ne [dict get $cell_domain $inst]} {
      set foreign 1
    } elseif {![dict exists $cell_domain $driver] && [[$driver getMaster] isSequential]} {
      set foreign 1
    }
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$foreign && [llength $loads] == 1} {
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $cell_domain $next] && \
        [dict get $cell_domain $next] eq [dict get $cell_domain $inst]} {
      dict set first_stages $inst 1
    }
  }
}

puts "SCAN: [dict size $first_stages] synchronizer first stages kept from the chain ends"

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
# of the clock just walked come first, to keep lockup latches few.
set by_height {}
foreach inst $scan_cells {
  lappend by_height [list $inst {*}[centre $inst]]
}
set by_height [lsort -integer -index 2 $by_height]

set pad_order {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend pad_order [list $index {*}[centre [lindex $scan_inputs $index 0]]]
}
set pad_order [lsort -integer -index 1 $pad_order]
set pad_order [lsort -integer -index 2 $pad_order]

set column_width [to_dbu $stitch_column]
set total [llength $by_height]
set chains [dict create]
set start 0
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
  set size [expr {$total / $chain_count + ($stripe < $total % $chain_count ? 1 : 0)}]
  set members [lrange $by_height $start [expr {$start + $size - 1}]]
  incr start $size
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
    set cells [lsort -integer -index 2 [dict get $columns $column]]
    if {!$upward} {
      set cells [lreverse $cells]
    }
    set same {}
    set other {}
    foreach member $cells {
      if {[dict get $cell_domain [lindex $member 0]] eq $domain} {
        lappend same [lindex $member 0]
      } else {
        lappend other [lindex $member 0]
      }
    }
    lappend order {*}$same {*}$other
    if {[llength $other] > 0} {
      set domain [dict get $cell_domain [lindex $other end]]
    }
    set upward [expr {!$upward}]
  }

  # Move the last cell that is no first stage to the end of the chain
  if {[dict exists $first_stages [lindex $order end]]} {
    for {set position [expr {[llength $order] - 2}]} {$position >= 0} {incr position -1} {
      if {![dict exists $first_stages [lindex $order $position]]} {
        set moved [lindex $order $position]
        set order [lreplace $order $position $position]
        lappend order $moved
        break
      }
    }
  }
  dict set chains $chain $order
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
