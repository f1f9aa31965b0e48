# =============================================================================
# scan_chains.tcl
# Chain lengths from the stitch report as simulator plusargs
# =============================================================================

# tclsh scripts/scan_chains.tcl PLACE_LOG PLUSARG_FILE

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scan_chains.tcl PLACE_LOG PLUSARG_FILE"
  exit 2
}
lassign $argv report_file plusarg_file

proc fail {message} {
  puts "SCAN CHAINS FAIL: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Scan-in pins by chain
# -----------------------------------------------------------------------------

set scan_in_pins {
  adc0_data[0] adc0_data[1]
  adc1_data[0] adc1_data[1] adc1_data[2]
  adc3_data[0] adc3_data[1] adc3_data[2]
}
set chain_count [llength $scan_in_pins]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

if {[catch {open $report_file r} channel]} {
  fail "cannot read $report_file"
}
set lines [split [read $channel] \n]
close $channel

set lengths [dict create]
foreach line $lines {
  if {![string match "SCAN: chain *" $line]} {
    continue
  }
  if {![regexp {^SCAN: chain +([0-9]+) +([0-9]+) cells +from +(\S+)$} $line -> chain length pad]} {
    fail "unparsed line in $report_file: $line"
  }
  if {$chain >= $chain_count} {
    fail "chain $chain is beyond the $chain_count chains"
  }
  if {[dict exists $lengths $chain]} {
    fail "chain $chain is reported twice"
  }
  set pin [lindex $scan_in_pins $chain]
  if {[string first $pin $pad] < 0} {
    fail "chain $chain starts at $pad, not at the pad of $pin"
  }
  if {$length < 1} {
    fail "chain $chain has no cells"
  }
  dict set lengths $chain $length
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $lengths $chain]} {
    fail "chain $chain is missing from $report_file"
  }
}

# -----------------------------------------------------------------------------
# Plusargs
# -----------------------------------------------------------------------------

file mkdir [file dirname $plusarg_file]
set channel [open $plusarg_file w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $channel "+chain_length_$chain=[dict get $lengths $chain]"
  puts [format "SCAN CHAINS: chain %d  %5d cells  from %s" $chain [dict get $lengths $chain] \
          [lindex $scan_in_pins $chain]]
}
close $channel
