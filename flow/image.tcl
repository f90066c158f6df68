read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells are drawn only from about 1,000 pixels across, so the picture is drawn
# larger and scaled down afterwards. The grid and the upper layers are left out.
set options {}
foreach name {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8} {
    lappend options -display_option [list $name false]
}
save_image -width 1400 {*}$options $::env(IMAGE_FILE)
