# Bank partition, functional mode

set core_period 941
set scan_enable 0
set test_enable 0

source [file join [file dirname [info script]] sbs_bank.sdc]
