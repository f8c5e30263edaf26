# Port figures of a block, timed flat on its routed netlist or through its
# timing model

set role $::env(ROLE)
set design $::env(DESIGN)
set corner $::env(CORNER)
set output $::env(OUTPUT)
file mkdir $output

# A failed command leaves with status 2, so that a table is only written by a
# session that finished.
if {[catch {

set_thread_count 4

# Port delays and input figures, shared with the views' model checks
source scripts/port_figures.tcl

# Worst figure of each port and clock, in ns:
#   setup  data arrival from the port, less the capturing edge
#   hold   the same for the earliest data, with the sign of a hold check
#   late   latest output change after the launching edge
#   early  earliest output change after the launching edge
proc write_figures {table mode inputs} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set period [get_property $clock period]
        set half_period [expr {$period / 2.0}]
        foreach port $inputs {
            foreach kind {setup hold} {
                set worst [input_figure $clock $port $kind]
                if {$worst ne ""} {
                    puts $table [join [list $mode [get_full_name $port] $name $period $kind [format %.4f $worst]] "\t"]
                }
            }
        }
        foreach port [all_outputs] {
            foreach {delay kind} {max late min early} {
                set worst {}
                foreach end [find_timing_paths -from $clock -to $port -path_delay $delay -group_path_count 1] {
                    set capture [get_property $end endpoint_clock]
                    if {$capture eq "" || [get_name $capture] ne $name} continue
                    set edge [expr {[$end target_clk_time] * 1e9}]
                    set launch [expr {$kind eq "late" ? $edge - $half_period : $edge}]
                    set figure [expr {[get_property $end arrival] - $launch}]
                    if {$worst eq "" || ($kind eq "late" ? $figure > $worst : $figure < $worst)} {
                        set worst $figure
                    }
                }
                if {$worst ne ""} {
                    puts $table [join [list $mode [get_full_name $port] $name $period $kind [format %.4f $worst]] "\t"]
                }
            }
        }
    }
}

# Clocks and loads at the block's pins, for the model's session
# Both figures of an output count from the launch only for a clock with its
# falling edge half a period after the rising one.
proc write_context {file mode} {
    set clocks {}
    foreach clock [all_clocks] {
        set waveform [$clock waveform]
        set period [get_property $clock period]
        if {abs(([lindex $waveform 1] - [lindex $waveform 0]) * 1e9 - $period / 2.0) > 1e-4} {
            error "$mode: clock [get_name $clock] is not high for half its period"
        }
        set sources [get_full_name [get_property $clock sources]]
        lappend clocks [list [get_name $clock] $period [list 0 [expr {$period / 2.0}]] $sources]
    }
    set loads {}
    foreach port [all_outputs] {
        lappend loads [list [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]
    }
    set handle [open $file w]
    puts $handle [list $clocks $loads]
    close $handle
}

set table [open $::env(TABLE) w]
puts $table [join {mode port clock period_ns figure ns} "\t"]

if {$role eq "flat"} {
    source scripts/corner_libraries.tcl
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }

    # Parasitics of the corner, scaled as sign-off and the views scale them
    source flow/common/scaled_parasitics.tcl
    set copies {}
    foreach spef $::env(SPEFS) {
        lassign [split $spef =] cell file
        lappend copies [list $cell [scaled_parasitics $file $output $corner]]
    }

    proc read_parasitics {copies} {
        foreach spef $copies {
            lassign $spef cell file
            if {$cell eq $::design} {
                read_spef $file
                continue
            }
            foreach instance [get_cells -filter "ref_name == $cell" *] {
                read_spef -path [get_full_name $instance] $file
            }
        }
    }

    # The models were written from constraints without port drivers, so the
    # flat figures leave them out too. The model times a reset pin against
    # its clock like any other input, so the bound on its path is taken back
    # here.
    set ::clock_tree_built 1
    set ::port_drivers 0
    foreach mode $::env(MODES) {
        link_design $design
        read_parasitics $copies
        read_sdc $::env(SDC_FOLDER)/$mode.sdc
        set_propagated_clock [all_clocks]
        read_parasitics $copies
        set clock_ports {}
        foreach clock [all_clocks] {
            lappend clock_ports {*}[get_full_name [get_property $clock sources]]
        }
        write_context $output/context_${mode}_$corner.tcl $mode
        set inputs [set_port_delays $clock_ports]
        unset_path_exceptions -setup -from $inputs
        write_figures $table $mode $inputs
        puts "model timing: flat $design $mode $corner"
    }
    foreach spef $copies {
        file delete [lindex $spef 1]
    }
}

if {$role eq "model"} {
    set mode $::env(MODE)

    # The model's cell in a wrapper with the same ports
    set handle [open $::env(NETLIST)]
    set text [read $handle]
    close $handle
    if {![regexp "module $design \\((.*?)\\);(.*?)\n\\s*(wire|endmodule)" $text - port_list declarations]} {
        error "$::env(NETLIST) has no module $design"
    }
    set ports [split [string map {" " "" "\n" ""} $port_list] ,]
    set connections {}
    foreach port $ports {
        lappend connections ".$port\($port\)"
    }
    set wrapper $output/model_${design}_${mode}_$corner.v
    set handle [open $wrapper w]
    puts $handle "module model_$design ([join $ports {, }]);"
    puts $handle [string trim $declarations]
    puts $handle "  $design u_model ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle

    read_liberty $::env(MODEL)
    read_verilog $wrapper
    link_design model_$design

    set handle [open $::env(CONTEXT)]
    lassign [read $handle] clocks loads
    close $handle
    set clock_ports {}
    foreach clock $clocks {
        lassign $clock name period waveform sources
        create_clock -name $name -period $period -waveform $waveform [get_ports $sources]
        lappend clock_ports {*}$sources
    }
    set_propagated_clock [all_clocks]

    # The model's checks carry the derates it was written with, but its
    # delays carry none. A chip times them with its own derates, and so this
    # session takes those of the block's constraints.
    set derates 0
    foreach file [glob $::env(SDC_FOLDER)/*.sdc] {
        set handle [open $file]
        foreach line [split [read $handle] \n] {
            if {[regexp {^\s*set_timing_derate\s} $line]} {
                eval $line
                incr derates
            }
        }
        close $handle
    }
    if {!$derates} {
        error "no set_timing_derate in $::env(SDC_FOLDER)"
    }

    foreach load $loads {
        set_load [lindex $load 1] [get_ports [lindex $load 0]]
    }
    set inputs [set_port_delays $clock_ports]
    write_figures $table $mode $inputs
    puts "model timing: model $design $mode $corner, $::env(MODEL)"
}
close $table

} message]} {
    puts "model timing: $message"
    exit 2
}
