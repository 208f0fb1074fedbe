# Alliston-CPS functional mode, faster grade

source [file join [file dirname [info script]] cps_fast_flow.sdc]

# Functional mode holds the scan muxes and the clock gates' test pins off
set_case_analysis 0 [get_ports scan_en]
