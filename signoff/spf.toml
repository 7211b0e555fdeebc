# Laatzen-SPF sign-off at 900 MHz
include = ["signoff/spf.limits.toml", "signoff/spf_block.toml"]
design = "design.json"

# Modes
# The functional constraints take the core period from CLK_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/spf_func.sdc"]
vars = { CLK_PERIOD_PS = "1111.1" }

[[mode]]
name = "shift"
sdc = ["constraints/spf_shift.sdc"]

# The issue unit drops a candidate that no rule lets it drop. Strict order in
# the testbench's directed cases must still catch it, now that requests may
# pass the candidates that were waiting when strict order began.
[[fault]]
patch = "tests/cases/fault_issue_drop_unmatched.patch"
fails = "bench"
