# =============================================================================
# scan_check.tcl
# Run the scan shift testbench and judge its verdict
# =============================================================================

# tclsh scripts/scan_check.tcl LOG COMMAND...
#
# COMMAND is the simulator call, which comes from the make include.

if {[llength $argv] < 2} {
  puts stderr "usage: tclsh scan_check.tcl LOG COMMAND..."
  exit 2
}
set log_file [lindex $argv 0]
set command  [lrange $argv 1 end]

set chain_count 8
set time_limit  [expr {[info exists env(SCAN_CHECK_SECONDS)] ? $env(SCAN_CHECK_SECONDS) : 1800}]

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

# The limit is kept by coreutils timeout, which exits 124 when it ends the run
file mkdir [file dirname $log_file]
set status 0
if {[catch {exec timeout $time_limit {*}$command >& $log_file} message options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS"} {
    set status [lindex $code 2]
  } else {
    set status -1
    puts "SCAN CHECK FAIL: the command did not start: $message"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set passed   0
set failed   0
set measured 0
if {[file readable $log_file]} {
  set channel [open $log_file r]
  foreach line [split [read $channel] \n] {
    if {[string match "SCAN: chain *" $line]} {
      puts $line
      incr measured
    } elseif {[string match "*SCAN CHECK FAIL*" $line]} {
      puts $line
      incr failed
    } elseif {$line eq "SCAN CHECK PASS"} {
      incr passed
    }
  }
  close $channel
}

set reasons {}
if {$status == 124} {
  lappend reasons "the run passed its limit of $time_limit s"
} elseif {$status != 0} {
  lappend reasons "the command exited with $status"
}
if {$failed > 0} {
  lappend reasons "$failed failure lines"
}
if {$passed != 1} {
  lappend reasons "no verdict line"
}
if {$measured != $chain_count} {
  lappend reasons "$measured of $chain_count chains measured"
}

if {[llength $reasons] == 0} {
  puts "SCAN CHECK PASS ($log_file)"
  exit 0
}
puts "SCAN CHECK FAIL: [join $reasons {, }] ($log_file)"
exit 1
