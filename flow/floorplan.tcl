source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# size from the synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]

# A die of width a*h and height h has a core of (a*h - 2m) by (h - 2m).
set aspect $::env(DIE_ASPECT)
set margin $::env(CORE_MARGIN)
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set row_height 0.27
set die_height [expr {ceil($die_height / $row_height - 1e-9) * $row_height}]
set die_width [expr {$aspect * $die_height}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
set core_width [expr {$core_x1 - $core_x0}]

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macro queries
set shaping {}
set lines [dict create]
set taps [dict create]
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $::env(TABLE_MASTER) && [regexp $::env(TAP_PATTERN) $name -> band tap bank]} {
        dict set taps $band $tap $bank $inst
    } elseif {$master eq $::env(TABLE_MASTER)} {
        lappend shaping $inst
    } elseif {$master eq $::env(LINE_MASTER) && [regexp $::env(LINE_PATTERN) $name -> line]} {
        dict set lines $line $inst
    } else {
        error "macro $name ($master) fits no query"
    }
}
if {[llength $shaping] != 1 || [dict size $lines] != 3} {
    error "expected one shaping table and three delay lines, found [llength $shaping] and [dict size $lines]"
}

# Each row is a list of facing pairs: the west macro has its pins turned east, the east one keeps them west.
proc row_pairs {first_pair band} {
    set macros $first_pair
    foreach tap [lsort -integer [dict keys [dict get $::taps $band]]] {
        foreach bank [lsort -integer [dict keys [dict get $::taps $band $tap]]] {
            lappend macros [dict get $::taps $band $tap $bank]
        }
    }
    set pairs {}
    foreach {west east} $macros {
        lappend pairs [list $west $east]
    }
    return $pairs
}
set north_pairs [row_pairs [list [lindex $shaping 0] [dict get $lines a]] a]
set south_pairs [row_pairs [list [dict get $lines b] [dict get $lines supply]] b]

proc pair_width {pair} {
    set width 0
    foreach inst $pair {
        set width [expr {$width + double([[$inst getMaster] getWidth]) / $::dbu}]
    }
    return $width
}

# Pairs are set out from left to right over a span, with one pin channel each and backs abutted.
proc place_pairs {pairs x0 x1 north} {
    set macro_width 0
    foreach pair $pairs {
        set macro_width [expr {$macro_width + [pair_width $pair]}]
    }
    set channel [expr {($x1 - $x0 - $macro_width) / [llength $pairs]}]
    if {$channel < $::env(PIN_CHANNEL_MIN)} {
        error [format "pin channel of %.2f um is under %.2f um" $channel $::env(PIN_CHANNEL_MIN)]
    }
    set x $x0
    foreach pair $pairs {
        lassign $pair west east
        foreach inst $pair orient [expr {$north ? {R180 MX} : {MY R0}}] {
            set master [$inst getMaster]
            set width [expr {double([$master getWidth]) / $::dbu}]
            set height [expr {double([$master getHeight]) / $::dbu}]
            set y [expr {$north ? $::core_y1 - $height : $::core_y0}]
            place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
                -orientation $orient -exact
            $inst setPlacementStatus FIRM
            set x [expr {$x + $width}]
            if {$inst eq $west} {
                set x [expr {$x + $channel}]
            }
        }
    }
    return $channel
}

# north row over the whole width, south row in two groups around the clock gap
set north_channel [place_pairs $north_pairs $core_x0 $core_x1 1]
# Both groups get the same channel width, so the gap sits as near mid-edge as
# the odd pair allows.
set gap [expr {$::env(CLOCK_GAP) / 2.0}]
set west_count [expr {([llength $south_pairs] + 1) / 2}]
set west_pairs [lrange $south_pairs 0 [expr {$west_count - 1}]]
set east_pairs [lrange $south_pairs $west_count end]
set south_macro_width 0.0
foreach pair $south_pairs {
    set south_macro_width [expr {$south_macro_width + [pair_width $pair]}]
}
set south_channel [expr {($core_x1 - $core_x0 - 2.0 * $gap - $south_macro_width) / [llength $south_pairs]}]
set west_span 0.0
foreach pair $west_pairs {
    set west_span [expr {$west_span + [pair_width $pair] + $south_channel}]
}
set middle [expr {$core_x0 + $west_span + $gap}]
set south_west_channel [place_pairs $west_pairs $core_x0 [expr {$middle - $gap}] 0]
set south_east_channel [place_pairs $east_pairs [expr {$middle + $gap}] $core_x1 0]

# rows and taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(HALO_PIN_SIDE) \
    -halo_width_y $::env(HALO_LOGIC_SIDE)

# pins by interface
set macro_height 0
foreach inst $macros {
    set macro_height [expr {max($macro_height, double([[$inst getMaster] getHeight]) / $dbu)}]
}
set band_low [expr {$core_y0 + $macro_height + $::env(HALO_LOGIC_SIDE)}]
set band_high [expr {$core_y1 - $macro_height - $::env(HALO_LOGIC_SIDE)}]
set band_middle [expr {($band_low + $band_high) / 2.0}]
set supply_span 4.0
proc span {low high} {
    return [format "%.3f-%.3f" $low $high]
}
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}
set_io_pin_constraint -pin_names [ports {west_a_*}] -region left:[span $band_middle $band_high]
set_io_pin_constraint -pin_names [ports {west_b_*}] -region left:[span $band_low $band_middle]
set_io_pin_constraint -pin_names [ports {east_a_*}] \
    -region right:[span [expr {$band_middle + $supply_span}] $band_high]
set_io_pin_constraint -pin_names [ports {east_supply*}] \
    -region right:[span [expr {$band_middle - $supply_span}] [expr {$band_middle + $supply_span}]]
set_io_pin_constraint -pin_names [ports {east_b_*}] \
    -region right:[span $band_low [expr {$band_middle - $supply_span}]]
set_io_pin_constraint -pin_names [ports {cfg_*}] -region top:*
set clock_ports [ports {clk_wb clk_nb clk_cfg scan_clk}]
set_io_pin_constraint -pin_names $clock_ports -region bottom:[span [expr {$middle - $gap}] [expr {$middle + $gap}]]
set_io_pin_constraint -pin_names $clock_ports -group -order
set_io_pin_constraint -pin_names [ports {rst_* scan_mode scan_en scan_in* scan_out*}] \
    -region bottom:[span $core_x0 [expr {$middle - $gap}]]
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# figures
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set master [$inst getMaster]
        set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps %.1f um2, utilization %.2f%% (%.2f%% with taps)" \
    $cell_area $macro_area $tap_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts [format "floorplan: pin channels %.2f um north, %.2f and %.2f um south" \
    $north_channel $south_west_channel $south_east_channel]
