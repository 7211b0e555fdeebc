# Laatzen-SPF sign-off: what both speed grades share, for the one layout
[files]
synth = "build/synth/spf.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Scan ports in functional mode
# The chains carry no data here, so their ports keep the shift mode's share of
# 40% of the period, on clk for chains 0 to 6 and on pclk for chain 7.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Register files
# The views are run-time copies without power groups (flow/macro_views.tcl),
# because sign-off adds the specification's macro power to each instance.
[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/views/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low; scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# Inputs that the block does not read
# The interface carries these fields for the neighbours, and the block
# ignores them by specification (interface document, Store lanes, Snoop and
# Registers).
[[allow]]
what = "unread_input"
names = ["st0_data[40]", "st0_data[41]", "st0_data[42]", "st0_data[43]", "st0_data[44]", "st0_data[45]",
  "st0_data[46]", "st0_data[47]", "st0_data[48]", "st0_data[49]", "st0_data[50]", "st0_data[51]", "st0_data[52]",
  "st0_data[53]", "st0_data[54]", "st0_data[55]", "st0_data[56]", "st0_data[58]",
  "st1_data[40]", "st1_data[41]", "st1_data[42]", "st1_data[43]", "st1_data[44]", "st1_data[45]",
  "st1_data[46]", "st1_data[47]", "st1_data[48]", "st1_data[49]", "st1_data[50]", "st1_data[51]", "st1_data[52]",
  "st1_data[53]", "st1_data[54]", "st1_data[55]", "st1_data[56]", "st1_data[58]"]
reason = "byte offset, size code, store-queue tag and full-line attribute of a store: training works on whole lines and never answers a store"

[[allow]]
what = "unread_input"
names = ["snp_req_data[0]", "snp_req_data[1]", "snp_req_data[2]", "snp_req_data[3]"]
reason = "snoop kind: every kind of snoop is handled alike"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[15]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
  "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write data bits that no register field holds (bit 15 and bits 31 to 17)"

# Resets
# Both resets assert asynchronously and are released by spf_reset_sync. In
# both test modes test_mode bypasses the synchronizers and the tester holds the
# resets high.
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-register synchronizer in the receiving domain, and both sampled as levels on clk through a two-register synchronizer for the both-resets condition"

[[crossing]]
scheme = "other"
from = ["rst_n", "preset_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets high while it shifts"

# Between clk and pclk
# Update, snapshot and MBIST requests and their acknowledges are toggles that
# cross through spf_sync. The words they qualify are held while the toggle
# crosses and are loaded only behind the synchronized toggle.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.mbist_request", "u_apb.snapshot_request", "u_apb.update_toggle", "u_counters.snapshot_ack", "u_mbist.ack"]
reason = "request and acknowledge toggles through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_*"]
to = ["u_apb.cfg"]
reason = "configuration held on pclk, loaded on clk only behind the synchronized update toggle, or set to its defaults while both reset inputs are sampled low together on clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.mbist_inject", "u_apb.mbist_inject_macro", "u_apb.mbist_inject_row"]
to = ["u_mbist.inject_enable", "u_mbist.inject_target", "u_mbist.inject_target_row"]
reason = "fault-injection settings held on pclk, taken on clk behind the synchronized MBIST request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot", "u_counters.snapshot_valid", "u_mbist.status_done", "u_mbist.status_fail", "u_mbist.status_first_macro", "u_mbist.status_first_row"]
to = ["u_apb.prdata_q"]
reason = "snapshot, its valid flag and MBIST status held on clk and changed only at the synchronized snapshot request, at a memory test's start and end, or while both reset inputs are sampled low together on clk; read on pclk behind the synchronized acknowledge"

# Faults of this design, each planted in a copy of the project
[[fault]]
patch = "tests/cases/fault_ready_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_grant_no_compare.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_grant_free_entry.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_mbist_ready_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_queue_twin_full.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_bypass_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_seq_only_restart_on_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_config_load_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_apb_reset_no_reload.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_seq_only_pair_delta.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_repeated_line_stride3_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_repeated_line_chained_any.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_repeated_line_second_read_stride.patch"
fails = "bench"

# Release 3.2's mends, each undone
[[fault]]
patch = "tests/cases/fault_age_judged_live.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_train_word_split.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_snoop_lookup_waits.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_snapshot_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_mbist_status_kept.patch"
fails = "bench"

# Release 3.3's mend, undone
[[fault]]
patch = "tests/cases/fault_both_resets_late.patch"
fails = "bench"

# The reload is invisible at zero delay, so the four-state crossing bench
# must show cfg taking X.
[[fault]]
name = "config_reload_unqualified"
patch = "tests/cases/fault_config_reload_unqualified.patch"
command = "make crossing-sim"
says = "CROSSING FAIL cfg took X"

# Supply feed points under the bumps, written by flow/update_sources.tcl
[power]
# Feed points of 8 bumps on a die of 193.212 x 98.010 um, written by flow/bumps.tcl
sources.VDD = [["M9", 31.580, 17.000], ["M9", 31.580, 21.000], ["M9", 31.580, 25.000], ["M9", 31.580, 29.000], ["M9", 31.580, 33.000], ["M9", 25.580, 17.000], ["M9", 25.580, 21.000], ["M9", 25.580, 25.000], ["M9", 25.580, 29.000], ["M9", 25.580, 33.000], ["M9", 19.580, 17.000], ["M9", 19.580, 21.000], ["M9", 19.580, 25.000], ["M9", 19.580, 29.000], ["M9", 19.580, 33.000], ["M9", 79.580, 67.000], ["M9", 79.580, 71.000], ["M9", 79.580, 75.000], ["M9", 79.580, 79.000], ["M9", 79.580, 83.000], ["M9", 73.580, 67.000], ["M9", 73.580, 71.000], ["M9", 73.580, 75.000], ["M9", 73.580, 79.000], ["M9", 73.580, 83.000], ["M9", 67.580, 67.000], ["M9", 67.580, 71.000], ["M9", 67.580, 75.000], ["M9", 67.580, 79.000], ["M9", 67.580, 83.000], ["M9", 127.580, 17.000], ["M9", 127.580, 21.000], ["M9", 127.580, 25.000], ["M9", 127.580, 29.000], ["M9", 127.580, 33.000], ["M9", 121.580, 17.000], ["M9", 121.580, 21.000], ["M9", 121.580, 25.000], ["M9", 121.580, 29.000], ["M9", 121.580, 33.000], ["M9", 181.580, 67.000], ["M9", 181.580, 71.000], ["M9", 181.580, 75.000], ["M9", 181.580, 79.000], ["M9", 181.580, 83.000], ["M9", 175.580, 67.000], ["M9", 175.580, 71.000], ["M9", 175.580, 75.000], ["M9", 175.580, 79.000], ["M9", 175.580, 83.000], ["M9", 169.580, 67.000], ["M9", 169.580, 71.000], ["M9", 169.580, 75.000], ["M9", 169.580, 79.000], ["M9", 169.580, 83.000]]
sources.VSS = [["M9", 28.580, 67.000], ["M9", 28.580, 71.000], ["M9", 28.580, 75.000], ["M9", 28.580, 79.000], ["M9", 28.580, 83.000], ["M9", 22.580, 67.000], ["M9", 22.580, 71.000], ["M9", 22.580, 75.000], ["M9", 22.580, 79.000], ["M9", 22.580, 83.000], ["M9", 82.580, 17.000], ["M9", 82.580, 21.000], ["M9", 82.580, 25.000], ["M9", 82.580, 29.000], ["M9", 82.580, 33.000], ["M9", 76.580, 17.000], ["M9", 76.580, 21.000], ["M9", 76.580, 25.000], ["M9", 76.580, 29.000], ["M9", 76.580, 33.000], ["M9", 70.580, 17.000], ["M9", 70.580, 21.000], ["M9", 70.580, 25.000], ["M9", 70.580, 29.000], ["M9", 70.580, 33.000], ["M9", 130.580, 67.000], ["M9", 130.580, 71.000], ["M9", 130.580, 75.000], ["M9", 130.580, 79.000], ["M9", 130.580, 83.000], ["M9", 124.580, 67.000], ["M9", 124.580, 71.000], ["M9", 124.580, 75.000], ["M9", 124.580, 79.000], ["M9", 124.580, 83.000], ["M9", 118.580, 67.000], ["M9", 118.580, 71.000], ["M9", 118.580, 75.000], ["M9", 118.580, 79.000], ["M9", 118.580, 83.000], ["M9", 178.580, 17.000], ["M9", 178.580, 21.000], ["M9", 178.580, 25.000], ["M9", 178.580, 29.000], ["M9", 178.580, 33.000], ["M9", 172.580, 17.000], ["M9", 172.580, 21.000], ["M9", 172.580, 25.000], ["M9", 172.580, 29.000], ["M9", 172.580, 33.000]]
