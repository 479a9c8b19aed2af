set platform $env(PLATFORM_DIR)
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

# from the tree on, slow and fast corners in one session; the macros have a
# typical view only, which serves at both
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# the platform's own exclusions and DFFHQx4, as before the tree. The scan
# flops are in place by now, so SDFH may be resized: an SDFHx1 driving eleven
# loads set the worst path at global route.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*}
