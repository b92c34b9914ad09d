[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# EXTRA RUNS
# The runs of make bench beyond the twelve that design.json holds (its limit): the carrier's swap-superframe cases,
# the swap before the walk of the armed plan has ended, the idle cases, the flood, the short and long core resets
# under a full ring, the ring output's hold, the walk cases that the walker meets and the hand-over cases.
[[extra_bench]]
top = "frydek_bhs_tb"
files = ["tb/bhs_ref_model.sv", "tb/frydek_bhs_tb.sv"]
plusargs = ["+test=carrier_open +case=1", "+test=carrier_open +case=2", "+test=carrier_open +case=3",
            "+test=carrier_open +case=4", "+test=carrier_open +case=5", "+test=swap_walk",
            "+test=idle +case=1", "+test=idle +case=2", "+test=idle +case=3", "+test=idle +case=4",
            "+test=idle +case=5", "+test=idle +case=6", "+test=idle +case=7", "+test=idle +case=8",
            "+test=flood", "+test=reset_short", "+test=reset_long", "+test=ring_hold", "+test=walk +case=1",
            "+test=walk +case=2", "+test=walk +case=3", "+test=walk +case=4", "+test=walk +case=5",
            "+test=walk +case=6", "+test=walk +case=7", "+test=walk +case=8", "+test=walk +case=9",
            "+test=walk +case=10", "+test=walk +case=11", "+test=walk +case=12", "+test=walk +case=13",
            "+test=walk +case=14", "+test=handover +case=1", "+test=handover +case=2"]
timescale = "1ns/1ps"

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

# POWER
# Power on the bench's workload run, 20% under the 106.1 mW of release 1.0 (record power_1_0), in both revisions.
[[goal]]
figure = "power_mw"
max = 85.0
