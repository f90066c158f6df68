source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] sites.tcl]

set_routing_layers -signal $::env(SIGNAL_LAYERS)
set db [ord::get_db]
set core [$block getCoreArea]

# geometry
# The logic band lies between the two macro rows, and the regions split the core into equal widths.
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yCenter] < [$core yCenter]} {
            set band_low [expr {max($band_low, [$box yMax])}]
        } else {
            set band_high [expr {min($band_high, [$box yMin])}]
        }
    }
}
set band_y [expr {($band_low + $band_high) / 2}]
set row_height [[lindex $rows 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
# Regions
# Region 0 holds the west logic up to the first tap column, and each tap column is a region of its own, from the
# west edge of its westmost macro in either row to the next column's.
set tap_edges [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TABLE_MASTER) && [regexp $::env(TAP_PATTERN) [$inst getName] -> band tap]} {
        set x [[$inst getBBox] xMin]
        if {![dict exists $tap_edges $tap] || $x < [dict get $tap_edges $tap]} {
            dict set tap_edges $tap $x
        }
    }
}
set region_edges [list [$core xMin]]
foreach tap [lsort -integer [dict keys $tap_edges]] {
    lappend region_edges [dict get $tap_edges $tap]
}
lappend region_edges [$core xMax]
set region_count [expr {[llength $region_edges] - 1}]
set branching $::env(CLOCK_TOP_BRANCHING)
if {[tcl::mathop::* {*}$branching] != $region_count} {
    error "CLOCK_TOP_BRANCHING $branching does not give the $region_count regions"
}
set levels [llength $branching]
puts [format "cts: band from y %.2f to %.2f um, %d regions with edges at %s um" [expr {$band_low / double($dbu)}] \
    [expr {$band_high / double($dbu)}] $region_count [join [lmap x $region_edges {format %.2f [expr {$x / double($dbu)}]}] ", "]]

proc region_of {inst} {
    set x [[$inst getBBox] xCenter]
    for {set k 1} {$k < $::region_count} {incr k} {
        if {$x < [lindex $::region_edges $k]} {
            return [expr {$k - 1}]
        }
    }
    return [expr {$::region_count - 1}]
}

proc region_x {first count} {
    return [expr {([lindex $::region_edges $first] + [lindex $::region_edges [expr {$first + $count}]]) / 2}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc add_cell {name master x y} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    place_near $inst $x $y [expr {10 * $::row_height}]
    return $inst
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc centre_of_pins {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A designed stage is a chain of cells at one place, between a net and the loads that it takes over.
set stage_cells {}
proc add_stage {name cells net loads x y} {
    set index 0
    foreach master $cells {
        set inst [add_cell ${name}_$index $master $x $y]
        [$inst findITerm A] connect $net
        set net [new_net ${name}_${index}_net]
        [$inst findITerm Y] connect $net
        lappend ::stage_cells $inst
        incr index
    }
    move_loads $loads $net
    return $net
}

# top trees
# A top tree is a binary tree of equal cells from a scan mux to one driver a region, each level halving the
# core. A copied tree keeps only the branches to its own regions and puts a cell of the same kind, as a dummy
# load, where each missing sibling stands, so that every cell drives the loads and wires of the datapath tree's.
set top_cells {}
set top_levels [dict create]
proc build_top {tree root regions} {
    set root_inst [$::block findInst $root]
    if {$root_inst eq "NULL"} {
        error "no clock tree root $root"
    }
    set root_net [output_net $root_inst]
    set loads [input_loads $root_net]

    # The trunk cell stands at the mouth of the clock gap, above its scan mux, so that the weak mux cell drives a
    # short wire and the trunk cell the long ones.
    set trunk [add_cell clktop_${tree}_0 $::env(CLOCK_TOP_BUFFER) [[$root_inst getBBox] xCenter] \
        [expr {$::band_low + $::row_height}]]
    move_loads $loads [new_net clktop_${tree}_root]
    [$trunk findITerm A] connect $root_net
    lappend ::top_cells $trunk
    dict lappend ::top_levels 0 $root_net

    # Each branch has a cell of its own beside its parent, so that every branch is a net whose routed length
    # can be matched to the others, and a copied tree keeps a branch cell without a branch as a dummy load.
    set nodes [list [list $trunk 0 $::region_count]]
    set drivers [dict create]
    for {set level 1} {$level <= $::levels} {incr level} {
        set fanout [lindex $::branching [expr {$level - 1}]]
        set next {}
        foreach node $nodes {
            lassign $node cell first count
            set net [new_net [$cell getName]_net]
            [$cell findITerm Y] connect $net
            set box [$cell getBBox]
            set part [expr {$count / $fanout}]
            for {set start $first} {$start < $first + $count} {incr start $part} {
                set used [llength [lmap k $regions {expr {$k >= $start && $k < $start + $part ? $k : [continue]}}]]
                set kind [expr {$used ? "branch" : "dummy"}]
                set branch [add_cell clktop_${tree}_${kind}_${level}_$start $::env(CLOCK_TOP_BUFFER) [$box xCenter] [$box yCenter]]
                [$branch findITerm A] connect $net
                lappend ::top_cells $branch
                if {!$used} {
                    continue
                }
                set branch_net [new_net clktop_${tree}_branch_${level}_${start}_net]
                [$branch findITerm Y] connect $branch_net
                dict lappend ::top_levels $level $branch_net
                set name [expr {$level == $::levels ? "clkregion_${tree}_$start" : "clktop_${tree}_${level}_$start"}]
                set child [add_cell $name $::env(CLOCK_TOP_BUFFER) [region_x $start $part] $::band_y]
                [$child findITerm A] connect $branch_net
                lappend ::top_cells $child
                if {$level < $::levels} {
                    lappend next [list $child $start $part]
                } else {
                    set region_net [new_net ${name}_net]
                    [$child findITerm Y] connect $region_net
                    dict set drivers $start $region_net
                }
            }
        }
        set nodes $next
    }
    # the loads wait on a net of their own until they are given to the regions
    return [list [[lindex $loads 0] getNet] $drivers]
}

proc regions_of {iterms} {
    set regions {}
    foreach iterm $iterms {
        lappend regions [region_of [$iterm getInst]]
    }
    return [lsort -unique -integer $regions]
}

proc group_by_region {iterms} {
    set groups [dict create]
    foreach iterm $iterms {
        dict lappend groups [region_of [$iterm getInst]] $iterm
    }
    return $groups
}

# The clock cells of the placement stay untouched by repair, and are freed only while they are rewired here.
set untouched [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $untouched {
    $inst setDoNotTouch 0
}

set all_regions {}
for {set k 0} {$k < $region_count} {incr k} {
    lappend all_regions $k
}
set leaf_nets {}

# datapath tree
lassign [build_top datapath $::env(CLOCK_DATAPATH_ROOT) $all_regions] datapath_loads_net datapath_regions
set datapath_loads [input_loads $datapath_loads_net]

# The bank read gates and the delay lines' clock pins leave the tree until the leaf trees are built, and then
# hang beside the registers that they must lead.
set read_gates {}
set line_pins {}
set loads {}
foreach iterm $datapath_loads {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] && [regexp $::env(READ_GATE_PATTERN) [$inst getName]]} {
        lappend read_gates $inst
        $iterm disconnect
    } elseif {[$master getName] eq $::env(LINE_MASTER)} {
        lappend line_pins $iterm
        $iterm disconnect
    } else {
        lappend loads $iterm
    }
}

# band gates
# A band's registers run the whole width of the core, so each band gate gets a copy in every further region that
# holds its registers, on the same enable and test enable, and each copy clocks only its own region's registers.
set band_gates {}
set gate_copies 0
foreach iterm $loads {
    set inst [$iterm getInst]
    if {![regexp $::env(BAND_GATE_PATTERN) [$inst getName] -> band]} {
        continue
    }
    set gated [output_net $inst]
    set groups [group_by_region [input_loads $gated]]
    set home [region_of $inst]
    if {![dict exists $groups $home]} {
        error "band gate [$inst getName] has no registers in its own region $home"
    }
    dict for {k members} $groups {
        if {$k == $home} {
            # the band gate itself moves to the centre of its own region's registers, as its copies stand at theirs
            lassign [centre_of $members] x y
            $inst setPlacementStatus PLACED
            place_near $inst $x $y [expr {10 * $row_height}]
            lappend band_gates $inst
            continue
        }
        set copy [odb::dbInst_create $block [$inst getMaster] clkgate_band_${band}_r$k]
        foreach pin {ENA SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        lassign [centre_of $members] x y
        place_near $copy $x $y [expr {10 * $row_height}]
        set net [new_net clkgate_band_${band}_r${k}_clk]
        [$copy findITerm GCLK] connect $net
        move_loads $members $net
        [$copy findITerm CLK] connect $datapath_loads_net
        lappend loads [$copy findITerm CLK]
        lappend band_gates $copy
        lappend untouched $copy
        incr gate_copies
    }
}
puts "cts: $gate_copies band gate copies"

# The placement put each tap gate beside its read gates at the macros. Its registers stand further into the band,
# so the tap gate moves to their centre, where its leaf tree starts, though not out of its own column's region,
# and the read gates stay at the macros.
set tap_gates {}
foreach iterm $loads {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp $::env(TAP_GATE_PATTERN) [$inst getName]]} {
        set k [region_of $inst]
        lassign [centre_of [input_loads [output_net $inst]]] x y
        set margin [expr {4 * $row_height}]
        set x [expr {min(max($x, [lindex $region_edges $k] + $margin), [lindex $region_edges [expr {$k + 1}]] - $margin)}]
        $inst setPlacementStatus PLACED
        place_near $inst $x $y [expr {10 * $row_height}]
        set box [$inst getBBox]
        puts [format "cts: tap gate %s to (%.1f, %.1f) um, its registers' centre at (%.1f, %.1f) um" [$inst getName] \
            [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] \
            {*}[lmap v [centre_of [input_loads [output_net $inst]]] {expr {$v / double($dbu)}}]]
        lappend tap_gates $inst
    }
}

# The equivalence check folds each copy into its band gate, which it accepts only on the same enable and test
# enable nets, so repair may not split or remap these nets.
foreach gate $band_gates {
    foreach pin {ENA SE} {
        set_dont_touch [get_nets [[[$gate findITerm $pin] getNet] getName]]
    }
}

# ungated registers
# Every leaf tree starts one cell below a region driver, at a clock gate or, for the ungated registers and
# macro clock pins of a region, at a stage cell of the gate's delay, so that gated and ungated sinks have the
# same number of cells above their leaf trees.
set gate_loads {}
set ungated [dict create]
set ungated_nets [dict create]
foreach iterm $loads {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_loads $iterm
    } else {
        dict lappend ungated [region_of $inst] $iterm
    }
}
dict for {k members} $ungated {
    lassign [centre_of $members] x y
    set stage [add_cell clkstage_ungated_$k $::env(CLOCK_UNGATED_STAGE) $x $y]
    [$stage findITerm A] connect $datapath_loads_net
    set net [new_net clkstage_ungated_${k}_net]
    [$stage findITerm Y] connect $net
    move_loads $members $net
    lappend stage_cells $stage
    lappend gate_loads [$stage findITerm A]
    lappend leaf_nets $net
    dict set ungated_nets $k $net
}

# every gate-level load to the driver of its region
dict for {k members} [group_by_region $gate_loads] {
    move_loads $members [dict get $datapath_regions $k]
}
foreach gate $read_gates {
    [$gate findITerm CLK] connect [dict get $datapath_regions [region_of $gate]]
}
odb::dbNet_destroy $datapath_loads_net
foreach gate $band_gates {
    lappend leaf_nets [output_net $gate]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp $::env(TAP_GATE_PATTERN) [$inst getName]]} {
        lappend leaf_nets [output_net $inst]
    }
}

# delay lines
# Each delay line's clock pins and its registers share a driver placed at the macro, and the registers get a leaf
# tree below it. The clock pins join the driver after the leaf trees are built, through the designed lead stage.
set line_drivers [dict create]
foreach iterm $line_pins {
    set macro [$iterm getInst]
    dict lappend line_drivers [$macro getName] $iterm
}
set line_groups [dict create]
foreach macro_name [dict keys $line_drivers] {
    regexp -indices $::env(LINE_PATTERN) $macro_name match
    regexp $::env(LINE_PATTERN) $macro_name -> line
    set prefix [string range $macro_name 0 [lindex $match 1]]
    set registers {}
    foreach net [dict values $ungated_nets] {
        foreach iterm [input_loads $net] {
            if {[string first $prefix [[$iterm getInst] getName]] == 0} {
                lappend registers $iterm
            }
        }
    }
    set macro [$block findInst $macro_name]
    lassign [centre_of_pins [dict get $line_drivers $macro_name]] x y
    set driver [add_cell clkstage_line_$line $::env(CLOCK_UNGATED_STAGE) $x $y]
    [$driver findITerm A] connect [dict get $datapath_regions [region_of $macro]]
    set net [new_net clkstage_line_${line}_net]
    [$driver findITerm Y] connect $net
    move_loads $registers $net
    lappend leaf_nets $net
    lappend stage_cells $driver
    dict set line_groups $line [list $net [dict get $line_drivers $macro_name] $x $y]
    puts "cts: delay line $line, [llength $registers] registers and [llength [dict get $line_drivers $macro_name]] clock pins on one driver"
}

# egress tree
# The egress registers stand in the east region, so their top is the datapath top's way there, and a designed
# stage stands in for the region's leaf and gate levels.
set egress_root [$block findInst $::env(CLOCK_EGRESS_ROOT)]
set egress_loads [input_loads [output_net $egress_root]]
set egress_regions [dict keys [group_by_region $egress_loads]]
set egress_home [lindex [lsort -integer -decreasing [lmap {k members} [group_by_region $egress_loads] {expr {[llength $members] * 1000 + $k}}]] 0]
set egress_home [expr {$egress_home % 1000}]
lassign [build_top egress $::env(CLOCK_EGRESS_ROOT) [list $egress_home]] egress_loads_net egress_drivers
set egress_net [dict get $egress_drivers $egress_home]
lassign [centre_of [input_loads $egress_loads_net]] x y
lappend leaf_nets [add_stage clkstage_egress $::env(CLOCK_EGRESS_STAGE) $egress_net [input_loads $egress_loads_net] $x $y]
odb::dbNet_destroy $egress_loads_net

# clk_cfg tree
# The clk_cfg registers and write gates lie in several regions, so the tree takes the datapath top's ways to
# those regions and a designed stage in each, so that in shift, where scan_clk drives every tree, the trees
# match below the scan muxes.
set cfg_loads [input_loads [output_net [$block findInst $::env(CLOCK_CFG_ROOT)]]]
set cfg_groups [group_by_region $cfg_loads]
lassign [build_top cfg $::env(CLOCK_CFG_ROOT) [dict keys $cfg_groups]] cfg_loads_net cfg_drivers
# As in the datapath tree, the write gates hang on the region driver and the registers behind a stage cell.
dict for {k members} $cfg_groups {
    set driver_net [dict get $cfg_drivers $k]
    set registers {}
    foreach iterm $members {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            move_loads [list $iterm] $driver_net
            set gated [output_net $inst]
            set box [$inst getBBox]
            regsub -all {[^A-Za-z0-9]+} [$inst getName] _ label
            set net [add_stage clkstage_write_$label $::env(CLOCK_WRITE_STAGE) $gated [input_loads $gated] \
                [$box xCenter] [$box yCenter]]
            set net $gated
            lappend leaf_nets $net
        } else {
            lappend registers $iterm
        }
    }
    if {[llength $registers] > 0} {
        lassign [centre_of $registers] x y
        set net [add_stage clkstage_cfg_$k $::env(CLOCK_CFG_STAGE) $driver_net $registers $x $y]
        lappend leaf_nets $net
    }
}
odb::dbNet_destroy $cfg_loads_net

# switch controller trees
# The controller's own registers stand beside the muxes and trade scan data with the datapath tree through
# lockup latches, so a designed stage brings them near the common latency.
foreach root $::env(CLOCK_SWITCH_ROOTS) {
    set inst [$block findInst $root]
    set net [output_net $inst]
    set members [input_loads $net]
    set box [$inst getBBox]
    regsub -all {[^A-Za-z0-9]+} [$inst getName] _ name
    lappend leaf_nets [add_stage clkstage_switch_$name $::env(CLOCK_SWITCH_STAGE) $net $members [$box xCenter] [$box yCenter]]
}

# top nets: layers, rule and equal lengths
set layers [string map {- :} $::env(CLOCK_TOP_LAYERS)]
create_ndr -name clock_top -width "$layers *2" -spacing "$layers *2"
dict for {level nets} $top_levels {
    foreach net $nets {
        assign_ndr -ndr clock_top -net [$net getName]
    }
    set_net_routing -layers $::env(CLOCK_TOP_LAYERS) [lmap net $nets {$net getName}]
    if {$level > 0} {
        set_net_routing -match_length $::env(CLOCK_TOP_LENGTH_TOLERANCE) [lmap net $nets {$net getName}]
    }
}
foreach inst [concat $top_cells $stage_cells $band_gates] {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $top_cells {get_cells [$inst getName]}]
puts "cts: [llength $top_cells] top cells, [llength $stage_cells] stage cells, [llength $leaf_nets] leaf nets"

# delay at a leaf tree's root
# Stage and trim cells go ahead of the root cell's clock input, where each drives one cell input and its delay
# does not depend on the leaf tree below. A tap gate's four bank read gates share the cells, so that their lead
# on the tap's registers stays as designed.
proc root_inputs {net} {
    set root [[$net getFirstOutput] getInst]
    set pin [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]
    set inputs [list [$root findITerm $pin]]
    if {[regexp $::env(TAP_GATE_PATTERN) [$root getName] -> band tap]} {
        foreach gate $::read_gates {
            if {[regexp "tap_$band\[^0-9\]*$tap\[^0-9\]" [$gate getName]]} {
                lappend inputs [$gate findITerm CLK]
            }
        }
    }
    return $inputs
}

proc delay_root {net count prefix} {
    regsub -all {[^A-Za-z0-9]+} [$net getName] _ label
    for {set index 0} {$index < $count} {incr index} {
        set pins [lmap iterm [root_inputs $net] {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        insert_buffer -buffer_cell $::env(CLOCK_TRIM_BUFFER) -load_pins $pins \
            -buffer_name ${prefix}_${label}_$index -net_name ${prefix}_${label}_${index}_net]
    }
}

# leaf stages
# A leaf tree's latency grows with its sinks, so a designed stage at the root of each smaller leaf tree brings it
# near the latency of the largest ones: a number of cells by the count of sinks, from the clock specification.
set leaf_stage_cells 0
foreach net $leaf_nets {
    set sinks [llength [input_loads $net]]
    set count 0
    foreach class $::env(CLOCK_LEAF_STAGES) {
        lassign [split $class :] most cells
        if {$sinks <= $most} {
            set count $cells
            break
        }
    }
    delay_root $net $count clkstage_leaf
    incr leaf_stage_cells $count
}
puts "cts: $leaf_stage_cells leaf stage cells"

# leaf trees
source $::env(CTS_BEFORE_TCL)
clock_tree_synthesis -clk_nets [lmap net $leaf_nets {$net getName}] -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_TOOL_ARGS)
set_propagated_clock [all_clocks]
source $::env(CTS_AFTER_TCL)

# The builder puts a root cell at the top of every leaf tree. Where that cell drives a single cell of the tree, it
# only adds its delay, so it is taken out and the gate-level cell drives the next level itself. The delay lines'
# trees keep theirs, since their clock pins' lead over the line registers is sized on it.
set roots_removed 0
foreach net $leaf_nets {
    if {[string match clkstage_line_* [[[$net getFirstOutput] getInst] getName]]} {
        continue
    }
    set loads [input_loads $net]
    if {[llength $loads] != 1} {
        continue
    }
    set root [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$root getMaster] getName]] || [regexp {^clk(stage|trim|top|region)_} [$root getName]]} {
        continue
    }
    set root_net [output_net $root]
    set next [input_loads $root_net]
    if {[llength $next] != 1 || ![regexp {^BUF} [[[[lindex $next 0] getInst] getMaster] getName]]} {
        continue
    }
    [lindex $next 0] disconnect
    [lindex $next 0] connect $net
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    incr roots_removed
}
puts "cts: $roots_removed leaf tree root cells that drove a single cell taken out"

# Every clock net below the top trees is kept on the layers whose wire values the estimates use, so that the trim
# below, measured on placement estimates, holds once the nets are routed.
set leaf_layer_nets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG)} $master] || [regexp {^clk(top|region)_} [$inst getName]]} {
        continue
    }
    set net [output_net $inst]
    set pin [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    if {$net ne "NULL" && [sta::is_clock [get_pins [$inst getName]/$pin]]} {
        lappend leaf_layer_nets [$net getName]
    }
}
set_net_routing -layers $::env(CLOCK_LEAF_LAYERS) $leaf_layer_nets
puts "cts: [llength $leaf_layer_nets] clock nets on $::env(CLOCK_LEAF_LAYERS)"

# trim
source [file join [file dirname [info script]] clock_trim.tcl]

# bank read gates
# Each read gate hangs on its tap gate's net with a designed stage below it, shorter than the tap's leaf tree, and
# trim cells ahead of the stage bring its macro clock to the read-clock lead ahead of the tap's registers.
foreach gate $read_gates {
    regexp {tap_([ab])[^0-9]*([0-9]+)} [$gate getName] -> band tap
    regexp {read_gate([0-9])} [$gate getName] -> bank
    set gated [output_net $gate]
    set pins [input_loads $gated]
    add_stage clkstage_read_${band}${tap}_$bank $::env(CLOCK_READ_STAGE) $gated $pins [[[lindex $pins 0] getBBox] xCenter] \
        [[$gate getBBox] yCenter]
}
# The stage is measured once with its fastest first cell. The delay that it lacks for the lead is then made of whole
# trim cells and a first cell chosen from CLOCK_READ_FIRST_CELLS by its extra delay over the fastest, so that the
# lead lands within about half the smallest gap between those delays instead of half a trim step.
estimate_parasitics -placement
set read_trims 0
set read_plan [dict create]
foreach gate $read_gates {
    regexp {tap_([ab])[^0-9]*([0-9]+)} [$gate getName] -> band tap
    regexp {read_gate([0-9])} [$gate getName] -> bank
    set tap_gate [lindex [lmap inst $tap_gates {expr {[regexp "tap_$band\[^0-9\]*$tap\[^0-9\]" [$inst getName]] ? $inst : [continue]}}] 0]
    set registers [mean_arrival [output_net $tap_gate]]
    set lacking [expr {$registers - $::env(CLOCK_READ_LEAD) - [mean_arrival [output_net $gate]]}]
    set best [list [lindex [split [lindex $::env(CLOCK_READ_FIRST_CELLS) 0] :] 0] 0 1e9]
    foreach choice $::env(CLOCK_READ_FIRST_CELLS) {
        lassign [split $choice :] cell extra
        for {set count 0} {$count * $::env(CLOCK_TRIM_STEP) + $extra <= $lacking + $::env(CLOCK_TRIM_STEP)} {incr count} {
            set error [expr {abs($lacking - $count * $::env(CLOCK_TRIM_STEP) - $extra)}]
            if {$error < [lindex $best 2]} {
                set best [list $cell $count $error]
            }
        }
    }
    lassign $best cell count
    set first [$block findInst clkstage_read_${band}${tap}_${bank}_0]
    if {[[$first getMaster] getName] ne $cell} {
        replace_cell [$first getName] $cell
        $first setPlacementStatus PLACED
    }
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::env(CLOCK_TRIM_BUFFER) -load_pins [get_pins "[$first getName]/A"] \
            -buffer_name clktrim_read_${band}${tap}_${bank}_$index -net_name clktrim_read_${band}${tap}_${bank}_${index}_net
    }
    incr read_trims $count
    dict set read_plan $gate [list $tap_gate $lacking $cell $count]
}
estimate_parasitics -placement
dict for {gate plan} $read_plan {
    lassign $plan tap_gate lacking cell count
    regexp {tap_([ab])[^0-9]*([0-9]+)} [$gate getName] -> band tap
    regexp {read_gate([0-9])} [$gate getName] -> bank
    puts [format "cts: read clock %s%s bank %s lacked %.1f ps: first cell %s and %d trim cells, lead now %.1f ps" $band $tap \
        $bank $lacking $cell $count [expr {[mean_arrival [output_net $tap_gate]] - [mean_arrival [output_net $gate]]}]]
}
puts "cts: $read_trims trim cells at the read stages"

# delay-line clock pins
dict for {line group} $line_groups {
    lassign $group net pins x y
    set stage_net [new_net clkstage_line_${line}_pins]
    foreach iterm $pins {
        $iterm connect $stage_net
    }
    add_stage clkstage_line_${line}_lead $::env(CLOCK_LINE_STAGE) $net [input_loads $stage_net] $x $y
    odb::dbNet_destroy $stage_net
}
estimate_parasitics -placement

# leads and stage arrivals, for the budget
proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp $::env(TAP_GATE_PATTERN) [$inst getName] -> band tap]} {
        set registers [mean_arrival [output_net $inst]]
        set macros {}
        foreach gate $read_gates {
            if {[regexp "tap_$band\[^0-9\]*$tap\[^0-9\]" [$gate getName]]} {
                lappend macros {*}[lmap iterm [leaf_sinks [output_net $gate]] {arrival $iterm}]
            }
        }
        puts [format "cts: lead tap %s%s, read clocks %.1f ps ahead of the tap registers" $band $tap [expr {$registers - [mean_of $macros]}]]
    }
}
dict for {line group} $line_groups {
    set net [lindex $group 0]
    set sinks [leaf_sinks $net]
    set registers [mean_of [lmap iterm $sinks {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : [arrival $iterm]}}]]
    set macros [mean_of [lmap iterm $sinks {expr {[[[$iterm getInst] getMaster] isBlock] ? [arrival $iterm] : [continue]}}]]
    puts [format "cts: lead delay line %s, clock pins %.1f ps ahead of its registers" $line [expr {$registers - $macros}]]
}
set path [list [mux_output $::env(CLOCK_DATAPATH_ROOT)]]
foreach name [list clktop_datapath_0 clkregion_datapath_0] {
    lappend path [[$block findInst $name] findITerm Y]
}
puts "cts: datapath arrivals at SS, scan mux [join [lmap iterm $path {format %.1f [arrival $iterm]}] {, then }] ps"

foreach inst $untouched {
    $inst setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement
write_db [file rootname $::env(STAGE_OUTPUT)]_tree.odb

# latency of the built trees below the scan muxes, by tree, region and gate
proc clock_sinks {net gate region} {
    set found {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set name [$inst getName]
        set outputs {}
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
                [sta::is_clock [get_pins "$name/[[$output getMTerm] getName]"]]} {
                lappend outputs [$output getNet]
            }
        }
        if {[[$inst getMaster] isBlock] || [llength $outputs] == 0} {
            lappend found [list $iterm $gate $region]
            continue
        }
        set next_gate $gate
        set next_region $region
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set next_gate [regsub {\\?\[[0-9]+\\?\]} [regsub -all {[0-9]+} [lindex [split $name .] end-1] {}] {}]
        } elseif {[regexp {^clkregion_[a-z]+_([0-9]+)} $name -> k]} {
            set next_region $k
        }
        foreach output $outputs {
            lappend found {*}[clock_sinks $output $next_gate $next_region]
        }
    }
    return $found
}

proc report_latency {stage} {
    foreach {tree root} $::env(CLOCK_DOMAINS) {
        set groups [dict create]
        foreach sink [clock_sinks [output_net [$::block findInst $root]] none -] {
            lassign $sink iterm gate region
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            with_output_to_variable text {report_arrival -scene ss [get_full_name $pin]}
            if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
                dict lappend groups "$region $gate" [expr {($early + $late) / 2.0}]
                dict lappend groups "all" [expr {($early + $late) / 2.0}]
            }
        }
        foreach key [lsort [dict keys $groups]] {
            set values [dict get $groups $key]
            puts [format "%s: %-9s %-22s %5d sinks, latency %6.1f %6.1f %6.1f ps" $stage $tree $key [llength $values] \
                [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [tcl::mathfunc::max {*}$values]]
        }
    }
}
report_latency cts_tree

# repair
# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
# Repair may not move the clock to buy slack, so every cell of the trees is left untouched from here on: the
# designed cells, the leaf trees' buffers and the trim cells.
set designed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clk(top|region|stage|gate|trim)_} $name]} {
        lappend designed [get_cells $name]
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [output_net $inst]
        if {$output ne "NULL" && [sta::is_clock [get_pins $name/Y]]} {
            lappend designed [get_cells $name]
        }
    }
}
set_dont_touch $designed
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_tree
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# timing
report_checks -path_delay max -group_path_count 3 -corner ss -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -corner ff
report_check_types -max_slew -max_capacitance -violators
report_latency cts

# figures
report_corners cts
puts "cts: [llength $designed] designed clock cells"
