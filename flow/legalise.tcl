# Legal placement of esf for the CI gate

source [file dirname [info script]]/setup.tcl
esf_open 3_2_scan

# Legalise the global placement
# Only CI reads this database: its supply and tap checks need every cell on a row. make place repairs
# 3_2_scan.odb instead.
detailed_placement
check_placement -verbose

esf_save 3_3_legal
