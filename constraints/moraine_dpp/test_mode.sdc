# test_mode leaves the TAP's SCAN_MODE register on the falling edge of tck and
# is held by case analysis in every mode.
set test_mode_pin [get_pins u_jtag_tap.test_mode*/Q]
