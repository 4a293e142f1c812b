# ============================================================================
# common.tcl : kit loading and reports shared by openroad stages
# ============================================================================

source $::env(FLOW_DIR)/config.tcl

set build_dir  $::env(BUILD_DIR)
set lib_dir    $::env(LIB_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $threads

proc read_kit_lefs {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Liberty of every flavour at one corner, plus the macros' typical views
proc read_kit_libs {corner} {
  global lib_dir lib_groups lib_dates vt_tags macro_libs
  # The kit's Liberty has timing groups on output pins; harmless and repeated by the thousand
  suppress_message STA 1212
  foreach vt $vt_tags {
    foreach group $lib_groups {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_[dict get $lib_dates $group].lib
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

proc read_stage {odb} {
  read_kit_lefs
  read_kit_libs SS
  read_db $odb
}

# Constraints: the project's SDC once it exists, else the one that the Makefile names
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

proc count_instances {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Net of a port, created when the port has none
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}
