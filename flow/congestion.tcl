source flow/settings.tcl

read_db $stage_dir/4_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Congestion is judged on a trial global route that is not saved.
file mkdir $report_dir
global_route -allow_congestion -verbose -congestion_report_file [file normalize $report_dir/4_place_congestion.rpt]
