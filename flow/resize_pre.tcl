# scan_en and test_mode
# The functional SDC holds both low, which keeps the resizer off their nets. They reach every scan flop,
# clock gate and macro enable, so the hold is lifted here and their nets are buffered like any other.
unset_case_analysis [get_ports {scan_en test_mode}]
