# Top, scan shift mode
set top_mode shift
set core_period 40.0
set config_period 40.0
source [file join [file dirname [info script]] tof3_top.common.sdc]
