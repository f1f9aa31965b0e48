# =============================================================================
# check_final.tcl
# Routed design against the layout and clock targets
# =============================================================================

# Run in openroad with CHECK_PART set to layout, slow or fast, and CHECK_DEF,
# CHECK_SDC and CHECK_SPEF naming the final DEF, the functional constraints
# and that corner's parasitics. Each corner is timed in a session of its own.

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set required_utilization 0.52
set utilization_margin   0.03
set required_stitch      0.10
set capture_registers    50
set capture_spread       0.300

# Least routed SRAM clock lead (SRAM read budget, functional specification,
# section 16.1)
set required_sram_lead   0.8

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set failures 0

proc result {item pass detail} {
  if {$pass} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc verdict {} {
  if {$::failures > 0} {
    puts "CHECK FAILED: $::failures items"
    exit 1
  }
  puts "CHECK PASSED"
  exit 0
}

# A section runs only in the sessions that it names, and one that stops on
# an error is a failed item, never a silent pass.
proc measure {item parts script} {
  if {$::part ni $parts} {
    return
  }
  if {[catch {uplevel #0 $script} message]} {
    result $item 0 "could not be measured: $message"
  }
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    result "input $variable" 0 "no readable file"
    verdict
  }
  return $::env($variable)
}

proc numbers {values} {
  foreach value $values {
    if {![string is double -strict $value]} {
      return 0
    }
  }
  return [expr {[llength $values] > 0}]
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : ""}]
if {$part ni {layout slow fast}} {
  result "part" 0 "CHECK_PART is '$part', not layout, slow or fast"
  verdict
}

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_libraries [dict create \
  slow [list sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  fast [list sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
             sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]
if {$part ne "layout"} {
  foreach library [dict get $corner_libraries $part] {
    read_liberty $pdk_ref/$library
  }
}
read_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk_ref/sg13g2_io/lef/sg13g2_io.lef
read_lef $pdk_ref/sg13g2_sram/lef/$sram_master.lef
read_def [input_file CHECK_DEF]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# -----------------------------------------------------------------------------
# Scan loads
# -----------------------------------------------------------------------------

# A scan load is a scan flip-flop's SCD pin, the D or RESET_B pin of a
# lockup latch, the scan input (A1) of a scan-out mux, or a buffer or
# inverter whose own loads are all scan loads, such as hold repair places
# on the scan path.
proc direct_scan_load {iterm} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  return [expr {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || \
                ($pin in {D RESET_B} && $master eq $::lockup_master) || \
                ($pin eq "A1" && [string match "$::scan_out_prefix\\\[*" [plain_name [$inst getName]]])}]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

# Kinds of the loads of a net: scan, functional, or both
set net_kinds [dict create]
proc net_kind {net} {
  if {[dict exists $::net_kinds $net]} {
    return [dict get $::net_kinds $net]
  }
  dict set ::net_kinds $net functional
  set scan 0
  set functional 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    switch [load_kind $iterm] {
      scan       {set scan 1}
      functional {set functional 1}
      both       {set scan 1; set functional 1}
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set functional 1
    }
  }
  set kind [expr {$scan && $functional ? "both" : ($scan ? "scan" : ($functional ? "functional" : "none"))}]
  dict set ::net_kinds $net $kind
  return $kind
}

proc load_kind {iterm} {
  if {[direct_scan_load $iterm]} {
    return scan
  }
  set inst [$iterm getInst]
  if {[is_repeater $inst]} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return [net_kind [$output getNet]]
      }
    }
  }
  return functional
}

# -----------------------------------------------------------------------------
# Routed length
# -----------------------------------------------------------------------------

set path_iterator [odb::dbWirePathItr]
set wire_path     [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]

proc point_of {object} {
  set point [$object cget -point]
  return [list [$point getX] [$point getY]]
}

# Segments and vias of a routed net. A segment is {layer x0 y0 x1 y1 length},
# its length being the one that the database gives for the shape.
proc wire_shapes {net} {
  set segments {}
  set vias {}
  set wire [$net getWire]
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::wire_path]} {
    set layer [[$::wire_path cget -layer] getName]
    lassign [point_of $::wire_path] x y
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      lassign [point_of $::path_shape] next_x next_y
      set next_layer [[$::path_shape cget -layer] getName]
      if {[$shape isVia]} {
        lappend vias [list $x $y $layer $next_layer]
      } elseif {[$shape isSegment]} {
        lappend segments [list $next_layer $x $y $next_x $next_y [$shape getLength]]
      }
      lassign [list $next_x $next_y $next_layer] x y layer
    }
  }
  return [list $segments $vias]
}

proc wire_length {net} {
  set length 0
  foreach segment [lindex [wire_shapes $net] 0] {
    incr length [lindex $segment 5]
  }
  return $length
}

# Layers of a master pin
set pin_layers [dict create]
proc pin_layers {iterm} {
  set mterm [$iterm getMTerm]
  set key "[[$mterm getMaster] getName]/[$mterm getName]"
  if {![dict exists $::pin_layers $key]} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          lappend layers [$layer getName]
        }
      }
    }
    dict set ::pin_layers $key [lsort -unique $layers]
  }
  return [dict get $::pin_layers $key]
}

# Stitch wire of a net that carries scan and functional loads: the routed
# length that leads only to scan loads. The route becomes a graph whose
# nodes are the segment ends, the points where a path branches off or
# crosses a segment, and the pins. Rooted at the driver, every edge whose far
# side reaches scan loads alone is stitch wire. Returns the stitch length,
# the length that is on no tree edge, and the number of pins not reached.
proc shared_stitch {net} {
  lassign [wire_shapes $net] segments vias

  # Points on each layer
  set points [dict create]
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    dict lappend points $layer [list $x0 $y0] [list $x1 $y1]
  }
  foreach via $vias {
    lassign $via x y layer0 layer1
    dict lappend points $layer0 [list $x $y]
    dict lappend points $layer1 [list $x $y]
  }
  dict for {layer found} $points {
    dict set points $layer [lsort -unique $found]
  }

  # Crossings of a horizontal and a vertical segment on one layer
  set by_layer [dict create]
  foreach segment $segments {
    dict lappend by_layer [lindex $segment 0] $segment
  }
  dict for {layer group} $by_layer {
    foreach first $group {
      lassign $first - ax0 ay0 ax1 ay1
      if {$ay0 != $ay1} {
        continue
      }
      foreach second $group {
        lassign $second - bx0 by0 bx1 by1
        if {$bx0 != $bx1} {
          continue
        }
        if {$bx0 > min($ax0, $ax1) && $bx0 < max($ax0, $ax1) && $ay0 > min($by0, $by1) && $ay0 < max($by0, $by1)} {
          dict lappend points $layer [list $bx0 $ay0]
        }
      }
    }
  }

  # Edges: segments cut at every point of their layer that lies on them
  set adjacent [dict create]
  set total 0
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1 length
    incr total $length
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set cuts [list [list $x0 $y0] [list $x1 $y1]]
    if {$span > 0} {
      foreach point [dict get $points $layer] {
        lassign $point x y
        if {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1)) || \
            ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
          lappend cuts $point
        }
      }
    }
    set cuts [lsort -unique $cuts]
    set cuts [lsort -integer -index [expr {$x0 == $x1 ? 1 : 0}] $cuts]
    if {[llength $cuts] == 1} {
      set node "$layer [lindex $cuts 0]"
      dict lappend adjacent $node [list $node $length]
      continue
    }
    for {set index 1} {$index < [llength $cuts]} {incr index} {
      lassign [lindex $cuts [expr {$index - 1}]] xa ya
      lassign [lindex $cuts $index] xb yb
      set share [expr {double($length) * (abs($xb - $xa) + abs($yb - $ya)) / $span}]
      dict lappend adjacent "$layer $xa $ya" [list "$layer $xb $yb" $share]
      dict lappend adjacent "$layer $xb $yb" [list "$layer $xa $ya" $share]
    }
  }
  foreach via $vias {
    lassign $via x y layer0 layer1
    dict lappend adjacent "$layer0 $x $y" [list "$layer1 $x $y" 0]
    dict lappend adjacent "$layer1 $x $y" [list "$layer0 $x $y" 0]
  }

  # Pins join every node on their own layers inside their box. A load is
  # marked 1 for scan, 2 for functional and 3 for both.
  set root {}
  set pin_kind [dict create]
  foreach iterm [$net getITerms] {
    set pin "pin [$iterm getId]"
    if {[$iterm isOutputSignal]} {
      set root $pin
    } elseif {[$iterm isInputSignal]} {
      dict set pin_kind $pin [dict get {none 0 scan 1 functional 2 both 3} [load_kind $iterm]]
    } else {
      continue
    }
    set box [$iterm getBBox]
    set layers [pin_layers $iterm]
    foreach layer $layers {
      if {![dict exists $points $layer]} {
        continue
      }
      foreach point [dict get $points $layer] {
        lassign $point x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          dict lappend adjacent $pin [list "$layer $x $y" 0]
          dict lappend adjacent "$layer $x $y" [list $pin 0]
        }
      }
    }
  }
  if {$root eq "" || ![dict exists $adjacent $root]} {
    return [list 0 $total [expr {[dict size $pin_kind] + 1}]]
  }

  # Breadth-first tree from the driver
  set parent [dict create $root {}]
  set order  [list $root]
  for {set index 0} {$index < [llength $order]} {incr index} {
    set node [lindex $order $index]
    foreach edge [dict get $adjacent $node] {
      lassign $edge next length
      if {![dict exists $parent $next]} {
        dict set parent $next [list $node $length]
        lappend order $next
      }
    }
  }

  # Loads beyond each node, from the leaves up
  set beyond [dict create]
  set stitch 0.0
  set on_tree 0.0
  foreach node [lreverse [lrange $order 1 end]] {
    set kinds 0
    if {[dict exists $beyond $node]} {
      set kinds [dict get $beyond $node]
    }
    if {[dict exists $pin_kind $node]} {
      set kinds [expr {$kinds | [dict get $pin_kind $node]}]
    }
    lassign [dict get $parent $node] up length
    set on_tree [expr {$on_tree + $length}]
    if {$kinds == 1} {
      set stitch [expr {$stitch + $length}]
    }
    if {[dict exists $beyond $up]} {
      dict set beyond $up [expr {[dict get $beyond $up] | $kinds}]
    } else {
      dict set beyond $up $kinds
    }
  }
  set missing 0
  dict for {pin kind} $pin_kind {
    if {![dict exists $parent $pin]} {
      incr missing
    }
  }
  return [list $stitch [expr {$total - $on_tree}] $missing]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# As at placement: standard cells and macros over the core less the keep-out.
# Fill cells are left out, because placement had none.
measure utilization layout {
  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
      set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set cell_area  0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || !([$master isCore] || [$master isBlock])} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
  }
  if {$keepout eq ""} {
    result utilization 0 "no placement blockage in the north-east corner of the core"
  } else {
    lassign $keepout x0 y0 x1 y1
    set free_core [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    set utilization [expr {$cell_area / $free_core}]
    result utilization [expr {$cell_count > 0 && abs($utilization - $required_utilization) <= $utilization_margin}] \
      [format "%.1f%% of the core less the keep-out (%d cells and macros), target %.0f%% within %.0f points" \
         [expr {100.0 * $utilization}] $cell_count [expr {100.0 * $required_utilization}] \
         [expr {100.0 * $utilization_margin}]]
  }
}

# -----------------------------------------------------------------------------
# Scan stitch wire
# -----------------------------------------------------------------------------

# Stitch wire is the whole route of every net whose loads are all scan loads
# (lockup latch outputs and ties, and nets between hold buffers on the scan
# path), and the part of every shared net's route that leads to scan loads
# alone. Signal nets are the routed nets of use SIGNAL, clock and supply
# nets aside.
measure "scan stitch wire" layout {
  set signal_length 0
  set signal_nets   0
  set unrouted      {}
  set whole_nets    0
  set whole_length  0
  set shared_nets   0
  set shared_length 0
  set shared_stitch 0.0
  set off_tree      0.0
  set missing_pins  0
  set scan_loads    0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set kind [net_kind $net]
    if {[$net getWire] eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [plain_name [$net getName]]
      }
      continue
    }
    set length [wire_length $net]
    incr signal_length $length
    incr signal_nets
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [direct_scan_load $iterm]} {
        incr scan_loads
      }
    }
    if {$kind eq "scan"} {
      incr whole_nets
      incr whole_length $length
    } elseif {$kind eq "both"} {
      incr shared_nets
      incr shared_length $length
      lassign [shared_stitch $net] stitch lost missing
      set shared_stitch [expr {$shared_stitch + $stitch}]
      set off_tree      [expr {$off_tree + $lost}]
      incr missing_pins $missing
    }
  }
  result "signal routes" [expr {$signal_nets > 0 && [llength $unrouted] == 0}] \
    [format "%d routed signal nets, %.0f um, %d nets unrouted %s" $signal_nets [um $signal_length] \
       [llength $unrouted] [lrange $unrouted 0 2]]

  set stitch_length [expr {$whole_length + $shared_stitch}]
  set stitch_share  [expr {$signal_length > 0 ? $stitch_length / $signal_length : 1.0}]
  puts [format "INFO scan nets: %d with scan loads alone (%.0f um), %d shared (%.0f um routed, %.0f um of it to scan loads alone)" \
          $whole_nets [um $whole_length] $shared_nets [um $shared_length] [um $shared_stitch]]
  result "scan stitch routes" [expr {$scan_loads > 0 && $missing_pins == 0 && $off_tree < 0.001 * $signal_length}] \
    [format "%d scan loads, %d pins not reached by their route, %.0f um of shared routes off the tree" \
       $scan_loads $missing_pins [um $off_tree]]
  result "scan stitch wire" [expr {$scan_loads > 0 && $stitch_share < $required_stitch}] \
    [format "%.0f um routed, %.2f%% of %.0f um of signal nets, limit %.0f%%" [um $stitch_length] \
       [expr {100.0 * $stitch_share}] [um $signal_length] [expr {100.0 * $required_stitch}]]
}

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

measure "timing $part" {slow fast} {
  read_sdc [input_file CHECK_SDC]
  set_propagated_clock [all_clocks]
  read_spef [input_file CHECK_SPEF]
}

# Every driver must have its extracted parasitics, or the arrivals below
# would fall back to no wire at all. An output that drives nothing, as the
# spare cells leave theirs, has no wire to extract and is counted apart.
measure "parasitics $part" {slow fast} {
  sta::redirect_string_begin
  set status [catch {report_parasitic_annotation -report_unannotated} message]
  set annotation [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  set open_outputs 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [llength [get_pins -quiet $name]] != 1} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] <= 1} {
      incr open_outputs
    }
  }
  if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] && \
      [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    set unannotated [expr {$unannotated - $open_outputs}]
    result "parasitics $part" [expr {$unannotated == 0 && $partial == 0}] \
      "$unannotated drivers without parasitics, $partial in part, $open_outputs outputs that drive nothing"
  } else {
    result "parasitics $part" 0 "annotation report not understood: [string range $annotation 0 80]"
  }
}

# -----------------------------------------------------------------------------
# ADC capture registers
# -----------------------------------------------------------------------------

# Registers on adc_clk whose data input comes from an ADC pad, as the flow's
# report finds them, each within the limit of the mean arrival
proc arrival_spread {pins property} {
  set values [lmap pin $pins {get_property $pin $property}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [expr {[tcl::mathfunc::max {*}$values] - $mean}] [expr {$mean - [tcl::mathfunc::min {*}$values]}]]
}

measure "adc capture $part" {slow fast} {
  set capture {}
  foreach pin [sta::get_fanout -from [get_ports adc*_data*] -endpoints_only -flat] {
    if {[get_property $pin is_port] || ![string match */D [get_full_name $pin]]} {
      continue
    }
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    if {"adc_clk" in [get_name [get_property $clock_pin clocks]]} {
      lappend capture $clock_pin
    }
  }
  foreach {side property} {late arrival_max_rise early arrival_min_rise} {
    set values [lmap pin $capture {get_property $pin $property}]
    if {[llength $capture] != $capture_registers || ![numbers $values]} {
      result "adc capture $part $side" 0 \
        "[llength $capture] capture registers with [llength $values] arrivals, $capture_registers expected"
      continue
    }
    lassign [arrival_spread $capture $property] mean high low
    result "adc capture $part $side" [expr {$high <= $capture_spread && $low <= $capture_spread}] \
      [format "%d registers, arrival mean %.3f ns, +%.3f / -%.3f ns, limit %.3f ns about the mean" \
         [llength $capture] $mean $high $low $capture_spread]
  }
}

# -----------------------------------------------------------------------------
# Insertion delay
# -----------------------------------------------------------------------------

# The specification sets no limit on insertion delay, so the figures are
# reported alone.
measure "insertion $part" {slow fast} {
  foreach clock {clk adc_clk} {
    if {[llength [get_clocks -quiet $clock]] != 1} {
      result "insertion $clock $part" 0 "the constraints define no clock $clock"
      continue
    }
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    foreach {side property} {late arrival_max_rise early arrival_min_rise} {
      set values [lmap pin $pins {get_property $pin $property}]
      if {![numbers $values]} {
        result "insertion $clock $part $side" 0 "[llength $pins] registers, arrivals not found"
        continue
      }
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "INFO insertion %s %s %s: %d registers, %.3f to %.3f ns, mean %.3f ns, no limit in the specification" \
              $clock $part $side [llength $pins] $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# A macro's clock pins are earlier than the registers that take its read
# data, in both the late and the early arrivals, and by required_sram_lead
# at least in the slow corner's late arrivals, where the read path binds.
measure "sram clock $part" {slow fast} {
  set macros [get_cells -hierarchical -filter "ref_name == $sram_master"]
  set sram_faults {}
  set latest_lead {}
  foreach macro $macros {
    set name [get_full_name $macro]
    set registers {}
    foreach pin [sta::get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
      if {![get_property $pin is_port]} {
        lappend registers [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
      }
    }
    set clock_pins [get_pins [list $name/A_CLK $name/A_BIST_CLK]]
    foreach property {arrival_max_rise arrival_min_rise} {
      set register_values [lmap pin $registers {get_property $pin $property}]
      set macro_values    [lmap pin $clock_pins {get_property $pin $property}]
      if {[llength $registers] == 0 || [llength $clock_pins] != 2 || \
          ![numbers $register_values] || ![numbers $macro_values]} {
        lappend sram_faults "$name has [llength $registers] output registers and [llength $clock_pins] clock pins with arrivals"
        continue
      }
      set lead [expr {[tcl::mathfunc::max {*}$macro_values] - [tcl::mathfunc::min {*}$register_values]}]
      if {$latest_lead eq "" || $lead > $latest_lead} {
        set latest_lead $lead
      }
      set bar [expr {$::part eq "slow" && $property eq "arrival_max_rise" ? -$required_sram_lead : 0.0}]
      if {$lead > $bar} {
        lappend sram_faults [format "%s %+.3f ns against %+.3f" $name $lead $bar]
      }
    }
  }
  result "sram clock $part" [expr {[llength $macros] == $sram_count && [llength $sram_faults] == 0}] \
    [format "%d macros, latest clock pin %s ns against its earliest output register, faults %d %s" \
       [llength $macros] [expr {$latest_lead eq "" ? "none" : [format %+.3f $latest_lead]}] \
       [llength $sram_faults] [lrange $sram_faults 0 1]]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

verdict
