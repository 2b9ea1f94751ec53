# ============================================================================
# clock.tcl
# Top core clock tree and repair after the tree
# ============================================================================

source flow/ctu_top/setup.tcl
source flow/ctu_top/balance.tcl

set step $::env(CLOCK_STEP)
set balance_update {estimate_parasitics -placement}

if {$step eq "tree"} {
  read_db $build_dir/3_place.odb
  ctu_read_libs $macros
  read_liberty $lane_views/${lane_master}_SS.lib
  ctu_read_sdc $sdc_file
  ctu_set_rc
  set_wire_rc -clock -layer $clock_wire
  set_dont_use $kit_dont_use

  set db    [ord::get_db]
  set block [ord::get_db_block]
  set trunk_master [$db findMaster $trunk_buffer]

  # --------------------------------------------------------------------------
  # Clock port buffer and root
  # --------------------------------------------------------------------------

  # insert_buffer would move the fixed root mux, so the buffer is made here
  set port     [$block findBTerm clk_core]
  set port_net [$port getNet]
  set buffered [odb::dbNet_create $block clk_core_buffered]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  set port_buffer_inst [odb::dbInst_create $block $trunk_master input_clk_core]
  [$port_buffer_inst findITerm A] connect $port_net
  [$port_buffer_inst findITerm Y] connect $buffered
  $port_buffer_inst setLocation [[$port getBBox] xMax] [[$port getBBox] yMin]
  $port_buffer_inst setPlacementStatus PLACED

  # The wrapper's RVT mux drives the whole trunk. It is swapped for the SLVT
  # cell of the same footprint, which the resizer cannot do on a fixed cell.
  set mux [$block findInst $root_mux]
  $mux swapMaster [$db findMaster $root_mux_cell]
  set root_net [[$mux findITerm Y] getNet]

  # --------------------------------------------------------------------------
  # Lane clock muxes
  # --------------------------------------------------------------------------

  # The receive and transmit muxes of each lane get the root mux's cell too.
  # Their scan inputs come off the root net here and are hung below on the
  # lane branch that feeds the lane's clk_core pin.
  set scan_pins {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_(rx|tx)_clock_mux([0-9]+)\.u_mux$} [$inst getName] -> side lane]} {
      continue
    }
    $inst swapMaster [$db findMaster $root_mux_cell]
    set pin [$inst findITerm B1]
    if {[$pin getNet] ne $root_net} {
      utl::error FLW 73 "[$inst getName]/B1 is not on the core clock"
    }
    $pin disconnect
    dict lappend scan_pins $lane $pin
  }
  if {[dict size $scan_pins] != $lane_count} {
    utl::error FLW 74 "clock muxes found for [dict size $scan_pins] of $lane_count lanes"
  }

  # The lane muxes alone are switched to their scan inputs in this session,
  # so that they pass the core clock to the lanes' receive and transmit pins
  # for the balance below. Freeing scan_mode itself would add its data
  # arrival to every clock pin through the muxes' select inputs.
  unset_disable_timing -from B1 -to Y [get_cells {u_rx_clock_mux*.u_mux u_tx_clock_mux*.u_mux}]
  suppress_message STA 1521
  set_case_analysis 1 [get_pins {u_rx_clock_mux*.u_mux/B2 u_tx_clock_mux*.u_mux/B2}]
  set_case_analysis 0 [get_pins {u_rx_clock_mux*.u_mux/A2 u_tx_clock_mux*.u_mux/A2}]

  # --------------------------------------------------------------------------
  # Macro clock pins
  # --------------------------------------------------------------------------

  # The macros come off the tree here and are hung back on it below, on a
  # leaf of their own that runs ahead of their input registers
  set macro_pins {}
  foreach iterm [$root_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $macro_name} {
      regexp {gen_lane\\?\[([0-9]+)\\?\]} [[$iterm getInst] getName] -> lane
      dict lappend macro_pins $lane $iterm
      $iterm disconnect
    }
  }

  # --------------------------------------------------------------------------
  # Trunk and branches
  # --------------------------------------------------------------------------

  # One register branch for each macro group, at its centre, and one for the
  # east area. The trunk runs east along the middle of the south strip from
  # the root mux, and each trunk buffer feeds its register branch and, in
  # the four columns, a lane branch to each of the column's two lanes.
  proc macro_box {lane parity} {
    return [[[ord::get_db_block] findInst u_playout.gen_lane\\\[$lane\\\].u_sram_$parity.u_macro] getBBox]
  }
  set columns [expr {$lane_count / 2}]
  set centres {}
  for {set column 0} {$column < $columns} {incr column} {
    set west [[macro_box $column even] xMin]
    set east [[macro_box [expr {$column + $columns}] odd] xMax]
    lappend centres [expr {($west + $east) / 2}]
  }
  set core [$block getCoreArea]
  lappend centres [expr {($east + [$core xMax]) / 2}]

  proc add_buffer {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $net
  }

  set gate_branches {}
  set trunk_y [lindex [$mux getLocation] 1]
  set step_x  [$trunk_master getWidth]
  set feed    $root_net
  set trunk_nets  {}
  set branch_nets {}
  set gate_nets   {}
  set lane_nets   {}
  set scan_feeds  {}
  set column_feeds {}

  # Trunk buffers between each column's lane branches and the scan buffer
  # that feeds its lane muxes. With 0 the muxes hang on the lane branch, as
  # in column 0, where a scan buffer would load the root mux (9.7 ps slower
  # with two, run 78).
  set scan_hops {0 1 2 2}

  # The supply via stack under an M5 strap over the output pin of
  # clock_trunk_2 left an M3 spacing marker against the trunk net in every
  # routed top (runs 59, 65 and 69), so each trunk buffer is moved along its
  # row, by whole sites, until no M5 strap lies within 0.2 um of its output
  # pin.
  set strap_spans {}
  foreach net_name {VDD VSS} {
    foreach special_wire [[$block findNet $net_name] getSWires] {
      foreach box [$special_wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"
            && [$box yMin] <= $trunk_y && [$box yMax] >= $trunk_y} {
          lappend strap_spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set output_min [$trunk_master getWidth]
  set output_max 0
  foreach mpin [[$trunk_master findMTerm Y] getMPins] {
    foreach box [$mpin getGeometry] {
      set output_min [expr {min($output_min, [$box xMin])}]
      set output_max [expr {max($output_max, [$box xMax])}]
    }
  }
  set row [lindex [$block getRows] 0]
  set site_width [$row getSpacing]
  set row_x [lindex [$row getOrigin] 0]
  set clearance  [ord::microns_to_dbu 0.2]
  for {set branch 0} {$branch < [llength $centres]} {incr branch} {
    set centre [expr {$row_x + (int([lindex $centres $branch]) - $row_x) / $site_width * $site_width}]
    set x ""
    for {set shift 0} {$shift <= 60 && $x eq ""} {incr shift} {
      foreach candidate [list [expr {$centre + $shift * $site_width}] [expr {$centre - $shift * $site_width}]] {
        if {$x ne ""} {
          continue
        }
        set clear 1
        foreach span $strap_spans {
          lassign $span strap_min strap_max
          if {$candidate + $output_min - $clearance < $strap_max && $candidate + $output_max + $clearance > $strap_min} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set x $candidate
        }
      }
    }
    if {$x eq ""} {
      utl::error FLW 160 "no place for clock_trunk_$branch clear of the M5 straps near [ord::dbu_to_microns $centre] um"
    }
    lappend column_feeds [list $feed $x]
    set feed [add_buffer $trunk_master clock_trunk_$branch $feed $x $trunk_y]
    lappend trunk_nets $feed
    lappend branch_nets [add_buffer $trunk_master clock_branch_$branch $feed [expr {$x + $step_x}] $trunk_y]
    lappend gate_nets [add_buffer $trunk_master clock_gates_$branch $feed [expr {$x + 2 * $step_x}] $trunk_y]
    if {$branch < $columns} {
      foreach lane [list $branch [expr {$branch + $columns}]] offset {1 2} {
        dict set lane_nets $lane \
          [add_buffer $trunk_master clock_lanes_$lane $feed [expr {$x - $offset * $step_x}] $trunk_y]
        set hops [lindex $scan_hops $branch]
        if {$hops == 0} {
          dict set scan_feeds $lane {}
        } else {
          lassign [lindex $column_feeds [expr {$branch - $hops + 1}]] scan_feed feed_x
          dict set scan_feeds $lane [list $scan_feed [expr {$feed_x - ([dict size $scan_feeds] + 3) * $step_x}]]
        }
      }
    }
  }

  # Lanes go to their own lane branch, and every other sink of the root
  # net to the register or gate branch nearest it in x. Clock gates get
  # branches of their own, so that a gated register sits about as deep as a
  # free one.
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match clock_trunk_* [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] getName] eq $lane_master} {
      regexp {([0-9]+)$} [$inst getName] -> lane
      $iterm disconnect
      $iterm connect [dict get $lane_nets $lane]
      continue
    }
    lassign [pin_centre $iterm] x y
    set nearest 0
    for {set branch 1} {$branch < [llength $centres]} {incr branch} {
      if {abs($x - [lindex $centres $branch]) < abs($x - [lindex $centres $nearest])} {
        set nearest $branch
      }
    }
    $iterm disconnect
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $iterm connect [lindex $gate_nets $nearest]
      dict lappend gate_branches $nearest [$inst getName]
    } else {
      $iterm connect [lindex $branch_nets $nearest]
    }
  }

  # Trunk and lane branches are routed at the minimum width and twice the
  # minimum spacing. The sign-off extraction gives a wider wire the default
  # width's resistance (run 75), so the five-fold width that the rule had on
  # M5 to M7 only took tracks there. The placement estimate scales every wire
  # of a rule by its first layer, M1, on which only the pin access is drawn,
  # so M1 keeps the factor of five for the tree's estimate (run 48).
  create_ndr -name clock_trunk -width {M1 *5 M2:Pad *1} -spacing {*2}
  foreach net [concat [list $root_net] $trunk_nets [dict values $lane_nets]] {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }

  # --------------------------------------------------------------------------
  # Trees
  # --------------------------------------------------------------------------

  # Each register and gate branch gets its own tree, and so does every
  # clock gate, which the builder leaves out unless it is listed. The placed
  # trunk stays fixed, because the builder moves the driver of each net that
  # it is given.
  set tree_nets [lmap net [concat $branch_nets $gate_nets] {$net getName}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }

  # A gate holds fewer registers than the builder clusters (200), so the
  # builder lays a bare H-tree over them, whose leaves reached registers in
  # three pin channels at once (82.6 ps of clock-pin slew at TT in run 41).
  # Each gate's registers are therefore clustered here, greedily from the
  # lowest left one, into leaves of at most gate_leaf_sinks registers within
  # gate_leaf_reach of the first, and the builder joins the leaf buffers.
  proc cluster_leaves {net size reach master prefix} {
    set block [ord::get_db_block]
    set left {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend left [list $iterm {*}[pin_centre $iterm]]
      }
    }
    set leaves 0
    while {[llength $left]} {
      set left [lsort -integer -index 2 [lsort -integer -index 1 $left]]
      lassign [lindex $left 0] seed seed_x seed_y
      set near {}
      foreach entry $left {
        lassign $entry iterm x y
        set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
        if {$distance <= $reach} {
          lappend near [list $distance $iterm $x $y]
        }
      }
      set near [lrange [lsort -integer -index 0 $near] 0 [expr {$size - 1}]]
      set taken [lmap entry $near {lindex $entry 1}]
      set kept {}
      foreach entry $left {
        if {[lindex $entry 0] ni $taken} {
          lappend kept $entry
        }
      }
      set left $kept

      set name ${prefix}_[incr leaves]
      set inst [odb::dbInst_create $block $master $name]
      set leaf_net [odb::dbNet_create $block ${name}_out]
      foreach iterm $taken {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $leaf_net
      set x [expr {round([mean [lmap entry $near {lindex $entry 2}]])}]
      set y [expr {round([mean [lmap entry $near {lindex $entry 3}]])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    return $leaves
  }
  set leaf_master [$db findMaster $gate_leaf_buffer]
  set leaf_count 0
  foreach gate $gates {
    incr leaf_count [cluster_leaves [[$gate findITerm GCLK] getNet] $gate_leaf_sinks \
      [ord::microns_to_dbu $gate_leaf_reach] $leaf_master clock_leaf_[lsearch $gates $gate]]
  }
  utl::info FLW 75 "[llength $gates] clock gates, $leaf_count leaf buffers"

  clock_tree_synthesis -clk_nets [join $tree_nets] {*}$cts_args
  foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_clock_nets

  # Each lane's receive and transmit muxes take the core clock from a scan
  # buffer on the trunk, scan_hops trunk buffers ahead of the lane's own
  # branch, whose net crosses the lane on M7 to them. Hung on the lane
  # branch, the mux path reached rx_clk and tx_clk a pad after clk_core,
  # and the shift match padded clk_core in both modes. Fed earlier, the
  # match pads the muxes' scan inputs, which carry scan_clk alone. The muxes
  # are hung after the repair above, which put a repeater on each north
  # lane's branch for the 60 um from the lane's core edge to its PCS edge
  # (33 ps at SS in run 48).
  dict for {lane pins} $scan_pins {
    if {[dict get $scan_feeds $lane] eq ""} {
      set scan_net [dict get $lane_nets $lane]
    } else {
      lassign [dict get $scan_feeds $lane] column_feed scan_x
      set scan_net [add_buffer $trunk_master clock_scans_$lane $column_feed $scan_x $trunk_y]
      [$block findInst clock_scans_$lane] setPlacementStatus PLACED
      assign_ndr -ndr clock_trunk -net [$scan_net getName]
    }
    foreach pin $pins {
      $pin connect $scan_net
    }
  }
  estimate_parasitics -placement

  # --------------------------------------------------------------------------
  # Balance
  # --------------------------------------------------------------------------

  set ::pad_count 0
  set lane_tree [lane_tree_latency]
  set groups [tree_groups [llength $centres] $gates $lane_tree]

  # In shift mode a lane's three clock pins take scan_clk from its branch at
  # once. The path through a mux is the longer one, so the lane's clk_core
  # pin is padded to the mean of its rx_clk and tx_clk pins, or the muxes
  # where clk_core is the later. The groups then move the lanes' pins
  # together.
  proc match_lanes {} {
    global lane_count pad_delay pad_master scan_pins
    set block [ord::get_db_block]
    set padded 0
    for {set lane 0} {$lane < $lane_count} {incr lane} {
      set inst [$block findInst u_lane$lane]
      set core [arrival [$inst findITerm clk_core]]
      set scan [mean [list [arrival [$inst findITerm rx_clk]] [arrival [$inst findITerm tx_clk]]]]
      set count [expr {int(floor(abs($scan - $core) / $pad_delay + 0.3))}]
      if {$count > 0 && $scan > $core} {
        pad_pin [$inst findITerm clk_core] $count $pad_master
      } elseif {$count > 0} {
        foreach pin [dict get $scan_pins $lane] {
          pad_pin $pin $count $pad_master
        }
      }
      if {$count != 0} {
        incr padded
      }
    }
    estimate_parasitics -placement
    utl::info FLW 76 "lane pins: $padded lanes padded"
  }

  set pad_master [$db findMaster $pad_buffer]
  set pad_delay  $pad_estimate
  match_lanes
  set target [tcl::mathfunc::max {*}[lmap group [dict values $groups] {group_mean $group}]]
  dict for {name group} $groups {
    if {[group_mean $group] == $target} {
      utl::info FLW 162 [format "balance target %.1f ps from %s" $target $name]
    }
  }
  pad_shared 2
  balance_groups 3

  # --------------------------------------------------------------------------
  # Macro leaves
  # --------------------------------------------------------------------------

  # Ungated tree nets with the arrival at their driver
  set tree_arrivals {}
  proc free_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
          ![string match clock_scans_* [$inst getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets {*}[free_nets [[$inst findITerm Y] getNet]]
      }
    }
    return $nets
  }
  foreach net [concat $trunk_nets [lmap name [dict keys $groups free_*] {[[$block findInst clock_branch_[string range $name 5 end]] findITerm Y] getNet}]] {
    foreach tree_net [free_nets $net] {
      foreach iterm [$tree_net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set tree_arrivals $tree_net [list [arrival $iterm] {*}[pin_centre $iterm]]
        }
      }
    }
  }

  # Each pair gets one leaf buffer above its pin channel, which is hung on
  # an ungated tree net nearby, so that the macros run macro_lead ahead of
  # the mean of their input registers. The leaf's own delay is measured on
  # a first hanging. The leaf is then hung on the latest net that is early
  # by at least one pad buffer, and pad buffers make up the rest.
  set leaf_master [$db findMaster $macro_leaf_buffer]
  set reach [ord::microns_to_dbu $macro_leaf_reach]
  set leaves {}
  dict for {lane pins} $macro_pins {
    set registers [macro_registers $pins]
    lassign [pin_centre [lindex $pins 0]] first_x first_y
    lassign [pin_centre [lindex $pins 1]] second_x second_y
    set leaf_x [expr {($first_x + $second_x) / 2}]
    set leaf_y [expr {max($first_y, $second_y) + [ord::microns_to_dbu $macro_halo]}]
    set candidates {}
    dict for {net figures} $tree_arrivals {
      lassign $figures net_arrival x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $reach} {
        lappend candidates $net
      }
    }
    if {![llength $candidates]} {
      utl::error FLW 72 "no tree net within reach of the macros of lane $lane"
    }
    set leaf [odb::dbInst_create $block $leaf_master clock_macros_$lane]
    set leaf_net [odb::dbNet_create $block clock_macros_${lane}_out]
    [$leaf findITerm Y] connect $leaf_net
    foreach pin $pins {
      $pin connect $leaf_net
    }
    $leaf setLocation [expr {int($leaf_x)}] [expr {int($leaf_y)}]
    $leaf setPlacementStatus PLACED
    dict set leaves $lane [list $leaf $registers $candidates]
  }

  proc hang_leaf {leaf registers candidates leaf_delay} {
    global macro_lead tree_arrivals
    set target [expr {[mean [lmap pin $registers {arrival $pin}]] - $macro_lead - $leaf_delay}]
    set best ""
    foreach net $candidates {
      set net_arrival [lindex [dict get $tree_arrivals $net] 0]
      set early [expr {$net_arrival <= $target}]
      if {$best eq "" || ($early && (!$best_early || $net_arrival > $best_arrival)) ||
          (!$early && !$best_early && $net_arrival < $best_arrival)} {
        set best $net
        set best_arrival $net_arrival
        set best_early $early
      }
    }
    [$leaf findITerm A] connect $best
    return [expr {$target - $best_arrival}]
  }

  dict for {lane entry} $leaves {
    lassign $entry leaf registers candidates
    hang_leaf $leaf $registers $candidates $macro_leaf_delay
  }
  estimate_parasitics -placement
  dict for {lane entry} $leaves {
    lassign $entry leaf registers candidates
    set input [$leaf findITerm A]
    set pins [dict get $macro_pins $lane]
    set leaf_delay [expr {[mean [lmap pin $pins {arrival $pin}]] - [lindex [dict get $tree_arrivals [$input getNet]] 0]}]
    $input disconnect
    hang_leaf $leaf $registers $candidates [expr {$leaf_delay + $pad_delay}]
  }

  # Legalization moves the pad buffers and shifts every arrival a little,
  # so the leaves are first padded to one buffer more than macro_lead, and
  # groups and leaves are trimmed again on legal positions
  pad_leaves [expr {$macro_lead + $pad_delay}]
  detailed_placement
  estimate_parasitics -placement
  match_lanes
  balance_groups 1
  pad_leaves $macro_lead
  match_lanes

  # --------------------------------------------------------------------------
  # Port registers
  # --------------------------------------------------------------------------

  set port_pins [port_registers]
  if {![llength $port_pins]} {
    utl::error FLW 79 "no register on a port path"
  }
  set port_pads [pad_port_registers $port_pins]

  # --------------------------------------------------------------------------
  # Legalization
  # --------------------------------------------------------------------------

  detailed_placement
  check_placement -verbose
  global_connect
  ctu_check_supplies 1
  estimate_parasitics -placement
  report_cts

  # --------------------------------------------------------------------------
  # Reports
  # --------------------------------------------------------------------------

  write_db $build_dir/4_1_tree.odb

  # Arrivals at the slow corner with the SDC's derates
  set all_pins {}
  dict for {name group} $groups {
    if {![string match lanes_* $name]} {
      lappend all_pins {*}[lindex $group 1]
    }
  }
  set register_mean [mean [lmap pin $all_pins {arrival $pin}]]
  set channel [open $build_dir/reports/4_1_tree.clock.rpt w]
  puts $channel [format "%-60s %6s %9s %9s %9s" group pins min_ps mean_ps max_ps]
  dict for {name group} $groups {
    lassign $group pad pins extra
    set values [lsort -real [lmap pin $pins {expr {[arrival $pin] + $extra}}]]
    puts $channel [format "%-60s %6d %9.1f %9.1f %9.1f" $name [llength $pins] \
      [lindex $values 0] [mean $values] [lindex $values end]]
  }
  puts $channel ""
  puts $channel [format "%-12s %12s %12s %9s" macros macro_ps registers_ps lead_ps]
  dict for {lane entry} $leaves {
    set registers [lindex $entry 1]
    set macro_arrival [mean [lmap pin [dict get $macro_pins $lane] {arrival $pin}]]
    set register_arrival [mean [lmap pin $registers {arrival $pin}]]
    puts $channel [format "lane %-7s %12.1f %12.1f %9.1f" $lane $macro_arrival $register_arrival \
      [expr {$register_arrival - $macro_arrival}]]
  }
  puts $channel ""
  puts $channel [format "%-12s %12s %12s %12s %9s" lane_pins clk_core_ps rx_clk_ps tx_clk_ps spread_ps]
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set inst [$block findInst u_lane$lane]
    set values [lmap pin {clk_core rx_clk tx_clk} {arrival [$inst findITerm $pin]}]
    lassign $values core rx tx
    puts $channel [format "lane %-7s %12.1f %12.1f %12.1f %9.1f" $lane $core $rx $tx \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  puts $channel ""
  puts $channel [format "%-24s %.1f" register_mean_ps $register_mean]
  puts $channel [format "%-24s %.1f" lane_tree_ps $lane_tree]
  puts $channel [format "%-24s %d" gate_leaves $leaf_count]
  puts $channel [format "%-24s %d" pad_buffers $::pad_count]
  set port_offsets [lsort -real [lmap pin $port_pins {expr {[arrival $pin] - $register_mean}}]]
  puts $channel [format "%-24s %d" port_registers [llength $port_pins]]
  puts $channel [format "%-24s %.1f" port_earliest_ps [lindex $port_offsets 0]]
  puts $channel [format "%-24s %.1f" port_latest_ps [lindex $port_offsets end]]
  puts $channel [format "%-24s %d" port_pads $port_pads]
  close $channel
  puts [exec cat $build_dir/reports/4_1_tree.clock.rpt]

  # The lane muxes go back to their PCS clocks for the stage's timing
  unset_case_analysis [get_pins {u_rx_clock_mux*.u_mux/B2 u_tx_clock_mux*.u_mux/B2}]
  unset_case_analysis [get_pins {u_rx_clock_mux*.u_mux/A2 u_tx_clock_mux*.u_mux/A2}]
  set_disable_timing -from B1 -to Y [get_cells {u_rx_clock_mux*.u_mux u_tx_clock_mux*.u_mux}]
  ctu_report_stage $build_dir 4_1_tree
  exit
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Functional repair starts from the tree, shift repair from the functional
# result, and the last step reports the functional mode on the final
# database. Each reads its SDC with the tree built, so that every port delay
# counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
switch $step {
  func {
    read_db $build_dir/4_1_tree.odb
    ctu_read_corners $sdc_file $macros [dict get $block_views func]
  }
  shift {
    read_db $build_dir/4_2_func.odb
    ctu_read_corners $shift_sdc $macros [dict get $block_views shift]
  }
  report {
    read_db $build_dir/4_cts.odb
    ctu_read_corners $sdc_file $macros [dict get $block_views func]
  }
}
ctu_set_rc
set_wire_rc -clock -layer $clock_wire
set_dont_use $kit_dont_use
estimate_parasitics -placement

if {$step eq "report"} {
  ctu_report_stage $build_dir 4_cts_func
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set area_before [dict get [ctu_cell_stats] area]
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
ctu_check_supplies 1
estimate_parasitics -placement

if {$step eq "func"} {
  ctu_report_stage $build_dir 4_2_func
  ctu_report_hold_buffers $build_dir 4_2_func $area_before
  write_db $build_dir/4_2_func.odb
  set stage 4_2_func
} else {
  ctu_report_stage $build_dir 4_cts_shift
  ctu_report_hold_buffers $build_dir 4_cts_shift $area_before
  write_db $build_dir/4_cts.odb
  set stage 4_cts_shift
}

# ----------------------------------------------------------------------------
# Clock arrivals by corner
# ----------------------------------------------------------------------------

# Latest rising arrival of each corner at a pin, in ps, read from the
# timer's path tags
proc corner_arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} {
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
          dict set found $corner $time
        }
      }
    }
    $paths finish
  }
  return $found
}

proc spread_row {channel label pins} {
  set by_corner {}
  foreach pin $pins {
    dict for {corner time} [corner_arrivals $pin] {
      dict lappend by_corner $corner $time
    }
  }
  dict for {corner times} $by_corner {
    set times [lsort -real $times]
    puts $channel [format "%-16s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $label $corner [llength $times] \
      [lindex $times 0] [mean $times] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
}

# The top's registers, the lanes' clock pins and the lane muxes' scan
# inputs, without the OCV derates. The path tags are read only after a full
# timing update.
unset_timing_derate
sta::find_timing
set core_clock [expr {$step eq "func" ? "clk_core" : "scan_clk"}]
set registers {}
foreach pin [all_registers -clock [get_clocks $core_clock] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $lane_master} {
    lappend registers $pin
  }
}
set channel [open $build_dir/reports/$stage.corners.rpt w]
puts $channel [format "%-16s %-6s %6s %9s %9s %9s %9s" pins corner count min_ps mean_ps max_ps spread_ps]
spread_row $channel registers $registers
foreach pin {clk_core rx_clk tx_clk} {
  spread_row $channel lanes/$pin [get_pins u_lane*/$pin]
}
spread_row $channel mux_scan [get_pins {u_rx_clock_mux*.u_mux/B1 u_tx_clock_mux*.u_mux/B1}]
puts $channel ""
puts $channel [format "%-8s %-6s %12s %12s %12s" lane corner clk_core_ps rx_clk_ps tx_clk_ps]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set times [lmap pin {clk_core rx_clk tx_clk} {corner_arrivals [get_pins u_lane$lane/$pin]}]
  foreach corner [dict keys [lindex $times 0]] {
    puts $channel [format "%-8s %-6s %12.1f %12.1f %12.1f" $lane $corner \
      {*}[lmap entry $times {expr {[dict exists $entry $corner] ? [dict get $entry $corner] : -1}}]]
  }
}
close $channel
puts [exec cat $build_dir/reports/$stage.corners.rpt]

