# Final layout check of esf

source [file dirname [info script]]/common.tcl

# Check the SLVT share of the cells
# Taps, fill and other physical cells are not counted.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
result slvt_share [expr {$cells > 0 && $share <= 35.0}] [format "%d of %d cells SLVT, %.1f%% (35%%)" $slvt $cells $share]

finish check_final
