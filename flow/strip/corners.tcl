# Slow and fast corners in one session, cells, SRAM views and the PE's own view of each
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set corners {SS FF}
set pe_lib(SS) $::env(STRIP_PE_LIB)
set pe_lib(FF) $::env(STRIP_PE_LIB_FF)

define_corners {*}$corners
foreach corner $corners {
  set lib_dir $platform_dir/lib/NLDM
  foreach vt $::env(FLOW_VT) {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty -corner $corner $pe_lib($corner)
}

# Slack of each corner in ps, to the log and a summary file
proc report_corners {path} {
  set output [open $path w]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach {name value} [list \
        setup_wns [sta::worst_slack_scene $scene max] \
        setup_tns [sta::total_negative_slack_scene_cmd $scene max] \
        hold_wns [sta::worst_slack_scene $scene min] \
        hold_tns [sta::total_negative_slack_scene_cmd $scene min]] {
      set line [format "%s %s_ps %.1f" $corner $name [expr {1e12 * $value}]]
      puts $output $line
      puts $line
    }
  }
  close $output
}
