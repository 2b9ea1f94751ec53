# ============================================================================
# session.tcl
# OpenROAD session setup and stage reports
# ============================================================================

source flow/lib/kit.tcl

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# The kit's views carry timing groups on output pins, which STA-1212 reports
# by the thousand
proc ctu_read_libs {macros {corner SS}} {
  suppress_message STA 1212
  foreach lib [kit_libs $corner] {
    read_liberty $lib
  }
  foreach macro $macros {
    read_liberty [kit_macro_lib $macro]
  }
}

# Reads the SDC and watches every warning that it prints, so that a
# constraint whose object matches nothing stops the stage
proc ctu_read_sdc {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*$} $log line]} {
    utl::error FLW 1 "$sdc: $line"
  }
}

# buffer_ports leaves out inputs under case analysis, such as scan_mode and
# scan_en, so each such input gets its buffer here. Clock ports wait for the
# clock tree.
proc ctu_buffer_open_ports {buffer clock_ports} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
      continue
    }
    if {[ctu_block_feedthrough [$bterm getNet]]} {
      continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {![llength $loads]} {
      continue
    }
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$first getName]]} {
      continue
    }
    insert_buffer -buffer_cell $buffer -net [$net getName] \
      -buffer_name input_[$bterm getName] -net_name [$bterm getName]_buffered
  }
}

# A port net that reaches only hardened block pins within a few microns of
# the port is a stub, which the block buffers behind its own pin. Longer
# feedthroughs, such as the chain ports, are buffered like any other net.
proc ctu_block_feedthrough {net} {
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  if {![llength $iterms] || [llength $bterms] != 1} {
    return 0
  }
  set reach [ord::microns_to_dbu 5.0]
  set port_box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
    set pin_box [$iterm getBBox]
    set distance [expr {abs([$pin_box xMin] - [$port_box xMin]) + abs([$pin_box yMin] - [$port_box yMin])}]
    if {$distance > $reach} {
      return 0
    }
  }
  return 1
}

proc ctu_feedthrough_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [ctu_block_feedthrough $net]} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# One mode at the slow and the fast corner, for the repairs after the
# clock tree. Modes are repaired one session at a time, because this
# OpenROAD mixes the clocks of two modes read into one session.
# block_views holds a Liberty file name for each hardened block, with %s
# where the corner goes
proc ctu_read_corners {sdc macros {block_views {}}} {
  suppress_message STA 1212
  # The kit's two SIMPLE_RVT_FF views differ in a few unused xp cells
  suppress_message STA 1111
  define_corners SS FF
  foreach corner {SS FF} {
    foreach file [kit_libs $corner] {
      read_liberty -corner $corner $file
    }
    foreach macro $macros {
      read_liberty -corner $corner [kit_macro_lib $macro]
    }
    foreach view $block_views {
      read_liberty -corner $corner [format $view $corner]
    }
  }
  ctu_read_sdc $sdc
}

proc ctu_set_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
}

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

# Standard cells only: taps, fill and macros are left out
proc ctu_cell_stats {} {
  set count 0
  set slvt 0
  set area 0.0
  set tap_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
    if {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $cell_area}]
      continue
    }
    incr count
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [dict create cells $count slvt $slvt area $area tap_area $tap_area]
}

proc ctu_core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[$core dx] * [$core dy] * 1e-6}]
}

# Worst slack and total negative slack of each clock's path group, in ps,
# over every corner loaded
proc ctu_clock_slacks {side} {
  set result {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_delay $side -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
    if {![llength $ends]} {
      continue
    }
    set worst 1e30
    set total 0.0
    foreach path_end $ends {
      set slack [sta::time_sta_ui [$path_end slack]]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    dict set result $name [list $worst $total [llength $ends]]
  }
  return $result
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

proc ctu_report_stage {build_dir stage} {
  set file_name $build_dir/reports/$stage.rpt
  file mkdir [file dirname $file_name]
  set stats [ctu_cell_stats]
  set core_area [ctu_core_area]
  set cells [dict get $stats cells]
  set utilization [expr {([dict get $stats area] + [dict get $stats tap_area]) / $core_area}]
  set slvt_share [expr {$cells ? double([dict get $stats slvt]) / $cells : 0.0}]

  set channel [open $file_name w]
  puts $channel [format "%-24s %s" stage $stage]
  puts $channel [format "%-24s %d" cells $cells]
  puts $channel [format "%-24s %.1f" cell_area_um2 [dict get $stats area]]
  puts $channel [format "%-24s %.1f" tap_area_um2 [dict get $stats tap_area]]
  puts $channel [format "%-24s %.1f" core_area_um2 $core_area]
  puts $channel [format "%-24s %.2f" utilization_pct [expr {100 * $utilization}]]
  puts $channel [format "%-24s %.2f" slvt_pct [expr {100 * $slvt_share}]]
  puts $channel ""
  puts $channel [format "%-12s %-6s %10s %12s %9s" clock check wns_ps tns_ps endpoints]
  foreach side {max min} {
    dict for {clock figures} [ctu_clock_slacks $side] {
      lassign $figures worst total endpoints
      puts $channel [format "%-12s %-6s %10.1f %12.1f %9d" $clock $side $worst $total $endpoints]
    }
  }
  puts $channel ""
  puts $channel [format "%-10s %8s %6s  %s" clock slack_ps cells "startpoint -> endpoint"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach path_end [find_timing_paths -path_delay max -path_group $name -group_path_count 5 -endpoint_path_count 1] {
      set start [get_property $path_end startpoint]
      set cells 0
      foreach pin [[$path_end path] pins] {
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
          incr cells
        }
        if {$pin eq $start} {
          break
        }
      }
      puts $channel [format "%-10s %8.1f %6d  %s -> %s" $name [sta::time_sta_ui [$path_end slack]] $cells \
        [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  close $channel

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 1 > $build_dir/reports/$stage.paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/$stage.electrical.rpt

  puts [exec cat $file_name]
}

# Hold buffers that repair_timing added, by count and share of cell area
proc ctu_report_hold_buffers {build_dir stage area_before} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight] * 1e-6}]
    }
  }
  set total [dict get [ctu_cell_stats] area]
  set channel [open $build_dir/reports/$stage.rpt a]
  puts $channel ""
  puts $channel [format "%-24s %d" hold_buffers $count]
  puts $channel [format "%-24s %.1f" hold_buffer_area_um2 $area]
  puts $channel [format "%-24s %.2f" hold_buffer_pct [expr {100 * $area / $total}]]
  puts $channel [format "%-24s %.1f" repair_area_um2 [expr {$total - $area_before}]]
  close $channel
  puts [format "hold buffers: %d, %.1f um2, %.2f%% of cell area" $count $area [expr {100 * $area / $total}]]
}

# ----------------------------------------------------------------------------
# Static inputs
# ----------------------------------------------------------------------------

# A test input such as scan_en is held by case analysis in every mode, so
# repair_design leaves its net alone and one pin can end up driving every
# scan flop. Every load is moved behind the pin's own buffer, and the net
# is repaired with the case analysis lifted for the duration.
proc ctu_buffer_static_input {port buffer value} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]

  # insert_buffer appends a number to the name that it is given
  set pin_buffer ""
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match input_$port* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set pin_buffer $inst
    }
  }
  if {$pin_buffer eq ""} {
    insert_buffer -buffer_cell $buffer -net [$port_net getName] \
      -buffer_name input_$port -net_name ${port}_buffered
    set pin_buffer [[lindex [$port_net getITerms] 0] getInst]
  }
  set buffered_net [[$pin_buffer findITerm Y] getNet]
  $pin_buffer setLocation {*}[ctu_pin_location $port]
  $pin_buffer setPlacementStatus PLACED

  set moved 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] eq $pin_buffer} {
      continue
    }
    $iterm disconnect
    $iterm connect $buffered_net
    incr moved
  }

  unset_case_analysis [get_ports $port]
  estimate_parasitics -placement
  repair_design
  set_case_analysis $value [get_ports $port]
  utl::info FLW 40 "$port: $moved loads moved behind [$pin_buffer getName]"
}

# Centre of a port's first pin shape, in database units
proc ctu_pin_location {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock arrival at every register of each clock, with the mean, the spread
# and the clock buffers that the tree holds. The OCV derates are removed for
# the figures, so this comes last in a session.
proc ctu_report_clock_tree {build_dir stage} {
  set buffers 0
  set buffer_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
      set master [$inst getMaster]
      incr buffers
      set buffer_area [expr {$buffer_area + [$master getWidth] * [$master getHeight] * 1e-6}]
    }
  }

  unset_timing_derate
  set channel [open $build_dir/reports/$stage.clock.rpt w]
  puts $channel [format "%-12s %9s %9s %9s %9s %9s" clock registers min_ps mean_ps max_ps skew_ps]
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $channel [format "%-12s %9d %9.1f %9.1f %9.1f %9.1f" [get_name $clock] [llength $arrivals] \
      [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
  puts $channel ""
  puts $channel [format "%-24s %d" clock_buffers $buffers]
  puts $channel [format "%-24s %.1f" clock_buffer_area_um2 $buffer_area]
  close $channel
  puts [exec cat $build_dir/reports/$stage.clock.rpt]
}

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

# Parasitics from the kit's extraction rules for every corner loaded. On its
# own, extract_parasitics left every net of the corners' timing without wire
# (0 fF on a 20 um net that the sign-off run read at 4.4 fF, run 18), so the
# result is written to SPEF and read back, as the kit's flow does. The cut
# layers get the kit's via resistance from setRC.tcl, in kilohms there,
# which the technology LEF leaves out. The SPEF is kept when a path is
# given.
proc ctu_extract {{spef ""}} {
  global kit_dir build_dir
  set channel [open $kit_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text]
  if {![llength $cuts]} {
    utl::error FLW 91 "no via resistance found in $kit_dir/setRC.tcl"
  }
  foreach {line layer kilohms} $cuts {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      utl::error FLW 90 "setRC.tcl names cut layer $layer, which the technology lacks"
    }
    $tech_layer setResistance [expr {$kilohms * 1000.0}]
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  set kept [expr {$spef ne ""}]
  if {!$kept} {
    set spef [file join $build_dir extract_[pid].spef]
  }
  write_spef $spef
  ctu_read_spef $spef
  if {!$kept} {
    file delete $spef
  }
}

# One read of a SPEF for all corners times FF unlike the sign-off run,
# which reads it for each corner (lane func hold at FF -3.9 ps against
# -5.3 ps), so it is read corner by corner
proc ctu_read_spef {spef} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

# Worst setup and hold slack of each corner, in ps, appended to a stage report
proc ctu_report_corners {build_dir stage} {
  set channel [open $build_dir/reports/$stage.rpt a]
  puts $channel ""
  puts $channel [format "%-8s %-6s %10s %12s" corner check wns_ps tns_ps]
  foreach name [sta::scenes] {
    foreach side {max min} {
      set worst 1e30
      set total 0.0
      foreach path_end [find_timing_paths -scenes $name -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [sta::time_sta_ui [$path_end slack]]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
      }
      if {$worst == 1e30} {
        set path_end [lindex [find_timing_paths -scenes $name -path_delay $side -group_path_count 1] 0]
        set worst [expr {$path_end eq "" ? 0.0 : [sta::time_sta_ui [$path_end slack]]}]
      }
      puts $channel [format "%-8s %-6s %10.1f %12.1f" $name $side $worst $total]
    }
  }
  close $channel
}
