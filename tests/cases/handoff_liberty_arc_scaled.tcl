# Broken hand-off Liberty: one clock-to-output arc scaled to 90%
lassign $argv good broken
set pin m_axi_arvalid
set source [open $good]
set lines [split [read $source] \n]
close $source
set inside 0
set table ""
set scaled 0
set kept {}
foreach line $lines {
  if {[string match "*pin(\"$pin\")*" $line]} {
    set inside 1
  } elseif {$inside && [string match "*pin(\"*" $line]} {
    set inside 0
  }
  regexp {^\s*([a-z_]+)\(template} $line -> table
  if {$inside && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    set line $head[join [lmap value [split $values ,] {format %.5f [expr {0.9 * [string trim $value]}]}] ,]$tail
    incr scaled
  }
  lappend kept $line
}
if {$scaled != 2} {
  error "found $scaled delay tables of $pin in $good, not 2"
}
set copy [open $broken w]
puts -nonewline $copy [join $kept \n]
close $copy
puts "case: $pin clock-to-output scaled to 90%"
