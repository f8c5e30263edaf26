# dpp_partition boundary, shared by the four modes

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
# The block's timing views are written with port_drivers set to 0, because the
# timing model would otherwise count the driver into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set launch [at_mean_arrival clk]

# Inputs from the top
# Every input is launched by a top register on the same clk edge as the
# partition's capture, and the top tree is balanced to this block's mean clock
# arrival. ADC data is the model case: the top's port register (cycle 0)
# launches it and the partition input register (cycle 1) takes it one cycle
# later. Of the 7.692 - 0.231 = 7.461 ns left after setup uncertainty, the top
# spends about 0.45 ns in the launching register, 1.5 ns on up to 3 mm of
# repeated spine wire (the run to the farthest partition), 0.1 ns of late
# derate and 0.3 ns of balance error between the two trees. We give the top
# 4.5 ns, which leaves it 2 ns for detours and repeater steps, and the
# partition 2.96 ns from its pin to the input register. The fastest top launch
# is 0.1 ns (clock-to-output at the fast corner).
set from_top [get_ports {rst_n adc_data[*] time_stamp[*] veto
    cfg_select cfg_address[*] cfg_write_data[*] cfg_write cfg_read
    event_ready bist_start scan_in[*]}]
set_input_delay {*}$launch -max 4.5 $from_top
set_input_delay {*}$launch -min 0.1 $from_top

# Outputs to the top
# Outputs leave registers inside the partition and are taken by top registers
# (event_merge, the configuration bridge, BIST status). The partition keeps
# 3.46 ns for its clock-to-output (0.45 ns) and up to 1.3 mm of buffered wire to
# the west edge. The top's 4.0 ns covers the spine run (1.5 ns), balance error
# (0.3 ns), capture setup (0.2 ns) and its own repeaters.
set_output_delay {*}$launch -max 4.0 [all_outputs]
set_output_delay {*}$launch -min 0.0 [all_outputs]
