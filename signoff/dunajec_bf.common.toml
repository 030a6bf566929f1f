patience = 4

# POWER
[power]
mode = "$power_mode"
workload = "$power_workload"

# MODES
[[mode]]
name = "wide"
sdc = ["constraints/wide.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/narrow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

# SCAN PORTS
# the tester's timing at the pins in shift and capture (8 to 12 ns in,
# strobe at 34 ns), counted from the mean arrival, which lies 0 to 3.0 ns
# after the pin's edge
[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [5.0, 12.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [5.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [5.0, 12.0]

# the tester strobes the functional outputs with scan_out, and in capture
# applies the functional inputs in the window of scan_in
[[timing.port]]
name = "ahb_hr*"
modes = ["shift"]
output_ns = [5.0, 10.0]

[[timing.port]]
name = "irq"
modes = ["shift", "capture"]
output_ns = [5.0, 10.0]

[[timing.port]]
name = "ahb_*"
modes = ["capture"]
input_ns = [5.0, 12.0]
output_ns = [5.0, 10.0]

[[timing.port]]
name = "smp_*"
modes = ["capture"]
input_ns = [5.0, 12.0]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, open while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave answers every transfer alike, whatever the burst type and protection, and tells IDLE and BUSY from NONSEQ and SEQ by HTRANS[1] alone"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_ingress.u_fifo.wr_gray", "u_sample_ingress.u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per word, each through a two-flop synchronizer on the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_ingress.overflow_toggle"]
reason = "overflow flag as a toggle from the sample side, synchronized into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.hs_req", "u_reg_bank.hs_ack", "u_reg_bank.hs_idle", "u_reg_bank.hs_alive"]
gated_by = ["u_clock_reset.u_fab_core_sync.stage2"]
reason = "four-phase register handshake between the fabric and the core, and the core's out-of-reset level. On the fabric side the synchronized core reset holds the status synchronizer's inputs low"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bank.irq_level"]
reason = "interrupt level from the core, synchronized into the fabric before the irq register"

[[crossing]]
scheme = "qualified"
from = ["u_sample_ingress.u_fifo.g_row[*].data"]
reason = "FIFO words, read only at a read pointer that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hs_write", "u_ahb_slave.hs_addr", "u_ahb_slave.hs_wdata"]
reason = "request held by the slave from before it raises the handshake request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bank.read_data"]
reason = "read data held by the register bank from before it raises the acknowledge until the request drops"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_clock_reset.divider_q"]
reason = "the raw core reset clears the W/2 divider at once, as it does the clock mux enables; the divider restarts on clk_core, its only clock, and its output is the core_n clock, not data"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_clock_reset.u_fab_core_sync.stage1"]
reason = "the AHB slave takes the core reset as data, through a two-flop synchronizer on the fabric clock that only rst_fab_n clears, so that no fabric register sees it change between clk_fab edges"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_fab_n"]
reason = "apart from the divider and the clock mux enables, each reset pin reaches only the two-flop reset synchronizers of the domains that it resets (u_core_reset, u_core_fifo_reset, u_smp_reset, u_smp_fifo_reset, u_fab_reset) and the clear of u_fab_core_sync. Assertion is at once and release is synchronous. Each synchronizer clears registers of its own clock only, and what leaves such a domain is either synchronized on the other side or, as the register bank's read_data, has no reset"

[decks]
extra_rules = true
