# Switching element, scan shift

set core_period 10000
set scan_enable 1
set test_enable 1

source [file join [file dirname [info script]] sbs.sdc]
