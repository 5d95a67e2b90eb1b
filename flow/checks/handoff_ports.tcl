# Port timing of the hand-off read-back

# Largest difference between the model and the flat block at a port (ps)
# doc/integration.rst, section Read-back, derives it.
set handoff_tolerance 10.0

# Ports left out of the comparison
# Clocks, the asynchronous resets, scan_en (held at 0 on both sides) and apb_penable, which nothing reads.
set handoff_untimed {clk pclk rst_n apb_presetn scan_en apb_penable}

proc handoff_group {port} {
  switch -regexp -- $port {
    {^m_axi_} { return axi }
    {^(spill|refill)_} { return streams }
    {^aes_} { return aes }
    {^(apb_|irq)} { return apb }
    {^scan_} { return scan }
  }
  return other
}

# Constrain the ports against the clock pins
# Port delays of 0 at both bounds against the clk or pclk pin, the drive and load of flow/esf.sdc, the
# functional mode and its derates. The models carry the derates already, so the test top derates its
# drivers only.
proc handoff_constrain {flat} {
  global handoff_untimed
  create_clock -name clk -period 937.5 [get_ports clk]
  create_clock -name pclk -period 10000.0 [get_ports pclk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_load 10 [all_outputs]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[regsub {\[[0-9]+\]$} $name {}] in $handoff_untimed} {
      continue
    }
    set clock [expr {[handoff_group $name] eq "apb" ? "pclk" : "clk"}]
    if {[get_property $port direction] eq "input"} {
      set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $port
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  if {$flat} {
    foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_128x64} {
      set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
      set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
    }
  } else {
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */esf]
    set_timing_derate -late 1.0 -cell_delay [get_lib_cells */esf]
  }
}

# Read the slack of a port in ps, or none
proc handoff_slack {port side} {
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return [format %.2f $value]
}

# Write the late and early slack of every timed port
# For an input these are its setup and hold checks, for an output its clock-to-output at both bounds.
proc handoff_write_ports {path} {
  global handoff_untimed
  sta::worst_slack_cmd max
  set table [open $path w]
  puts $table "# port direction group late_slack_ps early_slack_ps"
  set count 0
  set names [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
  foreach name [lsort -dictionary $names] {
    set port [get_ports $name]
    if {[regsub {\[[0-9]+\]$} $name {}] in $handoff_untimed} {
      continue
    }
    puts $table [join [list $name [get_property $port direction] [handoff_group $name] \
      [handoff_slack $port max] [handoff_slack $port min]] \t]
    incr count
  }
  close $table
  puts "handoff: wrote $count ports to $path"
}

# Compare the model's port slack with the flat block's, per port group
# A positive difference means that the model is optimistic. Returns the number of failed items.
proc handoff_compare {flat_path corner tool} {
  global handoff_tolerance
  if {![file exists $flat_path]} {
    puts "CHECK ports_${corner}_$tool FAIL $flat_path does not exist"
    return 1
  }
  set source [open $flat_path]
  set flat {}
  while {[gets $source line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      close $source
      puts "CHECK ports_${corner}_$tool FAIL unparsed line in $flat_path: $line"
      return 1
    }
    dict set flat [lindex $fields 0] [lrange $fields 1 end]
  }
  close $source
  if {![dict size $flat]} {
    puts "CHECK ports_${corner}_$tool FAIL no port in $flat_path"
    return 1
  }

  sta::worst_slack_cmd max
  set worst {}
  set missing {}
  dict for {name entry} $flat {
    lassign $entry direction group flat_late flat_early
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      lappend missing "$name (no port)"
      continue
    }
    set kinds [expr {$direction eq "input" ? {setup hold} : {late early}}]
    foreach kind $kinds flat_value [list $flat_late $flat_early] side {max min} {
      set model_value [handoff_slack $port $side]
      set item "$group $direction $kind"
      if {$flat_value eq "none" && $model_value eq "none"} {
        continue
      }
      if {$flat_value eq "none" || $model_value eq "none"} {
        lappend missing "$name $kind (flat $flat_value, model $model_value)"
        continue
      }
      set difference [expr {$model_value - $flat_value}]
      if {![dict exists $worst $item] || abs($difference) > abs([lindex [dict get $worst $item] 0])} {
        dict set worst $item [list $difference $name [expr {[dict exists $worst $item] ? [lindex [dict get $worst $item] 2] + 1 : 1}]]
      } else {
        dict set worst $item [lreplace [dict get $worst $item] 2 2 [expr {[lindex [dict get $worst $item] 2] + 1}]]
      }
    }
  }

  set failed 0
  foreach item [lsort [dict keys $worst]] {
    lassign [dict get $worst $item] difference name count
    set verdict [expr {abs($difference) <= $handoff_tolerance ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts [format "CHECK ports_%s_%s_%s %s %d ports, largest difference %+.2f ps at %s (tolerance %.1f ps)" \
      $corner $tool [string map {" " _} $item] $verdict $count $difference $name $handoff_tolerance]
  }
  if {[llength $missing]} {
    incr failed
    puts "CHECK ports_${corner}_${tool}_arcs FAIL [llength $missing] port checks timed on one side only: [lrange $missing 0 4]"
  } else {
    puts "CHECK ports_${corner}_${tool}_arcs PASS every port check of the flat block has its arc in the model"
  }
  return $failed
}
