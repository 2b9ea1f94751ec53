# ============================================================================
# balance.tcl
# Clock group balance by pad buffers
# ============================================================================

# Every round of pads is followed by {*}$balance_update before arrivals are
# read again. The tree stage sets it to the placement estimate, the global
# route stage to an incremental route of the new nets and its estimate.

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Latest rising arrival at a pin, in ps
proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Registers reached through buffers from a net, stopping at clock gates
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      lappend pins $iterm
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend pins {*}[registers_below [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

# The lanes' registers see their clk_core pin plus the lane's own tree,
# which its model gives as the latest clock tree path
proc lane_tree_latency {} {
  global lane_views lane_master
  set channel [open $lane_views/${lane_master}_SS.lib]
  set lane_lib [read $channel]
  close $channel
  if {![regexp {pin\("clk_core"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $lane_lib -> lane_tree]} {
    utl::error FLW 70 "the lane model gives no clock tree path on clk_core"
  }
  return $lane_tree
}

# Groups of clock pins that move together, each with the pin where its
# delay is added and the latency beyond its pins
proc tree_groups {branches gates lane_tree} {
  global lane_count
  set block [ord::get_db_block]
  set groups {}
  for {set branch 0} {$branch < $branches} {incr branch} {
    set inst [$block findInst clock_branch_$branch]
    dict set groups free_$branch [list [$inst findITerm A] [registers_below [[$inst findITerm Y] getNet]] 0]
  }
  foreach gate $gates {
    dict set groups [$gate getName] [list [$gate findITerm CLK] [registers_below [[$gate findITerm GCLK] getNet]] 0]
  }
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set inst [$block findInst clock_lanes_$lane]
    set pin [[$block findInst u_lane$lane] findITerm clk_core]
    dict set groups lanes_$lane [list [$inst findITerm A] [list $pin] $lane_tree]
  }
  return $groups
}

proc group_mean {group} {
  lassign $group pad pins extra
  return [expr {[mean [lmap pin $pins {arrival $pin}]] + $extra}]
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

# Puts count buffers in front of one input pin
proc pad_pin {iterm count master} {
  set block [ord::get_db_block]
  lassign [pin_centre $iterm] x y
  for {set index 0} {$index < $count} {incr index} {
    set name clock_pad_[incr ::pad_count]
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Every group is padded up to the latest one. Each round adds the whole
# buffers that still fit under the target, with the delay of one buffer
# measured on the round before.
proc balance_groups {rounds} {
  global groups target pad_delay pad_master
  set means {}
  dict for {name group} $groups {
    dict set means $name [group_mean $group]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set padded {}
    dict for {name group} $groups {
      set count [expr {int(floor(($target - [dict get $means $name]) / $pad_delay + 0.3))}]
      if {$count > 0} {
        pad_pin [lindex $group 0] $count $pad_master
        dict set padded $name $count
      }
    }
    utl::info FLW 71 [format "balance: target %.1f ps, %d groups padded, %.1f ps a buffer" \
      $target [dict size $padded] $pad_delay]
    if {![dict size $padded]} {
      return
    }
    {*}$::balance_update
    set gains {}
    dict for {name group} $groups {
      set mean_now [group_mean $group]
      if {[dict exists $padded $name]} {
        lappend gains [expr {($mean_now - [dict get $means $name]) / [dict get $padded $name]}]
      }
      dict set means $name $mean_now
    }
    set pad_delay [mean $gains]
  }
}

# The gates of one branch need about the same delay (10 to 12 pads on
# every gate of branch 0 in run 50, 602 pads on 73 gates in all). The
# delay that all of them need goes in once, in front of the branch's gate
# buffer on the trunk, so that fewer short clock nets climb to M6 and M7.
# The first round stays under the estimate, the second fills up on the
# measured arrivals.
proc pad_shared {rounds} {
  global groups target pad_delay pad_master gate_branches
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set padded 0
    dict for {branch names} $gate_branches {
      set room [tcl::mathfunc::min {*}[lmap name $names {expr {$target - [group_mean [dict get $groups $name]]}}]]
      set count [expr {int(floor($room / $pad_delay))}]
      if {$count > 0} {
        pad_pin [[$block findInst clock_gates_$branch] findITerm A] $count $pad_master
        incr padded $count
      }
    }
    utl::info FLW 77 "shared: $padded pads in front of the gate branches"
    if {!$padded} {
      return
    }
    {*}$::balance_update
  }
}

# ----------------------------------------------------------------------------
# Macro leaves
# ----------------------------------------------------------------------------

# Register behind a macro input, through buffers and inverters
proc input_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return [$driver findITerm CLK]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Registers behind the inputs of a pair's macros
proc macro_registers {pins} {
  set registers {}
  foreach pin $pins {
    foreach iterm [[$pin getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set register [input_register $iterm]
        if {$register ne ""} {
          lappend registers $register
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# Pads each leaf that runs more than half a pad buffer ahead of lead
proc pad_leaves {lead} {
  global leaves macro_pins pad_delay pad_master
  for {set pass 0} {$pass < 3} {incr pass} {
    {*}$::balance_update
    set padded 0
    dict for {lane entry} $leaves {
      lassign $entry leaf registers
      set pins [dict get $macro_pins $lane]
      set ahead [expr {[mean [lmap pin $registers {arrival $pin}]] - [mean [lmap pin $pins {arrival $pin}]]}]
      set count [expr {int(round(($ahead - $lead) / $pad_delay))}]
      if {$count > 0} {
        pad_pin [$leaf findITerm A] $count $pad_master
        incr padded
      }
    }
    if {!$padded} {
      return
    }
  }
  {*}$::balance_update
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers on port paths, counted as the sign-off command counts them:
# those that capture from a data input outside a delay exception, and
# those that launch to an output with a delay
proc port_registers {} {
  set inputs {}
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    if {[get_property $port direction] eq "input" && ![sta::is_clock_src $pin]} {
      lappend inputs $pin
    }
  }
  set pins {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -from $inputs] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      lappend pins [[$end target_clk_path] pin]
    }
  }
  set outputs {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
    if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} {
      lappend outputs [$end pin]
    }
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -flat -startpoints_only]
  }
  set registers {}
  foreach pin [lsort -unique $pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} {
      lappend registers [$inst findITerm [get_property $pin lib_pin_name]]
    }
  }
  return [lsort -unique $registers]
}

proc mean_arrival {} {
  global groups
  set pins {}
  dict for {name group} $groups {
    if {![string match lanes_* $name]} {
      lappend pins {*}[lindex $group 1]
    }
  }
  return [mean [lmap pin $pins {arrival $pin}]]
}


# The sign-off command holds each port register to 5% of the period
# (44.4 ps) from the mean register arrival. The builder can hang a
# register that it clusters with no other straight on an upper net of its
# branch, one leaf buffer short (u_clock_reset.g_column[0], a scan chain
# end, 63.5 ps early at SS in run 73), and the group balance only moves
# whole groups. Each port register a pad buffer or more ahead of the mean
# therefore gets pads of its own, to the nearest whole pad at SS.
proc pad_port_registers {port_pins} {
  global pad_delay pad_master
  set port_pads 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set register_mean [mean_arrival]
    set padded 0
    foreach pin $port_pins {
      set ahead [expr {$register_mean - [arrival $pin]}]
      if {$ahead >= $pad_delay} {
        set count [expr {int(round($ahead / $pad_delay))}]
        pad_pin $pin $count $pad_master
        incr padded
        incr port_pads $count
      }
    }
    utl::info FLW 78 [format "port registers: %d of %d padded, mean %.1f ps" $padded [llength $port_pins] $register_mean]
    if {!$padded} {
      break
    }
    {*}$::balance_update
  }
  return $port_pads
}
