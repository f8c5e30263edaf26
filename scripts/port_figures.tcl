# Port delays and input figures of a block, for the models check
# (scripts/model_timing.tcl) and the model checks of the top's views
# (flow/top/model_checks.tcl), which must read a figure alike.

# Zero delays at the ports
# Every data input arrives with the rising edge of each clock at time zero,
# and every output is taken on both edges. The worst setup end of an output
# then lies half a period after its launch and the worst hold end on the
# launching edge itself, so both figures count from the launch. Only each
# clock's own paths are read, which leaves the crossings and their bounds out.
proc set_port_delays {clock_ports} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni $clock_ports} {
            lappend inputs $port
        }
    }
    foreach clock [all_clocks] {
        unset_input_delay -clock $clock $inputs
        unset_input_delay -clock $clock -clock_fall $inputs
        unset_output_delay -clock $clock [all_outputs]
        unset_output_delay -clock $clock -clock_fall [all_outputs]
    }
    foreach clock [all_clocks] {
        set_clock_uncertainty 0 $clock
        set_input_delay 0 -clock $clock -add_delay $inputs
        set_output_delay 0 -clock $clock -add_delay [all_outputs]
        set_output_delay 0 -clock $clock -clock_fall -add_delay [all_outputs]
    }
    return $inputs
}

# Worst figure of one input against one clock, in ns, or "" where no path
# runs: the data arrival from the port less the capturing edge (setup), or the
# same for the earliest data with the sign of a hold check (hold). RF "rise" or
# "fall" takes only that edge of the input, "" both.
proc input_figure {clock port kind {rf ""}} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set through [expr {$rf eq "" ? "-through" : "-${rf}_through"}]
    set worst {}
    foreach end [find_timing_paths -from $clock $through $port -to $clock -path_delay $delay -group_path_count 1] {
        set edge [expr {[$end target_clk_time] * 1e9}]
        set slack [get_property $end slack]
        set figure [expr {$kind eq "setup" ? $edge - $slack : -$edge - $slack}]
        if {$worst eq "" || $figure > $worst} {
            set worst $figure
        }
    }
    return $worst
}
