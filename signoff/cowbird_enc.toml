include = ["signoff/cowbird_enc.limits.toml", "signoff/cowbird_enc.sources.toml"]
design = "design.json"
patience = 4

# The signed-off layout is the routed database after the post-route ECO
# stage (make eco, flow variant eco). That stage runs the parasitics check
# with variant=base first, so that its repair is timed on sign-off's own
# extraction of the routed database.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/cowbird_enc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cowbird_enc/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/cowbird_enc/$variant/6_final.gds"

# RULE DECKS
# The kit's main and extra rule decks run on every sign-off (a release run
# of a block over 10,000 cells leaves the extra ones out by the command's
# own rule). The extra decks were left out until 2026-12-22, because in
# runs runH and runI one of them had not finished after 2 h 40 min; on the
# machine of that day they all finished, in about 73 minutes with -j 5 or
# 6, and passed on the layouts of run runM's base revision and of both of
# run E19b's revisions (runs/extra-decks.rst). The whole sign-offs of runM
# and E19b ran without them.
[decks]
extra_rules = true

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# Budgets the SDC sets beyond the locked ones: the interrupt and scan ports in
# func, and the tester's strobe window in shift.
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# MACROS
# Views from the kit's SRAM folder: the platform's copy of the 512x64 Liberty
# gives A_DOUT a max_capacitance of 6.4e-14 pF.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and the eight chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each sampled by a two-flop reset_sync that asserts and releases its domain reset; level_sync carries each synchronized reset to the other domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers, and the tester holds both resets inactive for the whole test"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a whole word, so address bits 1:0 are ignored, as the interface specifies"
