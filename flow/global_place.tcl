# Global placement of esf

source [file dirname [info script]]/setup.tcl
esf_open 2_6_slices

# Set routing layers
# Signals on M2 to M7 (ORFS asap7 keeps M1 for cell pins), clocks on M4 to M7; M8 and M9 carry supply only.
set_routing_layers -signal M2-M7 -clock M4-M7

# Remove the synthesis buffers and buffer the ports
# ABC's buffers were sized without wires; placement and repair buffer the nets again.
remove_buffers
buffer_ports -inputs -outputs

# Place the cells
# Target density 0.60, the platform's. The resizer's trial buffering guides the timing weights, and its
# changes are dropped (repair follows placement). The scripted registers and macros stay where they are (FIRM).
global_placement -timing_driven -routability_driven -density 0.60 -keep_resize_below_overflow 0

esf_save 3_1_global_place
