# ============================================================================
# twins.tcl
# Renames a slew round's clock twins before the next round
# ============================================================================

# The slew round names each twin after its leaf buffer and net, so a second
# round cannot split the same leaf again under those names. The twins of
# the earlier round take the round's number first.
source flow/ctu_lane/setup.tcl

read_db $::env(TWIN_SOURCE)
set block [ord::get_db_block]
set round $::env(TWIN_ROUND)

set renamed 0
foreach inst [$block getInsts] {
  if {[string match *_twin [$inst getName]]} {
    $inst rename [$inst getName]$round
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[string match *_twin [$net getName]]} {
    $net rename [$net getName]$round
  }
}
puts "clock twins renamed: $renamed"

write_db $::env(TWIN_TARGET).partial
file rename -force $::env(TWIN_TARGET).partial $::env(TWIN_TARGET)
