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
