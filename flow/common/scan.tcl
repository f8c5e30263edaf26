# Reset drivers
# A flop whose output reaches an asynchronous reset pin, directly or through a
# few gates (the BIST hold and the test-mode mux), stays out of the chains:
# shifting through it would clear the core in the middle of a pattern.
proc drives_reset {flop} {
    set frontier [list $flop]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach sink [[$iterm getNet] getITerms] {
                    if {![$sink isInputSignal]} continue
                    set pin [[$sink getMTerm] getName]
                    if {$pin eq "RESET_B" || $pin eq "SET_B"} { return 1 }
                    set master [[$sink getInst] getMaster]
                    if {![$master isBlock] && ![string match "sg13g2_*df*" [$master getName]]} {
                        lappend next [$sink getInst]
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Clock source
# The port behind a flop's clock pin, through buffers, inverters and clock
# gates.
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}
