[[mode]]
name = "func"
sdc = ["constraints/frcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frcc_shift.sdc"]

# macros, with the run-time views of the kit
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = { typical = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["*u_macro/addr*", "*u_macro/wmask*"]
reason = "the macros' 0.04 ns slew limit on address and mask pins is met by no cell, so these pins are held to the SDC's design limit"

# scan, added by the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in by the layout flow after the floorplan"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["fr_a_rxd", "fr_b_rxd"]
reason = "the FlexRay receive lines are asynchronous and enter each codec through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_txev_cdc.request", "g_channel[*].u_txev_cdc.acknowledge", "g_channel[*].u_txw_cdc.request", "g_channel[*].u_txw_cdc.acknowledge", "u_cfgreq_cdc.request", "u_cfgreq_cdc.acknowledge", "u_cfg_cdc.request", "u_cfg_cdc.acknowledge", "u_cmd_cdc.request", "u_cmd_cdc.acknowledge", "u_resp_cdc.request", "u_resp_cdc.acknowledge", "u_status_cdc.u_word.request", "u_status_cdc.u_word.acknowledge"]
stages = 3
reason = "toggles of the word handshakes between clk_sys, clk_smp and clk_ring, each taken through a three-stage synchronizer, one stage more than the peer reset states"

[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_rx_fifo.u_write_pointer.src_gray", "g_channel[*].u_rx_fifo.u_read_pointer.src_gray"]
stages = 3
reason = "receive FIFO pointers in Gray code, which moves one bit per source cycle, each bit through a three-stage synchronizer, one stage more than the peer reset states"

[[crossing]]
scheme = "qualified"
from = ["g_channel[*].u_txev_cdc.held_data", "g_channel[*].u_txw_cdc.held_data", "u_cfg_cdc.held_data", "u_cmd_cdc.held_data", "u_resp_cdc.held_data", "u_status_cdc.u_word.held_data"]
reason = "held words, loaded on the destination side only once the synchronized request toggle shows them stable"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
to = ["u_rstsync_smp.stage*"]
modes = ["func"]
reason = "rst_smp_n is released asynchronously and reaches the clk_smp logic only through its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_*.up", "u_link_*.u_up_sync.stage2"]
reason = "levels of the reset links between clk_sys, clk_smp and clk_ring, each taken through a two-stage synchronizer and used as data on both edges"

# macro power for the drop
# each macro counts 5 mW; the workload run of r03 already charges each one through its Liberty
# (2.461 mW on a message RAM bank, 2.342 on a lookup, 2.392 on a FIFO), so only the rest is added.
# Both figures rest on the typical-only SRAM views and are estimates.
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 2.539, sky130_sram_1kbyte_1rw1r_8x1024_8 = 2.658, sky130_sram_1kbyte_1rw1r_32x256_8 = 2.608 }

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans"]
reason = "the slave serves every transfer as a single one and ignores burst type, protection, lock and the sequential bit of htrans, as the interface states"
