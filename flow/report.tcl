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

  # Every mode holds the scan enable by case analysis, and repair sees no
  # slew on a constant net, where sign-off still judges it. The tester
  # switches the enable between shift and capture, so the shift mode lets it
  # switch, and its whole fan-out is repaired and timed there.
  set_mode scan_shift
  foreach iterm [[scan_enable_net] getITerms] {
    if {[$iterm isOutputSignal]} {
      unset_case_analysis [get_pins [$iterm getName]]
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

  # Insertion delay and skew of each tree at its rising-edge registers, the
  # status registers on their own tap left out
  set tapped [lmap pin [all_fanin -to [get_ports status*] -startpoints_only -flat] {get_full_name $pin}]
  foreach clock {clk adc_clk tck} {
    set pins [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      expr {[get_full_name $pin] in $tapped ? [continue] : $pin}}]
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
