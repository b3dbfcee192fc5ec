# ----------------------------------------------------------------------
# acq_engine.toml
# Acquisition engine sign-off configuration
# ----------------------------------------------------------------------

include = ["signoff/acq_engine.limits.toml", "signoff/acq_engine_base.toml"]

# Power, and the static drop that follows from it, are taken at full
# load: the workload's stretch of whole frames with both acquisitions
# running, between the FIGURE lines that the bench prints
[power]
from_ns = "busy_start_ns"
to_ns   = "busy_end_ns"
