# LIBRARIES OF ONE CORNER
# A view of one corner is written with that corner alone loaded, or the fast view takes slow clock-to-output
# delays from the other corner.
proc read_corner_libraries {process} {
    global platform_dir
    suppress_message STA 1212
    foreach vt {L R SL} {
        foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${version}.lib*]
            if {[llength $files] != 1} {
                utl::error FLW 601 "no single $group ${vt}VT library at $process"
            }
            read_liberty [lindex $files 0]
        }
    }
    # The macros have a typical view only, which stands at every corner.
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
}

# PORT TIMING
# The worst setup and hold path of each port group, one line each: check, group, slack in ps, start, end.
# scan_en has paths in mode shift only; mode func holds it by case analysis, and its lines read none.
proc report_port_timing {file} {
    set groups {
        in ev_valid ev_valid
        in ev_data ev_data[*]
        in upd_ready upd_ready
        in rst_n rst_n
        in scan_en scan_en
        in scan_in scan_in[*]
        out ev_ready ev_ready
        out upd_valid upd_valid
        out upd_data upd_data[*]
        out scan_out scan_out[*]
    }
    set out [open $file w]
    foreach {direction group pattern} $groups {
        set ports [get_ports $pattern]
        set side [expr {$direction eq "in" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            set worst ""
            foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $end startpoint]] \
                        [get_full_name [get_property $end endpoint]]]
                }
            }
            if {$worst eq ""} {
                puts $out "$check $group none"
            } else {
                puts $out [format "%s %s %.2f %s %s" $check $group {*}$worst]
            }
        }
    }
    close $out
}
