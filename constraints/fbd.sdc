source [file join [file dirname [info script]] fbd_period.sdc]
source [file join [file dirname [info script]] func_mode.sdc]
