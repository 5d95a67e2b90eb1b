# Synthesis of esf

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse synthesis, flat
# -nordff keeps read-address registers out of memory read ports, so that they keep their RTL names.
# -nofsm keeps each state register in its RTL encoding. A one-hot recoding keeps the register's name but
# changes what its bits mean, and the RTL check pairs registers by name.
synth -flatten -nordff -nofsm -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

# Drop what no cell implements
chformal -remove
delete t:\$print

# Name each flop after the register bit it holds
# Equivalence matches registers by these names, and the slice placer finds the multiplier and accumulator bits by them.
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*
opt -purge

# Find the flops whose enable an input port reaches through logic
# A gate's enable must settle a setup time before the rising edge, which an input with a large budget
# misses once it passes logic (refill_ready). These flops keep their enable as a mux at D, where the port
# has the whole cycle. The cone runs through plain gates only, so that it stops at flops and macros.
set logic_cells {$_BUF_ $_NOT_ $_AND_ $_NAND_ $_OR_ $_NOR_ $_XOR_ $_XNOR_ $_ANDNOT_ $_ORNOT_ $_MUX_ $_NMUX_
                 $_MUX4_ $_MUX8_ $_MUX16_ $_AOI3_ $_OAI3_ $_AOI4_ $_OAI4_}
select -set port_logic i:* %co*:+[join $logic_cells ,]
select -set port_enabled @port_logic %co:+\[E\] t:\$_*DFF*E* %i
set count [tee -q -s result.string select -count @port_enabled]
puts "esf: [lindex $count 0] flops keep their enable at D, since an input port reaches it"
dffunmap -ce-only @port_enabled

# Infer clock gates on shared enables
# SE is tied low here and driven from scan_en below, so that every gate opens during shift.
clockgate -pos $::env(ESF_ICG_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(ESF_ICG_MIN_FLOPS)
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:$::env(ESF_ICG_CELL)] {
  connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd
set count [tee -q -s result.string select -count t:$::env(ESF_ICG_CELL)]
puts "esf: [lindex $count 0] clock gates inferred"

# Map latches and flops
# DFFHQx4 is barred by DONT_USE_CELLS, so every flop becomes DFFHQN, the cell that the scan swap replaces.
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# Map logic
setundef -zero
log_cmd abc {*}$abc_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and check
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Write netlist
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
