# ----------------------------------------------------------------------
# leine_acq.toml
# Sign-off configuration of the six-lane level
# ----------------------------------------------------------------------

include  = ["signoff/leine_acq.limits.toml", "signoff/block.toml", "signoff/decks_$decks.toml"]
design   = "design.json"
patience = 3

# The routine runs leave the kit's extra DRC rules out, as the command does
# in a release of over 10,000 cells. They take over an hour on this die and
# run in a run of their own, with -D decks=extra and --only drc.
[vars]
decks = "routine"

[files]
synth = "build/leine_acq/synth/leine_acq.v"
def   = "build/leine_acq/flow/leine_acq.def"
gds   = "build/leine_acq/flow/leine_acq.gds"

# The bench takes twelve runs at most, which the level's own runs fill, so
# the mask cases run as a bench of their own.
[[extra_bench]]
top      = "leine_acq_tb"
files    = ["tb/leine_acq_tb.sv"]
plusargs = ["+test=chmask_register", "+test=chmask_channels", "+test=chmask_all", "+test=chmask_running",
            "+test=chmask_ctrl", "+test=chmask_stall", "+test=chmask_reset"]
