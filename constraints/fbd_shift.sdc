source [file join [file dirname [info script]] fbd_period.sdc]
source [file join [file dirname [info script]] shift_mode.sdc]
