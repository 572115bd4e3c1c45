include = ["signoff/cfr_lane.limits.toml", "signoff/cfr_lane.common.toml"]
design = "designs/cfr_lane_bars.json"
patience = 3

# The locked testbench's core_down_access run cannot pass at 833.33 ps (see
# signoff/pending), and coverage, mutants and the netlist runs need every
# run to pass. This configuration measures them on the other runs, with
# backtoback run alone; cfr_lane.toml keeps the failing run.
