# Wiring check of the final database

read_db $::env(LAYOUT_ODB)
source [file join [file dirname [info script]] wiring_check.tcl]
