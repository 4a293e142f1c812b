# ============================================================================
# scan.tcl : swap of every functional flop for its scan twin
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_stage $build_dir/pdn.odb

# The flow's scan_replace fails on this kit, and SDFH has pins that DFFHQN lacks,
# so each flop is rebuilt as a new instance on the same nets.

proc swap_scan_flops {} {
  global scan_flop_map
  set block   [ord::get_db_block]
  set db      [ord::get_db]
  set enable  [scan_port_net scan_en]
  set swapped 0
  set kept    0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.*)$} $name -> flop vt]} {
      if {[string match DFF* $name]} {
        incr kept
      }
      continue
    }
    # Reset synchroniser flops keep their asynchronous set and stay out of scan
    if {[string match *rst_sync.* [$inst getName]]} {
      incr kept
      continue
    }
    set twin [$db findMaster [dict get $scan_flop_map $flop]_ASAP7_75t_$vt]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    foreach term {CLK D QN} {
      if {[dict get $nets $term] ne "NULL"} {
        [$scan_inst findITerm $term] connect [dict get $nets $term]
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, $kept flops kept"
  return $swapped
}

set swapped [swap_scan_flops]
if {$swapped == 0} {
  error "scan: no flop swapped"
}
# SI stays open until the chains are stitched by placement
global_connect

set report [open $report_dir/scan_swap.txt w]
puts $report "scan flops        [count_instances SDFH*]"
puts $report "plain flops left  [count_instances DFFHQN*]"
puts $report "async-set flops   [count_instances DFFASRHQN*]"
close $report
if {[count_instances DFFHQN*] > 0} {
  error "scan: [count_instances DFFHQN*] DFFHQN flops left"
}

write_stage scan
