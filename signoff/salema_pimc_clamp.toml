# ============================================================
# salema_pimc_clamp.toml  Sign-off of the block laid out with the clamp
# ============================================================

include = "signoff/salema_pimc.limits.toml"
design = "eco/clamp/design.json"

# The new run lays out the patched copy, whose RTL, model and bench hold
# the NLMS_SAT and the clamp patches, with the block's scripts and settings.
[files]
synth = "build/salema_pimc_clamp/synth/salema_pimc.v"
def   = "build/salema_pimc_clamp/results/6_final.def"
gds   = "build/salema_pimc_clamp/results/6_final.gds"

# ------------------------------------------------------------
# Runs beyond the twelve of the design's bench
# ------------------------------------------------------------
# The second seeds of the reset runs, and the divergence run at the four
# diverging workload seeds and at converging ones (seed 1, seed 17 with
# the most clipped updates before it settles, seed 3 with none). Seed 34
# stands here, since nlms_clamp takes its place among the twelve runs.
[[extra_bench]]
top      = "pimc_tb"
files    = ["build/eco_clamp/src/model/pimc_model_pkg.sv", "build/eco_clamp/src/tb/pimc_tb.sv"]
plusargs = ["+test=core_reset +seed=2", "+test=apb_reset +seed=2",
            "+test=nlms_divergence +seed=34", "+test=nlms_divergence +seed=40",
            "+test=nlms_divergence +seed=44", "+test=nlms_divergence +seed=47",
            "+test=nlms_divergence +seed=1", "+test=nlms_divergence +seed=17",
            "+test=nlms_divergence +seed=3"]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["build/eco_clamp/src/rtl/fakeram_256x64_model.v"]

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "penable", "pprot[0]", "pprot[1]", "pprot[2]"]
reason = "registers are word-addressed, protection is ignored, and the slave decides on a transfer in its setup phase from psel alone (interface, section 1.3)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain has one lockup latch where it passes from pclk to clk registers"

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------
# Scan mode times both clocks as the one tester clock, and the resets are
# driven as data there, so these entries hold in the functional mode.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets from outside pins, each into its pimc_reset_sync"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb.req"]
modes    = ["func"]
gated_by = ["u_core_reset.reset_q"]
reason   = "four-phase APB request into the core's u_req_sync, which the core reset clears"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_strb"]
modes  = ["func"]
reason = "request fields held by the APB side while the request is high, taken by the core only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack", "u_core_reset.reset_q", "u_regs.irq_status"]
modes  = ["func"]
reason = "acknowledge, core-in-reset flag and interrupt status into the APB side's u_ack_sync, u_core_reset_sync and u_irq_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_error", "u_regs.ack_rdata"]
modes  = ["func"]
reason = "answer held by the core while the acknowledge is high, taken by the APB side only on the synchronized acknowledge"
