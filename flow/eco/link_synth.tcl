# the patched netlist as a database of its own, which the cone copy reads
# beside release 1.0's final database
set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_verilog $env(ECO_NETLIST)
link_design chest
write_db $env(ECO_RESULTS)/e0_synth.odb
