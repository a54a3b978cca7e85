# implementation constraints: functional mode with scan_en and test_mode left free
# the timer passes no edge through a clock gate whose test enable is held high,
# so holding scan_en would leave the gated registers' shift paths without hold repair
set ::lpcb_test_pins_free 1
source [file join [file dirname [info script]] func.sdc]
