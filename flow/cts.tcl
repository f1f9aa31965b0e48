# =============================================================================
# cts.tcl
# Clock trees, clock taps, tie cells and timing repair
# =============================================================================

set stage_input place
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/report.tcl

# -----------------------------------------------------------------------------
# Pins kept off the trees
# -----------------------------------------------------------------------------

# The macro clock pins are taken off the clock net while the trees are built.
# Left on it, the tree builder gives the macros a tree of their own, whose
# arrival bears no relation to that of the output registers beside them.
set sram_clock_pins {A_CLK A_BIST_CLK}
set sram_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin $sram_clock_pins {
    [$inst findITerm $pin] disconnect
  }
  lappend sram_insts $inst
}


# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Placement leaves each CFD clock gate near the logic of its enable, up to a
# few hundred microns from the registers that it clocks, and the gate's weak
# output then drives the whole way to its own tree. It is moved to the middle
# of its registers before the trees are built.
proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_site $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Where a new cell for this pin goes: beside a cell pin, or in the channel in
# front of a macro pin, past the macro's halo
proc pin_site {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
    set step  [to_dbu [expr {$::channel_halo + 2.0}]]
    if {$y - [$macro yMin] < [$macro yMax] - $y} {
      set y [expr {[$macro yMin] - $step}]
    } else {
      set y [expr {[$macro yMax] + $step}]
    }
  }
  return [list $x $y]
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set gated_nets {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
  set inst [sta::sta_to_db_inst $gate]
  set net  [[$inst findITerm GCLK] getNet]
  set registers [loads_of $net]
  $inst setLocation {*}[centre_of $registers]
  lappend gated_nets [$net getName]
  puts "CTS: clock gate [get_full_name $gate], [llength $registers] registers,\
        test enable on [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/SCE]]]"
}
detailed_placement

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Clusters of eight, because the kit's fanout limit of 8 holds on clock nets
# too
set cluster_size 8

set saved_regions [open_regions]

# The trees behind the clock gates are built first. Built in one pass with
# the rest, the gated branches came out up to 1.5 ns late, because the tree
# builder underrates their depth. Built first, they stand as sinks with
# known delays when the root trees are balanced against them.
clock_tree_synthesis -sink_clustering_size $cluster_size {*}$cts_options -clk_nets $gated_nets

set root_nets {}
foreach port {clk adc_clk jtag_tck} {
  set pad [get_cells -of_objects [get_nets -of_objects [get_ports $port]]]
  lappend root_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $pad]/p2c]]]
}
clock_tree_synthesis -sink_clustering_size $cluster_size {*}$cts_options -clk_nets $root_nets
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock taps
# -----------------------------------------------------------------------------

# A buffer from the source net to the given loads, placed at x and y
proc add_buffer {master name source loads x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

proc clock_cell_driving {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isCore]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each macro is clocked sram_clock_lead ahead of the registers that take its
# read data (SRAM read budget, functional specification, section 16.1). The
# macro's tap buffer is driven from the first tree net, walking up from the
# leaf of its earliest output register, that arrives sram_clock_lead plus
# the tap's own delay before that register.
# Only nets of the leaf's own polarity qualify, because the tree may use
# inverters. A tap stands beside the driver of its net and takes the long
# wire to the macro on itself, which keeps it off the branch of those
# registers.
proc driver_site {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

set tap_master sg13g2_buf_16
foreach inst $sram_insts {
  set registers [output_register_clock_pins [sta::db_to_sta_inst $inst]]
  lassign [lindex [lsort -real -index 0 [lmap pin $registers {
    list [get_property $pin arrival_max_rise] $pin}]] 0] register_arrival earliest
  set wanted [expr {$register_arrival - $sram_clock_lead - $sram_tap_delay}]
  set net [[sta::sta_to_db_pin $earliest] getNet]

  # The output registers take their clock through a gate of their own, so
  # the walk passes the gate to its clock input, and only ungated nets can
  # feed the macro.
  set source {}
  set inverted 0
  while 1 {
    set cell [clock_cell_driving $net]
    if {$cell eq "NULL"} {
      break
    }
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set input [$cell findITerm CLK]
    } else {
      set input [$cell findITerm A]
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [$input getNet]
    set arrival [get_property [sta::db_to_sta_pin $input] arrival_max_rise]
    if {!$inverted && $arrival <= $wanted && [llength [loads_of $net]] < $cluster_size} {
      set source $net
      break
    }
  }
  if {$source eq ""} {
    flow_fail "no tree net arrives $sram_clock_lead ns ahead of the output registers of [$inst getName]"
  }
  puts [format "CTS: %s tapped from %s at %.3f ns, its earliest output register at %.3f ns" \
    [$inst getName] [$source getName] $arrival $register_arrival]
  set pins [lmap pin $sram_clock_pins {$inst findITerm $pin}]
  set tap_net [add_buffer $tap_master [added_name [$inst getName] clock_tap] $source $pins \
    {*}[driver_site $source]]
  $tap_net setSigType CLOCK
}

# -----------------------------------------------------------------------------
# Tie cells and pad drivers
# -----------------------------------------------------------------------------

# Synthesis shares one tie cell among some 2,400 pins, every SRAM bit mask
# among them, and repair keeps it so. Each tie is split here into ties of
# eight pins at most, placed beside their pins.
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set band [to_dbu 20.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_masters} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [loads_of $net]] <= $cluster_size} {
    continue
  }
  set sites [lmap iterm [loads_of $net] {
    lassign [pin_site $iterm] x y
    list $iterm [expr {$y / $band}] $x
  }]
  set sorted [lmap site [lsort -integer -index 1 [lsort -integer -index 2 $sites]] {lindex $site 0}]

  # The tie itself keeps the group of pins nearest to it and stays where it
  # is, because its region would pull it back from anywhere else.
  lassign [$inst getLocation] tie_x tie_y
  set kept 0
  set nearest {}
  for {set first 0} {$first < [llength $sorted]} {incr first $cluster_size} {
    lassign [centre_of [lrange $sorted $first [expr {$first + $cluster_size - 1}]]] x y
    set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set kept $first
    }
  }

  set count 0
  for {set first 0} {$first < [llength $sorted]} {incr first $cluster_size} {
    if {$first == $kept} {
      continue
    }
    set group [lrange $sorted $first [expr {$first + $cluster_size - 1}]]
    set tie [odb::dbInst_create $block [$inst getMaster] [added_name [$inst getName] [incr count]]]
    set tie_net [odb::dbNet_create $block [added_name [$inst getName] ${count}_net]]
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $tie_net
    }
    $tie setLocation {*}[centre_of $group]
    $tie setPlacementStatus PLACED
  }
  puts "CTS: tie [$inst getName] split into [expr {$count + 1}] ties"
}

# The scan-out muxes are dont_touch, which also keeps repair off their
# outputs, so each gets a buffer beside it for the long wire to its pad
set pad_buffer sg13g2_buf_8
foreach mux [get_cells $scan_out_prefix*] {
  set inst  [sta::sta_to_db_inst $mux]
  set net   [[$inst findITerm X] getNet]
  set loads [loads_of $net]
  foreach iterm $loads {
    $iterm disconnect
  }
  add_buffer $pad_buffer [added_name [$inst getName] pad_buffer] $net $loads {*}[$inst getLocation]
}

global_connect
puts "CTS: [close_regions $saved_regions] cells joined the region around them"
detailed_placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# The constraints are read again with the trees built, so that every latency
# is the propagated one, and the scan modes are timed beside the functional
# one for hold and for the reset that rst_n drives in test mode.
set ::clock_tree_built 1
add_modes

estimate_parasitics -placement
report_clock_figures tree
report_corner_slack tree

puts "CTS: [unfenced {repair_design}] cells joined the region around them"
repair_timing -setup
# Hold into the SRAMs needs margin, because the macro pins ask up to 1 ns of
# hold at the slow corner and read it more harshly at sign-off.
set hold_margin 0.1
puts "CTS: [unfenced {repair_timing -hold -hold_margin $hold_margin}] cells joined the region around them"

# Hold cells in front of the SRAM pins leave slow edges. The second round of
# design repair that mends them also strings buffers along the reset nets,
# which the setup repair after it takes out again.
puts "CTS: [unfenced {repair_design}] cells joined the region around them"
repair_timing -setup
puts "CTS: [unfenced {repair_timing -hold -hold_margin $hold_margin}] cells joined the region around them"

detailed_placement
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal: $message"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_figures cts
report_corner_slack cts
report_gating_slack cts
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3
report_checks -path_delay max -corner slow -to [get_ports status*] -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_scan_enable_tree cts

write_stage cts
