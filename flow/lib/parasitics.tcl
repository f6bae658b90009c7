# CORNERS OF EXTRACTION
# One extraction at nominal, then each corner's SPEF with its capacitance scaled by the corner's factor, read
# for that corner alone. Returns the files by corner.
proc extract_corners {dir stem spread} {
    file mkdir $dir
    dict for {layer ohms} $::cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    set nominal $dir/$stem.nominal.spef
    write_spef $nominal
    set stream [open $nominal]
    set text [read $stream]
    close $stream
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "extraction: $nominal has no capacitance unit of 1 PF to scale"
    }
    set files [dict create]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set file $dir/${stem}_$corner.spef
        set stream [open $file w]
        puts -nonewline $stream [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $spread $corner] PF"]
        close $stream
        read_spef -corner $corner $file
        dict set files $corner $file
    }
    file delete $nominal
    return $files
}
