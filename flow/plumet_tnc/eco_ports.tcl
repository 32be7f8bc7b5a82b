# test inputs
# The functional constraints hold test_mode and scan_en by case analysis, and their port nets reach
# the partitions, so no earlier repair buffers them. They are repaired here with the case analysis
# lifted, and kept from later repair again afterwards.
set test_nets {}
foreach port {test_mode scan_en} {
    set net [[$block findBTerm $port] getNet]
    $net setDoNotTouch 0
    lappend test_nets $net
}
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
foreach net $test_nets {
    $net setDoNotTouch 1
}
