# Functional mode

set sdc_mode func
source [file join [file dirname [info script]] ul_track_pc.sdc]
