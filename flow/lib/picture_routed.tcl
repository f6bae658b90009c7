# PICTURE
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Routing layers and macros, without fillers and the top layer's straps, which would hide the wires.
save_image -width 800 -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
    -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_FILE)
