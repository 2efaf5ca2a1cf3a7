# STANDARD CELLS AT SS
# The kit's libraries time some output pins against themselves, which the timer ignores.
suppress_message STA 1212
# Standard cells come first, so that the session works in their ps and fF.
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*] {
            read_liberty $file
        }
    }
}

# MACROS, TYPICAL VIEW ONLY
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
