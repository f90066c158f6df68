# Each bank read gate's enable is an AND of the tap enable (tap and band enable) with the bank decode of
# address_bank. In 2.1 it takes the tap gate's enable instead, which also holds the core reset, so the
# input of that AND which carries the tap enable is moved to the net on the tap gate's enable pin.
# The change adds no cell. Nets are compared after buffers, which placement and repair may have added.

# a net's source through buffers
proc source_net {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [pin_net $driver A]
    }
    error "[$net getName]: more than eight buffers in a row"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

# clock gates by tap and bank, by instance name
set tap_gates [dict create]
set bank_gates [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_tap_([ab])\[([0-9]+)\]\.u_gate\.} $name -> band tap]} {
        dict set tap_gates $band$tap $inst
    } elseif {[regexp {^g_tap_([ab])\[([0-9]+)\]\.u_tap\.u_read_gate([0-3])\.} $name -> band tap bank]} {
        dict set bank_gates $band$tap $bank $inst
    }
}
if {[dict size $tap_gates] != 10 || [dict size $bank_gates] != 10} {
    error "[dict size $tap_gates] tap gates and [dict size $bank_gates] taps with bank gates found, 10 of each expected"
}

dict for {tap tap_gate} $tap_gates {
    set tap_gate_enable [pin_net $tap_gate ENA]

    # the tap enable is the one input source that the tap gate's OR and every bank AND share
    set or_sources {}
    foreach iterm [input_pins [driver_of [source_net $tap_gate_enable]]] {
        lappend or_sources [[source_net [$iterm getNet]] getName]
    }
    set banks [dict get $bank_gates $tap]
    if {[dict size $banks] != 4} {
        error "tap $tap: [dict size $banks] bank gates, 4 expected"
    }
    set shared $or_sources
    set bank_logic {}
    dict for {bank gate} $banks {
        set logic [driver_of [pin_net $gate ENA]]
        if {[llength [[pin_net $gate ENA] getITerms]] != 2} {
            error "tap $tap bank $bank: the enable net has other loads"
        }
        set sources {}
        foreach iterm [input_pins $logic] {
            lappend sources [[source_net [$iterm getNet]] getName]
        }
        set shared [lmap name $shared {expr {$name in $sources ? $name : [continue]}}]
        lappend bank_logic $bank $logic
    }
    if {[llength $shared] != 1} {
        error "tap $tap: [llength $shared] enable sources shared by the tap gate and its bank gates, 1 expected"
    }
    set tap_enable [lindex $shared 0]

    foreach {bank logic} $bank_logic {
        set moved 0
        foreach iterm [input_pins $logic] {
            if {[[source_net [$iterm getNet]] getName] eq $tap_enable} {
                reconnect $iterm $tap_gate_enable
                incr moved
            }
        }
        if {$moved != 1} {
            error "tap $tap bank $bank: $moved inputs carry the tap enable, 1 expected"
        }
        puts "$label: tap $tap bank $bank: [$logic getName] [[$logic getMaster] getName] takes [$tap_gate_enable getName]"
    }
}
