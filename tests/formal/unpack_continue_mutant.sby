# ============================================================================
# unpack_continue_mutant.sby
# Proof that the continue_cell mutant changes no unpacker output
# ============================================================================

# From a start of zeros, as the sign-off command's mutant proofs start. The
# mutant is the lane's "'egr_valid && !egr_first' stuck at 1 in 'egr_valid &&
# !egr_first && in_cell', in the logic of u_tx_unpack.continue_cell". Every
# output of the unpacker is compared in every cycle, so the transmit FIFO,
# the registers and the lane's ports see no difference. The free task drops
# the rule that released cells arrive whole and must fail. The reach task
# shows a whole cell and a cell cut by the core reset. The script checks that
# the mutated cell is the one of line 138 before it changes it.

[tasks]
prove
free
reach

[options]
prove: mode prove
free: mode prove
free: expect fail
reach: mode cover
reach: depth 24
multiclock on

[engines]
prove: abc pdr
free: abc pdr
reach: smtbmc yices

[script]
read_slang ctu_clock_gate.sv lane_tx_unpack.sv unpack_continue_mutant.sv --top unpack_continue_mutant --keep-hierarchy
hierarchy -top unpack_continue_mutant
proc
select -assert-count 1 lane_tx_unpack$unpack_continue_mutant.u_mutant/$58 lane_tx_unpack$unpack_continue_mutant.u_mutant/a:src=*:138.26-138.60 %i
select -assert-count 1 lane_tx_unpack$unpack_continue_mutant.u_mutant/$57 lane_tx_unpack$unpack_continue_mutant.u_mutant/a:src=*:138.26-138.49 %i
mutate -mode const1 -module lane_tx_unpack$unpack_continue_mutant.u_mutant -cell $58 -port A -portbit 0
flatten
~free: connect -set cells_free 1'b0
free: connect -set cells_free 1'b1
setundef -zero -init
opt_clean

[files]
../../rtl/ctu_clock_gate.sv
../../rtl/lane_tx_unpack.sv
unpack_continue_mutant.sv
