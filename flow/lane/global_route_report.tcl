source [file join [file dirname [info script]] timing_report.tcl]
lane_timing_report 5_1_grt
