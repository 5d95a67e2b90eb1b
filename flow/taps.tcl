# Tap cells of esf

source [file dirname [info script]]/setup.tcl
esf_open 2_3_macros

# Cut rows around the macros and insert taps
# The 5 um cut is the macros' halo: no standard cell comes closer. Taps every 25 um in a checkerboard keep each
# cell within the kit's well-tap distance.
tapcell -distance 25 -halo_width_x 5 -halo_width_y 5 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

esf_save 2_4_taps
