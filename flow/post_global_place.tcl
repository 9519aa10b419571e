# After global placement

# Add the spare cell groups, then check the placed design with them
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] place_checks.tcl]
