read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Highlights and labels need a running GUI, so the drawing is a script that
# gui::show runs before it closes again.
gui::show {
    gui::set_display_controls * visible false
    gui::set_display_controls Instances/Macro visible true
    gui::set_display_controls Misc/Labels visible true
    set block [ord::get_db_block]

    # trees from the scan muxes through buffers, inverters and clock gates
    # The viewer's highlight groups 0, 2 and 3 are green, cyan and magenta, and
    # 5, 7 and 6 darker shades of them, so the top nets take the bright ones.
    foreach {tree leaf_group top_group} {datapath 5 0 egress 7 2 cfg 6 3} {
        if {![dict exists $::env(CLOCK_DOMAINS) $tree]} {
            error "CLOCK_DOMAINS names no $tree tree"
        }
        set root [dict get $::env(CLOCK_DOMAINS) $tree]
        set cell [$block findInst $root]
        if {$cell eq "NULL"} {
            error "clock root $root of $tree is not in $::env(IMAGE_DEF)"
        }
        set count 0
        set queue [list $cell]
        while {[llength $queue] > 0} {
            set queue [lassign $queue cell]
            set group $leaf_group
            if {[regexp {^clk(top|region)_} [$cell getName]]} {
                set group $top_group
            }
            foreach pin [$cell getITerms] {
                set net [$pin getNet]
                if {[$pin getIoType] ne "OUTPUT" || $net eq "NULL"} {
                    continue
                }
                gui::highlight_net [$net getName] $group
                incr count
                foreach load [$net getITerms] {
                    set master [[[$load getInst] getMaster] getName]
                    if {[$load getIoType] eq "INPUT" && ([regexp {^(BUF|HB|INV|CKINV)} $master]
                            || ([regexp {^ICG} $master] && [[$load getMTerm] getName] eq "CLK"))} {
                        lappend queue [$load getInst]
                    }
                }
            }
        }
        if {$count == 0} {
            error "clock root $root of $tree drives no net"
        }
        puts "$tree: $count clock nets"
    }

    # Cells are a few pixels wide at this scale, so a glyph at the centre marks them.
    foreach cell [$block getInsts] {
        if {[regexp {^ICG} [[$cell getMaster] getName]]} {
            lassign {\u25c6 red} glyph color
        } elseif {[regexp {^clk(top|region|stage)_} [$cell getName]]} {
            lassign {\u25a0 yellow} glyph color
        } else {
            continue
        }
        set box [$cell getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        gui::add_label $x $y $glyph center $color 9
    }

    # legend below the die
    foreach {x text color} {
        2 "datapath top" green
        28 "datapath leaf" dark_green
        56 "egress top" cyan
        78 "egress leaf" blue
        102 "cfg top" magenta
        119 "cfg leaf" dark_magenta
        138 "\u25c6 clock gate" red
        164 "\u25a0 clktop, clkregion, clkstage cell" yellow
    } {
        gui::add_label $x -9 $text "left center" $color 14
    }
    gui::add_label 275 -9 "[$block getName] clock trees" "right center" white 14

    # die and a strip below it
    save_image -area {-5 -17 280.4 142.7} -resolution 0.172 $::env(IMAGE_FILE)
} false
