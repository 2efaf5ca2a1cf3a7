# SLOW AND FAST CORNERS
suppress_message STA 1212
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {L R SL} {
        foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${version}.lib*] {
                read_liberty -corner $corner $file
            }
        }
    }
    # The macros have a typical view only, which stands in both corners.
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}
