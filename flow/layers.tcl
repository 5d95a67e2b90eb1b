# Routing layers of the back end of esf

# Set routing layers
# Signals on M2 to M7 (M1 holds the cells' pins); M8 and M9 carry supply only. The clock tree runs on M6
# and M7, which have about 0.6 of M5's resistance per um (the platform's setRC.tcl): on the same placement
# the latest sink came at 371 ps at SS against 405 ps with M5 to M7 (placement estimate). ESF_CLOCK_LAYERS
# sets other layers for a trial.
set esf_clock_layers [expr {[info exists ::env(ESF_CLOCK_LAYERS)] ? $::env(ESF_CLOCK_LAYERS) : "M6-M7"}]
proc esf_set_layers {} {
  global esf_clock_layers
  set_routing_layers -signal M2-M7 -clock $esf_clock_layers
}
