# =============================================================================
# check_spares.tcl
# Spare cell clusters against the spare settings
# =============================================================================

# Run in openroad with CHECK_DEF naming a placed or final DEF, and with
# SPARES_PLAN naming the plan of a metal fix once spare cells are in use

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set failures 0

# SPARES_ITEM, where set, keeps one item, such as "ties" for a planted tie
# fault, and every other item is printed as skipped.
proc result {item pass detail} {
  if {[info exists ::env(SPARES_ITEM)] && $::env(SPARES_ITEM) ne "" && \
      ![string match "*$::env(SPARES_ITEM)*" $item] && ![string match "input *" $item]} {
    puts "SKIP $item: not asked for"
    return
  }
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

# Up to five faults, then their count
proc faults {list} {
  set shown [join [lrange $list 0 4] {; }]
  if {[llength $list] > 5} {
    append shown "; and [expr {[llength $list] - 5}] more"
  }
  return $shown
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  result "input CHECK_DEF" 0 "no readable file"
  verdict
}

# The plan is read in an interpreter of its own, so that its variables
# cannot replace the settings or the check's own
set plan_file [expr {[info exists ::env(SPARES_PLAN)] ? $::env(SPARES_PLAN) : ""}]
set spare_plan {}
if {$plan_file ne ""} {
  set reader [interp create]
  if {[catch {$reader eval [list source $plan_file]; $reader eval {set spare_plan}} spare_plan]} {
    result "input SPARES_PLAN" 0 "$plan_file gives no spare_plan ($spare_plan)"
    verdict
  }
  interp delete $reader
}

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk_ref/sg13g2_io/lef/sg13g2_io.lef
read_lef $pdk_ref/sg13g2_sram/lef/$sram_master.lef
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc drivers_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# -----------------------------------------------------------------------------
# Expected clusters
# -----------------------------------------------------------------------------

# Members of one cluster by name suffix, each with its master and, for a tie,
# the cell and pin that it holds
set tie_low  [$db findMaster $spare_tie_low]
set tie_high [$db findMaster $spare_tie_high]
set expected [dict create]
set setting_faults {}
foreach {master_name count} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    lappend setting_faults "$master_name is in no LEF"
    continue
  }
  if {[$master findMTerm SCE] ne "NULL" || [$master findMTerm SCD] ne "NULL"} {
    lappend setting_faults "$master_name is a scan cell"
  }
  set kind [regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1}]
  for {set index 1} {$index <= $count} {incr index} {
    dict set expected ${kind}_$index [list $master_name {} {}]
    foreach pin [input_pins $master] {
      if {$pin eq "CLK"} {
        continue
      }
      set tie [expr {$pin in $spare_high_pins ? $tie_high : $tie_low}]
      dict set expected ${kind}_${index}_${pin}_tie [list [$tie getName] ${kind}_$index $pin]
    }
  }
}
result "spare settings" [expr {[llength $setting_faults] == 0}] \
  [expr {[llength $setting_faults] ? [faults $setting_faults] : "[dict size $expected] cells a cluster, no scan cell"}]

# -----------------------------------------------------------------------------
# Clusters found
# -----------------------------------------------------------------------------

set found [dict create]
set stray {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {![string match ${spare_prefix}_* $name]} {
    continue
  }
  if {[regexp "^(${spare_prefix}_\[0-9\]+_\[0-9\]+)_(.+)\$" $name -> cluster member] && \
      [dict exists $expected $member]} {
    dict set found $cluster $member $inst
  } else {
    lappend stray $name
  }
}

set cluster_faults {}
dict for {cluster members} $found {
  dict for {member entry} $expected {
    if {![dict exists $members $member]} {
      lappend cluster_faults "${cluster}_$member missing"
    } elseif {[[[dict get $members $member] getMaster] getName] ne [lindex $entry 0]} {
      lappend cluster_faults "${cluster}_$member is [[[dict get $members $member] getMaster] getName]"
    }
  }
}
foreach name $stray {
  lappend cluster_faults "$name is no member of a cluster"
}
result "spare clusters" [expr {[dict size $found] > 0 && [llength $cluster_faults] == 0}] \
  [expr {[llength $cluster_faults] ? [faults $cluster_faults] : [dict size $found] == 0 ? "no ${spare_prefix}_* cluster" : \
    "[dict size $found] clusters of [dict size $expected] cells each"}]

# A cluster stands where the middle of its cells is. Legal placement moves
# the cells a little, never by a quarter pitch.
set pitch [expr {round($spare_pitch * $dbu)}]
set centres [dict create]
set place_faults {}
dict for {cluster members} $found {
  set sum_x 0
  set sum_y 0
  dict for {member inst} $members {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [dict size $members]}]
  set y [expr {$sum_y / [dict size $members]}]
  dict set centres $cluster [list $x $y]
  dict for {member inst} $members {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {![$inst isPlaced] || $distance > $pitch / 4} {
      lappend place_faults [format "%s_%s %.1f um from its cluster" $cluster $member [expr {double($distance) / $dbu}]]
    }
  }
}
result "spare placement" [expr {[llength $place_faults] == 0}] \
  [expr {[llength $place_faults] ? [faults $place_faults] : "every cell placed within a quarter pitch of its cluster"}]

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  set margins [lrepeat 4 [expr {round($macro_halo * $dbu)}]]
  if {$halo ne "NULL"} {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $margins left bottom right top
  if {[$inst getOrient] in {MX R180}} {
    lassign [list $top $bottom] bottom top
  }
  if {[$inst getOrient] in {MY R180}} {
    lassign [list $right $left] left right
  }
  lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                         [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Row points are sampled along the middle of each row, on the parts clear of
# the macro halos and the keep-out, and each takes the Manhattan distance to
# the nearest cluster. Clusters are tried nearest row first, so the search
# stops as soon as no further one can be nearer.
set step [expr {round($spare_sample_step * $dbu)}]
set sample_count 0
set within 0
set worst -1
set worst_x 0
set worst_y 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} {
      continue
    }
    set pieces {}
    foreach span $spans {
      lassign $span start end
      if {$x1 <= $start || $x0 >= $end} {
        lappend pieces $span
        continue
      }
      if {$x0 > $start} {
        lappend pieces [list $start $x0]
      }
      if {$x1 < $end} {
        lappend pieces [list $x1 $end]
      }
    }
    set spans $pieces
  }

  set by_row {}
  dict for {cluster centre} $centres {
    lappend by_row [list [expr {abs([lindex $centre 1] - $y)}] [lindex $centre 0] $cluster]
  }
  set by_row [lsort -integer -index 0 $by_row]
  foreach span $spans {
    lassign $span start end
    set points {}
    for {set x $start} {$x < $end} {incr x $step} {
      lappend points $x
    }
    lappend points $end
    foreach x $points {
      set nearest [expr {1 << 40}]
      foreach entry $by_row {
        lassign $entry dy cluster_x
        if {$dy >= $nearest} {
          break
        }
        set nearest [expr {min($nearest, $dy + abs($cluster_x - $x))}]
      }
      incr sample_count
      if {$nearest <= $pitch} {
        incr within
      }
      if {$nearest > $worst} {
        lassign [list $nearest $x $y] worst worst_x worst_y
      }
    }
  }
}
set coverage_text [format "farthest row point %.1f um from a cluster at %.2f %.2f um, %.1f%% of %d row points within %.1f um" \
  [expr {double($worst) / $dbu}] [expr {double($worst_x) / $dbu}] [expr {double($worst_y) / $dbu}] \
  [expr {$sample_count ? 100.0 * $within / $sample_count : 0.0}] $sample_count $spare_pitch]
if {[dict size $centres] == 0} {
  set coverage_text "no cluster near any of $sample_count row points"
}
result "spare coverage" [expr {$sample_count > 0 && [dict size $centres] > 0 && $worst <= $pitch}] $coverage_text

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

# Each pin that the plan takes into use, with the net that it must be on
set spare_insts [dict create]
dict for {cluster members} $found {
  dict for {member inst} $members {
    dict set spare_insts ${cluster}_$member $inst
  }
}
set planned [dict create]
set plan_faults {}
foreach entry $spare_plan {
  if {[llength $entry] != 3} {
    lappend plan_faults "entry {$entry} is not an instance, pin and net"
    continue
  }
  lassign $entry instance pin net_name
  if {![dict exists $spare_insts $instance]} {
    lappend plan_faults "$instance is no spare cell of the layout"
  } elseif {[string match *_tie $instance]} {
    lappend plan_faults "$instance is a tie"
  } elseif {[[dict get $spare_insts $instance] findITerm $pin] eq "NULL"} {
    lappend plan_faults "$instance has no pin $pin"
  } elseif {$pin eq "CLK"} {
    lappend plan_faults "$instance/CLK must stay on its clock tree leaf"
  } elseif {[dict exists $planned $instance/$pin]} {
    lappend plan_faults "$instance/$pin is planned twice"
  } else {
    dict set planned $instance/$pin $net_name
  }
}
set plan_cells [lsort -unique [lmap key [dict keys $planned] {lindex [split $key /] 0}]]
set unplanned [expr {$plan_file eq "" ? "" : " (not in the plan)"}]

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

# The core clock net is the one that the clock pad's p2c pin drives
set clock_root {}
foreach bterm [$block getBTerms] {
  if {[plain_name [$bterm getName]] ne $spare_clock_port || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set p2c [[$iterm getInst] findITerm p2c]
    if {[[[$iterm getInst] getMaster] isPad] && $p2c ne "NULL" && [$p2c getNet] ne "NULL"} {
      set clock_root [$p2c getNet]
    }
  }
}
result "clock root" [expr {$clock_root ne ""}] \
  [expr {$clock_root eq "" ? "no pad p2c net behind port $spare_clock_port" : "[plain_name [$clock_root getName]]"}]

# A clock pin must reach the root through buffers and an even number of
# inverters, as the tree builder lays them
proc clock_path_fault {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "is on no net"
    }
    if {$net eq $::clock_root} {
      return [expr {$inverted ? "reaches $::spare_clock_port inverted" : ""}]
    }
    set drivers [drivers_of $net]
    if {[llength $drivers] != 1} {
      return "meets [plain_name [$net getName]] with [llength $drivers] drivers"
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return "meets [plain_name [$inst getName]] ($master) before the $::spare_clock_port root"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "is more than 64 buffers below any root"
}

# Nets of the scan chains and the scan enable tree carry SCD or SCE pins
proc scan_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {SCD SCE}} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return [lsort -unique $pins]
}

set tie_faults    {}
set clock_faults  {}
set output_faults {}
set scan_faults   {}
set tied 0
set opened 0
set clocked 0
set outputs 0
set checked [dict create]
set in_use [dict create]
dict for {cluster members} $found {
  dict for {member inst} $members {
    set name ${cluster}_$member
    set master [$inst getMaster]
    if {[$master findMTerm SCE] ne "NULL" || [$master findMTerm SCD] ne "NULL"} {
      lappend scan_faults "$name is a scan cell"
    }
    set entry [dict get $expected $member]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set is_planned [dict exists $planned $name/$pin]
      if {$is_planned} {
        set target [dict get $planned $name/$pin]
        dict set checked $name/$pin 1
        dict set in_use $name 1
      }

      # A planned input may load a register output that also feeds the next
      # scan data input, since that leaves the chain as it is
      if {$net ne "NULL" && $pin ne "CLK"} {
        set scan [scan_pins $net]
        if {"SCE" in $scan || ([llength $scan] > 0 && !($is_planned && [$iterm isInputSignal]))} {
          lappend scan_faults "$name/$pin is on scan net [plain_name [$net getName]]"
        }
      }

      if {[$iterm isOutputSignal]} {
        set loads [expr {$net eq "NULL" ? {} : [loads_of $net]}]
        set ports [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
        set names [lmap load $loads {expr {"[plain_name [[$load getInst] getName]]/[[$load getMTerm] getName]"}}]
        set driven [expr {[llength $names] ? [join $names {, }] : {nothing}}]

        # A tie drives exactly its own pin, or nothing once the plan takes
        # that pin into use
        if {[lindex $entry 1] ne ""} {
          set held ${cluster}_[lindex $entry 1]/[lindex $entry 2]
          if {[dict exists $planned $held]} {
            incr opened
            dict set in_use $name 1
            if {[llength $names] > 0 || $ports > 0} {
              lappend tie_faults "$name drives $driven, though $held is planned"
            }
          } elseif {$names ne [list $held] || $ports > 0} {
            lappend tie_faults "$name drives $driven"
            dict set in_use $name 1
          }
          continue
        }

        # A planned output drives its own net, every other output nothing
        if {$is_planned} {
          if {$net eq "NULL" || [plain_name [$net getName]] ne $target} {
            lappend plan_faults "$name/$pin drives [expr {$net eq "NULL" ? "no net" : [plain_name [$net getName]]}], not $target"
          } elseif {[llength $names] == 0 && $ports == 0} {
            lappend plan_faults "$name/$pin drives $target, which has no load"
          } elseif {[llength [drivers_of $net]] != 1} {
            lappend plan_faults "$name/$pin drives $target with [llength [drivers_of $net]] drivers"
          }
        } else {
          incr outputs
          if {[llength $loads] > 0 || $ports > 0} {
            lappend output_faults "$name/$pin drives [llength $loads] pins and $ports ports$unplanned"
            dict set in_use $name 1
          }
        }
        continue
      }

      if {$pin eq "CLK"} {
        incr clocked
        set fault [clock_path_fault $net]
        if {$fault ne ""} {
          lappend clock_faults "$name/CLK $fault"
        }
        continue
      }

      # A planned input is on its planned net, which has one driver
      if {$is_planned} {
        if {$net eq "NULL" || [plain_name [$net getName]] ne $target} {
          lappend plan_faults "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [plain_name [$net getName]]}], not $target"
        } elseif {[llength [drivers_of $net]] != 1} {
          lappend plan_faults "$name/$pin is on $target with [llength [drivers_of $net]] drivers"
        }
        continue
      }

      # Every other input hangs alone on the output of its own tie
      incr tied
      set wanted [expr {$pin in $spare_high_pins ? $spare_tie_high : $spare_tie_low}]
      if {$net eq "NULL"} {
        lappend tie_faults "$name/$pin is on no net$unplanned"
        dict set in_use $name 1
        continue
      }
      set drivers [drivers_of $net]
      set loads [loads_of $net]
      set tie_name ${name}_${pin}_tie
      set fault ""
      if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
        set fault "is on [plain_name [$net getName]] with [llength $drivers] drivers and [llength [$net getBTerms]] ports"
      } elseif {[[[[lindex $drivers 0] getInst] getMaster] getName] ne $wanted} {
        set fault "is driven by [plain_name [[[lindex $drivers 0] getInst] getName]], not a $wanted"
      } elseif {[plain_name [[[lindex $drivers 0] getInst] getName]] ne $tie_name} {
        set fault "is tied by [plain_name [[[lindex $drivers 0] getInst] getName]], not its own tie"
      } elseif {[llength $loads] != 1} {
        set fault "shares its tie with [expr {[llength $loads] - 1}] other pins"
      }
      if {$fault ne ""} {
        lappend tie_faults "$name/$pin $fault$unplanned"
        dict set in_use $name 1
      }
    }
  }
}

dict for {key net_name} $planned {
  if {![dict exists $checked $key]} {
    lappend plan_faults "$key is no signal pin"
  }
}

if {$plan_file ne ""} {
  result "spare plan" [expr {[llength $plan_faults] == 0}] \
    [expr {[llength $plan_faults] ? [faults $plan_faults] : \
      "[dict size $planned] pins of [llength $plan_cells] spare cells on their planned nets"}]
}
result "spare ties" [expr {[llength $tie_faults] == 0 && $tied > 0}] \
  [expr {[llength $tie_faults] ? [faults $tie_faults] : \
    "$tied inputs each on its own tie[expr {$opened ? ", $opened ties of planned inputs open" : ""}]"}]
result "spare clocks" [expr {[llength $clock_faults] == 0 && $clocked > 0}] \
  [expr {[llength $clock_faults] ? [faults $clock_faults] : "$clocked flip-flop clock pins below $spare_clock_port"}]
result "spare outputs" [expr {[llength $output_faults] == 0 && $outputs > 0}] \
  [expr {[llength $output_faults] ? [faults $output_faults] : "$outputs outputs open"}]
result "spare scan" [expr {[llength $scan_faults] == 0}] \
  [expr {[llength $scan_faults] ? [faults $scan_faults] : "no scan cell, no pin on a scan chain or scan enable net"}]

# -----------------------------------------------------------------------------
# Spares used and left
# -----------------------------------------------------------------------------

# A cell is used once any of its pins is off its tie or drives a load, and a
# tie once the pin that it held is taken into use
set kinds {}
foreach {master_name count} $spare_cells {
  lappend kinds [regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1}]
}
set kind_width [lmap kind $kinds {expr {max(5, [string length $kind] + 2)}}]

set used_clusters 0
set logic_total 0
set logic_used 0
set header [format "INFO   %-16s" cluster]
foreach kind $kinds width $kind_width {
  append header [format " %*s" $width $kind]
}
puts "INFO spares in use by cluster, cells used and ties open of each kind"
puts "$header [format %9s ties]"
dict for {cluster members} $found {
  set line [format "INFO   %-16s" $cluster]
  set cluster_used 0
  foreach kind $kinds width $kind_width {
    set used 0
    set count 0
    dict for {member inst} $members {
      if {[regexp "^${kind}_\[0-9\]+\$" $member]} {
        incr count
        incr used [dict exists $in_use ${cluster}_$member]
      }
    }
    incr cluster_used $used
    incr logic_used $used
    incr logic_total $count
    append line [format " %*s" $width $used/$count]
  }
  set ties_open 0
  set ties 0
  dict for {member inst} $members {
    if {[string match *_tie $member]} {
      incr ties
      incr ties_open [dict exists $in_use ${cluster}_$member]
    }
  }
  if {$cluster_used > 0 || $ties_open > 0} {
    incr used_clusters
    puts "$line [format %9s $ties_open/$ties]"
  }
}
puts "INFO   $logic_used of $logic_total logic cells used, [expr {$logic_total - $logic_used}] left,\
  in $used_clusters of [dict size $found] clusters"

puts "INFO spares by kind"
puts [format "INFO   %-16s %9s %9s %6s %6s %6s" cell "a cluster" expected found used left]
set by_kind [dict create]
dict for {member entry} $expected {
  dict incr by_kind [lindex $entry 0]
}
set counted [dict create]
set used_by_kind [dict create]
dict for {cluster members} $found {
  dict for {member inst} $members {
    set master_name [[$inst getMaster] getName]
    dict incr counted $master_name
    dict incr used_by_kind $master_name [dict exists $in_use ${cluster}_$member]
  }
}
dict for {master_name count} $by_kind {
  set seen [expr {[dict exists $counted $master_name] ? [dict get $counted $master_name] : 0}]
  set used [expr {[dict exists $used_by_kind $master_name] ? [dict get $used_by_kind $master_name] : 0}]
  puts [format "INFO   %-16s %9d %9d %6d %6d %6d" $master_name $count \
    [expr {$count * [dict size $found]}] $seen $used [expr {$seen - $used}]]
}

puts "INFO dont_touch: a DEF does not hold it, so it is not checked here"

verdict
