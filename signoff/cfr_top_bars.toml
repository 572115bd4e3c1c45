include = ["signoff/cfr_top.limits.toml", "signoff/cfr_top.bumps.toml", "signoff/cfr_top.common.toml"]
design = "designs/cfr_top_bars.json"
patience = 4

# The locked testbench's core_down_access run cannot pass at 833.33 ps (see
# signoff/pending), and coverage, mutants and the netlist runs need every
# run to pass. This configuration measures them on the other runs, with
# backtoback run alone; cfr_top.toml keeps the failing run.
