# Parasitic correlation of esf: estimates against extraction

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/layers.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set corner [lindex $esf_corners 0]
set view $::env(ESF_CORR_VIEW)
set out $::env(ESF_CORR_OUT)
set path_count 20
file mkdir $out

# Read the database and its parasitics
# An extracted view reads the SPEF before and after the constraints, as signoff does. The estimates run on the
# globally routed database, which has the routed database's netlist and placement.
if {$view eq "extracted"} {
  read_db $::env(ESF_CORR_DB)
  read_spef -corner $corner $::env(ESF_CORR_SPEF)
  read_sdc $esf_root/flow/esf.sdc
  set_propagated_clock [all_clocks]
  read_spef -corner $corner $::env(ESF_CORR_SPEF)
  set labels [list $::env(ESF_CORR_LABEL)]
} elseif {$view eq "estimates"} {
  read_db $::env(ESF_CORR_DB)
  read_sdc $esf_root/flow/esf.sdc
  set_propagated_clock [all_clocks]
  esf_set_rc
  esf_set_layers
  if {![grt::have_routes]} {
    error "correlation: $::env(ESF_CORR_DB) holds no global routes"
  }
  set labels {placement global_route}
} else {
  error "correlation: ESF_CORR_VIEW is $view, not extracted or estimates"
}

# Write the worst paths of a side as pins and transitions
proc write_paths {side file} {
  global path_count
  set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 $path_count-1]
  set channel [open $file w]
  foreach path_end $ends {
    set points {}
    foreach point [get_property $path_end points] {
      lappend points [get_full_name [$point pin]] [expr {[$point edge] eq "^" ? "rise" : "fall"}]
    }
    puts $channel $points
  }
  close $channel
  puts "correlation: [llength $ends] worst $side paths written to $file"
}

# Report one path, forced through its pins and transitions
proc path_report {side points} {
  set options {}
  set last [expr {[llength $points] / 2 - 1}]
  set index 0
  foreach {name edge} $points {
    set object [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
    if {$index == 0} {
      lappend options -${edge}_from $object
    } elseif {$index == $last} {
      lappend options -${edge}_to $object
    } else {
      lappend options -${edge}_through $object
    }
    incr index
  }
  sta::redirect_string_begin
  report_checks -path_delay $side {*}$options -format full_clock_expanded -fields {slew cap input_pins} -digits 3
  return [sta::redirect_string_end]
}

# Split a path report into clock, data and check figures
# The data path starts at the first point of the path, a register output or an input port; the clock arrival
# at launch is the last clock pin above it (for an input port, the reference pin of its external delay), and at
# capture the endpoint's clock pin. Times are in ps.
proc parse_report {text start} {
  set result [dict create points {} launch {} capture {} edge 0 crpr 0 library 0 slack {}]
  set section launch
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
      continue
    }
    set at [lsearch -regexp $words {^[\^v]$}]
    if {$at > 0 && [string is double -strict [lindex $words $at-1]]} {
      set numbers [lrange $words 0 $at-1]
      set pin [lindex $words $at+1]
      set time [lindex $numbers end]
      set delay [lindex $numbers end-1]
      set slew [lindex $numbers end-2]
      set cap [expr {[llength $numbers] == 4 ? [lindex $numbers 0] : ""}]
      if {$section eq "launch" && $pin eq $start} {
        set section data
      }
      if {$section eq "data"} {
        dict lappend result points [list $pin [lindex $words $at] $delay $slew $cap]
      } elseif {$section eq "launch"} {
        dict set result launch $time
      } elseif {$section eq "capture"} {
        dict set result capture [expr {$time - [dict get $result edge]}]
      }
      continue
    }
    set label [join [lrange $words [expr {[string is double -strict [lindex $words 1]] ? 2 : 1}] end]]
    if {$label eq "data arrival time"} {
      set section capture
    } elseif {$section eq "capture" && [string match "clock * edge)" $label]} {
      dict set result edge [lindex $words 1]
      dict set result capture 0
    } elseif {$label eq "clock reconvergence pessimism"} {
      dict set result crpr [lindex $words 0]
    } elseif {[string match "library * time" $label]} {
      dict set result library [lindex $words 0]
    } elseif {[string match "slack (*)" $label]} {
      dict set result slack [lindex $words 0]
    }
  }
  if {[dict get $result slack] eq "" || [dict get $result launch] eq "" || ![llength [dict get $result points]]} {
    error "correlation: no path, clock or slack in the report:\n$text"
  }
  return $result
}

# Measure each net of a path: wire capacitance, pins, lengths by global and detailed route
proc net_figures {pin} {
  global corner
  if {[llength [get_ports -quiet $pin]]} {
    set net [get_nets $pin]
  } else {
    set net [get_nets -of_objects [get_pins $pin]]
  }
  set name [get_full_name $net]
  set scene [sta::find_scene $corner]
  set wire [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}]
  set db_net [sta::sta_to_db_net $net]
  set pins [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}]
  return [list $name $wire $pins]
}

proc route_lengths {names file} {
  if {![grt::have_routes]} {
    error "correlation: the routed database holds no global routes"
  }
  report_wire_length -net $names -global_route -detailed_route -file $file
}

# Time the paths in each view
foreach {side corner_file} [list max $out/paths_${corner}_max.txt min $out/paths_${corner}_min.txt] {
  if {![file exists $corner_file]} {
    if {$view ne "extracted"} {
      error "correlation: $corner_file is missing; run the extracted reference view first"
    }
    write_paths $side $corner_file
  }
}

foreach label $labels {
  if {$label eq "placement"} {
    estimate_parasitics -placement
  } elseif {$label eq "global_route"} {
    estimate_parasitics -global_routing
  }
  set channel [open $out/${label}_${corner}.tsv w]
  puts $channel "# Generated by flow/correlation.tcl: view $label, corner $corner, mode func"
  puts $channel [format "wns\tmax\t%.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $channel [format "wns\tmin\t%.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set nets {}
  foreach side {max min} {
    set source [open $out/paths_${corner}_${side}.txt]
    set index 0
    while {[gets $source points] >= 0} {
      set text [path_report $side $points]
      set figures [parse_report $text [lindex $points 0]]
      puts $channel [join [list path $side $index [lindex $points 0] [lindex $points end-1] [dict get $figures slack] \
        [dict get $figures launch] [dict get $figures capture] [dict get $figures crpr] [dict get $figures library]] \t]
      foreach point [dict get $figures points] {
        lassign [net_figures [lindex $point 0]] net wire pins
        dict set nets $net 1
        puts $channel [join [list point $side $index {*}$point $net [format %.3f $wire] $pins] \t]
      }
      incr index
    }
    close $source
  }
  close $channel
  puts "correlation: $label at $corner written to $out/${label}_${corner}.tsv"
}

# Record route lengths of the paths' nets
if {$view eq "extracted"} {
  route_lengths [dict keys $nets] $out/lengths_${corner}.txt
  puts "correlation: route lengths written to $out/lengths_${corner}.txt"
}
