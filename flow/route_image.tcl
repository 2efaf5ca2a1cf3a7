source flow/settings.tcl

# An error leaves the GUI open instead of ending the run, so every step is caught and ends it.
set failed [catch {
    source flow/libraries.tcl
    read_db $::env(SBR_IMAGE_DB)
    set block [ord::get_db_block]

    # Signal wiring, cells and macros; the supply mesh would cover the picture.
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Misc/Instances/*" visible true

    # The congestion map lives only in the router's session, so the global route is repeated with the
    # settings of the route stage.
    if {[info exists ::env(SBR_IMAGE_CONGESTION)]} {
        source flow/wire_rc.tcl
        set_routing_layers -signal $signal_layers -clock $tree_layers
        set_global_routing_layer_adjustment M2-M7 0.25
        global_route -congestion_iterations 50 -allow_congestion
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        gui::set_heatmap Routing ShowLegend 1
    }

    # Without a fit the offscreen view has no size and nothing is written.
    gui::fit
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    save_image -width 2400 -area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]] \
        [file normalize $::env(SBR_IMAGE)]
} message]

if {$failed} {
    puts "ERROR: $message"
    exit 1
}
exit
