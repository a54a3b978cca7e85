# implementation constraints: functional mode with scan_en and test_mode left free
# the timer passes no edge through a clock gate whose test enable is held high,
# so holding scan_en would leave the gated registers' shift paths without hold repair
set ::lpcb_test_pins_free 1
source [file join [file dirname [info script]] func.sdc]

# the enables switch only at the 10 ns shift clock, so their trees are timed
# from the pin edge rather than from the functional budget
set_input_delay {*}$on_clk -max 0 [get_ports {scan_en test_mode}]
