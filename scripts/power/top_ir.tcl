package require json

# The picture needs the GUI, which stays open after an error, so every error ends the session here.
if {[catch {

    foreach lef $::env(POWER_LEFS) {
        read_lef $lef
    }
    read_def $::env(POWER_DEF)

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set out $::env(POWER_OUT)

    proc microns {value} {
        format %.4f [expr {double($value) / $::dbu}]
    }

    proc box_text {box} {
        join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] \t
    }

    # INSTANCE POWER
    # Cell power is the sign-off run's own, read by the name that it prints, which has no escapes. A lane counts with
    # the power of its own level's run.
    set stream [open $::env(POWER_INSTANCES)]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] name cell internal switching leakage total
        set watts($name) $total
    }
    close $stream

    set stream [open $::env(POWER_BLOCK_REPORT)]
    set block_watts [expr {[dict get [json::json2dict [read $stream]] figures power_mw] / 1e3}]
    close $stream

    set powered 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $::env(POWER_BLOCK)} {
            set_pdnsim_inst_power -inst [$inst getName] -power $block_watts
            incr powered
        } elseif {[info exists watts($name)] && $watts($name) > 0} {
            set_pdnsim_inst_power -inst [$inst getName] -power $watts($name)
            incr powered
        }
    }
    puts "powered instances: $powered, $::env(POWER_BLOCK) at [expr {$block_watts * 1e3}] mW"

    # TAPS AND LANE PINS
    proc placed {bounds orient box} {
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set left [$bounds xMin]
        set right [$bounds xMax]
        set bottom [$bounds yMin]
        set top [$bounds yMax]
        switch -- $orient {
            R0 { set rect [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]] }
            MY { set rect [list [expr {$right - $x1}] [expr {$bottom + $y0}] [expr {$right - $x0}] [expr {$bottom + $y1}]] }
            MX { set rect [list [expr {$left + $x0}] [expr {$top - $y1}] [expr {$left + $x1}] [expr {$top - $y0}]] }
            R180 { set rect [list [expr {$right - $x1}] [expr {$top - $y1}] [expr {$right - $x0}] [expr {$top - $y0}]] }
            default { error "a lane stands in $orient, which this script does not turn" }
        }
        lmap value $rect {microns $value}
    }

    set places [open $out/places.tsv w]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    puts $places [join [list tap [$net getName] [[$box getTechLayer] getName] [box_text $box]] \t]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(POWER_BLOCK)} {
            continue
        }
        set bounds [$inst getBBox]
        set orient [$inst getOrient]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach pin [[$iterm getMTerm] getMPins] {
                foreach box [$pin getGeometry] {
                    puts $places [join [list pin [$inst getName] [[$iterm getNet] getName] [[$box getTechLayer] getName] \
                        {*}[placed $bounds $orient $box]] \t]
                }
            }
        }
    }
    close $places

    # STATIC IR DROP
    # The grid is fed at the block pins, the taps on TopMetal2, as the sign-off run feeds it.
    foreach net [$block getNets] {
        switch -- [$net getSigType] {
            POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(POWER_VOLTS) }
            GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
        }
    }

    foreach net $::env(POWER_NETS) {
        analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv

        gui::set_heatmap IRDrop Net $net
        gui::set_heatmap IRDrop GridX $::env(POWER_GRID_UM)
        gui::set_heatmap IRDrop GridY $::env(POWER_GRID_UM)
        foreach layer $::env(POWER_LAYERS) {
            gui::set_heatmap IRDrop Layer $layer
            gui::set_heatmap IRDrop rebuild
            gui::dump_heatmap IRDrop $out/${net}_$layer.csv
        }
    }
} message]} {
    puts "Error: $message"
    exit 1
}
exit
