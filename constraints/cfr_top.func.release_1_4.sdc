# RESETS TO THE READY PORTS
# From release 1.4 sym_ready and apb_pready are their ready registers gated by
# the reset pins themselves, so that no transfer completes while a reset is
# asserted, and the distributor's word register takes the same gated ready.
# The pins are asynchronous, so each of these paths is bounded as that of any
# asynchronous input and has no hold check. The bounds are the times that the
# specification states, each with the port's own budget: two clk periods from
# rst_n to the source's register, one to the word register, and 3 ns from
# apb_presetn to the master's register, which leaves 1.2 ns inside the slice.
set_max_delay -ignore_clock_latency 1818.18 -from [get_ports rst_n] -to [get_ports sym_ready]
set_false_path -hold -from [get_ports rst_n] -to [get_ports sym_ready]
set_max_delay -ignore_clock_latency 909.09 -from [get_ports rst_n] -to [unit_cells {u_distributor.word_valid*}]
set_false_path -hold -from [get_ports rst_n] -to [unit_cells {u_distributor.word_valid*}]
set_max_delay -ignore_clock_latency 3000 -from [get_ports apb_presetn] -to [get_ports apb_pready]
set_false_path -hold -from [get_ports apb_presetn] -to [get_ports apb_pready]
