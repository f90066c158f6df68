source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area, for the starting utilization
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

# die and core
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]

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

# pins by interface, each one group in index order at a fixed pitch
set macro_height 0
foreach inst $macros {
    set macro_height [expr {max($macro_height, double([[$inst getMaster] getHeight]) / $dbu)}]
}
set band_low [expr {$core_y0 + $macro_height + $::env(HALO_LOGIC_SIDE)}]
set band_high [expr {$core_y1 - $macro_height - $::env(HALO_LOGIC_SIDE)}]
set band_middle [expr {($band_low + $band_high) / 2.0}]
set pitch $::env(PIN_PITCH)
set tech [ord::get_db_tech]

proc bus {args} {
    set names {}
    foreach pattern $args {
        set bits {}
        foreach port [get_ports -regexp $pattern] {
            set name [get_name $port]
            set index -1
            regexp {\[([0-9]+)\]$} $name -> index
            lappend bits [list $index $name]
        }
        if {[llength $bits] == 0} {
            error "no ports match $pattern"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

proc first_position {names centre} {
    return [expr {$centre - ([llength $names] - 1) * $::pitch / 2.0}]
}

# A group starts on the track nearest its first position, so that every pin is on a track.
set placed_pins [dict create]
proc place_group {edge names first low high} {
    set horizontal [expr {$edge in {west east}}]
    set layer_name [expr {$horizontal ? $::env(PIN_LAYER_HORIZONTAL) : $::env(PIN_LAYER_VERTICAL)}]
    set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
    lassign [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin count step
    set step_um [expr {double($step) / $::dbu}]
    set origin_um [expr {double($origin) / $::dbu}]
    if {abs(round($::pitch / $step_um) * $step_um - $::pitch) > 1e-6} {
        error "pin pitch $::pitch um is not a multiple of the $layer_name track step $step_um um"
    }
    set first [expr {$origin_um + round(($first - $origin_um) / $step_um) * $step_um}]
    set last [expr {$first + ([llength $names] - 1) * $::pitch}]
    if {$first < $low || $last > $high} {
        error [format "%s group %s to %s at %.3f-%.3f um leaves %.3f-%.3f um" $edge [lindex $names 0] \
            [lindex $names end] $first $last $low $high]
    }
    set position $first
    foreach name $names {
        set location [dict get [dict create \
            west [list 0 $position] east [list $::die_width $position] \
            south [list $position 0] north [list $position $::die_height]] $edge]
        place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
        dict set ::placed_pins $name $edge
        set position [expr {$position + $::pitch}]
    }
    puts [format "floorplan: %s pins %s to %s, %.3f to %.3f um, %d pins" $edge [lindex $names 0] [lindex $names end] \
        $first $last [llength $names]]
    return [list $first $last]
}

# west and east, band A north of the centre line and band B south, with the supply drive between
set bits {\[[0-9]+\]}
set north_half [expr {($band_middle + $band_high) / 2.0}]
set south_half [expr {($band_low + $band_middle) / 2.0}]
foreach {edge direction} {west west east east} {
    set names [bus ${direction}_a_data$bits ${direction}_a_valid]
    place_group $edge $names [first_position $names $north_half] $band_middle $band_high
    set names [bus ${direction}_b_data$bits ${direction}_b_valid]
    place_group $edge $names [first_position $names $south_half] $band_low $band_middle
}
set names [bus east_supply$bits east_supply_valid]
place_group east $names [first_position $names $band_middle] $band_low $band_high

# north, the register port over the shaping table and band A's delay line
# The port's logic stands in the west logic band, below this pair.
set west_pair [concat {*}[lindex $north_pairs 0]]
set pair_middle [expr {([[[lindex $west_pair 0] getBBox] xMin] + [[[lindex $west_pair end] getBBox] xMax]) / 2.0 / $dbu}]
set names [bus cfg_req cfg_write cfg_addr$bits cfg_wdata$bits cfg_ack cfg_rdata$bits]
place_group north $names [first_position $names $pair_middle] $core_x0 $core_x1

# south, in the clock gap; two free places part each group from the next
set names [bus clk_wb clk_nb clk_cfg scan_clk]
lassign [place_group south $names [first_position $names $middle] [expr {$middle - $gap}] [expr {$middle + $gap}]] \
    clock_first clock_last
set names [bus rst_core_n rst_cfg_n]
place_group south $names [expr {$clock_first - ([llength $names] + 2) * $pitch}] [expr {$middle - $gap}] $clock_first
set names [bus scan_in$bits scan_out$bits scan_en scan_mode]
place_group south $names [expr {$clock_last + 3 * $pitch}] $clock_last [expr {$middle + $gap}]

set unplaced {}
foreach port [get_ports *] {
    if {![dict exists $placed_pins [get_name $port]]} {
        lappend unplaced [get_name $port]
    }
}
if {[llength $unplaced] > 0} {
    error "ports in no pin group: $unplaced"
}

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
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps %.1f um2, starting utilization %.2f%% (%.2f%% with taps)" \
    $cell_area $macro_area $tap_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts [format "floorplan: pin channels %.2f um north, %.2f and %.2f um south" \
    $north_channel $south_west_channel $south_east_channel]
