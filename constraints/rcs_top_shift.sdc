# rcs_top scan shift mode

set test_phase shift
source [file join [file dirname [info script]] rcs_top_test.sdc]
