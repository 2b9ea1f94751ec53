# ============================================================================
# route.tcl
# Lane global and detailed routing, antennas and fill
# ============================================================================

source flow/ctu_lane/setup.tcl

set step $::env(ROUTE_STEP)
set ::clock_tree_built 1

if {$step eq "global"} {
  read_db $build_dir/4_cts.odb
} else {
  read_db $build_dir/5_1_grt.odb
}
ctu_read_corners $sdc_file $macros
ctu_set_rc
set_wire_rc -clock -layer $clock_wire
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

if {$step eq "global"} {

  # --------------------------------------------------------------------------
  # Global route
  # --------------------------------------------------------------------------

  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 \
    -congestion_report_file $build_dir/reports/5_1_grt.congestion.rpt -verbose
  estimate_parasitics -global_routing
  ctu_report_stage $build_dir 5_1_grt_before

  # --------------------------------------------------------------------------
  # Repair on routed wires
  # --------------------------------------------------------------------------

  # Global-route parasitics read setup and hold a few picoseconds worse than
  # the placement estimate, so both are repaired here in func mode, before
  # the detailed router fixes the wires
  # The lane's route needs many of its extra iterations, more than an
  # incremental route gives the nets that repair touched (run 13: GRT-0116
  # after 18 hold buffers), so the lane is routed again in full
  set area_before [dict get [ctu_cell_stats] area]
  repair_design
  repair_timing -setup -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  global_route -congestion_iterations 50 \
    -congestion_report_file $build_dir/reports/5_1_grt.repaired.rpt
  global_connect
  estimate_parasitics -global_routing

  ctu_report_stage $build_dir 5_1_grt
  ctu_report_hold_buffers $build_dir 5_1_grt $area_before
  write_db $build_dir/5_1_grt.odb
  ctu_report_clock_tree $build_dir 5_1_grt
  exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc               $build_dir/reports/5_2_route.drc.rpt \
  -drc_report_iter_step     5 \
  -verbose 1

# The routed database is kept before antennas and fill, so that a failure
# in those steps does not cost the route
write_db $build_dir/5_2_route_wires.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF carries no antenna rules, so this pass is a check
# that stays in place for a kit that does
if {[repair_antennas]} {
  detailed_route \
    -output_drc           $build_dir/reports/5_2_route.drc.rpt \
    -verbose 1
}
check_antennas -report_file $build_dir/reports/5_2_route.antenna.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
ctu_check_supplies 1

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

write_db $build_dir/5_2_route.odb
