# Correlation table of esf: slack gaps by cause

if {[llength $argv] < 1} {
  error "usage: tclsh correlation_table.tcl OUT_DIR \[VIEW ...\]"
}
set out [lindex $argv 0]
set views [lrange $argv 1 end]
if {![llength $views]} {
  set views {placement global_route flow}
}
set classes {clock layer_rc detour pin_access fanout slew}

# Read one view's timing of the paths
proc read_view {file} {
  if {![file exists $file]} {
    error "correlation_table: $file is missing"
  }
  set paths {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      path {
        lassign $fields - side index start end slack launch capture crpr library
        dict set paths $side $index [dict create start $start end $end slack $slack launch $launch \
          capture $capture crpr $crpr library $library points {}]
      }
      point {
        lassign $fields - side index pin edge delay slew cap net wire pins
        dict with paths $side $index {
          lappend points [list $pin $delay $cap $net $wire $pins]
        }
      }
    }
  }
  close $channel
  return $paths
}

# Read route lengths per net (report_wire_length -file: "grt: NET UM PINS" and "drt: NET UM PINS")
proc read_lengths {file} {
  if {![file exists $file]} {
    error "correlation_table: $file is missing"
  }
  set lengths {}
  set channel [open $file]
  gets $channel header
  while {[gets $channel line] >= 0} {
    lassign $line tool net length
    if {$tool ni {grt: drt:} || ![string is double -strict $length]} {
      error "correlation_table: unread line in $file: $line"
    }
    dict set lengths $net $tool $length
  }
  close $channel
  return $lengths
}

# Name the cause of a signal net's gap from its routed and estimated length and its pins
# A net longer by routing than by its global route counts as detoured; a net that the global route takes as
# under 10 um gets most of its wire from pin access. On a net of ten pins or more the delay to the far loads
# follows the shape of the routed tree more than its length or capacitance.
proc net_class {lengths net pins} {
  if {![dict exists $lengths $net grt:] || ![dict exists $lengths $net drt:]} {
    error "correlation_table: net $net lacks a global or detailed route length"
  }
  set global [dict get $lengths $net grt:]
  set detailed [dict get $lengths $net drt:]
  if {$detailed > 1.15 * $global + 5.0} {
    return detour
  }
  if {$global < 10.0} {
    return pin_access
  }
  if {$pins >= 10} {
    return fanout
  }
  return layer_rc
}

foreach {corner side check} {ss max setup ff min hold} {
  set reference [read_view $out/signoff_$corner.tsv]
  set lengths [read_lengths $out/lengths_$corner.txt]
  set sign [expr {$side eq "max" ? 1 : -1}]
  puts [format "%-6s %-5s %-13s %6s %8s %8s %7s %7s | %6s %8s %6s %10s %6s %6s %6s" corner check view paths \
    ref_worst worst gap_avg gap_max {*}$classes other]
  foreach view $views {
    set timing [read_view $out/${view}_$corner.tsv]
    set totals [dict create]
    foreach class [concat $classes other] {
      dict set totals $class 0.0
    }
    set gaps {}
    set worst_reference 1e9
    set worst_view 1e9
    dict for {index path} [dict get $reference $side] {
      set other [dict get $timing $side $index]
      if {[dict get $path end] ne [dict get $other end] ||
          [llength [dict get $path points]] != [llength [dict get $other points]]} {
        error "correlation_table: $view $corner path $index differs from the reference"
      }
      set gap [expr {[dict get $other slack] - [dict get $path slack]}]
      lappend gaps $gap
      set worst_reference [expr {min($worst_reference, [dict get $path slack])}]
      set worst_view [expr {min($worst_view, [dict get $other slack])}]

      # Clock arrivals and reconvergence
      set clock [expr {$sign * (([dict get $other capture] - [dict get $path capture]) - \
        ([dict get $other launch] - [dict get $path launch]) + ([dict get $other crpr] - [dict get $path crpr]))}]
      dict set totals clock [expr {[dict get $totals clock] + $clock}]
      set explained $clock

      # Setup or hold time follows the slews at the flop
      set library [expr {$sign * ([dict get $other library] - [dict get $path library])}]
      dict set totals slew [expr {[dict get $totals slew] + $library}]
      set explained [expr {$explained + $library}]

      # Cell and net delays of the data path
      foreach point [dict get $path points] estimate [dict get $other points] {
        lassign $point pin delay cap net wire pins
        lassign $estimate estimate_pin estimate_delay estimate_cap
        if {$pin ne $estimate_pin} {
          error "correlation_table: $view $corner path $index has $estimate_pin where the reference has $pin"
        }
        set part [expr {-$sign * ($estimate_delay - $delay)}]
        if {$cap ne "" && abs($estimate_cap - $cap) <= 0.05 * max($cap, 0.1)} {
          set class slew
        } else {
          set class [net_class $lengths $net $pins]
        }
        dict set totals $class [expr {[dict get $totals $class] + $part}]
        set explained [expr {$explained + $part}]
      }
      dict set totals other [expr {[dict get $totals other] + $gap - $explained}]
    }
    set count [llength $gaps]
    set average [expr {[tcl::mathop::+ {*}$gaps] / $count}]
    set largest [tcl::mathfunc::max {*}$gaps]
    puts [format "%-6s %-5s %-13s %6d %8.1f %8.1f %7.1f %7.1f | %6.1f %8.1f %6.1f %10.1f %6.1f %6.1f %6.1f" $corner $check $view \
      $count $worst_reference $worst_view $average $largest \
      {*}[lmap class [concat $classes other] {expr {[dict get $totals $class] / $count}}]]
  }
}
puts "correlation_table: gap = slack in the view minus slack with signoff's SPEF (ps, positive = optimistic);\
 class columns are averages per path"
