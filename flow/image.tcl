source flow/settings.tcl

read_db $stage_dir/4_place.odb

# Cell outlines and macros only, since the rails and the mesh would cover the picture.
gui::set_display_controls "Layers/*" visible false
# save_image writes nothing without an explicit area.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / 1000.0}}]
save_image -area $area -width 2400 [file normalize $report_dir/4_place.png]
exit
