# ----------------------------------------------------------------------
# leine_acq8_trial.toml
# Sign-off of the metal-only ECO trial on leine_acq8
# ----------------------------------------------------------------------

include  = ["signoff/leine_acq8.limits.toml", "signoff/block.toml", "signoff/decks_$decks.toml"]
name     = "leine_acq8_trial"
# Written by make eco-trial from designs/leine_acq8.json, with the
# patched copies of the RTL and testbench in place of rtl/ and tb/
design   = "$trial/src/design.json"
patience = 3

# The build folder of the patched copy and its layout. A second build of
# another patch folder is named with -D trial=FOLDER.
[vars]
decks = "routine"
trial = "build/leine_acq8/eco_trial"

[files]
synth = "$trial/synth/leine_acq.v"
def   = "$trial/leine_acq.def"
gds   = "$trial/leine_acq.gds"

[frozen]
start  = "build/leine_acq8/flow/leine_acq.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only fix keeps every cell of the base in its place, and the block's pins and outline, so that only metal and via masks change"

# As for the level itself, case template_bank7 reaches the lowest product
# bit of lane 7.
[[extra_bench]]
top      = "leine_acq_case_tb"
files    = ["tests/leine_acq_case_tb.sv"]
plusargs = ["+case=template_bank7"]
