# Top, functional mode
set top_mode func
set core_period 8.316
set config_period 50.0
source [file join [file dirname [info script]] tof3_top.common.sdc]
