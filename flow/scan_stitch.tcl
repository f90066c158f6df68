set db [ord::get_db]
set block [ord::get_db_block]

# clock tree of a pin
# The trace passes buffers, inverters and clock gates and stops at the first other cell, which is the
# tree's scan mux, so gated branches belong to the tree that feeds their gate.
proc scan_clock_tree {iterm} {
    set leaf [$iterm getNet]
    if {$leaf eq "NULL"} {
        return unclocked
    }
    if {[dict exists $::scan_tree_of_net [$leaf getName]]} {
        return [dict get $::scan_tree_of_net [$leaf getName]]
    }
    set inverted 0
    while {true} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set tree unclocked
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            set tree [expr {[llength $ports] > 0 ? [[lindex $ports 0] getName] : [$net getName]}]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
            continue
        }
        set inputs {}
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                lappend inputs [$mterm getName]
            }
        }
        if {[llength $inputs] != 1} {
            set tree [$inst getName]
            break
        }
        if {[regexp {^(CK)?INV} $master]} {
            set inverted [expr {!$inverted}]
        }
        set iterm [$inst findITerm [lindex $inputs 0]]
    }
    if {$inverted} {
        append tree " (inverted)"
    }
    dict set ::scan_tree_of_net [$leaf getName] $tree
    return $tree
}
set ::scan_tree_of_net [dict create]

proc scan_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_center {block name} {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    if {[$block findBTerm "scan_out\[$chain_count\]"] eq "NULL"} {
        error "scan_in\[$chain_count\] has no scan_out\[$chain_count\]"
    }
    incr chain_count
}
if {$chain_count == 0} {
    error "no scan_in ports"
}

# scan flops by tree
set trees [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm SI] eq "NULL"} {
        continue
    }
    set tree [scan_clock_tree [$inst findITerm CLK]]
    dict lappend trees $tree $inst
    incr flop_count
}
if {$flop_count < $chain_count} {
    error "$flop_count scan flops for $chain_count chains"
}

# serpentine order
# Each tree is swept in columns about two flops wide, up one column and down the next, and the trees are
# taken largest first and swept east and west in turn, so a chain changes tree only at a tree boundary.
set core [$block getCoreArea]
set column_width [expr {max(1, int(2.0 * sqrt(double([$core dx]) * [$core dy] / $flop_count)))}]
set order {}
set tree_sizes {}
dict for {tree members} $trees {
    lappend tree_sizes [list [llength $members] $tree]
}
set sweep 0
foreach tree [lmap entry [lsort -integer -decreasing -index 0 $tree_sizes] {lindex $entry 1}] {
    set keyed {}
    foreach inst [dict get $trees $tree] {
        lassign [scan_center $inst] x y
        set column [expr {($x - [$core xMin]) / $column_width}]
        if {$sweep % 2} {
            set column [expr {-$column}]
        }
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst $tree]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lrange $entry 2 3]
    }
    incr sweep
}

# A synchronizer's first stage may feed its own second stage and nothing else,
# so the second stage follows it in the order and takes its scan output too.
proc stage_prefix {inst stage} {
    if {[regexp "^(.*(^|\\.))${stage}(\\$|\\\[|$)" [$inst getName] -> prefix]} {
        return $prefix
    }
    return ""
}
set second_stages [dict create]
foreach entry $order {
    set prefix [stage_prefix [lindex $entry 0] second_stage]
    if {$prefix ne ""} {
        dict set second_stages $prefix $entry
    }
}
set paired {}
foreach entry $order {
    set prefix [stage_prefix [lindex $entry 0] second_stage]
    if {$prefix ne ""} {
        continue
    }
    lappend paired $entry
    set prefix [stage_prefix [lindex $entry 0] first_stage]
    if {$prefix ne "" && [dict exists $second_stages $prefix]} {
        lappend paired [dict get $second_stages $prefix]
        dict unset second_stages $prefix
    }
}
set order [concat $paired [dict values $second_stages]]

# balanced cuts
# A cut between a first and a second stage is mended by moving the flop ahead
# of the pair behind it, which keeps every length.
set cut 0
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
    incr cut [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
    if {[stage_prefix [lindex $order [expr {$cut - 1}] 0] first_stage] ne "" && $cut >= 2} {
        set before [lindex $order [expr {$cut - 2}]]
        set order [lreplace $order [expr {$cut - 2}] [expr {$cut - 2}]]
        set order [linsert $order $cut $before]
    }
}
set segments {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
    lappend segments [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
}

# segments to ports, both by x
set by_x {}
foreach segment $segments {
    set sum 0
    foreach entry $segment {
        incr sum [lindex [scan_center [lindex $entry 0]] 0]
    }
    lappend by_x [list [expr {$sum / [llength $segment]}] $segment]
}
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend ports [list [lindex [scan_port_center $block "scan_in\[$chain\]"] 0] $chain]
}
set chains [dict create]
foreach port [lsort -integer -index 0 $ports] entry [lsort -integer -index 0 $by_x] {
    dict set chains [lindex $port 1] [lindex $entry 1]
}

set reverse_count 0
set moved_count 0
set lockup_count 0
set report_lines {}
set first_stage_pattern {(^|\.)first_stage(\$|\[|$)}
dict for {chain segment} $chains {

    # direction with the shorter port wires
    lassign [scan_port_center $block "scan_in\[$chain\]"] in_x in_y
    lassign [scan_port_center $block "scan_out\[$chain\]"] out_x out_y
    lassign [scan_center [lindex $segment 0 0]] head_x head_y
    lassign [scan_center [lindex $segment end 0]] tail_x tail_y
    set forward [expr {abs($in_x - $head_x) + abs($in_y - $head_y) + abs($tail_x - $out_x) + abs($tail_y - $out_y)}]
    set backward [expr {abs($in_x - $tail_x) + abs($in_y - $tail_y) + abs($head_x - $out_x) + abs($head_y - $out_y)}]
    if {$backward < $forward} {
        set segment [lreverse $segment]
        incr reverse_count
        # put each second stage back behind its first stage
        for {set index 0} {$index < [llength $segment] - 1} {incr index} {
            set prefix [stage_prefix [lindex $segment $index 0] second_stage]
            if {$prefix ne "" && [stage_prefix [lindex $segment [expr {$index + 1}] 0] first_stage] eq $prefix} {
                set segment [lreplace $segment $index [expr {$index + 1}] \
                    [lindex $segment [expr {$index + 1}]] [lindex $segment $index]]
                incr index
            }
        }
    }

    # A synchronizer's first stage must not drive scan_out, so the nearest other flop ends the chain,
    # one of the same tree where there is one, to add no lockup.
    if {[regexp $first_stage_pattern [[lindex $segment end 0] getName]]} {
        set swap -1
        foreach same_tree {1 0} {
            for {set index [expr {[llength $segment] - 2}]} {$index >= 0 && $swap < 0} {incr index -1} {
                lassign [lindex $segment $index] inst tree
                if {($tree eq [lindex $segment end 1] || !$same_tree) &&
                        ![regexp $first_stage_pattern [$inst getName]]} {
                    set swap $index
                }
            }
        }
        if {$swap < 0} {
            error "chain $chain can only end on a synchronizer's first stage"
        }
        set segment [concat [lreplace $segment $swap $swap] [list [lindex $segment $swap]]]
        incr moved_count
    }

    # stitch, with a lockup latch at every change of tree
    # The latch is open while the launching clock is low, so it holds the bit over the launch edge and
    # passes it half a cycle later, in time for the next tree's edge.
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    set previous_inst NULL
    set previous_tree ""
    set lockups 0
    foreach entry $segment {
        lassign $entry inst tree
        if {$previous_inst ne "NULL" && $tree ne $previous_tree} {
            regexp {_(ASAP7_.*)$} [[$previous_inst getMaster] getName] -> suffix
            set latch_master [$db findMaster DLLx1_$suffix]
            if {$latch_master eq "NULL"} {
                error "no lockup latch DLLx1_$suffix"
            }
            set name "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block $latch_master $name]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set latch_net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $latch_net
            set location [$previous_inst getLocation]
            $latch setLocation [lindex $location 0] [lindex $location 1]
            $latch setPlacementStatus PLACED
            set previous $latch_net
            incr lockups
        }
        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [scan_output_net $inst QN]
        set previous_inst $inst
        set previous_tree $tree
    }
    incr lockup_count $lockups

    # The RTL ties scan_out low through a buffer, which now takes the chain's last bit.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver [[$port getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set old_net [[[$driver getInst] findITerm A] getNet]
        [[$driver getInst] findITerm A] disconnect
        [[$driver getInst] findITerm A] connect $previous
    } else {
        set old_net [$port getNet]
        $port disconnect
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        $port connect $previous
    }

    # tie cells left without a load
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }

    lappend report_lines [format "%-6d %-7d %-8d %s %s" $chain [llength $segment] $lockups \
        [string map {\\ {}} [[lindex $segment 0 0] getName]] [string map {\\ {}} [[lindex $segment end 0] getName]]]
}

# chain report
set report_file [file join [file dirname $::env(STAGE_OUTPUT)] scan_chains.rpt]
set report [open $report_file w]
puts $report "chain  length  lockups  first last"
foreach line [lsort -dictionary $report_lines] {
    puts $report $line
}
puts $report ""
puts $report "tree flops"
dict for {tree members} $trees {
    puts $report "[string map {{ } _} $tree] [llength $members]"
}
close $report

puts "scan_stitch: $chain_count chains, $flop_count flops, [dict size $trees] trees, $lockup_count lockup latches"
puts "scan_stitch: $reverse_count chains reversed, $moved_count moved off a synchronizer's first stage, report $report_file"
