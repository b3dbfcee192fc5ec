# ----------------------------------------------------------------------
# access.sby
# Access-address mutant, in two proofs that compose
# ----------------------------------------------------------------------

# regs proves the register bank equal to its mutant under the hold rule,
# and hold proves that the ring node and the reset synchronizers keep
# that rule under the clock and reset rules of the Interface. Every
# register starts at zero. The controls must fail: regs_free drops the
# hold rule, and hold_short ends resets after one clk_ring edge. The
# cover task shows that writes, read replies and START are reached.

[tasks]
regs
regs_free
hold
hold_short
cover

[options]
regs:       mode prove
regs_free:  mode prove
hold:       mode prove
hold_short: mode prove
cover:      mode cover
cover:      depth 100
hold:       multiclock on
hold_short: multiclock on
cover:      multiclock on

[engines]
regs:       abc pdr
regs_free:  abc pdr
hold:       abc pdr
hold_short: abc pdr
cover:      smtbmc yices

[script]
regs:       read_slang --top access_regs acq_regs.sv acq_regs_mutant.sv access_regs.sv
regs_free:  read_slang --top access_regs -D NO_HOLD_RULE acq_regs.sv acq_regs_mutant.sv access_regs.sv
hold:       read_slang --top access_hold acq_sync.sv acq_reset_sync.sv acq_ring_node.sv acq_regs.sv acq_ring.sv access_hold.sv
hold_short: read_slang --top access_hold -G RESET_EDGES=1 acq_sync.sv acq_reset_sync.sv acq_ring_node.sv acq_regs.sv acq_ring.sv access_hold.sv
cover:      read_slang --top access_hold -D COVER -G RING_HALF=2 acq_sync.sv acq_reset_sync.sv acq_ring_node.sv acq_regs.sv acq_ring.sv access_hold.sv
regs:       prep -top access_regs
regs_free:  prep -top access_regs
hold:       prep -top access_hold
hold_short: prep -top access_hold
cover:      prep -top access_hold
memory_map
opt_clean
setundef -zero -init

[files]
acq_sync.sv        rtl/acq_sync.sv
acq_reset_sync.sv  rtl/acq_reset_sync.sv
acq_ring_node.sv   rtl/acq_ring_node.sv
acq_regs.sv        rtl/acq_regs.sv
acq_ring.sv        rtl/acq_ring.sv
acq_regs_mutant.sv mutant/rtl/acq_regs.sv
access_regs.sv     access_regs.sv
access_hold.sv     access_hold.sv
