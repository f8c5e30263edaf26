# Bad case of the model checks (flow/top/model_checks.tcl)
#
# A copy of the functional slow model in which the hold table of PORT for
# rising data is raised by 20 ps and tilted by 10 ps a column along the input
# transition. The checks must shift it back at zero transitions and then stop
# on the second input transition, where the tilt leaves 50 ps.

source flow/top/views_session.tcl
source flow/top/model_checks.tcl

set port $::env(PORT)
set case_folder $::env(CASE_FOLDER)
file mkdir $case_folder
set model $case_folder/${design}_${mode}_$corner.lib
set lines [read_lines $views/${design}_${mode}_$corner.lib]

set output {}
set pin ""
set type ""
set in_table 0
set tilted 0
foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line - pin
    regexp {timing_type : (\S+);} $line - type
    if {$pin eq $port && $type eq "hold_rising" && [regexp {^\s*rise_constraint\(} $line]} {
        set in_table 1
        set block {}
        lappend output $line
        continue
    }
    if {$in_table} {
        lappend block $line
        if {[string match {*);} [string trim $line]]} {
            set in_table 0
            set rows [lmap row [table_rows $block] {
                set column -1
                lmap value $row {expr {$value + 0.02 + 0.01 * [incr column]}}
            }]
            regexp {^(\s*)} [lindex $block 0] - indent
            lappend output {*}[write_rows $indent $rows]
            incr tilted
        }
        continue
    }
    lappend output $line
}
if {$tilted != 1} {
    error "model checks case: $tilted hold tables of $port for rising data, expected 1"
}
set handle [open $model w]
puts $handle [join $output \n]
close $handle

if {![catch {correct_input_checks $model} message]} {
    error "model checks case: the tilted table of $port passed"
}
puts $message
if {[string first "model checks: hold of $port (rise) against " $message] != 0 ||
    [string first " at input transition " $message] < 0} {
    error "model checks case: stopped with another message than expected"
}
puts "model checks case: the tilted table of $port stopped the checks"
