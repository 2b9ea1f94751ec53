# ============================================================================
# last_old_mutant.sby
# Proof that the last_old mutant changes no transmit output
# ============================================================================

# From a start of zeros, as the sign-off command's mutant proofs start. The
# mutant is the lane's "u_tx_out.now[3] inverted in 'now == (last_arrival ^
# 9'h100)', in the logic of u_tx_out.last_old". It sets last_old 248 or 264
# cycles after the last arrival instead of 256. last_old only feeds
# first_late, which the arrival gap already sets from 10 cycles to 511.
# Every output and every other register of lane_tx_out is compared in every
# cycle with all inputs free, the reset too, so the proof rests on no input
# rule. The checks are inductive and k-induction proves them. abc pdr does
# not converge on them within 25 minutes.
#
# The early task holds the same comparison at 1 instead, so that last_old
# sets in the cycle after each arrival, and compares the outputs alone. It
# must fail, because a cell that follows the one before by 2 to 9 cycles is
# then late and may be held. The reach task shows last_old deciding that a
# cell is late, and a late cell held. The script checks that the mutated
# cell is u_mutant's comparison of line 125.

[tasks]
prove
early
reach

[options]
prove: mode prove
prove: depth 2
early: mode prove
early: expect fail
reach: mode cover
reach: depth 24

[engines]
prove: smtbmc yices
early: abc pdr
reach: smtbmc yices

[script]
read_slang ctu_pkg.sv lane_tx_out.sv last_old_mutant.sv --top last_old_mutant
hierarchy -top last_old_mutant
proc
select -assert-count 2 t:$eq a:src=lane_tx_out.sv:125.18-125.48 %i
select -assert-count 1 $300 t:$eq a:src=lane_tx_out.sv:125.18-125.48 %i w:u_mutant.last_old %ci* %i
~early: mutate -mode inv -module last_old_mutant -cell $300 -port A -portbit 3
early: mutate -mode const1 -module last_old_mutant -cell $300 -port Y -portbit 0
~early: connect -set check_state 1'b1
early: connect -set check_state 1'b0
# Without -nordff a register behind a stamp read moves into the memory as
# an address register that the checks do not cover
memory -nordff
setundef -zero -init
opt_clean

[files]
../../rtl/ctu_pkg.sv
../../rtl/lane_tx_out.sv
last_old_mutant.sv
