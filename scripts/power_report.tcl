# =============================================================================
# power_report.tcl
# Workload power of the final layout by unit and class
# =============================================================================

# Run in openroad with POWER_DEF, POWER_SDC, POWER_SPEF and POWER_VCD naming
# the final DEF, the functional constraints, the flow's parasitics and the
# dump of the saturated window, POWER_SCOPE the dump's scope of the chip and
# POWER_OUT the folder of the report.

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

set required_coverage  0.98
set sum_tolerance      0.005
set clock_gate_masters {sg13g2_slgcp_* sg13g2_lgcp_*}

set units {
  g_adc[0].u_adc_rx g_adc[1].u_adc_rx g_adc[2].u_adc_rx g_adc[3].u_adc_rx g_adc[4].u_adc_rx
  g_cfd[0].u_cfd g_cfd[1].u_cfd g_cfd[2].u_cfd g_cfd[3].u_cfd g_cfd[4].u_cfd
  u_sorter u_gate u_hist u_mbist u_spi u_regs u_tap u_reset u_run_sync
}
set top_unit    "top level and pads"
set layout_unit "added by layout"
set classes     {clock sequential combinational macro pad}
set class_title [dict create clock "clock network" sequential "sequential" \
                   combinational "combinational" macro "SRAM macros" pad "pads"]

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set failures 0
set lines    {}

proc say {text} {
  lappend ::lines $text
}

proc result {item pass detail} {
  set text [format "%s %s: %s" [expr {$pass ? "PASS" : "FAIL"}] $item $detail]
  puts $text
  say $text
  if {!$pass} {
    incr ::failures
  }
}

proc verdict {} {
  set text [expr {$::failures > 0 ? "POWER FAILED: $::failures items" : "POWER PASSED"}]
  puts $text
  say $text
  if {[info exists ::report_file]} {
    set handle [open $::report_file w]
    puts $handle [join $::lines \n]
    close $handle
  }
  exit [expr {$::failures > 0}]
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    result "input $variable" 0 "no readable file"
    verdict
  }
  return $::env($variable)
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc mw {watts} {
  return [format "%9.3f" [expr {$watts * 1e3}]]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

if {![info exists ::env(POWER_OUT)] || $::env(POWER_OUT) eq ""} {
  result "input POWER_OUT" 0 "no report folder"
  verdict
}
file mkdir $::env(POWER_OUT)
set report_file   $::env(POWER_OUT)/units.txt
set instance_file $::env(POWER_OUT)/instances.txt
foreach name {units.txt instances.txt annotation.txt design.txt} {
  file delete $::env(POWER_OUT)/$name
}

set def_file  [input_file POWER_DEF]
set sdc_file  [input_file POWER_SDC]
set spef_file [input_file POWER_SPEF]
set vcd_file  [input_file POWER_VCD]
if {![info exists ::env(POWER_SCOPE)] || $::env(POWER_SCOPE) eq ""} {
  result "input POWER_SCOPE" 0 "no dump scope"
  verdict
}
set scope $::env(POWER_SCOPE)

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

# Typical corner views
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                    sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
foreach library $libraries {
  if {![file readable $pdk_ref/$library]} {
    result "library" 0 "$library is not in the kit"
    verdict
  }
  read_liberty $pdk_ref/$library
}
read_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk_ref/sg13g2_io/lef/sg13g2_io.lef
read_lef $pdk_ref/sg13g2_sram/lef/$sram_master.lef
read_def $def_file

read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The flow writes its slow and fast parasitics from one nominal extraction,
# with the capacitance unit scaled, so the unit tells which corner is read.
set handle [open $spef_file]
set capacitance_unit ""
for {set count 0} {$count < 40 && [gets $handle line] >= 0} {incr count} {
  regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line - scale unit
  if {[info exists scale]} {
    set capacitance_unit "$scale $unit"
    break
  }
}
close $handle
if {$capacitance_unit eq ""} {
  result "parasitics" 0 "no *C_UNIT line in [file tail $spef_file]"
  verdict
}
read_spef $spef_file

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

read_vcd -scope $scope $vcd_file

# Pins annotated from the dump against those left to the default activity.
# Clock pins take their activity from the constraints.
set annotation_file $::env(POWER_OUT)/annotation.txt
report_activity_annotation > $annotation_file
set handle [open $annotation_file]
set sources [dict create]
set unparsed 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*$} $line]} {
    continue
  }
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line - source count]} {
    dict set sources $source $count
  } else {
    incr unparsed
  }
}
close $handle
set annotated   [expr {[dict exists $sources vcd] ? [dict get $sources vcd] : 0}]
set unannotated [expr {[dict exists $sources unannotated] ? [dict get $sources unannotated] : 0}]
set counted     [expr {$annotated + $unannotated}]
set coverage    [expr {$counted > 0 ? double($annotated) / $counted : 0.0}]
result "annotation" [expr {$unparsed == 0 && $coverage >= $required_coverage}] \
  [format "%d pins from the dump, %d not annotated (%.2f%%, at least %.0f%% required), sources %s%s" \
     $annotated $unannotated [expr {100.0 * $coverage}] [expr {100.0 * $required_coverage}] \
     $sources [expr {$unparsed > 0 ? ", $unparsed lines unparsed" : ""}]]
if {$coverage < $required_coverage} {
  verdict
}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Groups of the timer, kept as a cross-check of the sums below
set design_file $::env(POWER_OUT)/design.txt
report_power -digits 6 > $design_file
set handle [open $design_file]
set timer_groups [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
         $line - group internal switching leakage total]} {
    dict set timer_groups $group [list $internal $switching $leakage $total]
  }
}
close $handle
if {![dict exists $timer_groups Total]} {
  result "design power" 0 "no total in [file tail $design_file]"
  verdict
}
set design_total [lindex [dict get $timer_groups Total] 3]

# Every instance, one line each. Fill cells are read too but not required.
set block [ord::get_db_block]
set required {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    lappend required [plain_name [$inst getName]]
  }
}
report_power -instances [get_cells *] -digits 6 > $instance_file
set handle [open $instance_file]
set power [dict create]
set unparsed {}
set number {[-+0-9.eE]+}
while {[gets $handle line] >= 0} {
  if {[regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s+(\\S+)\\s*$" \
         $line - internal switching leakage total name]} {
    dict set power [plain_name $name] [list $internal $switching $leakage $total]
  } elseif {![regexp {^\s*$|^\s*(Internal|Power|-+|\(Watts\))} $line]} {
    lappend unparsed $line
  }
}
close $handle
set missing 0
foreach name $required {
  if {![dict exists $power $name]} {
    incr missing
  }
}
result "instance report" [expr {[llength $unparsed] == 0 && $missing == 0}] \
  [format "%d of %d cells read, %d lines unparsed%s" [expr {[llength $required] - $missing}] [llength $required] \
     [llength $unparsed] [expr {[llength $unparsed] > 0 ? " (first: [lindex $unparsed 0])" : ""}]]

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# Sequential masters are those with a register clock pin
set sequential_masters [dict create]
proc is_sequential {master} {
  if {![dict exists $::sequential_masters $master]} {
    set found 0
    foreach cell [get_lib_cells -quiet */$master] {
      foreach pin [get_lib_pins -quiet -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
          set found 1
        }
      }
    }
    dict set ::sequential_masters $master $found
  }
  return [dict get $::sequential_masters $master]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# An output that carries a clock is part of the clock network
proc clock_outputs {inst} {
  set outputs 0
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr outputs
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [llength [get_property $pin clocks]] > 0} {
      incr clocked
    }
  }
  return [list $outputs $clocked]
}

set class_of    [dict create]
set clock_gates {}
set moved_switching [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set name        [plain_name [$inst getName]]
  set master_name [$master getName]
  set type        [$master getType]
  if {$type eq "BLOCK"} {
    set class macro
  } elseif {[string match PAD* $type] || [string match ENDCAP* $type]} {
    set class pad
    # A clock pad's switching is that of the clock root net
    lassign [clock_outputs $inst] outputs clocked
    if {$clocked > 0 && [dict exists $power $name]} {
      dict set moved_switching $name [lindex [dict get $power $name] 1]
    }
  } elseif {[matches_any $master_name $clock_gate_masters]} {
    set class clock
    lappend clock_gates $inst
  } elseif {[is_sequential $master_name]} {
    set class sequential
  } else {
    lassign [clock_outputs $inst] outputs clocked
    set class [expr {$outputs > 0 && $clocked == $outputs ? "clock" : "combinational"}]
  }
  dict set class_of $name $class
}

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

# Unit by name, or the kind of a cell whose name carries no unit
proc unit_by_name {name} {
  if {[regexp {^g_adc(?:\[|_)(\d+)(?:\]\.|__)} $name - index]} {
    return "g_adc\[$index\].u_adc_rx"
  }
  if {[regexp {^g_cfd(?:\[|_)(\d+)(?:\]\.|__)} $name - index]} {
    return "g_cfd\[$index\].u_cfd"
  }
  if {[regexp {^(u_sorter|u_gate|u_hist|u_mbist|u_spi|u_regs|u_tap|u_reset|u_run_sync)[._]} $name - unit]} {
    return $unit
  }
  if {[regexp {^(u_pad_|g_pad_|g_scan_out|u_scan_en|IO_FILL|IO_CORNER)} $name]} {
    return $::top_unit
  }
  if {[regexp {^_\d+_$} $name]} {
    return ":synthesis"
  }
  return ":layout"
}

set unit_of [dict create]
set open    [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set name [plain_name [$inst getName]]
  set unit [unit_by_name $name]
  if {[string index $unit 0] eq ":"} {
    dict set open $name [string range $unit 1 end]
  } else {
    dict set unit_of $name $unit
  }
}

# Loads and drivers of every cell without a unit in its name. A top-level
# port among the loads counts as the top level.
set loads   [dict create]
set drivers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set sources {}
  set sinks   {}
  foreach iterm [$net getITerms] {
    set name [plain_name [[$iterm getInst] getName]]
    if {[$iterm isOutputSignal]} {
      lappend sources $name
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $name
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend sinks ":top"
  }
  foreach source $sources {
    if {[dict exists $open $source]} {
      dict lappend loads $source {*}$sinks
    }
  }
  foreach sink $sinks {
    if {[dict exists $open $sink]} {
      dict lappend drivers $sink {*}$sources
    }
  }
}

proc unit_of_neighbour {name} {
  if {$name eq ":top"} {
    return $::top_unit
  }
  if {[dict exists $::unit_of $name]} {
    return [dict get $::unit_of $name]
  }
  return ""
}

# The unit that most neighbours belong to; a cell that the layout added
# takes a unit only when all its neighbours agree
proc decide {name neighbours} {
  set votes [dict create]
  foreach neighbour $neighbours {
    set unit [unit_of_neighbour $neighbour]
    if {$unit ne "" && $unit ne $::layout_unit} {
      dict incr votes $unit
    }
  }
  if {[dict size $votes] == 0} {
    return ""
  }
  if {[dict size $votes] > 1 && [dict get $::open $name] eq "layout"} {
    return $::layout_unit
  }
  set best ""
  set most 0
  dict for {unit count} $votes {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  return $best
}

# Backwards from the named registers: a cell is decided once every load is.
# Cells on loops wait for the passes after, and so do cells of synthesis
# whose loads are all buffers that the layout shared between units.
set waiting [dict create]
set users   [dict create]
set queue   {}
dict for {name kind} $open {
  set count 0
  if {[dict exists $loads $name]} {
    foreach load [lsort -unique [dict get $loads $name]] {
      if {[dict exists $open $load] && $load ne $name} {
        incr count
        dict lappend users $load $name
      }
    }
  }
  dict set waiting $name $count
  if {$count == 0} {
    lappend queue $name
  }
}

proc neighbours {table name} {
  return [expr {[dict exists $table $name] ? [dict get $table $name] : {}}]
}

proc settle {name table} {
  set unit [decide $name [neighbours $table $name]]
  if {$unit eq "" && [dict get $::open $name] eq "layout"} {
    set known 0
    foreach neighbour [neighbours $table $name] {
      if {[unit_of_neighbour $neighbour] ne ""} {
        set known 1
      }
    }
    if {$known} {
      set unit $::layout_unit
    }
  }
  if {$unit ne ""} {
    dict set ::unit_of $name $unit
  }
}

for {set index 0} {$index < [llength $queue]} {incr index} {
  set name [lindex $queue $index]
  settle $name $loads
  foreach user [neighbours $users $name] {
    dict incr waiting $user -1
    if {[dict get $waiting $user] == 0} {
      lappend queue $user
    }
  }
}

# Passes on what is left, first by loads, then by drivers
foreach table [list $loads $drivers] {
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name kind} $open {
      if {![dict exists $unit_of $name]} {
        settle $name $table
        if {[dict exists $unit_of $name]} {
          set changed 1
        }
      }
    }
  }
}
set unassigned_unit "not assigned"
dict for {name kind} $open {
  if {![dict exists $unit_of $name]} {
    dict set unit_of $name [expr {$kind eq "layout" ? $layout_unit : $unassigned_unit}]
  }
}

# -----------------------------------------------------------------------------
# Sums
# -----------------------------------------------------------------------------

set by_class [dict create]
set by_unit  [dict create]
set kinds    [dict create]
foreach class $classes {
  dict set by_class $class 0.0
}
set sum 0.0
foreach name $required {
  if {![dict exists $power $name]} {
    continue
  }
  lassign [dict get $power $name] internal switching leakage total
  set class [dict get $class_of $name]
  set unit  [dict get $unit_of $name]
  set sum   [expr {$sum + $total}]
  if {[dict exists $moved_switching $name]} {
    set total [expr {$total - $switching}]
    dict set by_class clock [expr {[dict get $by_class clock] + $switching}]
    dict set by_unit $unit clock [expr {([dict exists $by_unit $unit clock] ? [dict get $by_unit $unit clock] : 0.0) + $switching}]
  }
  dict set by_class $class [expr {[dict get $by_class $class] + $total}]
  dict set by_unit $unit $class [expr {([dict exists $by_unit $unit $class] ? [dict get $by_unit $unit $class] : 0.0) + $total}]
  if {[dict exists $open $name]} {
    dict incr kinds "[dict get $open $name] $unit"
  }
}
result "sum of instances" [expr {$design_total > 0 && abs($sum - $design_total) <= $sum_tolerance * $design_total}] \
  [format "%.3f mW against the timer's total of %.3f mW" [expr {$sum * 1e3}] [expr {$design_total * 1e3}]]

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Registers behind a gate: sequential cells whose clock pin is reached from
# the gate's output through buffers and inverters
proc behind_gate {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain_name [$inst getName]]
    set class [dict get $::class_of $name]
    if {$class eq "sequential"} {
      incr count
    } elseif {$class eq "clock"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [behind_gate [$output getNet]]
        }
      }
    }
  }
  return $count
}

set gate_power 0.0
set gated      0
foreach gate $clock_gates {
  set name [plain_name [$gate getName]]
  set gate_power [expr {$gate_power + [lindex [dict get $power $name] 3]}]
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr gated [behind_gate [$iterm getNet]]
    }
  }
}
set registers 0
dict for {name class} $class_of {
  if {$class eq "sequential"} {
    incr registers
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

say ""
say "Inputs"
say [format "  %-22s %s" layout [file normalize $def_file]]
say [format "  %-22s %s" constraints "[file normalize $sdc_file], propagated clocks"]
say [format "  %-22s %s" parasitics "[file normalize $spef_file], C_UNIT $capacitance_unit"]
say [format "  %-22s %s" activity "[file normalize $vcd_file], scope $scope"]
say [format "  %-22s %s" libraries [join [lmap library $libraries {file tail $library}] ", "]]
if {$capacitance_unit ne "1 PF"} {
  say "  The parasitics are the flow's own corner file, the nominal extraction with"
  say "  its capacitance unit set to $capacitance_unit, not a typical extraction."
}

say ""
set short_from [llength $lines]
say "Power by class (mW)"
foreach class $classes {
  say [format "  %-26s %s" [dict get $class_title $class] [mw [dict get $by_class $class]]]
}
say [format "  %-26s %s" total [mw $sum]]

say ""
say "Power by unit and class (mW)"
set header [format "  %-22s" unit]
foreach class $classes {
  append header [format " %13s" [dict get $class_title $class]]
}
append header [format " %9s" total]
say $header
foreach unit [concat $units [list $top_unit $layout_unit $unassigned_unit]] {
  if {![dict exists $by_unit $unit]} {
    if {$unit in $units} {
      result "unit $unit" 0 "no cell found"
    }
    continue
  }
  set row [format "  %-22s" $unit]
  set total 0.0
  foreach class $classes {
    set value [expr {[dict exists $by_unit $unit $class] ? [dict get $by_unit $unit $class] : 0.0}]
    append row [format " %13.3f" [expr {$value * 1e3}]]
    set total [expr {$total + $value}]
  }
  append row [format " %9.3f" [expr {$total * 1e3}]]
  say $row
}

say ""
set short_to [llength $lines]
say "Cells without a unit in their name, by origin and unit"
foreach key [lsort [dict keys $kinds]] {
  say [format "  %-40s %7d" $key [dict get $kinds $key]]
}

say ""
set gates_from [llength $lines]
say "Clock gates"
say [format "  %-34s %9d" "clock gates" [llength $clock_gates]]
say [format "  %-34s %s" "power of the clock gates (mW)" [mw $gate_power]]
say [format "  %-34s %9d" "registers behind the gates" $gated]
say [format "  %-34s %9d" "registers and latches in all" $registers]

say ""
set gates_to [llength $lines]
say "Timer's own groups (mW): internal, switching, leakage, total"
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {[dict exists $timer_groups $group]} {
    say [format "  %-14s %s" $group [join [lmap value [dict get $timer_groups $group] {mw $value}] " "]]
  }
}
say ""

puts [join [concat [lrange $lines $short_from [expr {$short_to - 1}]] [lrange $lines $gates_from [expr {$gates_to - 1}]]] \n]
set lines [linsert $lines 0 "Workload power of [file tail $def_file] over the dump window"]
verdict
