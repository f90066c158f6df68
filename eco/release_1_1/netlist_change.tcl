# Registers are SDFH scan flip-flops with QN only, so each register's value is taken as the complement of its QN
# net. Scan data and enable pins keep their nets.
set cell_nand2 NAND2x1_ASAP7_75t_R
set cell_nor2 NOR2x1_ASAP7_75t_R
set cell_and2 AND2x2_ASAP7_75t_R
set cell_and3 AND3x1_ASAP7_75t_R
set cell_ao21 AO21x1_ASAP7_75t_R
set cell_ao32 AO32x1_ASAP7_75t_R
set cell_inverter INVx1_ASAP7_75t_R

# settings_sync: transmit held off while an update is in flight
# ~(enable_seen & (tx_on_q | ~(request_seen | update_ack_q))) replaces ~enable_seen at its loads.
set enable_n [pin_net [register u_settings_sync.u_sync_enable.second_stage] QN]
set enable_loads [functional_loads $enable_n]
set request_n [pin_net [register u_settings_sync.u_sync_request.second_stage] QN]
set ack_n [pin_net [register u_settings_sync.update_ack_q] QN]
set tx_on_n [pin_net [register u_settings_sync.tx_on_q] QN]
set in_flight [new_net update_in_flight]
new_cell $cell_nand2 in_flight_nand A $request_n B $ack_n Y $in_flight
set enable_gated_n [new_net enable_gated_n]
new_cell $cell_ao21 enable_gated_or A1 $tx_on_n A2 $in_flight B $enable_n Y $enable_gated_n
foreach load $enable_loads {
    reconnect $load $enable_gated_n
}

# register_port: no request taken while the shadows are restored
set restore_n [pin_net [register u_register_port.restore] QN]
if {[llength [[net_named cfg_req] getITerms]] != 1} {
    error "cfg_req has more than its input buffer"
}
set request [pin_net [[lindex [[net_named cfg_req] getITerms] 0] getInst] Y]
set request_loads [functional_loads $request]
set request_taken [new_net cfg_req_taken]
new_cell $cell_and2 cfg_req_and A $request B $restore_n Y $request_taken
foreach load $request_loads {
    reconnect $load $request_taken
}

# clock_switch: the wide enable and the hold count while the clk_wb half is in reset
# The 1.0 next state of these six registers is 0 throughout that reset. The wide enable's D gets OR-ed with its
# 1.1 next state in reset. The count's logic already increments while its enable term, which reset forces high,
# is high, so only its reset terms change: they now pass the increment while the count runs in reset.
set reset_n [pin_net [register u_clock_switch.u_reset_wb.second_stage] QN]
set inverters {}
foreach load [functional_loads $reset_n] {
    if {[string match INV* [[[$load getInst] getMaster] getName]]} {
        lappend inverters [$load getInst]
    }
}
if {[llength $inverters] != 1} {
    error "rst_wb has [llength $inverters] inverters, one expected"
}
set reset [pin_net [lindex $inverters 0] Y]
set narrow_n [pin_net [register u_clock_switch.u_sync_enable_nb.second_stage] QN]
set enable_wb [register u_clock_switch.en_wb_q]
set enable_wb_n [pin_net $enable_wb QN]
set count {}
foreach bit {0 1 2 3 4} {
    lappend count [register u_clock_switch.hold_count\[$bit\]]
}
set count_4_n [pin_net [lindex $count 4] QN]

# en_wb_q: ~nb_seen & (en_wb_q | hold_count[4])
set owned_or_done [new_net wb_owned_or_done]
new_cell $cell_nand2 owned_or_done_nand A $enable_wb_n B $count_4_n Y $owned_or_done
set enable_next [new_net en_wb_next]
set enable_old [pin_net $enable_wb D]
new_cell $cell_ao32 en_wb_next_or A1 $reset A2 $narrow_n A3 $owned_or_done B1 $enable_old B2 $enable_old Y $enable_next
reconnect [pin $enable_wb D] $enable_next

# hold_count: counts in reset while nb_seen, en_wb_q and hold_count[4] are low
# Its reset terms are the pins on reset or its complement of the cells that feed one count bit and nothing else.
# They are found before the new cells join those nets.
proc feeds_only {inst register depth} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach load [functional_loads [$iterm getNet]] {
            set next [$load getInst]
            if {$next eq $register && [[$load getMTerm] getName] eq "D"} {
                continue
            }
            if {$depth == 0 || ![feeds_only $next $register [expr {$depth - 1}]]} {
                return 0
            }
        }
    }
    return 1
}
set reset_terms {}
foreach register $count {
    foreach {net replacement} [list $reset_n kept $reset cleared] {
        foreach load [functional_loads $net] {
            if {[feeds_only [$load getInst] $register 1]} {
                lappend reset_terms $load $replacement
            }
        }
    }
}
if {[llength $reset_terms] != 12} {
    error "[expr {[llength $reset_terms] / 2}] reset terms of the hold count found, 6 expected"
}

set waiting [new_net wb_waiting]
new_cell $cell_and3 wb_waiting_and A $narrow_n B $enable_wb_n C $count_4_n Y $waiting
set cleared [new_net hold_cleared]
new_cell $cell_nor2 hold_cleared_nor A $reset_n B $waiting Y $cleared
set kept [new_net hold_kept]
new_cell $cell_inverter hold_kept_inverter A $cleared Y $kept

foreach {load replacement} $reset_terms {
    reconnect $load [set $replacement]
}
