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

# Set the global router's layer adjustments
# The global router leaves half of M2's tracks to the detailed router, 40% of M3's, 20% of M4's and 15% above. With the
# platform's 0.25 on every layer, run route-3's global route put 56% of its demand on M2 and M3 and 1.6% on M7,
# and 33,800 of the detailed router's 39,121 first-pass violations lay on M2 and M3. On the tree of run
# operand-1, these values moved a fifth of the M2 and M3 demand to M4 to M7, and after repair setup at SS read
# 3.4 ps better and hold at FF 15.7 ps better, without overflow (run record operand-trees).
proc esf_set_adjustments {} {
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4 0.2
  set_global_routing_layer_adjustment M5-M7 0.15
}
