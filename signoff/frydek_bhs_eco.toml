include = ["signoff/frydek_bhs.limits.toml", "signoff/frydek_bhs_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/route/frydek_bhs.route.v"
def = "build/eco/frydek_bhs_eco.route.def"
gds = "build/eco/frydek_bhs_eco.gds"

[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["eco/frydek_bhs_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/frydek_bhs_eco_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# EXTENDED TEMPERATURE
# The transition limit of 0.7 ns stands in the modes' constraints, which the electrical check reads. The locked
# limits hold max_slew_ns at 1.0, and an included value can't be set again.
[[timing.clock]]
name = ["clk", "ring_clk"]
uncertainty_ns = [0.06, 0.235]

# FROZEN BASE
# Placement is not kept whole, since a resized cell may have to move; the goal below bounds the moves. TopMetal1
# holds only the grid, whose Metal5 straps share their layer with signal wires.
[frozen]
start = "build/route/frydek_bhs.route.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]

# At most 3% of the base's instances move. The frozen check leaves fill out, as does this count: 145,333 cells and
# 21 macros in the base's DEF, of which 3% is 4,360.6.
[[goal]]
figure = "cells_moved"
max = 4360

# The carrier's swap-superframe cases, beside the twelve runs that design.json holds.
[[extra_bench]]
top = "frydek_bhs_tb"
files = ["tb/bhs_ref_model.sv", "tb/frydek_bhs_tb.sv"]
plusargs = ["+test=carrier_open +case=1", "+test=carrier_open +case=2", "+test=carrier_open +case=3",
            "+test=carrier_open +case=4", "+test=carrier_open +case=5"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the routed base, which the ECO is compared with, holds the scan chains, so equivalence compares them too"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_cmd_fifo.rd_gray", "u_ring_node.u_cmd_fifo.rd_up", "u_ring_node.u_cmd_fifo.u_rd_peer_up.stage[1]", "u_ring_node.u_cmd_fifo.u_wr_peer_up.stage[1]", "u_ring_node.u_cmd_fifo.wr_gray", "u_ring_node.u_cmd_fifo.wr_up", "u_ring_node.u_rsp_fifo.rd_gray", "u_ring_node.u_rsp_fifo.rd_up", "u_ring_node.u_rsp_fifo.u_rd_peer_up.stage[1]", "u_ring_node.u_rsp_fifo.u_wr_peer_up.stage[1]", "u_ring_node.u_rsp_fifo.wr_gray", "u_ring_node.u_rsp_fifo.wr_up"]
reason = "Gray pointers and the up and echo flags of the two ring FIFOs, each through a bhs_sync chain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_reset_sync.stage1", "u_ring_node.u_ring_reset_sync.stage2"]
reason = "ring reset, asserted asynchronously and released through its synchronizer on ring_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "core reset, asserted asynchronously and released through its synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_rsp_fifo.g_entry[*].entry"]
to = ["u_ring_node.ring_out_data"]
reason = "response FIFO words, read only while the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_cmd_fifo.g_entry[*].entry"]
to = ["u_config.exec_addr", "u_config.exec_data", "u_config.exec_read"]
reason = "command FIFO words, read only while the synchronized write pointer shows them written"
