# The clock pins feed the switch and scan mux cells directly, so the tree starts at the mux outputs.
# A root buffer on the pin nets would add its delay to every sink.
set pin_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend pin_nets [get_name [get_nets -of_objects $source]]
    }
}
set_cts_config -skip_nets $pin_nets
