# ============================================================================
# wetherby_eq.common.toml  Sign-off settings shared by both revisions
# ============================================================================

design = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "soft_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan, inserted after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every beat is handled as a single transfer, so burst type, protection and NONSEQ against SEQ change nothing"

[[allow]]
what   = "latch"
names  = ["scan_lockup_latch"]
reason = "lockup latch between the hclk and core_clk parts of scan chain 7"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules run over an hour on this die, and a release leaves
# them out at this size
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.ack", "u_bridge.req", "u_bridge.u_req_sync.q", "u_regs.irq"]
reason = "bridge handshake levels and the interrupt, each one bit into a two-register synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["hresetn"]
to     = ["u_bridge.u_hclk_reset_sync.first_stage"]
reason = "hresetn resets the bridge's core_clk half through a two-register core_clk synchronizer that the core reset clears, so that the half is reset only at core_clk edges"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "core_rst_n is asserted asynchronously and released through reset synchronizers, on core_clk for the core and on hclk for the core-reset flag"

[[crossing]]
scheme = "reset"
from   = ["u_bridge.u_ready_sync.q"]
reason = "the core-reset flag enters the core_clk half through a two-register synchronizer without reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.request_write", "u_ahb.request_wdata", "u_ahb.request_size", "u_ahb.request_addr"]
to     = ["u_bridge.reg_write", "u_bridge.reg_wdata", "u_bridge.reg_size", "u_bridge.reg_addr"]
reason = "request fields are held while req is high, and the core half captures them only once its synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.response_error", "u_bridge.response_rdata"]
reason = "response fields are held while ack is high, and the hclk half reads them only once its synchronized acknowledge rises"
