# Libraries and corners of esf

set esf_root [file normalize [file dirname [info script]]/..]
set esf_build [expr {[info exists ::env(ESF_BUILD)] ? $::env(ESF_BUILD) : "$esf_root/build/flow"}]
set esf_platform $::env(FLOW_HOME)/platforms/asap7
set esf_macros {fakeram_256x128 fakeram7_256x34 fakeram7_128x64}
file mkdir $esf_build/reports

# Read Liberty
# Stages load the slow corner, where they repair; reports of the fast corner run in a session of their own,
# since the kit's fast RVT SIMPLE library has other arcs for XOR cells than its slow one. The fakeram macros
# have one (typical) view, read at every corner and derated in the SDC. File dates are the platform's.
source $esf_platform/liberty_suppressions.tcl
set esf_corners [expr {[info exists ::env(ESF_CORNERS)] ? $::env(ESF_CORNERS) : "ss"}]
define_corners {*}$esf_corners
foreach corner $esf_corners {
  set kit [string toupper $corner]
  foreach vt {L R SL} {
    foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
      read_liberty -corner $corner $esf_platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit}_nldm_$date.lib$suffix
    }
  }
  foreach macro $esf_macros {
    read_liberty -corner $corner $esf_platform/lib/NLDM/$macro.lib
  }
}

# Read the physical views when no database carries them
proc esf_read_lefs {} {
  global esf_platform esf_macros
  read_lef $esf_platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $esf_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $esf_macros {
    read_lef $esf_platform/lef/$macro.lef
  }
}

# Bar cells
# The kit's list (tiny drives, scan flops and clock gates for the resizer) and DFFHQx4, which has no scan twin.
set esf_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Set wire parasitics
# Layer RC fitted to the extracted layout of run route-2 (flow/fit_layer_rc.py on its routed DEF and sign-off's
# SPEF, 25,817 signal nets over 5 um): the kit's setRC.tcl gives M2 to M4 11 to 36% more resistance and M7 22%
# less capacitance. Cuts and M1 keep the kit's values. Placement estimates take the averages over the layers
# as routed: the clock tree's leaf nets, which hold most of its wire, lie on M2 and M3, so its wires have
# twice the resistance of M6.
proc esf_set_rc {} {
  global esf_platform
  source $esf_platform/setRC.tcl
  foreach {layer resistance capacitance} {
    M2 0.02970 0.18107
    M3 0.03129 0.16159
    M4 0.01802 0.18401
    M5 0.01899 0.17044
    M6 0.01187 0.16777
    M7 0.01251 0.17882
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance 0.02380 -capacitance 0.17203
  set_wire_rc -clock -resistance 0.02593 -capacitance 0.16292
}

# Open a stage's database with its constraints
proc esf_open {stage} {
  global esf_build esf_root esf_dont_use
  read_db $esf_build/$stage.odb
  read_sdc $esf_root/flow/esf.sdc
  esf_set_rc
  set_dont_use $esf_dont_use
}

# Save a stage's database
# Cells added since the power grid (port and repair buffers, ties, lockup latches) get their supplies first.
proc esf_save {stage} {
  global esf_build
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
  }
  write_db $esf_build/$stage.odb
  puts "esf: saved $esf_build/$stage.odb"
}
