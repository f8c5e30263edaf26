# Input checks of a written timing model against the session's own path search
#
# The model writer gives some inputs' setup and hold checks an offset that
# the same session's path search does not show: at the slow corner of release
# 2.2 the hold of s_axil_wdata[26] for rising data came out as 1.381 ns where
# every path from the port gives 1.311 ns. The offset is the same at every
# input transition of the table and comes with the writer's own session (the
# constraints, derates and parasitics are those of the views). At 2.2 it
# appears on 13 of the 73 AXI4-Lite inputs, write data and strobe bits whose
# input buffer also drives an a21oi or a21o of the bridge registers' logic;
# at s_axil_wdata[26] it sits on the path through that a21oi's A2 pin. Not
# every such input has it (s_axil_wstrb[1] agrees), and the writer's source is
# not open, so its cause inside the writer is not known.
#
# correct_input_checks times every setup_rising and hold_rising arc of the
# model by the session's path search, as the models check times flat
# netlists: the input at the clock's edge with no delay, no clock uncertainty,
# and the setup bounds from inputs taken out. Where the model's value at zero
# transitions differs by more than CHECK_OFFSET_NS, the whole table is shifted
# by that difference, and the shifted table is checked at a second input
# transition and a second clock transition; a point off by more than
# CHECK_SHAPE_NS stops the session. The constraints are changed, so this runs
# last in a session.

set CHECK_OFFSET_NS 0.001
set CHECK_SHAPE_NS 0.002

source scripts/port_figures.tcl

proc read_lines {path} {
    set handle [open $path]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    return $lines
}

# Table rows of a values( ... ); block as lists of numbers
proc table_rows {block} {
    set rows {}
    foreach line $block {
        if {[regexp {"([^"]*)"} $line - text]} {
            lappend rows [split $text ,]
        }
    }
    return $rows
}

proc write_rows {indent rows} {
    set lines {}
    set count [llength $rows]
    set index 0
    foreach row $rows {
        set text [join [lmap value $row {format %.5f $value}] ,]
        set head [expr {$index == 0 ? "${indent}values(\"" : "${indent}\""}]
        set tail [expr {$index == $count - 1 ? "\");" : "\",\\"}]
        lappend lines "$head$text$tail"
        incr index
    }
    return $lines
}

# Constraint tables of the Liberty LINES whose timing type is one of TYPES, as
# dicts: first and last line of the values block (start, end), its indent and
# rows, and the pin, related pin, timing type, edge of the pin (rise or fall)
# and template of the table
proc constraint_tables {lines types} {
    set tables {}
    set pin ""
    set related ""
    set type ""
    set table {}
    set index -1
    foreach line $lines {
        incr index
        if {$table ne ""} {
            if {![dict exists $table start]} {
                regexp {^(\s*)} $line - indent
                dict set table start $index
                dict set table indent $indent
                set block {}
            }
            lappend block $line
            if {[string match {*);} [string trim $line]]} {
                dict set table end $index
                dict set table rows [table_rows $block]
                lappend tables $table
                set table {}
            }
            continue
        }
        regexp {^\s*pin\("([^"]+)"\)} $line - pin
        regexp {related_pin : "([^"]+)";} $line - related
        regexp {timing_type : (\S+);} $line - type
        if {$type in $types && [regexp {^\s*(rise|fall)_constraint\((\S+)\)} $line - rf template]} {
            set table [dict create pin $pin related $related type $type rf $rf template $template]
        }
    }
    return $tables
}

# LINES with the values block of each table in TABLES written anew from its rows
proc replace_tables {lines tables} {
    set starts {}
    foreach table $tables {
        dict set starts [dict get $table start] $table
    }
    set output {}
    set skip_to -1
    set index -1
    foreach line $lines {
        incr index
        if {$index <= $skip_to} {
            continue
        }
        if {[dict exists $starts $index]} {
            set table [dict get $starts $index]
            lappend output {*}[write_rows [dict get $table indent] [dict get $table rows]]
            set skip_to [dict get $table end]
            continue
        }
        lappend output $line
    }
    return $output
}

proc correct_input_checks {liberty} {
    set lines [read_lines $liberty]

    # Table templates: index values of both axes
    set templates {}
    set name ""
    foreach line $lines {
        if {[regexp {lu_table_template\((\S+)\)} $line - name]} {
            dict set templates $name {}
        } elseif {$name ne "" && [regexp {variable_(\d) : (\S+);} $line - axis variable]} {
            dict set templates $name variable_$axis $variable
        } elseif {$name ne "" && [regexp {index_(\d)\("([^"]*)"\)} $line - axis values]} {
            dict set templates $name index_$axis [split $values ,]
        } elseif {[string trim $line] eq "\}"} {
            set name ""
        }
    }

    # Clocks by the port that they enter
    set clock_of_port {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_of_port [get_full_name $source] $clock
        }
    }

    # The constraints of the models check
    set inputs [set_port_delays [dict keys $clock_of_port]]
    unset_path_exceptions -setup -from $inputs

    set checks {setup_rising setup hold_rising hold}
    set timed 0
    set corrected {}
    foreach table [constraint_tables $lines [dict keys $checks]] {
        dict with table {
            if {![dict exists $clock_of_port $related]} {
                error "model checks: $pin has a check against $related, which no clock enters"
            }
            set check [dict get $checks $type]
            set figure [input_figure [dict get $clock_of_port $related] [get_ports $pin] $check $rf]
            if {$figure eq ""} {
                error "model checks: no $check path from $pin ($rf) to $related"
            }
            incr timed
            set offset [expr {$figure - [lindex $rows 0 0]}]
            if {abs($offset) > $::CHECK_OFFSET_NS} {
                set rows [lmap row $rows {lmap value $row {expr {$value + $offset}}}]
                lappend corrected [dict merge $table [dict create check $check offset $offset rows $rows]]
            }
        }
    }

    # The shifted tables at a second transition of each axis
    set largest 0
    foreach table $corrected {
        dict with table {}
        set clock [dict get $clock_of_port $related]
        if {[dict get $templates $template variable_1] ne "related_pin_transition" ||
            [dict get $templates $template variable_2] ne "constrained_pin_transition"} {
            error "model checks: template $template has axes other than the clock's and the input's transition"
        }
        set column 5
        set transition [lindex [dict get $templates $template index_2] $column]
        set_input_transition $transition [get_ports $pin]
        set figure [input_figure $clock [get_ports $pin] $check $rf]
        set_input_transition 0 [get_ports $pin]
        set model [lindex $rows 0 $column]
        if {abs($figure - $model) > $::CHECK_SHAPE_NS} {
            error [format "model checks: %s of %s (%s) against %s at input transition %s: table %.4f, path search %.4f" \
                $check $pin $rf $related $transition $model $figure]
        }
        set row 5
        set transition [lindex [dict get $templates $template index_1] $row]
        set_input_transition $transition [get_ports $related]
        set figure [input_figure $clock [get_ports $pin] $check $rf]
        set_input_transition 0 [get_ports $related]
        set model [lindex $rows $row 0]
        if {abs($figure - $model) > $::CHECK_SHAPE_NS} {
            error [format "model checks: %s of %s (%s) against %s at clock transition %s: table %.4f, path search %.4f" \
                $check $pin $rf $related $transition $model $figure]
        }
        puts [format "model checks: %s of %s (%s) against %s shifted by %+.4f ns" $check $pin $rf $related $offset]
        set largest [expr {max($largest, abs($offset))}]
    }

    set handle [open $liberty w]
    puts $handle [join [replace_tables $lines $corrected] \n]
    close $handle
    puts [format "model checks: %d of %d input checks shifted, largest %.4f ns" [llength $corrected] $timed $largest]
}
