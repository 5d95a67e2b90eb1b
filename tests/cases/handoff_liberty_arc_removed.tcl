# Broken hand-off Liberty: one clock-to-output arc removed
lassign $argv good broken
set pin m_axi_arvalid
set source [open $good]
set lines [split [read $source] \n]
close $source
set inside 0
set removed {}
set kept {}
foreach line $lines {
  if {[string match "*pin(\"$pin\")*" $line]} {
    set inside 1
  } elseif {$inside && [string match "*pin(\"*" $line]} {
    set inside 0
  }
  if {$inside && ![llength $removed] && [regexp {^(\s*)timing\(\) \{} $line -> indent]} {
    set close "$indent\}"
  }
  if {[info exists close]} {
    lappend removed $line
    if {$line eq $close} {
      unset close
    }
    continue
  }
  lappend kept $line
}
if {![string match "*timing_type : rising_edge;*" [join $removed \n]]} {
  error "found no clock-to-output arc of $pin in $good"
}
set copy [open $broken w]
puts -nonewline $copy [join $kept \n]
close $copy
puts "case: $pin clock-to-output removed"
