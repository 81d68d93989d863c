# ============================================================================
# lovebug_rxu.common.toml
# Modes, macros, scan, power, crossings and structure of the block
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model ORs each write into the old word, so every simulation uses
# the project's overwrite model with the same pins.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Full load is a merge pass of the workload run, between the two times that
# the testbench prints.
[power]
workload = "test=workload"
from_ns  = "full_load_from_ns"
to_ns    = "full_load_to_ns"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.command_toggle_q", "u_regs.status_seen_q", "u_regs.status_toggle_q"]
reason = "toggle handshakes of the register port, each received through an rxu_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.abandoned_q"]
reason = "the core's flag of work abandoned by a core reset, a level held through the reset and received through an rxu_sync"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage_q[1]", "u_reg_reset_sync.stage_q[1]"]
reason = "each domain sees the other's synchronized reset through an rxu_sync, both edges"

[[crossing]]
scheme = "other"
modes  = ["func", "mbist"]
from   = ["u_regs.*"]
to     = ["scan_out*"]
reason = "scan_out follows the last flop of its chain in every mode, reg_clk data where the chain ends on a register-port flop; the interface makes it valid only in shift and forbids its use in func and mbist"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.snapshot_q"]
to     = ["u_regs.copy_q"]
reason = "the status snapshot is held while its toggle crosses and is copied when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.command_fields_q"]
to     = ["u_regs.bist_inject_bank_q", "u_regs.bist_inject_enable_q", "u_regs.bist_mask_q",
          "u_regs.command_bist_q", "u_regs.command_clear_q", "u_regs.command_start_q"]
reason = "the command fields are held while the command toggle crosses and are taken when the synchronized toggle changes"

[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage_q"]
reason = "asynchronous core reset input into its synchronizer, released through two stages"

[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["reg_rst_n"]
to     = ["u_reg_reset_sync.stage_q"]
reason = "asynchronous register reset input into its synchronizer, released through two stages"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
reason = "the assertion of a reset reaches the synchronously reset registers and the datapath root gate's enable through the clear pins of rxu_reset_sync, and in the test modes through its bypass; a reset is held for at least 110 core cycles, so every register settles to its reset value, and its release is synchronous"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_chain*_lockup*"]
reason = "lockup latches where a scan chain crosses from one stagger group to the next"

[[allow]]
what   = "unread_input"
names  = ["edge_in_tkeep[0]", "edge_in_tkeep[1]", "edge_in_tkeep[2]", "edge_in_tkeep[3]",
          "edge_in_tkeep[4]", "edge_in_tkeep[5]", "edge_in_tkeep[6]", "edge_in_tkeep[7]",
          "edge_in_tkeep[9]", "edge_in_tkeep[10]", "edge_in_tkeep[11]", "edge_in_tkeep[12]",
          "edge_in_tkeep[13]", "edge_in_tkeep[14]", "edge_in_tkeep[15]"]
reason = "only tkeep[8] carries meaning on the edge stream (the second edge of a beat is present); the interface ignores the other bits"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
          "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
          "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has a field above bit 16; writes ignore these bits"
