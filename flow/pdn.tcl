# Power grid of esf

source [file dirname [info script]]/setup.tcl
esf_open 2_4_taps

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
# Block pins are the M9 straps; M8 and M9 carry nothing but supply.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Ring the core on M8 and M9
add_pdn_ring -grid core -layers {M8 M9} -widths {1.6 1.6} -spacings {0.8 0.8} -core_offsets {0.8 0.8}

# Rails and followpins on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps on M5 and M6
# The platform's widths and pitches; the M5 straps also cross every macro over its M4 supply pins.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Straps on M7, M8 and M9
# Widths as in the kit's deck-clean grids: 0.544 um on M7, 1.6 um on M8 and M9.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0 -extend_to_core_ring

# Connect the layers
# The cut pitches keep the deck's via spacing: V6 vias 0.34 x 0.08 um apart (V6.S.1-2-3), V8 0.114 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Connect every SRAM's M4 supply pins to the M5 straps above it
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $esf_macros -halo {5 5 5 5}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check each supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

esf_save 2_5_pdn
