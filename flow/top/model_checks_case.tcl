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

set tilted {}
foreach table [constraint_tables $lines hold_rising] {
    if {[dict get $table pin] eq $port && [dict get $table rf] eq "rise"} {
        dict set table rows [lmap row [dict get $table rows] {
            set column -1
            lmap value $row {expr {$value + 0.02 + 0.01 * [incr column]}}
        }]
        lappend tilted $table
    }
}
if {[llength $tilted] != 1} {
    error "model checks case: [llength $tilted] hold tables of $port for rising data, expected 1"
}
set handle [open $model w]
puts $handle [join [replace_tables $lines $tilted] \n]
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
