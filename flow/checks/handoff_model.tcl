# Model read-back of the hand-off LEF and Liberty

source [file dirname [info script]]/handoff_ports.tcl
set handoff $::env(ESF_HANDOFF)
set work $::env(ESF_WORK)
set corner $::env(ESF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set openroad [expr {[info commands read_lef] ne ""}]
set tool [expr {$openroad ? "openroad" : "sta"}]
set failures 0

proc result {item ok detail} {
  global failures
  puts "CHECK $item [expr {$ok ? "PASS" : "FAIL"}] $detail"
  if {!$ok} {
    incr failures
  }
}

# Read the ports of the test top
# Each bus is expanded to its bits, as the LEF and the Liberty name them.
set source [open $work/esf_top.v]
set bits {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[([0-9]+):([0-9]+)\]\s+)?([A-Za-z0-9_]+),?$} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set bits $name $direction
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set bits "$name\[$bit\]" $direction
      }
    }
  }
}
close $source
puts "handoff: $tool at $corner, [dict size $bits] port bits in esf_top.v"

# Read the views
# The late model serves the late analysis and the early model the early one. OpenSTA pairs the two cells
# arc by arc and warns of any arc that the early model lacks.
set kit [string toupper $corner]
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kit}_nldm_220122.lib.gz
read_liberty -max $handoff/esf_$corner.lib
with_output_to_variable messages [list read_liberty -min $handoff/esf_${corner}_early.lib]
puts -nonewline $messages
set warnings [lsearch -all -inline -regexp [split $messages \n] {Warning|Error|WARNING|ERROR|can't|invalid}]
set libraries [lsort [lmap library [get_libs esf_*] {get_name $library}]]
set paired [expr {![llength $warnings] && $libraries eq [list esf_$corner esf_${corner}_early]}]
result liberty_${corner}_pair $paired [string trim "libraries [join $libraries {, }] read as late and early;\
  [llength $warnings] warnings while the early model was paired [lindex $warnings 0]"]
if {$openroad} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $handoff/esf.lef
}

# Check the Liberty cell against the netlist's ports
set cell [sta::find_liberty_cell esf]
if {$cell eq "" || $cell eq "NULL"} {
  puts "CHECK liberty_$corner FAIL esf_$corner.lib has no cell esf"
  exit 1
}
set absent {}
dict for {name direction} $bits {
  set port [$cell find_liberty_port $name]
  if {$port eq "" || $port eq "NULL"} {
    lappend absent $name
  }
}
result liberty_${corner}_ports [expr {![llength $absent]}] \
  "[dict size $bits] port bits of the netlist; missing from esf_$corner.lib: [llength $absent] [lrange $absent 0 4]"

# Check the LEF macro against the netlist's ports
if {$openroad} {
  set master [[ord::get_db] findMaster esf]
  if {$master eq "NULL"} {
    puts "CHECK lef FAIL esf.lef has no macro esf"
    exit 1
  }
  set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set width [expr {[$master getWidth] / $dbu}]
  set height [expr {[$master getHeight] / $dbu}]
  set absent {}
  set shapeless {}
  set places {}
  dict for {name direction} $bits {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend absent $name
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend boxes $box
        }
      }
    }
    if {![llength $boxes]} {
      lappend shapeless $name
      continue
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set edges [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    dict set places $name [list $edge [[$box getTechLayer] getName] $x $y]
  }
  set extra {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies "$name [$mterm getSigType]"
    } elseif {![dict exists $bits $name]} {
      lappend extra $name
    }
  }
  result lef_pins [expr {![llength $absent] && ![llength $extra]}] \
    "[dict size $bits] port bits; missing from esf.lef: [llength $absent] [lrange $absent 0 4]; not in the netlist: [llength $extra] [lrange $extra 0 4]"
  result lef_shapes [expr {![llength $shapeless]}] "pins without a shape: [llength $shapeless] [lrange $shapeless 0 4]"
  result lef_supplies [expr {[llength $supplies] >= 2}] "supply pins: $supplies; macro $width x $height um"

  # Tabulate the pins by bus, edge and layer
  set table {}
  dict for {name place} $places {
    lassign $place edge layer x y
    set bus [regsub {\[[0-9]+\]$} $name {}]
    set along [expr {$edge in {north south} ? $x : $y}]
    dict lappend table [list $edge $bus $layer] $along
  }
  set order {west 0 south 1 east 2 north 3}
  set rows {}
  dict for {key positions} $table {
    lassign $key edge bus layer
    lappend rows [list [dict get $order $edge] [tcl::mathfunc::min {*}$positions] $edge $bus $layer [llength $positions] \
      [tcl::mathfunc::max {*}$positions]]
  }
  set pins [open $work/pins.rst w]
  set rule [format "%-6s %-22s %4s %5s %9s %9s" ====== ====================== ==== ===== ========= =========]
  puts $pins ".. Generated by flow/checks/handoff_model.tcl from esf.lef (make check-handoff)."
  puts $pins ""
  puts $pins $rule
  puts $pins [format "%-6s %-22s %4s %5s %9s %9s" Edge Port Bits Layer "From (um)" "To (um)"]
  puts $pins $rule
  foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    lassign $row rank low edge bus layer count high
    puts $pins [format "%-6s %-22s %4d %5s %9.3f %9.3f" $edge ``$bus`` $count $layer $low $high]
  }
  puts $pins $rule
  close $pins
  puts "handoff: wrote $work/pins.rst"
}

# Link the test top
read_verilog $work/esf_top.v
if {[catch {link_design esf_top} message] || ($message ne "" && $message ne "1")} {
  puts "CHECK link_${corner}_$tool FAIL esf_top does not link: $message"
  exit 1
}
set unconnected {}
set turned {}
dict for {name direction} $bits {
  set pin [get_pins -quiet "u_esf/[string map {[ \[ ] \]} $name]"]
  if {![llength $pin] || $pin eq "NULL" || [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    lappend unconnected $name
  } elseif {[get_property $pin direction] ne $direction} {
    lappend turned $name
  }
}
result link_${corner}_$tool [expr {![llength $unconnected] && ![llength $turned]}] \
  "esf_top linked; pins of u_esf without a net: [llength $unconnected] [lrange $unconnected 0 4]; of another direction than in the netlist: [llength $turned] [lrange $turned 0 4]"

# Time the test top and compare its ports with the flat block
handoff_constrain 0
handoff_write_ports $work/model_ports_${corner}_$tool.tsv
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "handoff: esf_top at %s in %s, worst setup %.1f ps, worst hold %.1f ps (port delays 0)" $corner $tool $setup $hold]
incr failures [handoff_compare $::env(ESF_FLAT_PORTS) $corner $tool]

if {$failures} {
  puts "handoff_model: $failures item(s) failed in $tool at $corner"
  exit 1
}
puts "handoff_model: all items passed in $tool at $corner"
exit 0
