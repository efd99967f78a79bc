# ssw block settings shared by every level
patience = 2                   # 60,000 cells and six SRAMs on a 2.2 mm2 die

# The flow uses the kit's own technology and cell views, whose via rules
# differ from those of the stock flow's platform.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "apb_addr is a byte address and every register is a 32-bit word, so bits 1 and 0 are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, by location, and scan_en is low in mission mode"

# APB handshake: request and acknowledge levels through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_idle", "u_apb_bridge.ack_idle"]
reason = "request and acknowledge levels of the four-phase APB handshake"

# Interrupt level into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_level"]
reason = "interrupt level, synchronized into pclk for apb_irq"

# Words held stable while the handshake level that announces them crosses
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata",
        "u_apb_bridge.resp_rdata", "u_apb_bridge.resp_error"]
reason = "address, data and direction are held while the request stands, read data and error while the acknowledge stands"

# The core reset is sampled by two synchronizers; the APB reset goes through a reset synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_apb_bridge.u_core_flag_sync.meta_q"]
modes = ["func"]
reason = "the core reset is sampled as data, for its fall as for its rise, by the core's reset sequencer on clk and by the bridge's core flag on pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset, asserted at once and released through its reset synchronizer on pclk"

# Test mode bypasses the core reset sequencer and the APB reset synchronizer, so the tester drives
# every reset
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode routes each reset port straight to its domain's flops for scan, and rst_n reaches the bridge's core flag only at its data input"
