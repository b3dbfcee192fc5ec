# ----------------------------------------------------------------------
# lost.sby
# Loss-of-lock request against its mutant, per clock relation
# ----------------------------------------------------------------------

# Every register starts at zero, and the free reset inputs then reach
# every reset state. The free task must fail: without the clk_trk
# relation of the Interface the mutant shows.

[tasks]
func
shift
free

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
func:  read_slang --top lost_miter -G CLOCKS=0 acq_pkg.sv acq_peak.sv acq_peak_mutant.sv lost_miter.sv
shift: read_slang --top lost_miter -G CLOCKS=1 acq_pkg.sv acq_peak.sv acq_peak_mutant.sv lost_miter.sv
free:  read_slang --top lost_miter -G CLOCKS=2 acq_pkg.sv acq_peak.sv acq_peak_mutant.sv lost_miter.sv
prep -top lost_miter
memory_map
opt_clean
setundef -zero -init

[files]
acq_pkg.sv         rtl/acq_pkg.sv
acq_peak.sv        rtl/acq_peak.sv
acq_peak_mutant.sv mutant/rtl/acq_peak.sv
lost_miter.sv      lost_miter.sv
