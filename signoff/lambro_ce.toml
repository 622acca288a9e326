include = ["signoff/lambro_ce.limits.toml", "signoff/lambro_ce.feeds.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/lambro_ce/1_synth.v"
odb = "build/lambro_ce/final.odb"
gds = "build/lambro_ce/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers so that the tester controls the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.apb_up", "u_apb.core_down_seen", "u_apb.done_seen", "u_apb.acknowledge", "u_apb.core_up", "u_apb.apb_down_seen", "u_apb.done_pending"]
reason = "request, acknowledge, reset-state and estimate-done levels of the register crossing, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_kind", "u_apb.request_address", "u_apb.request_data", "u_apb.response_data", "u_apb.response_error"]
reason = "held unchanged while the handshake is busy, and loaded by the receiving side only after its synchronized request or acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register file keeps its own setup and access state from apb_psel and answers with apb_pready, so apb_penable adds nothing; write data bits 22 to 31 fall in reserved fields of every register"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/lambro_ce.lef"
built = "build/lambro_ce/views/lambro_ce.lef"

[[rebuilt]]
committed = "views/lambro_ce_slow.lib"
built = "build/lambro_ce/views/lambro_ce_slow.lib"

[[rebuilt]]
committed = "views/lambro_ce_fast.lib"
built = "build/lambro_ce/views/lambro_ce_fast.lib"

[[rebuilt]]
committed = "views/lambro_ce_shift_slow.lib"
built = "build/lambro_ce/views/lambro_ce_shift_slow.lib"

[[rebuilt]]
committed = "views/lambro_ce_shift_fast.lib"
built = "build/lambro_ce/views/lambro_ce_shift_fast.lib"

[[rebuilt]]
committed = "views/lambro_ce_spares.tsv"
built = "build/lambro_ce/views/lambro_ce_spares.tsv"

# GOALS
[[goal]]
figure = "power_mw"
max = 28.0                         # on the bench's workload, a fifth below release 1.0.1
