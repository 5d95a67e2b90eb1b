# Placement check of esf

source [file dirname [info script]]/common.tcl

# Find the input net of a pin, or NULL
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# Find the cell inputs on a net
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find the next scan element behind a net
# Searches through buffers and inverters (repair may split a net) for a flop's SI, a lockup latch's D or the
# chain's scan_out port; returns {kind object} or {} when there is none.
proc next_element {net depth} {
  global flops
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      return [list out $bterm]
    }
  }
  set through {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [dict exists $flops $inst]} {
      return [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      return [list lockup $inst]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
      lappend through [net_of $inst Y]
    }
  }
  if {$depth < 12} {
    foreach next $through {
      if {$next ne "NULL"} {
        set found [next_element $next [expr {$depth + 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

# Trace the scan chains
# From scan_in[k], through each flop's QN (and each lockup latch's Q), to scan_out[k].
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops $inst 0
  }
}
set chains 0
set chain_faults {}
set last_flops {}
set lockups 0
for {set chain 0} {$chain < 64} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    break
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ended 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    lassign [next_element $net 0] kind object
    if {$kind eq "flop"} {
      dict incr flops $object
      if {[dict get $flops $object] > 1} {
        lappend chain_faults "chain_$chain:loops"
        break
      }
      incr length
      set last $object
      set net [net_of $object QN]
    } elseif {$kind eq "lockup"} {
      incr lockups
      set net [net_of $object Q]
    } else {
      if {$kind eq "out" && [$object getName] eq "scan_out\[$chain\]"} {
        set ended 1
      }
      break
    }
  }
  if {!$ended} {
    lappend chain_faults "chain_$chain:does_not_reach_scan_out"
  }
  if {$length == 0} {
    lappend chain_faults "chain_$chain:empty"
  } else {
    lappend last_flops [plain_name $last]
    incr chains
  }
}
set missing 0
set repeated 0
dict for {inst count} $flops {
  if {$count == 0} {
    incr missing
  } elseif {$count > 1} {
    incr repeated
  }
}
result scan_chains [expr {$chains == 16 && ![llength $chain_faults]}] "$chains chains of 16, $lockups lockup latches; faults: [lrange $chain_faults 0 5]"
result scan_coverage [expr {$missing == 0 && $repeated == 0 && [dict size $flops] > 0}] "[dict size $flops] flops, $missing on no chain, $repeated on more than one"

set sync_ends {}
foreach name $last_flops {
  if {[string match *stage1_q* $name]} {
    lappend sync_ends $name
  }
}
result scan_ends [expr {![llength $sync_ends]}] "no chain ends on a synchroniser's first stage; ends: [lrange $sync_ends 0 5]"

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
result slvt_share [expr {$share <= 35.0}] [format "%d of %d cells SLVT, %.1f%% (35%%)" $slvt $cells $share]

# Check the scripted registers against their sites
set scripted 0
set worst 0.0
set worst_name none
foreach inst [$block getInsts] {
  set site [odb::dbStringProperty_find $inst esf_site]
  if {$site eq "NULL"} {
    continue
  }
  lassign [$site getValue] site_x site_y
  lassign [$inst getLocation] x y
  set distance [um [expr {hypot($x - $site_x, $y - $site_y)}]]
  if {$distance > $worst} {
    set worst $distance
    set worst_name [plain_name $inst]
  }
  incr scripted
}
result slice_displacement [expr {$scripted > 0 && $worst <= 2.0}] [format "%d scripted registers, largest displacement %.3f um (%s), limit 2 um" $scripted $worst $worst_name]

finish check_place
