# Global placement of esf for the CI gate

# Run the flow's global placement without its timing and routability modes
# The CI gate judges constraints, supplies, macros, taps and scan chains, which these modes do not change,
# and the modes take most of the stage's time. make place keeps them, and this database stays in CI's own
# folder, away from repair and the back end.
rename global_placement esf_global_placement
proc global_placement {args} {
  esf_global_placement {*}[lsearch -all -inline -not -regexp $args {^-(timing|routability)_driven$}]
}

source [file dirname [info script]]/global_place.tcl
