# Scan shift mode

set sdc_mode shift
source [file join [file dirname [info script]] ul_track_pc.sdc]
