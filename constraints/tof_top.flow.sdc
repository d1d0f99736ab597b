# Top, functional timing with scan_en left free for the layout flow
set top_mode flow
set core_period 8.316
set config_period 50.0
source [file join [file dirname [info script]] tof_top.common.sdc]
