# Sign-off settings of the slice that both revisions share

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["quad_data[440]", "quad_data[441]", "quad_data[442]", "quad_data[443]", "quad_data[444]", "quad_data[445]", "quad_data[446]", "quad_data[447]"]
reason = "Bits 447:424 of a quad are reserved, must be zero and are ignored (interface specification, section Quad input). The slice's input FIFO keeps bits 439:0 only, so bits 447:440 reach no logic."

# Slice port budgets, derived from the top's in doc/flow.rst: every slice port
# is registered on both sides, so each side takes half of the period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Arms of the slice sequencer that no input reaches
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
