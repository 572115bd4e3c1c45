[vars]
workload = "virus"

# PORTS
# Scan ports carry data in shift alone. In func they keep a short budget so
# that their hold checks stay in.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first placement"

# Sign-off measures virus power. The sustained workload's power is measured
# with -D workload=workload (make workload-power).
[power]
workload = "+test=$workload +period_ns=0.83333"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no APB register has a field above bit 15, so the upper write data is not stored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_xfer.request", "u_settings_xfer.acknowledge", "u_status_xfer.request", "u_status_xfer.acknowledge",
        "u_first_missing_sync.request", "u_first_missing_sync.acknowledge", "u_first_early_sync.request",
        "u_first_early_sync.acknowledge", "core_rst_n"]
reason = "four-phase request and acknowledge of the settings, status and error-event crossings, and the core's reset state seen from the APB side, each through a two-flop cfr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_settings_xfer.hold_clip_level", "u_settings_xfer.hold_candidates", "u_settings_xfer.hold_run",
        "u_settings_xfer.hold_bist", "u_settings_xfer.hold_tag"]
reason = "settings held stable in the APB domain while the request is high; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_xfer.hold"]
reason = "status snapshot held stable in the core domain while the acknowledge is high; the APB side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
to = ["u_core_reset.u_stage1", "u_core_reset.u_stage2", "u_apb_reset.u_stage1", "u_apb_reset.u_stage2"]
reason = "both resets are asserted asynchronously and released through two-stage cfr_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["core_pipe_n"]
reason = "the test_mode bypass of the core reset synchronizer; with test_mode low in func the pin does not reach the reset pipe, and in test mode the tester drives the reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_distributor.word_valid"]
reason = "the reset pin gates the ready that the word register samples, as the source samples sym_ready; a word caught while the pin falls is cleared with every frame by the reset pipe three edges later, so a late or unsettled capture has no effect after the reset"

[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan data, which reaches the lanes' scan inputs and is used only with scan_en high in shift; in func scan_en is held low"

# GOALS
# Release 2.0's 1.2 GHz grade, which release 3.0 keeps: the clock at most
# 833.34 ps, and virus power no higher than release 1.2's goal at 9% more
# clock.
[[goal]]
figure = "period_ns"
max = 0.83334

[[goal]]
figure = "power_mw"
max = 264.5
