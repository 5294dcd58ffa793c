include = "signoff/lichen_fsb.limits.toml"
design = "design.json"

# The ECO changes no RTL, so the frozen synthesis stays the reference.
[files]
synth = "build/flow/synth.v"
odb = "build/eco/eco.odb"
gds = "build/eco/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/test_off.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/test_shift.sdc", "constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/fsb_tb_sram.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/fsb_tb_sram.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/fsb_tb_sram.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched into chains after placement"

# ports that the protocol leaves constant or unread
[[allow]]
what = "constant_output"
names = ["c0_bresp[0]", "c1_bresp[0]", "c2_bresp[0]", "c3_bresp[0]", "io_bresp[0]", "io_rresp[0]"]
reason = "bit 0 of BRESP and of the ACE-Lite RRESP marks EXOKAY, and the block takes no exclusive accesses, so it answers OKAY or SLVERR only"

[[allow]]
what = "unread_input"
names = ["c0_crresp[4]", "c1_crresp[4]", "c2_crresp[4]", "c3_crresp[4]"]
reason = "CRRESP bit 4 is WasUnique, which the snoop combine does not need: the requester's state follows from DataTransfer, PassDirty and IsShared"

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["cdc.cfg_ack_dram", "cdc.cmd_rd_bin[3]", "cdc.cmd_rd_gray", "cdc.cmd_wr_bin[3]", "cdc.cmd_wr_gray", "cdc.done_bin[3]", "cdc.done_gray", "cdc.drain_gray", "cdc.dram_init_flag", "cdc.over_watermark", "cdc.parity_toggle", "cdc.ready_gray", "cfg.cfg_req"]
reason = "Gray pointers of the command queue, the read completions and the write-buffer drain queue, and one-bit flags (configuration request and acknowledge, DRAM ready, watermark, parity toggle), each into its own synchronizer; the top bit of each binary count is the top bit of its Gray code, which synthesis merged"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["cdc.bus_reset_sync.stage"]
reason = "bus reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["dram_rst_n"]
to = ["cdc.dram_reset_sync.stage"]
reason = "DRAM reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["cdc.dram_peer_sync.stage"]
reason = "the DRAM side samples the bus reset as data, so that it clears its crossing ends a cycle before the cleared pointers arrive"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["dram_rst_n"]
to = ["cdc.bus_peer_sync.stage"]
reason = "the bus side samples the DRAM reset as data, so that it clears its crossing ends a cycle before the cleared pointers arrive"

[[crossing]]
scheme = "qualified"
from = ["wbuf.g_table[*].entry_line", "wbuf.g_queue[*].position_slot"]
to = ["seq.slot_line", "seq.slot_index"]
reason = "a slot's line and its place in the drain queue are written before the queue's ready pointer passes them, and stay unchanged until the drain pointer returns"

[[crossing]]
scheme = "qualified"
from = ["cfg.cfg_timing0", "cfg.cfg_timing1"]
to = ["cdc.dtiming0", "cdc.dtiming1"]
reason = "timing registers are held while the configuration request crosses, and are captured on the DRAM side only once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["cdc.g_cmd_entry[*].entry_word"]
to = ["cdc.dcmd_line", "cdc.dcmd_slot"]
reason = "a command-queue entry is written before the write pointer passes it and stays unchanged until the read pointer returns"

# corners
# The kit's three corners, each extracted with the updated rules, at the
# maximum RC for slow and the minimum for fast.
[[corner]]
name = "slow_1p08V_125C"
rc = "max"
rcx = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rc = "nom"
rcx = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rc = "min"
rcx = "build/eco/kit/IHP_rcx_patterns.rules"

# frozen database
# [frozen] has no item for the macros alone. They are LOCKED, and
# each stage of the ECO (eco/place.tcl, eco/route.tcl, eco/eco.tcl) stops
# if one has moved.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "kit-update ECO on the signed-off database: banned cells swapped, the changed nets routed again and timing repaired in place"
