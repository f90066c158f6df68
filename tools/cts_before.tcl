# The clock pins feed the switch and scan mux cells through one buffer beside each pin, so the tree
# starts at the mux outputs. A tree on the pin nets, or on the nets behind the pin buffers, would add
# its delay to every sink.
set pin_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [get_nets -of_objects $source]
        lappend pin_nets [get_name $net]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 1} {
            set cell [get_cells -of_objects $loads]
            if {[string match BUF* [get_property $cell ref_name]]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend pin_nets [get_name [get_nets -of_objects $output]]
                }
            }
        }
    }
}
set_cts_config -skip_nets $pin_nets
