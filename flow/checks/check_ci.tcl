# Placement gate of esf for CI

source [file dirname [info script]]/common.tcl
set root [file normalize [file dirname [info script]]/../..]
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib$suffix
  }
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the constraints
# A pattern of the SDC that matches nothing stops it with an error, and every lookup warns: both fail here.
if {[catch {read_sdc $root/flow/esf.sdc} message]} {
  result sdc_reads 0 $message
} else {
  result sdc_reads 1 "flow/esf.sdc read in the flow's mode"
}

# Check for unconstrained endpoints
# Every register input, macro input and output port must be timed.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set listed 0
regexp {There are ([0-9]+) unconstrained endpoints} $text -> listed

# Count as constrained an endpoint that a path delay bounds
# The reset synchronisers' first stages have no clocked arrival: their only bound is the set_max_delay from
# the asynchronous reset ports, as signoff's constrained check also reads them.
set unconstrained {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name] || [string match "*unconstrained*" $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  set bounded 0
  foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1] {
    if {[get_property $path slack] ne "INF" && [get_property $path slack] < 1e20} {
      set bounded 1
    }
  }
  if {!$bounded} {
    lappend unconstrained $name
  }
}
result unconstrained_endpoints [expr {![llength $unconstrained]}] "[llength $unconstrained] endpoints without a check or bound ($listed listed by check_setup); [lrange $unconstrained 0 5]"

# Check the macros
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[plain_name $inst]:not_fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "[plain_name $inst]:outside_die"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "[plain_name $inst]:off_grid"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "[plain_name $inst]:overlaps:[plain_name $other]"
    }
  }
  lappend macros $inst
}
result macros_legal [expr {[llength $macros] == 9 && ![llength $faults]}] "[llength $macros] macros inside the die, on grid, fixed, apart; faults: [lrange $faults 0 5]"

# Check the supply connections
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr open_pins
        if {$open_pins <= 5} {
          puts "  unconnected supply: [plain_name $inst]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
result supply_pins [expr {$open_pins == 0}] "$open_pins supply pins off their supply net"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  result "grid_$net" $ok [expr {$ok ? "check_power_grid passes" : $message}]
}

finish check_ci
