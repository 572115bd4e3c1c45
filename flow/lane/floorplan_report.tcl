# SPARE CELLS
# The flow runs this hook inside a procedure, and the spare script's own
# procedures share its variables, so it runs at global level.
uplevel #0 [list source [file join [file dirname [info script]] .. spares.tcl]]

# FLOORPLAN
write_def $::env(RESULTS_DIR)/2_floorplan.def
