# ----------------------------------------------------------------------
# acq_engine_power_limits.toml
# Stand-in limits for the power and drop checks
# ----------------------------------------------------------------------

# The specification's limits give the 128x64 register file a macro_mw
# of 0.0, since its Liberty power alone is above its 4 mW budget. The
# sign-off command refuses a value of zero ("must be a macro of the
# layout, with a power above zero"), so its power and ir checks cannot
# run on those limits. These checks are run here with 0.001 mW on each
# 128x64, which is stricter by 16 uW in all. Every other key is the
# specification's value for the power and drop checks.
kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
corner                      = "SS"
macro_mw.fakeram7_64x256    = 5.2
macro_mw.fakeregfile_128x64 = 0.001
