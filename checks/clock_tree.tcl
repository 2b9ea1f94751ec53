# ============================================================================
# clock_tree.tcl
# Flat clk_core insertion delay and skew at one corner
# ============================================================================

cd [file dirname [file dirname [file normalize [info script]]]]

set flat_check clock_tree
source checks/flat_design.tcl

set corner        [flat_env CHECK_CORNER]
set insertion_max 600.0
set skew_max      100.0
if {$corner ni {SS FF}} {
  flat_fail "CHECK_CORNER is $corner, and the targets hold at SS and FF"
}

flat_read_design $corner func

# The targets are for the tree itself, so arrivals are taken without the
# SDC's OCV derates
unset_timing_derate

# ----------------------------------------------------------------------------
# Arrivals at every core register
# ----------------------------------------------------------------------------

set clock     [get_clocks clk_core]
set rise_time [sta::time_sta_ui [[sta::find_clock clk_core] time rise]]
set fall_time [sta::time_sta_ui [[sta::find_clock clk_core] time fall]]

proc arrival_of {pin edge offset} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    flat_fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {$value - $offset}]
}

# all_registers also returns the macros' clock pins, which are left out here
set macros [get_cells -hierarchical -quiet -filter "ref_name == fakeram_256x128"]
set macro_names [lmap macro $macros { get_full_name $macro }]
proc is_macro_pin {name} {
  global macro_names
  return [expr {[string range $name 0 [string last / $name]-1] in $macro_names}]
}

set arrivals {}
foreach {edge offset} [list rise $rise_time fall $fall_time] {
  foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![is_macro_pin $name]} {
      lappend arrivals [list [arrival_of $pin $edge $offset] $name]
    }
  }
}
if {![llength $arrivals]} {
  flat_fail "clk_core reaches no register"
}

# Every lane must be linked and clocked, or its registers would be missing
set registers_in [dict create top 0]
for {set lane 0} {$lane < 8} {incr lane} {
  dict set registers_in u_lane$lane 0
}
foreach entry $arrivals {
  set part [lindex [split [lindex $entry 1] /] 0]
  if {![dict exists $registers_in $part]} {
    set part top
  }
  dict incr registers_in $part
}
dict for {part count} $registers_in {
  if {$count == 0} {
    flat_fail "no clk_core register found in $part"
  }
}

set sorted   [lsort -real -index 0 $arrivals]
lassign [lindex $sorted 0] earliest earliest_pin
lassign [lindex $sorted end] latest latest_pin
set skew [expr {$latest - $earliest}]

# Macro clock pins are placed ahead of their registers on purpose, so they
# are shown and not counted in the skew
set macro_arrivals {}
foreach macro $macros {
  lappend macro_arrivals [arrival_of [get_pins [get_full_name $macro]/clk] rise $rise_time]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir build/checks/clock_tree
set report_file build/checks/clock_tree/$corner.rpt
set report [open $report_file w]
puts $report [format "%-18s %s" corner $corner]
puts $report [format "%-18s %d" registers [llength $arrivals]]
dict for {part count} $registers_in {
  puts $report [format "  %-16s %d" $part $count]
}
puts $report [format "%-18s %8.1f ps  %s" earliest_ps $earliest $earliest_pin]
puts $report [format "%-18s %8.1f ps  %s" latest_ps $latest $latest_pin]
puts $report [format "%-18s %8.1f ps  limit %.0f" insertion_ps $latest $insertion_max]
puts $report [format "%-18s %8.1f ps  limit %.0f" skew_ps $skew $skew_max]
if {[llength $macro_arrivals]} {
  puts $report [format "%-18s %8.1f to %.1f ps over %d macros" macro_clock_ps \
    [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] [llength $macro_arrivals]]
}
puts $report ""
puts $report "Latest registers"
foreach entry [lrange [lreverse $sorted] 0 9] {
  puts $report [format "  %8.1f  %s" {*}$entry]
}
puts $report "Earliest registers"
foreach entry [lrange $sorted 0 9] {
  puts $report [format "  %8.1f  %s" {*}$entry]
}
close $report
puts [exec cat $report_file]

set misses {}
if {$latest > $insertion_max} {
  lappend misses [format "insertion %.1f ps over %.0f" $latest $insertion_max]
}
if {$skew > $skew_max} {
  lappend misses [format "skew %.1f ps over %.0f" $skew $skew_max]
}
if {[llength $misses]} {
  flat_fail "$corner: [join $misses {, }]"
}
puts [format "clock_tree: PASS %s insertion %.1f ps, skew %.1f ps" $corner $latest $skew]
