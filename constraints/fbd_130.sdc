source [file join [file dirname [info script]] fbd_130_period.sdc]
source [file join [file dirname [info script]] func_mode.sdc]
