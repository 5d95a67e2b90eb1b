# Timing ECO of esf on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/layers.tcl
set step $::env(ESF_ECO_STEP)
set round_tag r[expr {[info exists ::env(ESF_ECO_ROUND)] ? $::env(ESF_ECO_ROUND) : 1}]
if {[info exists ::env(ESF_ECO_PASS)]} {
  append round_tag _$::env(ESF_ECO_PASS)
}
set ::clock_tree_built 1
set eco_in $::env(ESF_ECO_IN)
set eco_out [expr {[info exists ::env(ESF_ECO_OUT)] ? $::env(ESF_ECO_OUT) : ""}]
set spef [expr {[info exists ::env(ESF_ECO_SPEF)] ? $::env(ESF_ECO_SPEF) : ""}]
if {$step ni {extract opens mend clock judge trim skew repair slew setup hold report route}} {
  error "eco: ESF_ECO_STEP is $step, not extract, opens, mend, clock, judge, trim, skew, repair, slew, setup, hold, report or\
    route"
}

# Extract the routed layout
# A session of its own: extraction drops the router's patches, so its database is never written.
if {$step eq "extract"} {
  read_db $eco_in
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $esf_platform/rcx_patterns.rules
  write_spef $spef
  puts "esf: wrote [file tail $spef]"
  exit 0
}

# One guide over a net's pins' bounding box, 2 um larger on each side, on every signal layer from M2 to M7
proc box_guide {net} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layers [lmap name {M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes [$bpin getBBox]
    }
  }
  set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin)}]
  set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin)}]
  set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin)}]
  set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin)}]
  set rect [odb::new_Rect $x0 $y0 $x1 $y1]
  for {set k 0} {$k < [llength $layers]} {incr k} {
    set via [lindex $layers [expr {min($k + 1, [llength $layers] - 1)}]]
    odb::dbGuide_create $net [lindex $layers $k] $via $rect 0
  }
}

# Route in detail the nets without wires
# DRT-1231 (a pin without access point) can stop the router on nets that the ECO did not touch: their wires
# are dropped as well and the router runs once more.
proc route_nets {report} {
  set block [ord::get_db_block]
  if {[catch {detailed_route -output_drc $report -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set dropped 0
    foreach word [regexp -all -inline {[^\s'"]+} $message] {
      set net [$block findNet $word]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
      }
    }
    if {!$dropped} {
      error "eco: DRT-1231 names no routed net: $message"
    }
    puts "esf: 5_3_eco: detailed_route stopped with DRT-1231; $dropped more nets dropped, routing again"
    detailed_route -output_drc $report -verbose 1
  }
}

# Nets of two or more pins without a wire
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# List the open nets of a routed database
# Nets of two or more pins without a wire, and nets whose driver the extraction annotates only in part (a wire
# that misses a pin). The names go to ESF_ECO_OPENS, one a line; an empty file means none.
if {$step eq "opens"} {
  read_db $eco_in
  set block [ord::get_db_block]
  set names [unrouted_nets]
  set unrouted [llength $names]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $esf_platform/rcx_patterns.rules
  write_spef $::env(ESF_ECO_OPENS).spef
  read_spef $::env(ESF_ECO_OPENS).spef
  file delete $::env(ESF_ECO_OPENS).spef
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found ([0-9]+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $report -> partial]} {
    error "eco: no parasitic annotation report"
  }
  # The drivers follow their section's heading; those of the partial section are the open nets
  set section ""
  set open 0
  foreach line [split $report \n] {
    set text [string trim $line]
    if {[regexp {^Found [0-9]+ (partially )?unannotated drivers} $text -> part]} {
      set section [expr {$part eq "" ? "none" : "partial"}]
      continue
    }
    if {$text eq "" || $section ne "partial"} {
      continue
    }
    set pin [get_pins -quiet $text]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $text]}]
    if {![llength $net]} {
      error "eco: the annotation report names $text, which is neither pin nor net"
    }
    set name [[sta::sta_to_db_net $net] getName]
    if {$name ni $names} {
      lappend names $name
      incr open
    }
  }
  set channel [open $::env(ESF_ECO_OPENS) w]
  foreach name $names {
    puts $channel $name
  }
  close $channel
  puts "esf: 5_3_eco: $unrouted nets of two or more pins without a wire, $open more partly annotated ($unannotated drivers unannotated, $partial partly)"
  exit 0
}

# Route again the nets that the opens step listed
# Run eco-2's incremental detailed route left 22 nets of unchanged cells without wires, and sign-off's LVS found
# 25 more nets open, without any message from the router. Each listed net loses its wire, keeps its guides (a
# box guide where it has none) and is routed again.
if {$step eq "mend"} {
  read_db $eco_in
  set block [ord::get_db_block]
  esf_set_layers
  set channel [open $::env(ESF_ECO_OPENS)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: the opens list names $name, which is no net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![llength [$net getGuides]]} {
      box_guide $net
    }
  }
  puts "esf: 5_3_eco: [llength $names] open nets routed again"
  route_nets $esf_build/reports/5_3_eco_mend_drc.rpt
  write_db $eco_out
  puts "esf: saved [file tail $eco_out]"
  exit 0
}

# Read the database with its parasitics at one corner
# The SPEF is read again after the constraints, since OpenSTA times a load set after the parasitics wrongly
# until then.
read_db $eco_in
set block [ord::get_db_block]
set corner [lindex $esf_corners 0]
if {[info exists ::env(ESF_ECO_MODE)]} {
  set ::SIGNOFF_MODE $::env(ESF_ECO_MODE)
}
set mode [expr {[info exists ::SIGNOFF_MODE] ? $::SIGNOFF_MODE : "flow"}]
if {$step ne "route"} {
  read_spef -corner $corner $spef
}
read_sdc $esf_root/flow/esf.sdc
set_propagated_clock [all_clocks]

# Leave scan_en free in shift mode
# With scan_en tied to 1, OpenSTA passes no clock edge through the kit's ICG cells (the when condition of their
# clock arc), so the registers behind every clock gate go untimed; sign-off reads a copy of the Liberty without
# that condition. Left free, the session times the functional paths as well, which only adds hold checks.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
esf_set_rc

# Estimate the nets that the extraction does not hold (new and split nets) from scaled wire values
# On run route-3's routed layout the extracted wire capacitance of the nets on the 40 worst clk paths at SS was
# 1.23 times their placement estimate for nets above 3 fF (1.02 over a sample of every 37th net), and the placement
# estimate read setup +5.7 ps where the extraction read -45.1 ps. The ECO's new nets lie on those paths, so their
# estimate takes ESF_ECO_RC_SCALE (1.25) times the wire resistance and capacitance of esf_set_rc.
set rc_scale [expr {[info exists ::env(ESF_ECO_RC_SCALE)] ? $::env(ESF_ECO_RC_SCALE) : 1.25}]
set scene [sta::cmd_scene]
foreach {kind resistance capacitance} [list \
    -signal [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene] \
    -clock [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene]] {
  set_wire_rc $kind -resistance [expr {[sta::resistance_sta_ui $resistance] * 1e-6 * $rc_scale}] \
    -capacitance [expr {[sta::capacitance_sta_ui $capacitance] * 1e-6 * $rc_scale}]
}
puts [format "esf: 5_3_eco: estimated wires at %.2f times: signal %.5f kohm/um and %.5f fF/um" $rc_scale \
  [expr {[sta::resistance_sta_ui [est::wire_signal_resistance $scene]] * 1e-6}] \
  [expr {[sta::capacitance_sta_ui [est::wire_signal_capacitance $scene]] * 1e-6}]]
set_dont_use $esf_dont_use
esf_set_layers
esf_set_adjustments
if {$step ne "route"} {
  estimate_parasitics -placement
  read_spef -corner $corner $spef
  report_parasitic_annotation
}

# The pins of a net, as the routed database's snapshot lists them
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Estimate again every net whose pins differ from those of the routed database
# read_spef gives a net that an earlier step split with a buffer, or that took over the loads of a removed
# buffer, the parasitics of the routed net, with the old pins; such nets are estimated from their placement.
proc estimate_changed_nets {} {
  global block
  if {![info exists ::env(ESF_ECO_BASE_CELLS)] || ![file exists $::env(ESF_ECO_BASE_CELLS).nets]} {
    return
  }
  set snapshot $::env(ESF_ECO_BASE_CELLS).nets
  set base {}
  set channel [open $snapshot]
  while {[gets $channel line] >= 0} {
    dict set base [lindex $line 0] [lindex $line 1]
  }
  close $channel
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $base $name] && [dict get $base $name] eq [net_pins $net]} {
      continue
    }
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "eco: OpenSTA finds no net $name"
    }
    est::estimate_parasitic_net $sta_net
    incr changed
  }
  puts "esf: 5_3_eco: $changed nets whose pins changed since the routed database estimated from their placement"
}
if {$step ne "route"} {
  estimate_changed_nets
}

# Summarise slack
proc report_stage {stage} {
  global esf_build corner mode
  set summary [open $esf_build/reports/${stage}_summary.txt w]
  puts $summary "# Generated by flow/eco.tcl: $stage, corner $corner, mode $mode, extracted parasitics"
  set scene [sta::find_scene $corner]
  foreach {side name} {max setup min hold} {
    puts $summary [format "%s_%s_wns_ps %.1f" $name $corner [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    puts $summary [format "%s_%s_tns_ps %.1f" $name $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  close $summary
  puts "esf: $stage: [join [lrange [split [string trim [exec cat $esf_build/reports/${stage}_summary.txt]] \n] 1 end] {, }]"
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $esf_build/reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $esf_build/reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $esf_build/reports/${stage}_electrical.txt
}

# Count slew and capacitance violators
proc electrical_count {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  return [regexp -all -line {\(VIOLATED\)$} $text]
}

# Give the loads over the slew limit a buffer at their centre, one for each net; return the count
# The buffers are named BUFFER_TAG_N and their nets NET_TAG_N.
proc buffer_slow_loads {buffer_tag net_tag} {
  global block
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set slow {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name]} {
      continue
    }
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm isClocked]} {
      continue
    }
    dict lappend slow [[$iterm getNet] getName] $iterm
  }
  set split 0
  dict for {net_name iterms} $slow {
    set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
    set units [$block getDbUnitsPerMicron]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $units}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $units}]
    set pins [lmap iterm $iterms {get_pins [string map {[ \\[ ] \\]} [string map {\\ {}} [$iterm getName]]]}]
    set old_net [get_nets -of_objects [lindex $pins 0]]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
      -buffer_name ${buffer_tag}_$split -net_name ${net_tag}_$split
    est::estimate_parasitic_net $old_net
    est::estimate_parasitic_net [get_nets -of_objects [lindex $pins 0]]
    puts [format "esf: 5_3_eco: %d loads of %s over the slew limit buffered at (%.1f, %.1f) um" [llength $iterms] \
      $net_name $x $y]
    incr split
  }
  return $split
}

# List the cells of the routed database
# The route step moves and routes again only what differs from this list.
proc write_base_cells {} {
  global block
  if {[file exists $::env(ESF_ECO_BASE_CELLS)]} {
    return
  }
  set channel [open $::env(ESF_ECO_BASE_CELLS) w]
  foreach inst [$block getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  close $channel
  set channel [open $::env(ESF_ECO_BASE_CELLS).nets w]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      puts $channel [list [$net getName] [net_pins $net]]
    }
  }
  close $channel
}

# Delay the earliest clock sinks
# Skew counts over every flop, latch and SRAM clock pin of clk at SS. A sink whose arrival lies more than
# ESF_SKEW_TARGET (ps) below the latest gets delay buffers ahead of its clock pin; in run route-3 that was one
# SRAM, whose buffer hangs beside a leaf of the tap tree (263.8 ps against 271.8 ps for the next sink).
if {$step eq "clock"} {
  write_base_cells
  set skew_target $::env(ESF_SKEW_TARGET)
  set buffer_delay 20.0
  sta::worst_slack_cmd max
  set arrivals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin_name clk
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      set pin_name CLK
    } else {
      continue
    }
    set pin [get_pins "[$inst getName]/$pin_name"]
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin [get_full_name $pin]] vertices] 0] rise max]
    if {$path ne "NULL" && $path ne ""} {
      lappend arrivals [list [sta::time_sta_ui [$path arrival]] [get_full_name $pin]]
    }
  }
  if {![llength $arrivals]} {
    error "eco: no clk sink is timed"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set latest [lindex $arrivals end 0]
  set floor [expr {$latest - $skew_target}]
  puts [format "esf: 5_3_eco: clk sinks from %.1f ps at %s to %.1f ps at %s" {*}[lindex $arrivals 0] {*}[lindex $arrivals end]]
  set inserted 0
  foreach entry $arrivals {
    lassign $entry arrival name
    if {$arrival >= $floor} {
      break
    }
    set count [expr {min(3, int(ceil(($floor - $arrival) / $buffer_delay)))}]
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $name] -buffer_name eco_clock_$inserted \
        -net_name eco_clock_net_$inserted
      incr inserted
    }
    puts [format "esf: 5_3_eco: clock pin %s at %.1f ps, %.1f ps below the floor: %d delay buffers" $name $arrival \
      [expr {$floor - $arrival}] $count]
  }
  puts "esf: 5_3_eco: $inserted clock delay buffers"
  write_db $eco_out
  puts "esf: saved [file tail $eco_out]"
  exit 0
}

# Speed up the latest clock sinks
# Insertion counts over every flop, latch, clock gate and SRAM clock pin of clk at SS, as the clock check does.
# While the latest lies above ESF_INSERTION_TARGET (ps), the clock buffer that drives it, through a clock
# gate where there is one, takes the next larger size. A size is taken back when it does not make that sink
# earlier, when another sink comes later than it was, or when the skew rises over ESF_SKEW_TARGET (ps) and over
# the skew before the size: in a trial of the third round on run eco-4's layout, a BUFx6f for a setup delay
# buffer took the latest sink from 350.6 ps to 342.2 ps and the skew from 78.9 ps to 78.4 ps, and was taken
# back under the former rule (skew within ESF_SKEW_TARGET only). Run eco-3's routing took the latest sink from
# 347.3 ps to 350.0 ps (u_refill.hold_data_q[26], behind a clock gate on leaf clkbuf_leaf_8_clk_tap_0_0), so
# the later rounds trim on the routed extraction.
proc clock_arrivals {} {
  global block
  sta::worst_slack_cmd max
  set arrivals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clocked 1
    if {[$master isBlock]} {
      set pin_name clk
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      set pin_name CLK
    } elseif {[string match ICG* [$master getName]]} {
      set pin_name CLK
      set clocked 0
    } else {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if {![llength $pin] || [lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin [get_full_name $pin]] vertices] 0] rise max]
    if {$path ne "NULL" && $path ne ""} {
      lappend arrivals [list [sta::time_sta_ui [$path arrival]] [get_full_name $pin] [$inst findITerm $pin_name] $clocked]
    }
  }
  if {![llength $arrivals]} {
    error "eco: no clk sink is timed"
  }
  return [lsort -real -index 0 $arrivals]
}

proc sink_arrival {name} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $name] vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

# Skew over the clocked elements (no clock gates), as the clock check counts it
proc clock_skew {arrivals} {
  set clocked [lsearch -all -inline -index 3 $arrivals 1]
  return [expr {[lindex $clocked end 0] - [lindex $clocked 0 0]}]
}

# The clock buffers ahead of a clock pin, nearest first, through clock gates
proc clock_drivers {iterm} {
  set buffers {}
  for {set depth 0} {$depth < 6 && [llength $buffers] < 3} {incr depth} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master]} {
      lappend buffers $inst
      set iterm [$inst findITerm A]
    } else {
      break
    }
  }
  return $buffers
}

# The clock pin of the clock gate ahead of a sink, or the sink's own, and the leaf buffer that drives it
proc leaf_load {iterm} {
  set driver ""
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
  }
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    return {}
  }
  return [list $iterm $inst]
}

# Estimate nets from their placement, as estimate_changed_nets does
# A net whose pins a step changes keeps the routed parasitics of its old pins until it is estimated again.
proc estimate_nets {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# Distance (um) between the centres of two instances, Manhattan
proc inst_distance {a b} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {(abs(([$box_a xMin] + [$box_a xMax]) - ([$box_b xMin] + [$box_b xMax])) +
    abs(([$box_a yMin] + [$box_a yMax]) - ([$box_b yMin] + [$box_b yMax]))) / 2.0 / $units}]
}

# Slack at a pin (ps); 1e6 where the pin is missing or untimed
proc pin_slack {name side} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return 1e6
  }
  set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  return [expr {[string is double -strict $slack] ? $slack : 1e6}]
}

# Judge a routed round against the limits
# The steps of a round aim inside the limits, for the change of their nets when they are routed. A routed
# round's extraction is sign-off's, so a later round starts only where that extraction misses a limit itself:
# setup and hold at 0 ps, Liberty's slew and capacitance, and at SS in func mode the specification's 350 ps
# of clk insertion and 80 ps of skew. Each view writes one line to ESF_ECO_JUDGE: the view, pass or miss, and
# the figures.
if {$step eq "judge"} {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]

  # Judge slew ESF_JUDGE_SLEW_MARGIN (percent) inside the kit's limit of 320 ps, for the difference between this
  # extraction and sign-off's; a load within the margin makes another round, whose slew steps buffer it
  set slew_limit [expr {320.0 * (100.0 - $::env(ESF_JUDGE_SLEW_MARGIN)) / 100.0}]
  set_max_transition $slew_limit [current_design]
  set electrical [electrical_count]
  set misses {}
  if {$corner eq "ss" && $setup < 0} {
    lappend misses setup
  }
  if {$hold < 0} {
    lappend misses hold
  }
  if {$electrical} {
    lappend misses electrical
  }
  set figures [format "setup %.1f ps, hold %.1f ps, %d pins over %.1f ps of slew or the capacitance limit" $setup $hold \
    $electrical $slew_limit]
  if {$corner eq "ss" && $mode eq "func"} {
    set arrivals [clock_arrivals]
    set latest [lindex $arrivals end 0]
    set skew [clock_skew $arrivals]
    if {$latest > 350.0} {
      lappend misses insertion
    }
    if {$skew > 80.0} {
      lappend misses skew
    }
    append figures [format ", clk latest sink %.1f ps, skew %.1f ps" $latest $skew]
  }
  set verdict [expr {[llength $misses] ? "miss [join $misses ,]" : "pass"}]
  set channel [open $::env(ESF_ECO_JUDGE) a]
  puts $channel "$mode $corner $verdict: $figures"
  close $channel
  puts "esf: 5_3_eco: judge $mode $corner: $verdict ($figures)"
  exit 0
}

if {$step eq "trim"} {
  write_base_cells
  set target $::env(ESF_INSERTION_TARGET)
  set sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set db [ord::get_db]
  set arrivals [clock_arrivals]
  puts [format "esf: 5_3_eco: clk sinks from %.1f ps at %s to %.1f ps at %s" {*}[lrange [lindex $arrivals 0] 0 1] \
    {*}[lrange [lindex $arrivals end] 0 1]]
  set over 0
  foreach entry $arrivals {
    if {[lindex $entry 0] > $target} {
      incr over
    }
  }
  puts [format "esf: 5_3_eco: %d clk sinks above %s ps, skew %.1f ps" $over $target [clock_skew $arrivals]]
  set skew_target $::env(ESF_SKEW_TARGET)

  # Take out the setup delay buffers that are no longer needed
  # The skew step of an earlier round put them ahead of registers that missed setup; the later rounds' setup
  # sizing left some of those registers with more slack than the buffer's delay. On run eco-4's third round,
  # 10 of the 18 sinks above 345 ps sat behind such buffers, u_mac.u_gfmul.pipelined.partial_high_q[105] with
  # 74.3 ps of setup at D against 30.7 ps of buffer delay. A sink above ESF_INSERTION_TARGET (ps) loses its
  # buffer when its D pin keeps ESF_SETUP_TARGET (ps) and 5 ps more without it.
  set setup_target $::env(ESF_SETUP_TARGET)
  set removed 0
  foreach entry [lreverse $arrivals] {
    lassign $entry arrival name iterm
    if {$arrival <= $target} {
      break
    }
    set buffer ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set buffer [$candidate getInst]
      }
    }
    if {$buffer eq "" || ![string match eco_skew_* [$buffer getName]]} {
      continue
    }
    set register [regsub {/CLK$} $name ""]
    set delay [expr {$arrival - [sink_arrival [$buffer getName]/A]}]
    set setup [pin_slack $register/D max]
    if {$setup - $delay < $setup_target + 5.0} {
      puts [format "esf: 5_3_eco: %s keeps %s: %.1f ps of setup at D, %.1f ps of buffer delay" $register \
        [$buffer getName] $setup $delay]
      continue
    }
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm Y] getNet]
    foreach load [$out_net getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $in_net
      }
    }
    puts [format "esf: 5_3_eco: %s loses %s: %.1f ps of setup at D, %.1f ps of buffer delay" $register \
      [$buffer getName] $setup $delay]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    est::estimate_parasitic_net [sta::find_net [$in_net getName]]
    incr removed
  }
  if {$removed} {
    set arrivals [clock_arrivals]
  }
  puts [format "esf: 5_3_eco: %d setup delay buffers taken out; clk sinks to %.1f ps at %s, skew %.1f ps" $removed \
    {*}[lrange [lindex $arrivals end] 0 1] [clock_skew $arrivals]]

  # Size up the buffers ahead of the latest sink, one at a time
  # A size that was taken back is tried again after the next accepted one, which may have been its driver's.
  # The setup delay buffers on one net step up together: a larger one loads their common clock gate, and on
  # run eco-4's third round one BUFx6f took its sink from 350.2 ps to 340.2 ps and a sibling from 349.9 ps to
  # about 350.9 ps, so that sizing them one at a time never brought the latest sink down.
  set done {}
  set resized 0
  set rehung 0
  for {set pass 0} {$pass < 32} {incr pass} {
    lassign [lindex $arrivals end] latest name iterm
    if {$latest <= $target} {
      break
    }
    set improved 0

    # Hang the sink's clock gate, or the sink, on a nearer leaf of the same branch
    # Run eco-4's leaf clkbuf_leaf_8_clk_tap_0_0 stood at x = 103.5 um and drove four clock gates at x = 72 to
    # 75 um, 30 um away, beside its sibling leaf clkbuf_leaf_9_clk_tap_0_0; their registers
    # (u_refill.hold_data_q[26] and others) were the latest sinks once the setup delay buffers were sized.
    # The nearest sibling leaf that stands at least 10 um nearer takes the pin; the move is judged as a size is.
    set load [leaf_load $iterm]
    if {[llength $load] && ![dict exists $done rehang:[[lindex $load 0] getInst]]} {
      lassign $load pin leaf
      set gate [$pin getInst]
      dict set done rehang:$gate 1
      set own [inst_distance $leaf $gate]
      set nearest ""
      set best [expr {$own - 10.0}]
      foreach sibling [[[$leaf findITerm A] getNet] getITerms] {
        set other [$sibling getInst]
        if {$other eq $leaf || ![$sibling isInputSignal] || ![string match clkbuf_leaf_* [$other getName]]} {
          continue
        }
        set distance [inst_distance $other $gate]
        if {$distance < $best} {
          set best $distance
          set nearest $other
        }
      }
      if {$nearest ne ""} {
        set old_net [$pin getNet]
        set new_net [[$nearest findITerm Y] getNet]
        $pin disconnect
        $pin connect $new_net
        estimate_nets [list $old_net $new_net]
        set trial [clock_arrivals]
        set after [lindex [lsearch -inline -index 1 -exact $trial $name] 0]
        set skew [clock_skew $trial]
        set skew_bound [expr {max($skew_target, [clock_skew $arrivals])}]
        set what [format "%s/%s from %s (%.1f um) to %s (%.1f um)" [$gate getName] [[$pin getMTerm] getName] \
          [$leaf getName] $own [$nearest getName] $best]
        if {$after < $latest - 0.5 && [lindex $trial end 0] <= $latest && $skew <= $skew_bound} {
          puts [format "esf: 5_3_eco: %s: %s from %.1f to %.1f ps, latest %.1f ps, skew %.1f ps" $what $name $latest \
            $after [lindex $trial end 0] $skew]
          set arrivals $trial
          incr rehung
          set done {}
          dict set done rehang:$gate 1
          continue
        }
        $pin disconnect
        $pin connect $old_net
        estimate_nets [list $old_net $new_net]
        puts [format "esf: 5_3_eco: %s left %s at %.1f ps, the latest sink at %.1f ps, with %.1f ps of skew; taken\
          back" $what $name $after [lindex $trial end 0] $skew]
      }
    }

    foreach inst [clock_drivers $iterm] {
      if {[dict exists $done [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUFx[0-9]+f?)(_.*)$} $master -> size suffix]} {
        continue
      }
      set index [lsearch -exact $sizes $size]
      if {$index < 0 || $index == [llength $sizes] - 1} {
        dict set done [$inst getName] 1
        continue
      }
      set larger [$db findMaster [lindex $sizes [expr {$index + 1}]]$suffix]
      if {$larger eq "NULL"} {
        error "eco: no master [lindex $sizes [expr {$index + 1}]]$suffix"
      }
      set group [list $inst]
      if {[string match eco_skew_* [$inst getName]]} {
        foreach sibling [[[$inst findITerm A] getNet] getITerms] {
          set other [$sibling getInst]
          if {$other ne $inst && [string match eco_skew_* [$other getName]] && [$sibling isInputSignal] &&
              [[$other getMaster] getName] eq $master} {
            lappend group $other
          }
        }
      }
      foreach member $group {
        $member swapMaster $larger
      }
      set trial [clock_arrivals]
      set after [lindex [lsearch -inline -index 1 -exact $trial $name] 0]
      set skew [clock_skew $trial]
      set skew_bound [expr {max($skew_target, [clock_skew $arrivals])}]
      set names [join [lmap member $group {$member getName}] " "]
      if {$after < $latest - 0.5 && [lindex $trial end 0] <= $latest && $skew <= $skew_bound} {
        puts [format "esf: 5_3_eco: %s from %s to %s: %s from %.1f to %.1f ps, latest %.1f ps, skew %.1f ps" $names \
          $master [$larger getName] $name $latest $after [lindex $trial end 0] $skew]
        set arrivals $trial
        incr resized [llength $group]
        set improved 1
        set done {}
        break
      }
      foreach member $group {
        $member swapMaster [$db findMaster $master]
        dict set done [$member getName] 1
      }
      puts [format "esf: 5_3_eco: %s to %s left %s at %.1f ps, the latest sink at %.1f ps, with %.1f ps of skew;\
        taken back" $names [$larger getName] $name $after [lindex $trial end 0] $skew]
    }
    if {!$improved} {
      puts [format "esf: 5_3_eco: %s at %.1f ps has no clock buffer left to size" $name $latest]
      set arrivals [clock_arrivals]
      break
    }
  }
  puts [format "esf: 5_3_eco: %d clock buffers sized, %d clock pins on a nearer leaf; clk sinks from %.1f ps at %s\
    to %.1f ps at %s, skew %.1f ps" $resized $rehung {*}[lrange [lindex $arrivals 0] 0 1] {*}[lrange [lindex $arrivals end] 0 1] [clock_skew $arrivals]]
  report_stage 5_3_eco_${corner}_${round_tag}_trim
  write_db $eco_out
  puts "esf: saved [file tail $eco_out]"
  exit 0
}

# Delay the clock of endpoints that miss setup
# On run eco-3's routed extraction the 14 endpoints under 0 ps were registers of the multiplier's partial
# products behind net58069, whose wire buffer stands 40 um from its loads (71.5 ps of wire, a 215 ps transition
# at fanout46499/A). Sizing in a session read +5.2 ps there and the next session -36.8 ps, since repair_timing
# estimates a resized cell's nets from their placement. A register under ESF_SETUP_TARGET (ps) gets delay
# buffers ahead of its clock pin, one at a time and at most three, while the paths that it launches keep the
# target as well, its D pin keeps 40 ps of hold at SS for the FF hold steps, and its clock stays at or below
# ESF_INSERTION_TARGET (ps), judged by the delay that its last buffer added. The rounds give this step a lower
# bound than the trim step (ECO_SKEW_INSERTION in flow/backend.mk): the new clock net of a delay buffer is
# estimated from its placement here, and in run eco-4 routing took such a register
# (u_mac.u_gfmul.pipelined.partial_high_upper_q[12]) from the allowed 345 ps to 350.6 ps.

if {$step eq "skew"} {
  write_base_cells
  set target $::env(ESF_SETUP_TARGET)
  set insertion_target $::env(ESF_INSERTION_TARGET)
  sta::worst_slack_cmd max
  set registers {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $target -group_path_count 10000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects [get_pins [get_full_name $pin]]]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]] || [get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    dict set registers [get_full_name $cell] 1
  }
  puts "esf: 5_3_eco: [dict size $registers] registers with a D pin under $target ps of setup"
  set inserted 0
  foreach register [dict keys $registers] {
    set before [pin_slack $register/D max]
    set reason "met"
    set step_delay 20.0
    for {set k 0} {$k < 3} {incr k} {
      set setup [pin_slack $register/D max]
      if {$setup >= $target} {
        set reason "met"
        break
      }
      set launch [expr {min([pin_slack $register/QN max], [pin_slack $register/Q max])}]
      set hold [pin_slack $register/D min]
      set arrival [sink_arrival $register/CLK]
      if {$launch < $target + 25.0} {
        set reason [format "launch slack %.1f ps" $launch]
        break
      }
      if {$hold < 40.0} {
        set reason [format "hold %.1f ps at D" $hold]
        break
      }
      if {$arrival + $step_delay > $insertion_target} {
        set reason [format "clock at %.1f ps" $arrival]
        break
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $register/CLK] \
        -buffer_name eco_skew_${round_tag}_$inserted -net_name eco_skew_net_${round_tag}_$inserted
      incr inserted
      set step_delay [expr {[sink_arrival $register/CLK] - $arrival}]
    }
    puts [format "esf: 5_3_eco: %s: setup %.1f to %.1f ps with %d delay buffers (%s)" $register $before \
      [pin_slack $register/D max] $k $reason]
  }
  puts "esf: 5_3_eco: $inserted clock delay buffers for setup"
  report_stage 5_3_eco_${corner}_${round_tag}_skew
  write_db $eco_out
  puts "esf: saved [file tail $eco_out]"
  exit 0
}

# Repair port buffers, slew and capacitance
# The SS session in flow mode (scan_en free), so that the scan_en net and its clock-gate SE pins are repaired
# too. repair_design keeps ESF_SLEW_MARGIN (percent) below the slew limit here and in the setup step: run
# eco-2 had no slew miss before routing and 26 (up to 341.2 ps against 320 ps) on its routed extraction.
if {$step eq "repair"} {
  write_base_cells
  report_stage 5_3_eco_${corner}_before
  puts "esf: 5_3_eco: [electrical_count] slew and capacitance violations before repair"
  set before [llength [$block getInsts]]

  # Buffer every scan input that drives logic directly
  set buffered 0
  foreach port [get_ports scan_in*] {
    set net [get_nets [get_full_name $port]]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set direct 1
    foreach load $loads {
      set master [get_property [get_cells -of_objects $load] ref_name]
      if {[string match BUF* $master] && [llength $loads] == 1} {
        set direct 0
      }
    }
    if {$direct && [llength $loads]} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -buffer_name eco_port_${round_tag}_$buffered \
        -net_name eco_port_net_${round_tag}_$buffered
      incr buffered
    }
  }
  puts "esf: 5_3_eco: $buffered scan inputs given a port buffer"

  # Move port buffers to their pins
  # Global placement left 153 port buffers of run route-3 more than 40 um from their pins; m_axi_wlast's stood
  # 129 um away, and its port wire took 78.8 ps with a 272 ps transition at the port at SS, which the block's
  # timing model does not carry in full (check-handoff: +16.8 ps). A buffer farther than ESF_PORT_DISTANCE
  # (um, cell centre to pin centre, Manhattan) goes to the nearest place in the core; the route step
  # legalises it, and repair_design below buffers the longer wire on its inner side.
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$::env(ESF_PORT_DISTANCE) * $units}]
  set core [$block getCoreArea]
  set port_nets {}
  set moved_ports {}
  set farthest 0.0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
    if {$distance <= $limit} {
      continue
    }
    set farthest [expr {max($farthest, $distance / double($units))}]
    set width [$master getWidth]
    set height [$master getHeight]
    $inst setLocation [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}] \
      [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set port_nets [$net getName] 1
      }
    }
    dict set moved_ports [$inst getName] 1
  }
  foreach name [dict keys $port_nets] {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  puts [format "esf: 5_3_eco: %d port buffers moved to their pins (farthest %.1f um away)" \
    [dict size $moved_ports] $farthest]

  repair_design -slew_margin $::env(ESF_SLEW_MARGIN)
  puts "esf: 5_3_eco: [electrical_count] slew and capacitance violations after repair_design"

  # Buffer the loads that repair_design leaves over the slew limit
  # In run clean-1's second round repair_design left 14 of net54840's 15 loads over the limit (up to 330.3 ps
  # against 320 ps at SS) in each of its sessions: a BUFx16f drives them from 19 um or more to their left,
  # spread over 64 x 72 um, on the wire that the routing of every net gave them.
  set split [buffer_slow_loads eco_slew_${round_tag} eco_slew_net_${round_tag}]
  puts "esf: 5_3_eco: [electrical_count] slew and capacitance violations after $split load buffers"
  report_stage 5_3_eco_${corner}_repaired
  puts "esf: 5_3_eco: [expr {[llength [$block getInsts]] - $before}] cells added in the repair step"
  write_db $eco_out
  puts "esf: saved [file tail $eco_out]"
  exit 0
}

# Buffer the loads near the slew limit at one corner
# The other steps repair slew at SS only, and repair_design there sizes up the driver of a slow load, which
# does little where the wire gives the slew; a long wire's slew is about as slow at FF as at SS. On
# 5_2_route.odb of commit f9713dc a BUFx10 that drives 15 loads about 120 um away (net50004) gives them
# 321.6 ps at SS and 317.1 ps at FF. Here every load over the slew limit less ESF_SLEW_MARGIN (percent) at
# this corner gets a buffer at the centre of its net's such loads. The limit is the kit's, 320 ps at every
# corner.
if {$step eq "slew"} {
  write_base_cells
  set before [llength [$block getInsts]]
  puts "esf: 5_3_eco: [electrical_count] slew and capacitance violations at $corner before the slew step"
  set limit [expr {320.0 * (100.0 - $::env(ESF_SLEW_MARGIN)) / 100.0}]
  set_max_transition $limit [current_design]
  set near [electrical_count]
  set split [buffer_slow_loads eco_slew_${round_tag}_$corner eco_slew_net_${round_tag}_$corner]
  puts [format "esf: 5_3_eco: %d pins over %.1f ps or the capacitance limit at %s; %d load buffers; %d left" $near \
    $limit $corner $split [electrical_count]]
  report_stage 5_3_eco_${corner}_${round_tag}_slew
  puts "esf: 5_3_eco: [expr {[llength [$block getInsts]] - $before}] cells added in the slew step"
  write_db $eco_out
  puts "esf: saved [file tail $eco_out]"
  exit 0
}

# Repair setup at SS by sizing
# A session of its own, so that every net that repair_design changed is estimated afresh. In run route-3 the
# repair step's own repair_timing buffered nets whose split halves kept their extracted parasitics: it read
# +1.0 ps after 16 resizes, then -19.6 ps after three buffers, and ended at -15.8 ps. Sizing and threshold
# swaps alone leave every wire in place. The sizing raised the load of nets near the slew limit (21 pins up
# to 403 ps in a trial), so repair_design runs after it, and the sizing once more, in up to three rounds.
# repair_timing estimates each net on a resized cell from its placement in place of its extracted
# parasitics, so a session that read +5.1 ps read -14.7 ps when opened again. The session therefore aims at
# ESF_SETUP_MARGIN (ps) and writes its database unchanged when it opens at ESF_SETUP_TARGET (ps) or more,
# with no slew or capacitance miss; flow/eco_rounds.sh runs it until then, at most four times.
if {$step eq "setup"} {
  set target $::env(ESF_SETUP_TARGET)
  report_stage 5_3_eco_${corner}_${round_tag}_setup_before
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set violations [electrical_count]
  if {$wns >= $target && !$violations} {
    puts [format "esf: 5_3_eco: setup met: %.1f ps at SS (target %.1f ps), no slew or capacitance miss" $wns $target]
    write_db $eco_out
    puts "esf: saved [file tail $eco_out]"
    exit 0
  }
  puts [format "esf: 5_3_eco: setup opens at %.1f ps at SS with %d slew and capacitance misses" $wns $violations]
  for {set pass 1} {$pass <= 3} {incr pass} {
    repair_timing -setup -setup_margin $::env(ESF_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
      -skip_buffer_removal -skip_gate_cloning -verbose
    set violations [electrical_count]
    puts [format "esf: 5_3_eco: setup pass %d: %.1f ps at SS, %d slew and capacitance violations" $pass \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] $violations]
    if {!$violations} {
      break
    }
    repair_design -slew_margin $::env(ESF_SLEW_MARGIN)
    puts "esf: 5_3_eco: [electrical_count] slew and capacitance violations after repair_design"
  }
  report_stage 5_3_eco_${corner}_${round_tag}_setup_after
  write_db $eco_out
  puts "esf: saved [file tail $eco_out]"
  exit 0
}

# Mend hold misses of one corner and mode
# repair_timing -hold made no progress in 30 minutes on the globally routed block (run route-2) and leaves
# endpoints such as a chain's first scan input straight from its port. A chain of BUFx2 goes in front of each
# failing pin instead, sized from the buffer's delay at this corner, in up to eight rounds. ESF_HOLD_MARGIN (ps)
# covers the gap between this session's timing of split nets and sign-off's.
if {$step eq "hold"} {
  set hold_margin $::env(ESF_HOLD_MARGIN)
  set buffer_delay [dict get {ss 30.0 tt 18.0 ff 14.0} $corner]
  report_stage 5_3_eco_hold_${round_tag}_${mode}_${corner}_before
  set before [llength [$block getInsts]]
  set mended 0
  for {set round 0} {$round < 8} {incr round} {
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
      set pin [$path_end pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      dict set misses [get_full_name $pin] [sta::time_sta_ui [$path_end slack]]
    }
    if {![dict size $misses]} {
      break
    }
    set inserted 0
    set kept 0
    dict for {name slack} $misses {
      set count [expr {min(8, max(1, int(ceil(($hold_margin - $slack) / $buffer_delay))))}]

      # Keep 10 ps of setup at SS
      if {$corner eq "ss"} {
        set setup [get_property [get_pins $name] slack_max]
        if {![string is double -strict $setup]} {
          set setup 1e6
        }
        set count [expr {min($count, int(floor(($setup - 10.0) / $buffer_delay)))}]
      }
      if {$count < 1} {
        incr kept
        continue
      }
      for {set k 0} {$k < $count} {incr k} {
        set tag ${round_tag}_${mode}_${corner}_$mended
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] -buffer_name eco_hold_$tag \
          -net_name eco_hold_net_$tag
        incr mended
        incr inserted
      }
    }
    puts "esf: 5_3_eco: hold $mode $corner round $round: [dict size $misses] endpoints, $inserted delay buffers,\
      $kept left for want of setup slack"
    if {!$inserted} {
      break
    }
  }
  report_stage 5_3_eco_hold_${round_tag}_${mode}_${corner}_after
  puts "esf: 5_3_eco: hold $mode $corner: [expr {[llength [$block getInsts]] - $before}] delay buffers in all"
  write_db $eco_out
  puts "esf: saved [file tail $eco_out]"
  exit 0
}

# Report slack of one corner and mode
if {$step eq "report"} {
  report_stage 5_3_eco_${mode}_$corner
  puts "esf: 5_3_eco: [electrical_count] slew and capacitance violations at $corner"
  exit 0
}

# Legalise and route the changed nets
# Cells of the routed database (ESF_ECO_BASE) that kept their master and place are LOCKED, so that only new and
# resized cells move. Every net on a new, resized or moved cell loses its wires and is routed again.
# ESF_ECO_ROUTE=0 stops before detailed routing and writes the unrouted database, for a trial.
set placed {}
set channel [open $::env(ESF_ECO_BASE_CELLS)]
while {[gets $channel line] >= 0} {
  lassign $line name master x y
  dict set placed $name [list $master $x $y]
}
close $channel
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set location [$inst getLocation]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}$location]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    dict set moved $inst 1
  }
}
global_route -start_incremental
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed $net 1
      }
    }
  }
}
# Nets whose pins differ from the routed database's snapshot, such as one that took over a removed buffer's
# loads, are routed again too
if {[file exists $::env(ESF_ECO_BASE_CELLS).nets]} {
  set channel [open $::env(ESF_ECO_BASE_CELLS).nets]
  set snapshot {}
  while {[gets $channel line] >= 0} {
    dict set snapshot [lindex $line 0] [lindex $line 1]
  }
  close $channel
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $snapshot [$net getName]] || [dict get $snapshot [$net getName]] ne [net_pins $net])} {
      dict set changed $net 1
    }
  }
}
# Nets on which an earlier try stopped the router (DRT-0206, DRT-1231) lose their wires as well: those of
# this step's earlier tries (ESF_ECO_DROP_NETS, each must exist) and those of earlier rounds
# (ESF_ECO_DROP_EARLIER, where the net still exists; flow/eco_rounds.sh)
if {[info exists ::env(ESF_ECO_DROP_NETS)]} {
  foreach name $::env(ESF_ECO_DROP_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: ESF_ECO_DROP_NETS names $name, which is no net"
    }
    dict set changed $net 1
  }
  puts "esf: 5_3_eco: [llength $::env(ESF_ECO_DROP_NETS)] nets named by this step's earlier tries routed again as well"
}
if {[info exists ::env(ESF_ECO_DROP_EARLIER)] && [llength $::env(ESF_ECO_DROP_EARLIER)]} {
  set found 0
  foreach name $::env(ESF_ECO_DROP_EARLIER) {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set changed $net 1
      incr found
    }
  }
  puts "esf: 5_3_eco: $found of [llength $::env(ESF_ECO_DROP_EARLIER)] nets that stopped earlier rounds' routing routed again as well"
}
# Every changed net gets new guides
# The incremental global route routes again only the nets that changed while it was open. A net made in an
# earlier session on a cell that legalisation left in place got no guide, and the detailed router leaves a
# net without guides unrouted: run eco-2's final layout had 113 nets of two or more pins without a wire
# (138 opens in sign-off's LVS). Each changed net is therefore handed to the global router while the
# incremental global route is open (disconnecting and joining a pin again did not give them guides).
foreach net [dict keys $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  grt::add_net_to_route $net
}
puts "esf: 5_3_eco: [dict size $moved] new, resized or moved cells, [dict size $changed] nets to route again"
set count [open $eco_out.changed w]
puts $count [dict size $changed]
close $count
global_connect
global_route -end_incremental

# Guides for the changed nets that the global router left without any
# In a trial on run eco-2's database the incremental global route left 91 of the 2,828 changed nets without
# guides, among them nets of repair_design's wire buffers, with grt::add_net_to_route as without it; their
# cause is not found. Each such net gets one guide over its pins' bounding box (box_guide).
set boxed 0
foreach net [dict keys $changed] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getGuides]]} {
    continue
  }
  box_guide $net
  incr boxed
}
puts "esf: 5_3_eco: $boxed changed nets without guides from the global router given a box guide"

# Every changed net of two or more pins must have guides, or the detailed router leaves it unrouted
set unguided {}
foreach net [dict keys $changed] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco: [llength $unguided] changed nets have no guides after global routing: [lrange $unguided 0 9]"
}
if {![dict size $changed]} {
  write_db $eco_out
  puts "esf: 5_3_eco: nothing changed; saved [file tail $eco_out]"
  exit 0
}

if {[info exists ::env(ESF_ECO_ROUTE)] && $::env(ESF_ECO_ROUTE) eq "0"} {
  write_db $eco_out
  puts "esf: 5_3_eco: stopped before detailed routing (ESF_ECO_ROUTE=0); saved [file tail $eco_out]"
  exit 0
}

# Route every net again from its guides where the round changed many nets
# Routed with the other nets' wires kept, the ECO's routing stopped with DRT-1231 (a pin without access point)
# on pins of unchanged flops whose nets kept their wires: u_refill.u_first_addr.seg_low[2]/SE in run eco-3
# (3,613 nets routed again), u_refill.u_keystream.entry[18][125]/SE and u_refill.u_keystream.entry[1][52]/D in
# run clean-1 (2,618 nets), 1.0 and 2.3 um from new cells. A full pin_access at the legalised placement gave
# those pins their access points of the routed database, and neither it nor the router taking its access
# points as they stood (-no_pin_access) kept the first of them from stopping the router again. With the wire
# of the first pin's net dropped, the router passed that pin. Rounds of 25 to 341 changed nets (runs eco-4 and
# eco-5) routed with the other wires kept.
# So where more than ESF_ECO_FULL_ROUTE_NETS nets changed, or ESF_ECO_FULL_ROUTE is 1 (the rounds script's
# fourth try after three stops), the wires of every signal net are dropped and each net is routed again from its
# guides, the unchanged nets' from the global route of the routed database (each of the 124,091 nets of
# clean-1's first round has guides), as the full route did. That routing moved clean-1's first round from
# +12.5 ps of setup at SS and +6.0 ps of hold at FF in the ECO's estimate to +8.0 ps and -2.2 ps (shift mode),
# and left 24 slew violations at SS, up to 20 ps over the limit.
# The opens step (a session of its own, since extraction drops the router's patches) lists the nets that are
# left without a wire or open, and the mend step routes them again.
set full_nets [expr {[info exists ::env(ESF_ECO_FULL_ROUTE_NETS)] ? $::env(ESF_ECO_FULL_ROUTE_NETS) : 1000}]
if {[dict size $changed] > $full_nets || ([info exists ::env(ESF_ECO_FULL_ROUTE)] && $::env(ESF_ECO_FULL_ROUTE) eq "1")} {
  set unwired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "esf: 5_3_eco: wires of $unwired more nets dropped; every signal net is routed again"
} else {
  puts "esf: 5_3_eco: [dict size $changed] changed nets routed again, the other wires kept"
}
route_nets $esf_build/reports/5_3_eco_drc.rpt
puts "esf: 5_3_eco: [llength [unrouted_nets]] nets of two or more pins without a wire after routing"
write_db $eco_out
puts "esf: saved [file tail $eco_out]"
