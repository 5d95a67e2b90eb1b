# Flat read-back of the hand-off netlist, parasitics and constraints

if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
set ::env(ESF_BUILD) [file dirname $::env(ESF_OUT)]
source [file dirname [info script]]/../setup.tcl
source [file dirname [info script]]/handoff_ports.tcl
set handoff $::env(ESF_HANDOFF)
set corner [lindex $esf_corners 0]
set step $::env(ESF_READBACK)

# Link the netlist
puts "handoff: reading $handoff/esf.v at $corner"
read_verilog $handoff/esf.v
if {![link_design esf]} {
  puts "CHECK netlist FAIL esf.v does not link"
  exit 1
}
puts "CHECK netlist PASS esf.v links with [llength [get_cells *]] cells"

# Read the parasitics
# Every driven net with a load must be annotated. Drivers without a load (the tree's dummy loads, the unread
# apb_penable) have no wires and are counted apart.
read_spef $handoff/esf.spef
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $report -> partial]} {
  puts "CHECK spef FAIL no annotation report"
  exit 1
}
set unloaded 0
set loaded {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads 0
  if {[llength $net] && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set port [get_ports -quiet [get_full_name $net]]
    if {[llength $port] && [get_property $port direction] eq "output"} {
      incr loads
    }
  }
  if {$loads} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
set ok [expr {![llength $loaded] && $partial == 0}]
puts [format "CHECK spef %s %d drivers unannotated, %d of them without a load, %d partially annotated: %s" \
  [expr {$ok ? "PASS" : "FAIL"}] $unannotated $unloaded $partial [lrange $loaded 0 4]]
if {!$ok} {
  exit 1
}

# Time the ports under the comparison constraints
# Report the mean clock arrival at the registers, counted from the clock pins without a driver
if {$step eq "ports"} {
  handoff_constrain 1
  handoff_write_ports $::env(ESF_OUT)
  source /opt/signoff/sdc.tcl
  foreach clock {clk pclk} {
    puts [format "handoff: mean %s arrival at the registers %.1f ps at %s" $clock [mean_clock_arrival $clock] $corner]
  }
  exit 0
}

# Time the block under the SDC view of one mode
# Any warning or error while the view is read means that it names an object that the netlist lacks.
set mode $::env(ESF_MODE)
with_output_to_variable messages [list read_sdc $handoff/esf_$mode.sdc]
puts -nonewline $messages
set warnings [regexp -all -line {^(Warning|Error)|can't|invalid} $messages]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set timed [expr {[llength [all_clocks]] == 2 && abs($setup) < 1e6 && abs($hold) < 1e6}]
set ok [expr {!$warnings && $timed}]
set figures [open $::env(ESF_OUT) w]
puts $figures [format "mode %s corner %s setup_wns_ps %.1f hold_wns_ps %.1f warnings %d" $mode $corner $setup $hold $warnings]
close $figures
puts [format "\nCHECK sdc_%s %s read with %d warnings and %d clocks; worst setup %.1f ps, worst hold %.1f ps at %s" $mode \
  [expr {$ok ? "PASS" : "FAIL"}] $warnings [llength [all_clocks]] $setup $hold $corner]
exit [expr {$ok ? 0 : 1}]
