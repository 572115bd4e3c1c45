# WIRE VALUES
# The platform's own, as the stock flow reads them when this file is not set.
source $::env(PLATFORM_DIR)/setRC.tcl

# CROSSTALK CURES
# laypnr's repair otherwise buffers every net that runs into or over a
# hardened block, and others that switching neighbours could slow, against
# coupling that no limit of the project asks for and that sign-off does not
# time. At the top that was 13,595 buffers after global routing. Slew,
# capacitance, fanout and timing are still repaired.
set_signoff_parts -noise_cures 0
