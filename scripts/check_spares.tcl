# =============================================================================
# check_spares.tcl
# Spare cell clusters against the spare settings
# =============================================================================

# Run in openroad with CHECK_DEF naming a placed or final DEF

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
proc scan_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {SCD SCE}} {
      return 1
    }
  }
  return 0
}

set tie_faults    {}
set clock_faults  {}
set output_faults {}
set scan_faults   {}
set tied 0
set clocked 0
set outputs 0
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
      if {$net ne "NULL" && $pin ne "CLK" && [scan_net $net]} {
        lappend scan_faults "$name/$pin is on scan net [plain_name [$net getName]]"
      }

      if {[$iterm isOutputSignal]} {
        # A tie drives exactly its own pin, and a cell output drives nothing
        set loads [expr {$net eq "NULL" ? {} : [loads_of $net]}]
        set ports [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
        if {[lindex $entry 1] ne ""} {
          set held [lindex $entry 1]/[lindex $entry 2]
          set names [lmap load $loads {expr {"[plain_name [[$load getInst] getName]]/[[$load getMTerm] getName]"}}]
          if {$names ne [list ${cluster}_$held] || $ports > 0} {
            lappend tie_faults "$name drives [expr {[llength $names] ? [join $names {, }] : {nothing}}]"
          }
        } else {
          incr outputs
          if {[llength $loads] > 0 || $ports > 0} {
            lappend output_faults "$name/$pin drives [llength $loads] pins and $ports ports"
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

      # Every other input hangs alone on the output of its own tie
      incr tied
      set wanted [expr {$pin in $spare_high_pins ? $spare_tie_high : $spare_tie_low}]
      if {$net eq "NULL"} {
        lappend tie_faults "$name/$pin is on no net"
        continue
      }
      set drivers [drivers_of $net]
      set loads [loads_of $net]
      set tie_name ${name}_${pin}_tie
      if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
        lappend tie_faults "$name/$pin is on [plain_name [$net getName]] with [llength $drivers] drivers and [llength [$net getBTerms]] ports"
      } elseif {[[[[lindex $drivers 0] getInst] getMaster] getName] ne $wanted} {
        lappend tie_faults "$name/$pin is driven by [plain_name [[[lindex $drivers 0] getInst] getName]], not a $wanted"
      } elseif {[plain_name [[[lindex $drivers 0] getInst] getName]] ne $tie_name} {
        lappend tie_faults "$name/$pin is tied by [plain_name [[[lindex $drivers 0] getInst] getName]], not its own tie"
      } elseif {[llength $loads] != 1} {
        lappend tie_faults "$name/$pin shares its tie with [expr {[llength $loads] - 1}] other pins"
      }
    }
  }
}

result "spare ties" [expr {[llength $tie_faults] == 0 && $tied > 0}] \
  [expr {[llength $tie_faults] ? [faults $tie_faults] : "$tied inputs each on its own tie"}]
result "spare clocks" [expr {[llength $clock_faults] == 0 && $clocked > 0}] \
  [expr {[llength $clock_faults] ? [faults $clock_faults] : "$clocked flip-flop clock pins below $spare_clock_port"}]
result "spare outputs" [expr {[llength $output_faults] == 0 && $outputs > 0}] \
  [expr {[llength $output_faults] ? [faults $output_faults] : "$outputs outputs open"}]
result "spare scan" [expr {[llength $scan_faults] == 0}] \
  [expr {[llength $scan_faults] ? [faults $scan_faults] : "no scan cell, no pin on a scan chain or scan enable net"}]

# -----------------------------------------------------------------------------
# Counts by kind
# -----------------------------------------------------------------------------

puts [format "%-16s %9s %9s %6s" cell "a cluster" expected found]
set by_kind [dict create]
set counted [dict create]
dict for {member entry} $expected {
  dict incr by_kind [lindex $entry 0]
}
dict for {cluster members} $found {
  dict for {member inst} $members {
    dict incr counted [[$inst getMaster] getName]
  }
}
dict for {master_name count} $by_kind {
  set seen [expr {[dict exists $counted $master_name] ? [dict get $counted $master_name] : 0}]
  puts [format "%-16s %9d %9d %6d" $master_name $count [expr {$count * [dict size $found]}] $seen]
}
puts "INFO dont_touch: a DEF does not hold it, so it is not checked here"

verdict
