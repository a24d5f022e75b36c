# functional constraints with test_mode and scan_en left free, so that shift paths get hold repair
set ::usrx_test_pins_free 1
source $::env(USRX_CONSTRAINTS)/usrx_func.sdc
