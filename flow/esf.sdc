# Constraints of esf
# Times in ps, capacitances in fF (ASAP7 Liberty units).

# Select mode
# signoff sets SIGNOFF_MODE to func or shift. The flow leaves it unset and times the functional clocks with
# scan_en free, so that shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
  set esf_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set esf_mode $::env(SIGNOFF_MODE)
} else {
  set esf_mode flow
}
if {$esf_mode ni {func shift flow}} {
  error "esf.sdc: unknown mode $esf_mode"
}

# Clocks
set clk_period 937.5
set pclk_period 10000.0
if {$esf_mode eq "shift"} {
  set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan_en per mode
if {$esf_mode eq "func"} {
  # Tie scan_en low in functional mode: the scan muxes select D and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$esf_mode eq "shift"} {
  # Tie scan_en high in shift mode: the scan muxes select SI and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%
# The fakeram macros have a typical view only, which the slow and fast corners reuse.
foreach sram {fakeram_256x128 fakeram7_256x34 fakeram7_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# Find clock arrivals
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# Set port delays by prefix
proc esf_port_delays {reference budget patterns} {
  set inputs {}
  set outputs {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      error "esf.sdc: no port matches $pattern"
    }
    foreach port $ports {
      set direction [get_property $port direction]
      if {$direction eq "input"} {
        lappend inputs $port
      } elseif {$direction eq "output"} {
        lappend outputs $port
      }
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

if {$esf_mode eq "shift"} {
  esf_port_delays $at_clk 4000 {m_axi_* aes_* spill_* refill_* scan_*}
  esf_port_delays $at_pclk 4000 {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_pstrb apb_prdata apb_pready apb_pslverr irq}
} else {
  esf_port_delays $at_clk 375 {m_axi_*}
  esf_port_delays $at_clk 420 {aes_*}
  esf_port_delays $at_clk 470 {spill_* refill_*}
  esf_port_delays $at_pclk 4000 {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_pstrb apb_prdata apb_pready apb_pslverr irq}
  esf_port_delays $at_clk 375 {scan_*}
}

if {$esf_mode eq "flow"} {
  # Give scan_en ten clk periods to settle in the flow, towards both clocks: it changes only between shift
  # and capture, which run on the 10 ns shift clock. Both sign-off modes hold it by case analysis, so make
  # signoff times it apart, free in shift mode on the final extraction (flow/checks/scan_enable.tcl). As a
  # port bound it takes precedence over the clock-to-clock bounds below.
  set_max_delay [expr {10 * $clk_period}] -from [get_ports scan_en]
  # Keep nets at 16 loads or fewer in the flow: the estimates of nets with more loads read up to 120 ps
  # optimistic against the extracted layout (run record correlation), because the router strings their
  # loads one after another. Sign-off holds the block to Liberty's limits only.
  set_max_fanout 16 [current_design]
}

# Bound the asynchronous resets
# rst_n and apb_presetn only enter two-flop synchronisers, in both domains for apb_presetn. One clk period keeps
# the raw reset's wire shorter than a synchroniser stage, so that it settles well inside the synchroniser's latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# Drop the hold check of the asynchronous resets: a synchroniser samples them at any phase.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# Time clk and pclk together in shift mode: the tester gives both one 10 ns clock, and lockup latches join
# the chains that pass from pclk to clk flops.
if {$esf_mode ne "shift"} {
  # Bound the crossings between pclk and clk
  # The APB bridge crosses by request and acknowledge toggles through two-flop synchronisers, with address and
  # data held from before the toggle. One clk period keeps the held bits settled before the synchronised toggle
  # can select them, which takes at least two clk periods.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
}
if {$esf_mode eq "func"} {
  # Drop the hold check of the crossings: the two clocks have no fixed phase.
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}
# The flow keeps the hold checks of the crossings, with both clocks rising at 0 as in shift mode, so that
# repair mends the paths between the two trees that shift mode times.
