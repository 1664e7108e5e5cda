# ASAP7 timing views of one corner (FLOW_CORNER: SS, the default, TT or FF)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]

foreach vt $::env(FLOW_VT) {
    set lib_dir $platform_dir/lib/NLDM
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The fakeram views are typical only, so every corner reads the same file.
foreach macro {fakeram_256x64 fakeram_32x46} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
