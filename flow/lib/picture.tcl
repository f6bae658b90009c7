# PICTURE
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only, since the rails and straps would cover the cells.
save_image -width 1000 -display_option {Layers/* false} -display_option {Nets/* false} $::env(PICTURE_FILE)
