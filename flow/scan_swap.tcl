source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# Every DFFHQNxN becomes SDFHxN of the same Vt. Both drive QN only, so the logic keeps its polarity.
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
    error "no net $::env(SCAN_ENABLE_PORT)"
}
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_.*)$} $master_name -> drive suffix]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} {
        lappend left $master_name
        continue
    }

    # The scan twin has two more pins, so the cell is made anew under the same name and wired by pin.
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable

    # Until the chains are stitched by location after global placement, each SI reads its own QN.
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
if {[llength $left] > 0} {
    error "no scan twin for [lsort -unique $left]"
}

# every flip-flop must now be a scan flip-flop
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[string match SDFH* $name]} {
        incr scan
    } elseif {![string match ICG* $name]} {
        incr plain
        puts "plain sequential cell [$inst getName] ($name)"
    }
}
if {$plain > 0} {
    error "$plain sequential cells without scan"
}

global_connect

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

puts "scan_swap: $swapped flops swapped, $scan scan flops, scan enable fan-out [llength [$scan_enable getITerms]]"
