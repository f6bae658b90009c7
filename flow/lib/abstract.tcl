source $::env(BLOCK_SETUP)
set_thread_count $::env(THREADS)
read_db $::env(FLOW_INPUT)

# ABSTRACT
# The block owns every layer up to its top signal layer, so those are closed over the whole outline. On the top
# layer the obstructions are the block's own straps, exactly, so that the parent can lay straps and bus wires in
# the tracks between them.
set closed $::env(VIEW_LEF).closed
set exact $::env(VIEW_LEF).exact
write_abstract_lef -bloat_occupied_layers $closed
write_abstract_lef -bloat_factor 1 $exact

proc obstruction_layers {file} {
    set layers [dict create]
    set inside 0
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            dict set layers $layer {}
        } elseif {$inside} {
            dict lappend layers $layer $line
        }
    }
    close $stream
    return $layers
}

set exact_shapes [obstruction_layers $exact]
if {![dict exists $exact_shapes $strap_layer] || [llength [dict get $exact_shapes $strap_layer]] == 0} {
    error "abstract: no $strap_layer obstructions in $exact"
}
set output [open $::env(VIEW_LEF) w]
set inside 0
set skipping 0
set stream [open $closed]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
        set inside 0
        set skipping 0
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skipping 0
        if {$layer eq $strap_layer} {
            puts $output $line
            puts $output [join [dict get $exact_shapes $strap_layer] \n]
            set skipping 1
            continue
        }
    } elseif {$skipping} {
        continue
    }
    puts $output $line
}
close $stream
close $output
file delete $closed $exact
puts "abstract: [llength [dict get $exact_shapes $strap_layer]] $strap_layer shapes kept exact"

# NETLIST
write_verilog $::env(VIEW_NETLIST)
