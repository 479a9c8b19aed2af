set platform $env(PLATFORM_DIR)
set cell_vts {L SL}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

# slow corner only; the macros have a typical view alone
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# the platform's own exclusions, and DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
