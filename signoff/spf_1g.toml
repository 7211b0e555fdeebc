# Laatzen-SPF sign-off at 1 GHz
include = ["signoff/spf_1g.limits.toml", "signoff/spf_block.toml"]
design = "design_1g.json"

# Modes
# The functional constraints take the core period from CLK_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/spf_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/spf_shift.sdc"]

# A fault of the 1 GHz grade alone
# The testbench's live CTRL write catches this one at 1.0 ns in the seed-10
# run. At 1.1111 ns it meets no merged pair whose second store lies two lines
# or more from the first, the only case in which the stale value shows under
# release 2.1's rule (seeds 10, 13, 14, 15 and 16 tried; seed 11 fails on the
# clean RTL at that period), and the testbench is locked, so spf does not
# list it. Release 2.1's configuration did not list it either.
[[fault]]
patch = "tests/cases/fault_seq_only_pair_split.patch"
fails = "bench"

# The issue unit drops a candidate that no rule lets it drop. Strict order in
# the testbench's directed cases must still catch it, now that requests may
# pass the candidates that were waiting when strict order began.
[[fault]]
patch = "tests/cases/fault_issue_drop_unmatched.patch"
fails = "bench"
