source [file join [file dirname [info script]] notch.tcl]

# SCAN FLOPS
# The lanes' swap serves the top too: every DFFHQN becomes the SDFH of the
# same size, with SI tied low until the chains are stitched.
source [file join [file dirname [info script]] .. lane scan_swap.tcl]

# The swap makes the flops anew, which drops the exceptions that name them,
# the crossings among them. Reading the constraints again restores them.
read_sdc $::env(TOP_FLOW_SDC)
