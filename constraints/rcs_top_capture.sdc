# rcs_top scan capture mode

set test_phase capture
source [file join [file dirname [info script]] rcs_top_test.sdc]
