# Final database and GDS of esf

source [file dirname [info script]]/setup.tcl
set source_stage [expr {[info exists ::env(ESF_FINAL_SOURCE)] ? $::env(ESF_FINAL_SOURCE) : "5_3_eco"}]
set ::clock_tree_built 1
esf_open $source_stage
set block [ord::get_db_block]

# Fill every row
# Plain fillers of each Vt, since a gap takes the implant of the cells beside it; no decap, which placed after
# routing can break spacing to the wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# Connect the supply pins of every added cell
global_connect
esf_save 6_final

# Write the DEF and the netlist
# The netlist leaves out cells without a timing view: taps and fill.
write_def $esf_build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $esf_build/6_final.v
puts "esf: wrote 6_final.def and 6_final.v"

# Write the technology file for the stream
# KLayout reads the LEFs relative to the DEF's folder, so the paths are made relative to the build folder.
set lefs [list $esf_platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $esf_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $esf_macros {
  lappend lefs $esf_platform/lef/$macro.lef
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $esf_platform/KLayout/asap7.lyt --output $esf_build/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $esf_build

# Stream the GDS
# The platform's layer map is the one in its KLayout technology. Cells stay instances of the kit's GDS
# cells; the fakeram macros have no GDS and stay empty cells (GDS_ALLOW_EMPTY).
set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $esf_platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set status [catch {
  exec klayout -zz -rd design_name=esf -rd in_def=$esf_build/6_final.def -rd in_files=[join $gds_files " "] \
    -rd seal_file= -rd out_file=$esf_build/6_final.gds -rd tech_file=$esf_build/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $esf_build/6_final_gds.log
} message]
puts [exec grep -E {ERROR|WARN|All LEF cells|No orphan} $esf_build/6_final_gds.log]
if {$status} {
  error "final: the GDS stream failed ($message); see 6_final_gds.log"
}
puts "esf: wrote 6_final.gds"
