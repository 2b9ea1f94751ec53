# ============================================================================
# corners.tcl
# Top shift-mode corners with the lanes' shift models
# ============================================================================

# The lanes' func models launch pcs_tx_block from their tx_clk pins, which
# in shift mode carry the tester's scan_clk straight from the ports, while
# the lanes clock those registers from their scan_clk pins. The shift-mode
# models refer the arcs to scan_clk, so the top's shift repair sees the
# lanes' real launch edges and adds no hold delay at the PCS outputs.
proc ctu_read_shift_corners {} {
  global macros lane_views lane_master shift_sdc
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners SS FF
  foreach corner {SS FF} {
    foreach file [kit_libs $corner] {
      read_liberty -corner $corner $file
    }
    foreach macro $macros {
      read_liberty -corner $corner [kit_macro_lib $macro]
    }
    read_liberty -corner $corner $lane_views/${lane_master}_${corner}_shift.lib
  }
  ctu_read_sdc $shift_sdc
}
