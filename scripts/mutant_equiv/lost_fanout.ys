# ----------------------------------------------------------------------
# lost_fanout.ys
# Outputs reached by the register that mutant 100 changes
# ----------------------------------------------------------------------

read_slang --top acq_peak_mutant --ignore-assertions rtl/acq_pkg.sv mutant/rtl/acq_peak.sv
proc
opt_clean

# lost_request is the only output in the fan-out of lost_pending
select -assert-count 1 w:lost_pending %co* o:* %i
select -assert-none w:lost_pending %co* o:* %i o:lost_request %d
