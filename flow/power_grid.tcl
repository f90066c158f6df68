source [file join [file dirname [info script]] load.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, from the rails up to the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set width $::env(GRID_${layer}_WIDTH)
    set pitch $::env(GRID_${layer}_PITCH)
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4.0}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(CUT_PITCH_M6_M7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(CUT_PITCH_M8_M9)

# The M5 straps cross each macro and take its M4 supply pins.
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
global_connect

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# figures
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set counts [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                dict incr counts via
            } else {
                dict incr counts [[$box getTechLayer] getName]
            }
        }
    }
    set pins [llength [$net getBTerms]]
    puts "power_grid: $net_name shapes [lsort -stride 2 -index 0 $counts], pins $pins"
}
