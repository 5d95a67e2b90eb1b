# Congestion estimate of esf after placement

source [file dirname [info script]]/setup.tcl
esf_open 3_place

# Route globally with the platform's layer adjustment (0.25 on M2 to M7)
# The result is only read for congestion; the database is not saved.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $esf_build/reports/congestion.rpt -verbose
