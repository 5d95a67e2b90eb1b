# Scan enable check of esf

source [file dirname [info script]]/../setup.tcl
set check_db $::env(ESF_CHECK_DB)
set corner [lindex $esf_corners 0]
set failures 0

# Print one result
proc result {item ok detail} {
  global failures
  if {$ok} {
    puts "CHECK $item PASS $detail"
  } else {
    puts "CHECK $item FAIL $detail"
    incr failures
  }
}

if {![file exists $check_db]} {
  puts "CHECK database FAIL $check_db does not exist"
  exit 1
}
read_db $check_db
set block [ord::get_db_block]

# Read the parasitics
# The final layout comes with its sign-off SPEF. Any other database, such as a bad input, is estimated from
# its placement.
if {[info exists ::env(ESF_CHECK_SPEF)] && $::env(ESF_CHECK_SPEF) ne ""} {
  if {![file exists $::env(ESF_CHECK_SPEF)]} {
    puts "CHECK parasitics FAIL $::env(ESF_CHECK_SPEF) does not exist"
    exit 1
  }
  read_spef $::env(ESF_CHECK_SPEF)
  set parasitics "SPEF [file tail $::env(ESF_CHECK_SPEF)]"
} else {
  esf_set_rc
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Time shift mode with scan_en free
# Both sign-off modes hold scan_en by case analysis. Here it keeps the port budget of shift mode (4 ns of the
# 10 ns clock), so its change must reach every SE pin within the rest of the shift cycle, and not before the
# hold window of the edge it follows.
set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
read_sdc $esf_root/flow/esf.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Find the SE pins of the scan flops and clock gates
set se_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    set pin [sta::find_pin "[$inst getName]/SE"]
    if {$pin eq "NULL" || $pin eq ""} {
      result se_pins 0 "no timing pin for [$inst getName]/SE"
      continue
    }
    lappend se_pins $pin
  }
}
result se_pins [expr {[llength $se_pins] > 0}] "[llength $se_pins] SE pins of scan flops and clock gates"

# Check that scan_en reaches every SE pin
# The walk follows the tree from the port through buffers and inverters. The database escapes the brackets
# of bus names, and the timer does not.
set reached {}
set nets [list [[$block findBTerm scan_en] getNet]]
set seen {}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SE"} {
      dict set reached [string map {\\ {}} "[$inst getName]/SE"] 1
    }
    if {![$iterm isInputSignal] || [dict exists $seen $inst] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set seen $inst 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
}
set unreached {}
foreach pin $se_pins {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend unreached [get_full_name $pin]
  }
}
result reach_$corner [expr {![llength $unreached]}] \
  "[llength $unreached] of [llength $se_pins] SE pins not reached from scan_en: [lrange $unreached 0 4]"

# Check setup and hold at every SE pin
# A pin that no clock times counts as failed.
foreach {kind property} {setup slack_max hold slack_min} {
  set worst 1e30
  set worst_pin none
  set untimed {}
  foreach pin $se_pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || $slack > 1e20} {
      lappend untimed [get_full_name $pin]
      continue
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  set timed [expr {[llength $se_pins] - [llength $untimed]}]
  result ${kind}_$corner [expr {$timed > 0 && ![llength $untimed] && $worst >= 0.0}] \
    [format "%d SE pins timed, worst slack %.1f ps at %s; %d untimed: %s" $timed $worst $worst_pin \
      [llength $untimed] [lrange $untimed 0 4]]
}

# Report the worst paths
report_checks -from [get_ports scan_en] -path_delay max -fields {slew cap fanout} -digits 1
report_checks -from [get_ports scan_en] -path_delay min -fields {slew cap fanout} -digits 1

if {$failures} {
  puts "scan_enable: $failures item(s) failed at $corner on $check_db ($parasitics)"
  exit 1
}
puts "scan_enable: all items passed at $corner on $check_db ($parasitics)"
exit 0
