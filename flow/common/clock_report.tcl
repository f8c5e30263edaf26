# Clock arrivals after the tree

# Arrival of a rising clk edge at a pin, midway between early and late
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Registers against their mean (the SRAMs left out), and each SRAM clock pin's
# lead on that mean. The lead must lie between the settings' bounds at the
# slow corner. Returns the count of pins, the count outside the bounds and the
# least and largest lead at the slow corner, for the stage report.
proc write_clock_report {path clock sram_pins lead_min lead_max} {
    set report [open $path w]
    set sinks [::clock_arrival::sinks $clock]
    set outside 0
    set leads {}
    foreach corner [dict keys $sinks] {
        set times {}
        dict for {pin time} [dict get $sinks $corner] {
            if {$pin ni $sram_pins} {
                lappend times $time
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $report [format "%-6s %5d registers  mean %.3f ns  earliest %.3f  latest %.3f  spread %.3f" \
            $corner [llength $times] $mean $low $high [expr {$high - $low}]]
        foreach pin $sram_pins {
            set name [get_full_name $pin]
            set arrival [clock_arrival $pin $clock $corner]
            if {$arrival eq ""} {
                puts $report [format "  %-60s no clock" $name]
                if {$corner eq "slow"} {
                    incr outside
                }
                continue
            }
            set lead [expr {$mean - $arrival}]
            set verdict ""
            if {$corner eq "slow"} {
                lappend leads $lead
                if {$lead < $lead_min || $lead > $lead_max} {
                    set verdict "  outside $lead_min to $lead_max"
                    incr outside
                }
            }
            puts $report [format "  %-60s arrival %.3f  lead %.3f%s" $name $arrival $lead $verdict]
        }
    }
    close $report
    if {![llength $leads]} {
        set leads {0 0}
    }
    list [llength $sram_pins] $outside [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]
}
