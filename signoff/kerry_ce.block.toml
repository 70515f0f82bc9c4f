# The block's SRAM macros, the scan ports that layout adds and the clock
# crossings, the same at every level: each level's configuration includes this file.

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL only carries the scan ports"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses both reset synchronizers and the tester holds the reset pins still while shifting"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "asserted asynchronously, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage"]
modes = ["func"]
reason = "asserted asynchronously, released through the register reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.core_ack"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
to = ["u_reg_port.acc_write", "u_reg_port.acc_addr", "u_reg_port.acc_wdata"]
reason = "held on reg_clk from before the request rises until acknowledge is seen, captured once when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "loaded before the core raises acknowledge and held until the next access, taken when the synchronized acknowledge rises"
