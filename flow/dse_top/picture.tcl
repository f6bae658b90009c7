# PICTURE
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply layers above the cells would hide them, so the picture shows cells, lanes and signal pins.
set hidden {}
foreach layer {Metal1 TopMetal1 TopMetal2} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 3 {*}$hidden $::env(PICTURE_FILE)
