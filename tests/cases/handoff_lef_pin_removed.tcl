# Broken hand-off LEF: one signal pin removed
lassign $argv good broken
set pin {aes_rsp_data[5]}
set source [open $good]
set text [read $source]
close $source
set start [string first "  PIN $pin\n" $text]
set end [string first "  END $pin\n" $text $start]
if {$start < 0 || $end < 0} {
  error "no pin $pin in $good"
}
set copy [open $broken w]
puts -nonewline $copy [string range $text 0 [expr {$start - 1}]][string range $text [expr {$end + [string length "  END $pin\n"]}] end]
close $copy
puts "case: $pin removed from the LEF"
