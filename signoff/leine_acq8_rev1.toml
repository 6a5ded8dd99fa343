# ----------------------------------------------------------------------
# leine_acq8_rev1.toml
# Sign-off of revision 1 of the eight-lane derivative
# ----------------------------------------------------------------------

include  = ["signoff/leine_acq8.limits.toml", "signoff/block.toml", "signoff/decks_$decks.toml"]
# Written by make rev1 from the level's design description, with the
# channel mask patches applied to copies of the RTL and testbench
design   = "build/leine_acq8/rev1/src/design.json"
patience = 3

[vars]
decks = "routine"

[files]
synth = "build/leine_acq8/rev1/synth/leine_acq.v"
def   = "build/leine_acq8/rev1/leine_acq.def"
gds   = "build/leine_acq8/rev1/leine_acq.gds"

# The layers above Metal4 carry the power grid and the clock trunks, and
# their masks are not remade for a metal fix.
[frozen]
start  = "build/leine_acq8/flow/leine_acq.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 1 is a metal fix of the release 1.2 base: every cell keeps its place, the block keeps its pins and outline, and only the masks of Metal1 to Metal4 and Via1 to Via3 change"

# As for the level itself, case template_bank7 reaches the lowest product
# bit of lane 7.
[[extra_bench]]
top      = "leine_acq_case_tb"
files    = ["tests/leine_acq_case_tb.sv"]
plusargs = ["+case=template_bank7"]

# The bench takes twelve runs at most, which the level's own runs fill, so
# the mask cases of the patched testbench run as a bench of their own.
[[extra_bench]]
top      = "leine_acq_tb"
files    = ["build/leine_acq8/rev1/src/tb/leine_acq_tb.sv"]
plusargs = ["+test=chmask_register", "+test=chmask_channels", "+test=chmask_all", "+test=chmask_running",
            "+test=chmask_ctrl", "+test=chmask_stall", "+test=chmask_reset"]
