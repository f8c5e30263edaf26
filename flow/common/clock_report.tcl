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

# Clock arrivals of the registers at a corner, the SRAM clock pins left out
proc register_arrivals {sinks corner sram_pins} {
    set times {}
    dict for {pin time} [dict get $sinks $corner] {
        if {$pin ni $sram_pins} {
            lappend times $time
        }
    }
    return $times
}

# Registers against their mean (the SRAMs left out), and each SRAM clock pin's
# lead on that mean. That clock lead must lie between the settings' bounds at the
# slow corner. Returns the count of pins, the count outside the bounds and the
# least and largest lead at the slow corner, for the stage report.
proc write_clock_report {path clock sram_pins lead_min lead_max} {
    set report [open $path w]
    set sinks [::clock_arrival::sinks $clock]
    set outside 0
    set leads {}
    foreach corner [dict keys $sinks] {
        set times [register_arrivals $sinks $corner $sram_pins]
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

# Insertion delay of a block's clock pin as its timing view gives it: the
# max_clock_tree_path rise at the pin's slew. The min path is the block's
# early SRAM branch, so the max path stands for its registers.
proc view_insertion {liberty pin_name slew} {
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    set pin [string first "pin(\"$pin_name\")" $text]
    set arc [string first "max_clock_tree_path" $text $pin]
    if {$pin < 0 || $arc < 0} {
        error "view_insertion: no max_clock_tree_path on $pin_name in $liberty"
    }
    set table [string range $text $arc [string first ";" $text [string first "values" $text $arc]]]
    regexp {cell_rise\((\w+)\)} $table - template
    regexp {values\("([^"]+)"\)} $table - values
    set start [string first "lu_table_template($template)" $text]
    regexp {index_1\("([^"]+)"\)} [string range $text $start [expr {$start + 400}]] - index
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Each block's registers against the top's: arrival at its clock pin plus the
# insertion delay of its view at that corner.
proc write_block_clock_report {path clock block_pins views} {
    set report [open $path a]
    set sinks [::clock_arrival::sinks $clock]
    foreach corner [dict keys $sinks] {
        set times {}
        dict for {pin time} [dict get $sinks $corner] {
            if {![get_property [get_cells -of_objects $pin] is_macro] && [get_property $pin lib_pin_name] ne "clk"} {
                lappend times $time
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        foreach pin $block_pins {
            set arrival [clock_arrival $pin $clock $corner]
            set slew [get_property $pin slew_max_rise]
            set insertion [view_insertion [dict get $views $corner] [get_property $pin lib_pin_name] $slew]
            puts $report [format "%-6s %-24s pin %.3f  view %.3f  registers %.3f  top mean %.3f  offset %+.3f" \
                $corner [get_full_name $pin] $arrival $insertion [expr {$arrival + $insertion}] $mean \
                [expr {$arrival + $insertion - $mean}]]
        }
    }
    close $report
}

# Mean register arrival of a second clock against the first, at each corner
proc write_clock_balance {path clock other} {
    set report [open $path a]
    foreach corner {slow fast} {
        set mean [mean_clock_arrival $clock $corner]
        set other_mean [mean_clock_arrival $other $corner]
        puts $report [format "%-6s %s mean %.3f  %s mean %.3f  offset %+.3f" $corner $other $other_mean \
            $clock $mean [expr {$other_mean - $mean}]]
    }
    close $report
}
