source [file join [file dirname [info script]] colfax_dpd_wide.sdc]

# The flow leaves scan_en free so that shift paths through the clock gates get hold repair.
unset_case_analysis [get_ports scan_en]
