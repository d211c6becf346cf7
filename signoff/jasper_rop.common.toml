# Sign-off settings of the top that both revisions share

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "rop_slice"
lef = "$slice/views/rop_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/views/rop_slice_ss.lib", typical = "$slice/views/rop_slice_tt.lib", fast = "$slice/views/rop_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# The four-state reset check must see a control register that loses its reset
[[fault]]
patch = "tests/faults/lost_write_valid_reset.patch"
command = "tests/reset/run.sh"
says = "RESET XCHECK FAIL"

# Arms that no input reaches
[[coverage.exclude]]
module = "rop_l2_arb"
text = ["if (status_op_ready && !update_pending) begin"]
reason = "fill_start needs status_op_ready and no update_pending. In that cycle op_valid is low (fill_state is FILL_IDLE), so the tile-status cache stays in STATE_IDLE. update_pending cannot rise then, since fill_start needs queue_empty and so head_valid and evict_pop are low. command_valid cannot pulse in the lookup cycle, since rop_regs enters CORE_STATUS_CMD only after settled, which needs idle (pending and req_valid_q zero) in the cycle before fill_start, and pending would then be zero at fill_start. The lookup therefore never waits, and the else arm of FILL_LOOKUP is never taken."

[[coverage.exclude]]
module = "slice_tags"
text = ["else if (command_kind != 2'd3) begin"]
reason = "cmd_kind 3 is not defined at the slice port (interface specification, section Partition ports), and rop_regs loads cmd_kind_q only with 0, 1 and 2, so a command start always takes the FLUSH or DROP_ALL arm."

[[coverage.exclude]]
module = "slice_tags"
text = ["else if (expand_candidates != 8'd0) begin"]
reason = "With color_free zero every slot is valid or an expansion slot, and each expansion slot belongs to another valid tile with color_has_expansion set. slice_dispatch starts an expansion only for a head slot without one, so at least five slots are valid. expand_start needs drained, so the locked mask holds only the queued pixels and the quad in issue, and the four queue entries limit these to the base tile and one more. At least three candidates are left, and the arm that waits with none is never taken."

[[coverage.exclude]]
module = "slice_tags"
text = ["if (fill_ready_q) begin"]
reason = "fill_req_ready is req_ready_q of rop_l2_arb, which is low only while this slice's own request sits in req_valid_q or pending. The arbiter clears pending when it starts the fill, and the first beat follows the tile-status lookup, so ready is high again before the slice leaves FILL and reaches REQUEST once more. After a core reset the slice leaves reset two cycles after the arbiter (slice_stage and reset_q), and a quad needs more cycles than that to miss. fill_ready_q is high in every REQUEST cycle."

[[allow]]
what = "unread_input"
names = ["quad_data[424]", "quad_data[425]", "quad_data[426]", "quad_data[427]", "quad_data[428]", "quad_data[429]", "quad_data[430]", "quad_data[431]", "quad_data[432]", "quad_data[433]", "quad_data[434]", "quad_data[435]", "quad_data[436]", "quad_data[437]", "quad_data[438]", "quad_data[439]", "quad_data[440]", "quad_data[441]", "quad_data[442]", "quad_data[443]", "quad_data[444]", "quad_data[445]", "quad_data[446]", "quad_data[447]"]
reason = "Bits 447:424 of a quad are reserved, must be zero and are ignored (interface specification, section Quad input); the distributor's input register keeps bits 423:0 only."

# Register port between clk_reg and clk_core: a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_request_reg", "u_regs.ack_core_q_reg", "u_regs.busy_q_reg"]
reason = "request into clk_core, acknowledge and busy back into clk_reg, each through a two-stage rop_sync (u_request_sync, u_ack_sync, u_busy_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.addr_q[*]_reg", "u_regs.write_q_reg", "u_regs.command_value[*]_reg"]
reason = "address, write flag and write data are loaded in clk_reg before the request rises and held until the acknowledge has come back; clk_core reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data[*]_reg"]
to = ["reg_rdata[*]_reg"]
reason = "clk_core sets the read data before it raises the acknowledge and holds it until the request falls; clk_reg captures it only while the synchronized acknowledge is high"

# Resets, asynchronous at the pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.u_core_sync.stage1_reg"]
reason = "the core reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset_sync.u_reg_sync.stage1_reg"]
reason = "the register-port reset is asserted asynchronously and released through its own two-stage synchronizer"
