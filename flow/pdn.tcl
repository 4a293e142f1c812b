# ============================================================================
# pdn.tcl : power grid, M1/M2 rails with M5/M6 straps
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_stage $build_dir/floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# The straps run across the whole die and over the macros, whose OBS stops at M4.
# The block's supply pins are the M6 straps, the top layer of the grid.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 width] \
  -spacing [dict get $strap_m5 spacing] -pitch [dict get $strap_m5 pitch] \
  -offset [dict get $strap_m5 offset] -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width [dict get $strap_m6 width] \
  -spacing [dict get $strap_m6 spacing] -pitch [dict get $strap_m6 pitch] \
  -offset [dict get $strap_m6 offset] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
# The macros' supply pins are M4 bars across their full width; every M5 strap
# that crosses a macro drops vias onto them. No cut pitch is needed: the grid
# ends on M6, below the M6-M7 via rule that the kit's deck enforces.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names \
  -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every supply pin of every macro must carry a via from the grid
set report [open $report_dir/pdn.txt w]
set block  [ord::get_db_block]
set missing {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach net_name {VDD VSS} {
    set box   [$inst getBBox]
    set vias  0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        if {[$shape getTechVia] ne "NULL"} {
          set bottom [[[$shape getTechVia] getBottomLayer] getName]
        } else {
          set bottom [[[$shape getBlockVia] getBottomLayer] getName]
        }
        if {$bottom eq "M4" && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] \
              && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    puts $report [format "%-28s %-3s %4d M4-M5 vias" [$inst getName] $net_name $vias]
    if {$vias == 0} {
      lappend missing "[$inst getName]/$net_name"
    }
  }
}
close $report
if {[llength $missing] > 0} {
  error "pdn: macro supply pins without a via: $missing"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
