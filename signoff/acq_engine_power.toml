# ----------------------------------------------------------------------
# acq_engine_power.toml
# Full-load power and drop on the stand-in limits
# ----------------------------------------------------------------------

# Run with --only power,ir and its own --out (make power-standin)
include = ["signoff/acq_engine_power_limits.toml", "signoff/acq_engine_base.toml"]

[power]
from_ns = "busy_start_ns"
to_ns   = "busy_end_ns"
