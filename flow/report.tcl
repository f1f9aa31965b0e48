# =============================================================================
# report.tcl
# Modes, regions, extraction and figures for later stages
# =============================================================================

# -----------------------------------------------------------------------------
# Tool options
# -----------------------------------------------------------------------------

# The scripts keep to OpenROAD's commands. The tool that runs them may add
# options of its own, and names for commands it lacks, in a hook file.
set cts_options        {}
set extraction_options {}
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
  source $::env(FLOW_HOOK)
}

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# The functional constraints become a named mode, and each test mode gets
# scenes at both corners, with the parasitics of the given stage if any
set test_modes {scan_shift scan_capture}

proc add_modes {{stem {}}} {
  read_sdc -mode func $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  if {$stem ne ""} {
    read_mode_spef $stem
  }
  foreach mode $::test_modes {
    read_sdc -mode $mode $::env(FLOW_MODES)/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
      set parasitics {}
      if {$stem ne ""} {
        set parasitics [list -spef ${mode}_$corner]
      }
      define_scene ${mode}_$corner -mode $mode -liberty [set ::liberty_$corner] {*}$parasitics
    }
  }
  set_mode func
  set ::modes_added 1
}

proc read_mode_spef {stem} {
  foreach mode $::test_modes {
    foreach corner {slow fast} {
      read_spef -name ${mode}_$corner $::out_dir/${stem}_$corner.spef
    }
  }
}

# -----------------------------------------------------------------------------
# Extraction by corner
# -----------------------------------------------------------------------------

# The kit's reference rules are nominal only. Each corner scales their
# capacitance by the spread of the kit's minimum and maximum rule sets, as
# sign-off does. Those sets themselves read three times the capacitance of
# the reference rules here and are not used. Extraction drops the router's
# patches from the database, so a stage writes its database first.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_scales    [dict create slow 1.12 fast 0.88]

proc extract_corners {stem} {
  extract_parasitics -ext_model_file $::extraction_rules {*}$::extraction_options
  set nominal $::out_dir/${stem}_nominal.spef
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  dict for {corner scale} $::corner_scales {
    set handle [open $::out_dir/${stem}_$corner.spef w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $handle
  }
  file delete $nominal
  read_corner_spef $stem
  if {[info exists ::modes_added]} {
    read_mode_spef $stem
  }
}

proc read_corner_spef {stem} {
  dict for {corner scale} $::corner_scales {
    read_spef -corner $corner $::out_dir/${stem}_$corner.spef
  }
}

# -----------------------------------------------------------------------------
# Slack by corner
# -----------------------------------------------------------------------------

proc report_corner_slack {stage} {
  foreach scene [sta::scenes] {
    set line [format "%s: %-4s" [string toupper $stage] [$scene name]]
    foreach {check side} {setup max hold min} {
      set worst [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      append line [format "  %s WNS %7.3f TNS %9.3f" $check $worst $total]
    }
    puts "$line ns"
  }
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Worst setup and hold slack at the enable pins of the clock gates, in every
# scene, with the gate count and the clock pins behind the gates
proc gated_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          incr count [gated_sinks [$pin getNet]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

proc report_gating_slack {stage} {
  set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]
  if {[llength $gates] == 0} {
    flow_fail "no clock gate in the design"
  }
  set enables {}
  set sinks 0
  foreach gate $gates {
    lappend enables [get_pins [get_full_name $gate]/GATE]
    incr sinks [gated_sinks [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]]
  }
  puts [format "%s: %d clock gates, %d clock pins behind them" [string toupper $stage] \
    [llength $gates] $sinks]
  foreach scene [sta::scenes] {
    set line [format "%s: gating %-18s" [string toupper $stage] [$scene name]]
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -to $enables -path_delay $side -scenes [$scene name] \
        -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        flow_fail "no $check path to a clock gate enable in scene [$scene name]"
      }
      append line [format "  %s %7.3f" $check [get_property [lindex $ends 0] slack]]
    }
    puts "$line ns"
  }
}

# -----------------------------------------------------------------------------
# Registers by query
# -----------------------------------------------------------------------------

# Registers on adc_clk whose data input comes from an ADC pad
proc capture_clock_pins {} {
  set pins {}
  foreach pin [all_fanout -from [get_ports adc*_data*] -endpoints_only -flat] {
    if {[get_property $pin is_port] || ![string match */D [get_full_name $pin]]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[lsearch -exact [get_name [get_property $clock_pin clocks]] adc_clk] >= 0} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

# Registers that take the read data of one SRAM macro, by name, so that
# equal arrivals are taken in the same order in every run
proc output_register_clock_pins {macro} {
  set pins {}
  set macro_name [get_full_name $macro]
  foreach pin [all_fanout -from [get_pins $macro_name/A_DOUT*] -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    dict set pins [get_full_name $clock_pin] $clock_pin
  }
  return [lmap name [lsort [dict keys $pins]] {dict get $pins $name}]
}

# -----------------------------------------------------------------------------
# Clock figures
# -----------------------------------------------------------------------------

proc arrival_spread {pins property} {
  set values [lmap pin $pins {get_property $pin $property}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set high [expr {[tcl::mathfunc::max {*}$values] - $mean}]
  set low  [expr {$mean - [tcl::mathfunc::min {*}$values]}]
  return [list $mean $high $low]
}

# The late arrivals are those of the slow corner and the early ones those of
# the fast corner, each with its derate.
proc report_clock_figures {stage} {
  set tag [string toupper $stage]
  report_clock_skew -setup -digits 3
  report_clock_skew -hold -digits 3
  report_clock_latency -digits 3

  # Insertion delay and skew of each tree at its rising-edge registers
  foreach clock {clk adc_clk tck} {
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    foreach {side property} {late arrival_max_rise early arrival_min_rise} {
      set values [lmap pin $pins {get_property $pin $property}]
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "%s: %-7s %5d registers, %s arrival %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
              $tag $clock [llength $pins] $side $low $high \
              [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
    }
  }

  set capture [capture_clock_pins]
  foreach {side property} {late arrival_max_rise early arrival_min_rise} {
    lassign [arrival_spread $capture $property] mean high low
    puts [format "%s: adc capture %d registers, %s arrival mean %.3f ns, +%.3f / -%.3f ns" \
            $tag [llength $capture] $side $mean $high $low]
  }

  foreach macro [get_cells -hierarchical -filter "ref_name == $::sram_master"] {
    set registers [output_register_clock_pins $macro]
    set macro_pin [get_pins [get_full_name $macro]/A_CLK]
    set line [format "%s: %-58s %3d output registers" $tag [get_full_name $macro] [llength $registers]]
    foreach property {arrival_max_rise arrival_min_rise} {
      set earliest [tcl::mathfunc::min {*}[lmap pin $registers {get_property $pin $property}]]
      append line [format "  %+.3f" [expr {[get_property $macro_pin $property] - $earliest}]]
    }
    puts "$line ns against the earliest (late, early)"
  }
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# Pins below the scan enable gate, each with the number of tree buffers above
# it. A buffer, inverter or delay cell on the tree that the tree stage did
# not add, or a tree net or buffer without dont_touch, stops the flow,
# because repair has then rebuilt part of the tree.
proc scan_enable_sinks {} {
  set sinks {}
  set buffers 0
  set widest 0
  set pending [list [list [scan_enable_net] 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    if {![$net isDoNotTouch]} {
      flow_fail "scan enable net [$net getName] has lost its dont_touch"
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_antennanp $master]} {
        continue
      }
      incr loads
      if {[string match $::scan_enable_name* [$inst getName]]} {
        if {![$inst isDoNotTouch]} {
          flow_fail "scan enable buffer [$inst getName] has lost its dont_touch"
        }
        incr buffers
        lappend pending [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master]} {
        flow_fail "[$inst getName] ($master) was added to the scan enable tree"
      } else {
        lappend sinks [list $iterm $depth]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  return [list $sinks $buffers $widest]
}

# Arrival window of a pin in one scene, as {rise_min rise_max fall_min fall_max}
proc scene_arrival {scene pin} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {r (-?[0-9.]+):(-?[0-9.]+) f (-?[0-9.]+):(-?[0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
    flow_fail "no arrival at [get_full_name $pin] in $scene: $text"
  }
  return [list $rise_min $rise_max $fall_min $fall_max]
}

# Depth, size and insertion delay of the tree. Every pin must sit below the
# same number of buffers, and every scan flip-flop must be a pin. Delays are
# from the gate output to each pin in scan capture, the one mode where the
# enable switches, at both corners.
proc report_scan_enable_tree {stage} {
  set tag [string toupper $stage]
  lassign [scan_enable_sinks] sinks buffers widest
  set depths [lsort -unique -integer [lmap sink $sinks {lindex $sink 1}]]
  if {[llength $depths] != 1} {
    flow_fail "scan enable pins sit below [join $depths {, }] buffers"
  }
  set flops 0
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  set flop_sinks [llength [lmap sink $sinks {
    expr {[string match sg13g2_sdf* [[[[lindex $sink 0] getInst] getMaster] getName]] ? 1 : [continue]}}]]
  if {$flop_sinks != $flops} {
    flow_fail "$flop_sinks of $flops scan flip-flops hang on the scan enable tree"
  }
  puts [format "%s: scan enable tree, %d pins (%d scan flip-flops), %d buffers, %d levels, fanout at most %d" \
          $tag [llength $sinks] $flops $buffers $depths $widest]

  if {![info exists ::modes_added]} {
    return
  }
  set gate_pin [lindex [lmap iterm [[scan_enable_net] getITerms] {
    expr {[$iterm isOutputSignal] ? [sta::db_to_sta_pin $iterm] : [continue]}}] 0]
  foreach corner {slow fast} {
    set scene scan_capture_$corner
    lassign [scene_arrival $scene $gate_pin] gate_rise_min gate_rise_max gate_fall_min gate_fall_max
    set early {}
    set late {}
    foreach sink $sinks {
      lassign [scene_arrival $scene [sta::db_to_sta_pin [lindex $sink 0]]] rise_min rise_max fall_min fall_max
      lappend early [expr {min($rise_min - $gate_rise_min, $fall_min - $gate_fall_min)}]
      lappend late  [expr {max($rise_max - $gate_rise_max, $fall_max - $gate_fall_max)}]
    }
    set early_low  [tcl::mathfunc::min {*}$early]
    set early_high [tcl::mathfunc::max {*}$early]
    set late_low   [tcl::mathfunc::min {*}$late]
    set late_high  [tcl::mathfunc::max {*}$late]
    puts [format "%s: scan enable %-4s insertion early %.3f to %.3f ns, late %.3f to %.3f ns, spread %.3f / %.3f ns" \
            $tag $corner $early_low $early_high $late_low $late_high \
            [expr {$early_high - $early_low}] [expr {$late_high - $late_low}]]
  }

  # Worst paths through the enable, to any pin and to the SRAM enables behind
  # the enable gates
  set sram_pins {}
  foreach macro [get_cells -hierarchical -filter "ref_name == $::sram_master"] {
    lappend sram_pins [get_pins [get_full_name $macro]/A_MEN] [get_pins [get_full_name $macro]/A_BIST_MEN]
  }
  foreach corner {slow fast} {
    foreach {name targets} [list all {} sram [list -to $sram_pins]] {
      set line [format "%s: scan enable %-4s %-4s" $tag $corner $name]
      foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -through $gate_pin {*}$targets -scenes scan_capture_$corner \
                    -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
          flow_fail "no $check path through the scan enable to $name pins in scan_capture_$corner"
        }
        set end [lindex $ends 0]
        append line [format "  %s %.3f ns at %s" $check [get_property $end slack] \
                       [get_full_name [get_property $end endpoint]]]
      }
      puts $line
    }
  }
}
