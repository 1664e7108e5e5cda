# ASAP7 technology, cell and SRAM abstracts; FLOW_VT lists the threshold voltages in use
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_32x46} {
    read_lef $platform_dir/lef/$macro.lef
}
