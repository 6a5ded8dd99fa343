# ----------------------------------------------------------------------
# leine_acq8.toml
# Sign-off configuration of the eight-lane derivative
# ----------------------------------------------------------------------

include  = ["signoff/leine_acq8.limits.toml", "signoff/block.toml", "signoff/decks_$decks.toml"]
# Module leine_acq with LEINE_ACQ_LANES defined to 8, since the benches
# instantiate that name and cannot override a parameter.
design   = "designs/leine_acq8.json"
patience = 3

# The routine runs leave the kit's extra DRC rules out, as the command does
# in a release of over 10,000 cells. They take over an hour on this die and
# run in a run of their own, with -D decks=extra and --only drc.
[vars]
decks = "routine"

[files]
synth = "build/leine_acq8/synth/leine_acq.v"
def   = "build/leine_acq8/flow/leine_acq.def"
gds   = "build/leine_acq8/flow/leine_acq.gds"

# Case template_bank7 puts its peak in bank 7 at SCALE 0, so an error in the
# lowest product bit of lane 7, which only this level builds, reaches the
# record.
[[extra_bench]]
top      = "leine_acq_case_tb"
files    = ["tests/leine_acq_case_tb.sv"]
plusargs = ["+case=template_bank7"]

# The bench takes twelve runs at most, which the level's own runs fill, so
# the mask cases run as a bench of their own.
[[extra_bench]]
top      = "leine_acq_tb"
files    = ["tb/leine_acq_tb.sv"]
plusargs = ["+test=chmask_register", "+test=chmask_channels", "+test=chmask_all", "+test=chmask_running",
            "+test=chmask_ctrl", "+test=chmask_stall", "+test=chmask_reset"]
