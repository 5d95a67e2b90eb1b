# Clock tree check of esf

source [file dirname [info script]]/../setup.tcl
source [file dirname [info script]]/../layers.tcl
set check_db $::env(ESF_CHECK_DB)
set corner [lindex $esf_corners 0]
set failures 0

# Limits of the specification (ps)
set insertion_limit 350.0
set skew_limit 80.0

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
# A routed database (clk has wires) is extracted with the kit's rules unless a SPEF is given; a globally
# routed one is estimated from its routes, a placed one from its placement.
if {[info exists ::env(ESF_CHECK_SPEF)] && $::env(ESF_CHECK_SPEF) ne ""} {
  read_spef $::env(ESF_CHECK_SPEF)
  set parasitics "SPEF [file tail $::env(ESF_CHECK_SPEF)]"
} elseif {[$block findNet clk] ne "NULL" && [[$block findNet clk] getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $esf_platform/rcx_patterns.rules
  # The extraction reaches the timer only through a SPEF
  set spef_copy [file join $::env(ESF_BUILD) extracted_[pid].spef]
  write_spef $spef_copy
  read_spef $spef_copy
  file delete $spef_copy
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  esf_set_layers
  esf_set_rc
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  # Estimate the tree's wires on M6, as the tree step does (flow/cts.tcl)
  esf_set_rc
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Find the sinks of the tree
# Every flop and latch clock pin, every clock gate's clock pin and every SRAM clock pin. Insertion counts
# over all of them. Skew counts over the clocked elements (flops, latches, SRAMs): a clock gate's clock pin
# comes one gate delay ahead of its registers by design, so its arrival is reported but not skewed.
set sinks {}
set clocked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set pin clk
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
    set pin CLK
  } else {
    continue
  }
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    puts "CHECK sinks FAIL no timing pin for [$inst getName]/$pin"
    exit 1
  }
  lappend sinks $sta_pin
  dict set clocked $sta_pin [expr {![string match ICG* $master]}]
}

# Record the slew limit that the constraints set on clock paths
# set_max_transition -clock_path is passed through; its value is kept for the slew item.
set clock_slew_limit {}
rename set_max_transition esf_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limit
  if {"-clock_path" in $args} {
    lappend clock_slew_limit [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
  }
  esf_set_max_transition {*}$args
}

# Find the pins of the clock network
# From each clock port through buffers, inverters and clock gates to the sinks.
proc tree_pins {port} {
  global block
  set pins {}
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![$iterm isInputSignal] || [dict exists $seen $inst]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        dict set seen $inst 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Measure each mode
# In shift mode scan_en holds every clock gate's SE at 1, and OpenSTA then passes no edge through the gate.
# The gates are transparent there, so the case analysis is lifted from scan_en for the measurement: no
# other pin of the clock network depends on it.
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  set clock_slew_limit {}
  read_sdc $esf_root/flow/esf.sdc
  if {$mode eq "shift" && [llength $both]} {
    unset_case_analysis [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  set both {}
  foreach clock {clk pclk} {
    set arrivals {}
    foreach pin $sinks {
      set vertex [lindex [$pin vertices] 0]
      set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$path eq "NULL" || $path eq ""} {
        continue
      }
      if {[lsearch -exact [lmap object [get_property $pin clocks] {get_name $object}] $clock] < 0} {
        continue
      }
      lappend arrivals [list [sta::time_sta_ui [$path arrival]] [sta::get_full_name $pin] [dict get $clocked $pin]]
    }
    set item "${mode}_${corner}_$clock"
    if {![llength $arrivals]} {
      result insertion_$item 0 "no sink of $clock is timed"
      continue
    }
    set sorted [lsort -real -index 0 $arrivals]
    lassign [lindex $sorted end] latest latest_pin
    result insertion_$item [expr {$latest <= $insertion_limit}] \
      [format "%d sinks, latest %.1f ps at %s (limit %.0f ps)" [llength $arrivals] $latest $latest_pin $insertion_limit]
    set gates [lsearch -all -inline -index 2 $sorted 0]
    if {[llength $gates]} {
      puts [format "CHECK gates_$item INFO %d clock gates, clock pins from %.1f ps to %.1f ps" [llength $gates] \
        [lindex $gates 0 0] [lindex $gates end 0]]
    }
    set sorted [lsearch -all -inline -index 2 $sorted 1]
    if {![llength $sorted]} {
      result skew_$item 0 "no clocked element of $clock is timed"
      continue
    }
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    result skew_$item [expr {$skew <= $skew_limit}] \
      [format "%d clocked elements, %.1f ps, from %.1f ps at %s to %.1f ps at %s (limit %.0f ps)" [llength $sorted] $skew $earliest $earliest_pin $latest $latest_pin $skew_limit]
    lappend both {*}$sorted
  }

  # Skew clk and pclk as one clock in shift mode
  # The tester drives both from one source there, and paths run between the two trees.
  if {$mode eq "shift" && [llength $both]} {
    set sorted [lsort -real -index 0 $both]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    result skew_${mode}_${corner}_clk_pclk [expr {$skew <= $skew_limit}] \
      [format "%d clocked elements, %.1f ps, from %.1f ps at %s to %.1f ps at %s (limit %.0f ps)" [llength $sorted] $skew $earliest $earliest_pin $latest $latest_pin $skew_limit]
  }

  # Collect sinks that no clock reaches
  set untimed {}
  foreach pin $sinks {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL" || $path eq ""} {
      lappend untimed [sta::get_full_name $pin]
    }
  }
  result clocked_${mode}_$corner [expr {![llength $untimed]}] \
    "[llength $sinks] sinks, [llength $untimed] without a clock: [lrange $untimed 0 4]"

  # Check the slew at every pin of the tree
  set worst 0.0
  set worst_pin none
  foreach port {clk pclk} {
    foreach name [tree_pins $port] {
      set pin [sta::find_pin $name]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [string map {\\ {}} $name]
      }
    }
  }
  set sink_worst 0.0
  set sink_worst_pin none
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {$slew > $sink_worst} {
      set sink_worst $slew
      set sink_worst_pin [sta::get_full_name $pin]
    }
  }
  puts [format "CHECK sink_slew_${mode}_$corner INFO worst %.1f ps at %s" $sink_worst $sink_worst_pin]
  if {[llength $clock_slew_limit]} {
    set limit [tcl::mathfunc::min {*}$clock_slew_limit]
    result slew_${mode}_$corner [expr {$worst <= $limit}] [format "worst %.1f ps at %s (limit %.1f ps)" $worst $worst_pin $limit]
  } else {
    puts [format "CHECK slew_${mode}_$corner PASS worst %.1f ps at %s; the constraints set no clock-path limit" $worst $worst_pin]
  }
}

if {$failures} {
  puts "clock_tree: $failures item(s) failed at $corner on $check_db ($parasitics)"
  exit 1
}
puts "clock_tree: all items passed at $corner on $check_db ($parasitics)"
exit 0
