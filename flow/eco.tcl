# ============================================================================
# eco.tcl
# Timing ECO on a routed level, one mode a session
# ============================================================================

source flow/$::env(ECO_LEVEL)/setup.tcl

# The top reads its lanes' views of each mode with the kit's libraries
proc read_mode {mode} {
  global sdc_file shift_sdc macros block_views
  set views [expr {[info exists block_views] ? [dict get $block_views $mode] : {}}]
  ctu_read_corners [dict get [list func $sdc_file shift $shift_sdc] $mode] $macros $views
}

set mode $::env(ECO_MODE)
set ::clock_tree_built 1

set sources {func 5_2_route shift 6_1_eco report 6_final}
set targets {func 6_1_eco shift 6_final}
read_db $build_dir/[dict get $sources $mode].odb

if {$mode eq "report"} {
  set report_mode $::env(REPORT_MODE)
  read_mode $report_mode
  ctu_set_rc
  ctu_extract
  ctu_report_stage $build_dir 6_final_$report_mode
  ctu_report_corners $build_dir 6_final_$report_mode
  if {$report_mode eq "func"} {
    ctu_report_clock_tree $build_dir 6_final
  }
  exit
}

read_mode $mode
ctu_set_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
ctu_extract

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s before the ECO: setup %.1f ps, hold %.1f ps" $mode $setup_slack $hold_slack]

set target $build_dir/[dict get $targets $mode]
if {$setup_slack >= 0 && $hold_slack >= $eco_hold_margin} {
  write_db $target.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fill is taken out so that the new buffers find room, and only the nets
# whose pins changed are routed again
remove_fillers
set area_before [dict get [ctu_cell_stats] area]
global_route -start_incremental
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_$mode.congestion.rpt

detailed_route \
  -output_drc           $build_dir/reports/eco_$mode.drc.rpt \
  -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose
ctu_check_supplies 1

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

# The router's patches are dropped by extraction, so the database is written
# before the figures are taken again
write_db $target.odb
ctu_extract
ctu_report_stage $build_dir eco_$mode
ctu_report_hold_buffers $build_dir eco_$mode $area_before
