# The buffers on the ports, set dont_touch so that repairs keep them between
# each port and its logic; returns them.
proc keep_port_buffers {} {
    set buffers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
                lappend buffers $inst
            }
        }
    }
    foreach buffer $buffers {
        $buffer setDoNotTouch 1
    }
    return $buffers
}
