# ============================================================================
# fix.tcl
# Slew repair round on the routed level after its ECO
# ============================================================================

source flow/$::env(ECO_LEVEL)/setup.tcl

set step $::env(FIX_STEP)
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Sign-off limits: clock pins at 60 ps at the typical corner, data pins at
# the Liberty limit at every corner. A leaf whose sinks exceed
# clock_slew_target gets a twin buffer for its far sinks. Data nets are
# repaired to the same 10% margin as in the ECO.
set clock_slew_target 50
set data_slew_margin  10
set fix_slew_cell     BUFx4f_ASAP7_75t_L

# The twin nets and the new buffers' nets have no parasitics in this
# session, so hold is repaired to a wider margin than the ECO's. At the
# ECO's 6 ps the routed lane kept two endpoints short, the worst at -7.3 ps
# at FF (run 90).
set fix_hold_margin   20
set fix_hold_percent  2

proc write_database {name} {
  global build_dir
  write_db $build_dir/$name.odb.partial
  file rename -force $build_dir/$name.odb.partial $build_dir/$name.odb
}

# The ECO's sessions read the slow and fast corners only. The clock limit
# is judged at the typical one, so this session reads all three.
proc read_three_corners {} {
  global sdc_file macros block_views
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners SS TT FF
  foreach corner {SS TT FF} {
    foreach file [kit_libs $corner] {
      read_liberty -corner $corner $file
    }
    foreach macro $macros {
      read_liberty -corner $corner [kit_macro_lib $macro]
    }
    if {[info exists block_views]} {
      foreach view [dict get $block_views func] {
        read_liberty -corner $corner [format $view [expr {$corner eq "TT" ? "SS" : $corner}]]
      }
    }
  }
  ctu_read_sdc $sdc_file
  ctu_set_rc
}

# Worst transition at a pin in one corner (ps), from report_slews, whose
# line gives min:max for the rise and the fall
proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner $pin
  set text [sta::redirect_string_end]
  set values [regexp -all -inline {[0-9.]+:([0-9.]+)} $text]
  if {[llength $values] != 4} {
    utl::error FLW 131 "no slews read for [get_full_name $pin] at $corner: $text"
  }
  return [expr {max([lindex $values 1], [lindex $values 3])}]
}

proc slew_summary {label} {
  global clock_slew_target
  set clock_over 0
  set clock_worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [pin_slew $pin TT]
    set clock_worst [expr {max($clock_worst, $slew)}]
    if {$slew > 60.0} {
      incr clock_over
    }
  }
  puts [format "%s: clock pins over 60 ps at TT %d (worst %.1f ps), data pins over the limit %d" \
    $label $clock_over $clock_worst [sta::max_slew_violation_count]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Extraction runs in a session of its own, as in the ECO, so that the
# database that is repaired and routed carries no parasitic network
if {$step eq "extract"} {
  read_db $build_dir/6_1_eco.odb
  read_three_corners
  ctu_extract $build_dir/6_1_eco.spef.partial
  file rename -force $build_dir/6_1_eco.spef.partial $build_dir/6_1_eco.spef
  exit
}

if {$step eq "repair"} {
  read_db $build_dir/6_1_eco.odb
  set block [ord::get_db_block]
  read_three_corners
  ctu_read_spef $build_dir/6_1_eco.spef
  set_dont_use $kit_dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
  slew_summary "before the repair"
  report_checks -path_delay min -format end -group_path_count 5

  remove_fillers
  set origins {}
  set masters {}
  foreach inst [$block getInsts] {
    dict set origins [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # Clock leaves
  # A leaf whose far sinks see a slow edge is split in two: the far half of
  # its sinks, found by two-means on their places, moves to a twin of the
  # leaf buffer on the same input net. The twin keeps the leaf's depth, so
  # the sinks' latency falls with their slew instead of gaining a stage.
  set leaves {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[pin_slew $pin TT] > $clock_slew_target} {
      set iterm [sta::sta_to_db_pin $pin]
      dict set leaves [[$iterm getNet] getName] 1
    }
  }
  set split 0
  foreach net_name [dict keys $leaves] {
    set net [$block findNet $net_name]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength $sinks] < 2} {
      puts "clock leaf $net_name: no buffer to split, left as it is"
      continue
    }
    set driver_inst [$driver getInst]
    set origin [$driver_inst getLocation]

    set points {}
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set far [lindex $points 0]
    set far_distance -1
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - [lindex $origin 0]) + abs([lindex $point 1] - [lindex $origin 1])}]
      if {$distance > $far_distance} {
        set far $point
        set far_distance $distance
      }
    }
    set near $origin
    for {set round 0} {$round < 20} {incr round} {
      set groups {near {} far {}}
      foreach point $points iterm $sinks {
        set to_near [expr {abs([lindex $point 0] - [lindex $near 0]) + abs([lindex $point 1] - [lindex $near 1])}]
        set to_far  [expr {abs([lindex $point 0] - [lindex $far 0]) + abs([lindex $point 1] - [lindex $far 1])}]
        dict lappend groups [expr {$to_far < $to_near ? "far" : "near"}] [list $point $iterm]
      }
      foreach side {near far} {
        set members [dict get $groups $side]
        if {![llength $members]} {
          continue
        }
        set x 0
        set y 0
        foreach member $members {
          incr x [lindex $member 0 0]
          incr y [lindex $member 0 1]
        }
        set $side [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
      }
    }
    if {![llength [dict get $groups far]] || ![llength [dict get $groups near]]} {
      puts "clock leaf $net_name: sinks form one group, left as it is"
      continue
    }

    set twin_name [$driver_inst getName]_twin
    set twin [odb::dbInst_create $block [$driver_inst getMaster] $twin_name]
    $twin setLocation {*}$far
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block ${net_name}_twin]
    $twin_net setSigType CLOCK
    foreach iterm [$driver_inst getITerms] {
      set net_of [$iterm getNet]
      if {$net_of eq "NULL"} {
        continue
      }
      set twin_iterm [$twin findITerm [[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        $twin_iterm connect $twin_net
      } else {
        $twin_iterm connect $net_of
      }
    }
    foreach member [dict get $groups far] {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $twin_net
    }
    puts "clock leaf $net_name: [llength [dict get $groups far]] of [llength $sinks] sinks moved to $twin_name"
    incr split
  }
  puts "clock leaves split: $split"

  # Data nets
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    repair_design -slew_margin $data_slew_margin -cap_margin $data_slew_margin
  }
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set slew_report [utl::teeStringEnd]
  set slew_nets {}
  foreach line [split $slew_report "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {$pin ne ""} {
        dict set slew_nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  foreach net_name [dict keys $slew_nets] {
    insert_buffer -net $net_name -buffer_cell $fix_slew_cell -buffer_name fix_slew
  }
  puts "data nets over the slew limit given a buffer at the driver: [dict size $slew_nets]"

  # Hold
  if {[catch {repair_timing -hold -hold_margin $fix_hold_margin -max_buffer_percent $fix_hold_percent} message]} {
    puts "hold repair stopped at its buffer limit: $message"
  }

  # Legalize the new and resized cells only
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Every net on a new, resized or moved cell loses its wire
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $masters $name] || [dict get $masters $name] ne [[[$iterm getInst] getMaster] getName]
          || [dict get $origins $name] ne [[$iterm getInst] getLocation]} {
        odb::dbWire_destroy [$net getWire]
        incr touched
        break
      }
    }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
  puts "fix: $added new cells, $touched nets to route again"

  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/reports/fix.congestion.rpt
  write_database 6_2_fix_repair
  exit
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Shift mode frees the clock gates that scan_en holds, as the ECO's report
# does, so that the registers behind them are timed
proc free_clock_gates {} {
  set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == SE"]
  set held_gates [lmap pin $gate_enables { expr {[sta::pin_sim_logic_value $pin] eq "1" ? $pin : [continue]} }]
  if {![llength $held_gates]} {
    return
  }
  set inputs [get_pins -of_objects [get_cells *] -filter "direction == input"]
  foreach port [all_inputs -no_clocks] {
    if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]] ne "1"} {
      continue
    }
    set ones [lmap pin $inputs { expr {[sta::pin_sim_logic_value $pin] eq "1" ? $pin : [continue]} }]
    unset_case_analysis $port
    set freed [lmap pin $held_gates { expr {[sta::pin_sim_logic_value $pin] ne "1" ? $pin : [continue]} }]
    if {![llength $freed]} {
      set_case_analysis 1 $port
      continue
    }
    set cone {}
    foreach pin [get_fanin -to $freed -flat] {
      dict set cone [get_full_name $pin] 1
    }
    set held_again [lmap pin $ones {
      expr {[sta::pin_sim_logic_value $pin] ne "1" && ![dict exists $cone [get_full_name $pin]] ? $pin : [continue]}
    }]
    set_case_analysis 1 $held_again
    utl::info FLW 132 "[get_full_name $port]: [llength $freed] clock gates free, [llength $held_again] pins held at 1"
    return
  }
  utl::error FLW 133 "no input holds the SE pins of [llength $held_gates] clock gates"
}

if {$step eq "report"} {
  set mode $::env(REPORT_MODE)
  read_db $build_dir/6_2_fix.odb
  set sdc [dict get [list func $sdc_file shift $shift_sdc] $mode]
  ctu_read_corners $sdc $macros [expr {[info exists block_views] ? [dict get $block_views $mode] : {}}]
  ctu_set_rc
  ctu_extract
  ctu_read_sdc $sdc
  if {$mode eq "shift"} {
    free_clock_gates
  }
  ctu_report_stage $build_dir 6_final_$mode
  ctu_report_corners $build_dir 6_final_$mode
  if {$mode eq "func"} {
    ctu_report_clock_tree $build_dir 6_final
  }
  exit
}

utl::error FLW 130 "FIX_STEP must be extract, repair or report, not $step"
