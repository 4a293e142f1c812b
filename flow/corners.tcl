# ============================================================================
# corners.tcl : Liberty of several corners in one session
# ============================================================================

# Setup is judged at SS and hold at FF, so repair needs both views at once.
# The macros have a typical view only; it stands for every corner, and the
# SDC derates it by 10%.
proc read_corner_libs {corners} {
  global lib_dir lib_groups lib_dates vt_tags macro_libs
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vt_tags {
      foreach group $lib_groups {
        read_liberty -corner $corner \
          $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_[dict get $lib_dates $group].lib
      }
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage_corners {odb corners} {
  read_kit_lefs
  read_corner_libs $corners
  read_db $odb
}

# Worst setup and hold slack and setup TNS of each corner, one line each
proc report_corner_slack {file label} {
  global timing_corners
  set out [open $file a]
  foreach corner $timing_corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    puts $out [format "%-12s %-3s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
      $label $corner $setup $tns $hold]
  }
  close $out
}
