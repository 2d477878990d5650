# Sign-off settings that every revision of atrium_pm shares: modes, inserted ports, unread inputs and crossings

[[mode]]
name = "func"
sdc = ["constraints/atrium_pm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atrium_pm.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# Register port inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "only word transfers are taken, so address bits 1:0 are ignored. A burst is taken beat by beat, so neither the burst type nor SEQ against NONSEQ matters, and protection and lock carry nothing for a register file"

# Resets
# Each reset is released through a two-flop synchronizer of its own domain. The power-on synchronizers of both
# domains see the two pins through an OR gate, so they assert only while both resets are asserted together. The
# fabric's view of the core reset is its own reset synchronizer followed by a two-flop synchronizer.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync_meta", "u_core_reset_sync.sync_out", "u_core_reset_fab_sync.sync_meta", "u_core_reset_fab_sync.sync_out", "u_power_on_fab_sync.sync_meta", "u_power_on_fab_sync.sync_out", "u_power_on_core_sync.sync_meta", "u_power_on_core_sync.sync_out"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through reset synchronizers on core_clk and fab_clk, and with the fabric reset through the power-on synchronizers of both clocks"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.sync_meta", "u_fab_reset_sync.sync_out", "u_power_on_fab_sync.sync_meta", "u_power_on_fab_sync.sync_out", "u_power_on_core_sync.sync_meta", "u_power_on_core_sync.sync_out"]
modes = ["func"]
reason = "the fabric reset is asserted asynchronously and released through its reset synchronizer on fab_clk, and with the core reset through the power-on synchronizers of both clocks"

# Toggles and sticky status levels into two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.fab_req", "u_cfg_cdc.core_ack", "u_readback_cdc.fab_req", "u_readback_cdc.core_ack"]
reason = "request and acknowledge toggles of the configuration and read-back handshakes, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["g_axis[*].u_axis.u_unwrap.mismatch", "g_axis[*].u_axis.u_unwrap.invalid", "g_axis[*].u_axis.u_nonlin_corr.corr_stopped"]
reason = "sticky status levels of each axis, synchronized on fab_clk for the status register and the interrupt"

# Held data, qualified by the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_regs.g_channel[*].freq", "u_regs.g_channel[*].kp_shift", "u_regs.g_channel[*].ki_shift", "u_regs.held_corr_en", "u_regs.held_apply"]
reason = "held configuration, reset only at power-on and loaded into the applied registers through the apply clock gate, whose enable is the landing cycle of the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_preset", "u_regs.g_axis[*].preset_hi", "u_regs.g_axis[*].preset_lo", "u_regs.held_clear", "u_regs.held_inject", "u_regs.held_freeze", "u_regs.held_run", "u_regs.g_axis[*].inject_bit"]
reason = "held commands and their operands, reset only at power-on, which the core takes only in the landing cycle of the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_readback_cdc.fab_sel_held"]
reason = "read-back selector, held by the fabric from its request toggle until the acknowledge returns, and used by the core only while the synchronized request is pending"

[[crossing]]
scheme = "qualified"
from = ["u_readback_cdc.hold_data", "u_readback_cdc.hold_error"]
reason = "core holding register of the read-back, which the fabric reads only once the synchronized acknowledge has returned"
