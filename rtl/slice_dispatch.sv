// Color loop issue

module slice_dispatch (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         read_bank,
  input  logic         busy,
  input  logic         drained,
  input  logic         dst_independent,
  input  logic [7:0]   expansion_valid,
  input  logic [23:0]  expansion_slot,
  input  logic         head_valid,
  input  logic [63:0]  head_source,
  input  logic [3:0]   head_mask,
  input  logic [3:0]   head_pointers,
  input  logic         head_flag,
  input  logic [2:0]   head_slot,
  input  logic [5:0]   head_pixel,
  input  logic         head_last,
  output logic         pop,
  output logic         stall,
  output logic         expand_start,
  output logic         second_pending,
  output logic         slot_valid,
  output logic         slot_read,
  output logic         slot_bank,
  output logic [7:0]   slot_address,
  output logic         slot_pass,
  output logic [1:0]   slot_kind,
  output logic [3:0]   slot_mask,
  output logic [3:0]   slot_pointers,
  output logic [63:0]  slot_source,
  output logic         slot_write,
  output logic         slot_extra,
  output logic         slot_keep_extra,
  output logic         slot_meta,
  output logic [2:0]   slot_tile,
  output logic [5:0]   slot_pixel,
  output logic         slot_final,
  output logic         slot_retire
);

  logic [1:0] second;
  logic [3:0] present;
  logic       many_classes;
  logic       needs_expansion;
  logic       has_expansion;
  logic [7:0] base_address;
  logic [7:0] expansion_address;
  logic       collapse;
  logic       two_slots;
  logic       expansion_stall;
  logic       go_first;
  logic       go_second;
  logic       slot_clk;

  // Count the classes of pointer and mask among the samples
  always_comb begin
    present = '0;
    for (int s = 0; s < 4; s++) begin
      present[{head_pointers[s], head_mask[s]}] = 1'b1;
    end
  end

  assign many_classes = (present[0] & present[1] & (present[2] | present[3])) | (present[2] & present[3] & (present[0] | present[1]));

  // Choose the kind and the number of slots
  assign needs_expansion = ~head_flag & (head_mask != 4'd0) & many_classes;
  assign has_expansion = expansion_valid[head_slot];
  assign base_address = {head_slot, head_pixel[5:3], head_pixel[2:1]};
  assign expansion_address = {expansion_slot[3 * head_slot +: 3], head_pixel[5:3], head_pixel[2:1]};
  assign collapse = head_flag & (head_mask == 4'hF) & dst_independent;
  assign two_slots = needs_expansion | (head_flag & (head_mask != 4'd0) & ~collapse);

  assign expansion_stall = head_valid & (second == 2'd0) & needs_expansion & ~has_expansion;
  assign go_first = head_valid & (second == 2'd0) & (head_pixel[0] == ~read_bank) & ~expansion_stall & ~busy;
  assign go_second = second == 2'd2;
  assign pop = (go_first & ~two_slots) | go_second;
  assign expand_start = expansion_stall & stall & drained & ~busy;
  assign second_pending = second != 2'd0;

  // Space the two slots of a pixel two cycles apart
  always_ff @(posedge clk) begin
    if (reset) begin
      second <= 2'd0;
      stall <= 1'b0;
      slot_valid <= 1'b0;
    end
    else begin
      if (go_first & two_slots) begin
        second <= 2'd1;
      end
      else if (second == 2'd1) begin
        second <= 2'd2;
      end
      else if (go_second) begin
        second <= 2'd0;
      end
      stall <= expansion_stall;
      slot_valid <= go_first | go_second;
    end
  end

  // Register the slot for the bank read
  rop_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (go_first | go_second | reset),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_bank <= head_pixel[0];
    slot_mask <= head_mask;
    slot_pointers <= head_pointers;
    slot_source <= head_source;
    slot_tile <= head_slot;
    slot_pixel <= head_pixel;
    if (go_second) begin
      slot_read <= head_flag;
      slot_address <= expansion_address;
      slot_pass <= head_flag;
      slot_kind <= head_flag ? 2'd2 : 2'd0;
      slot_write <= head_flag;
      slot_extra <= ~head_flag;
      slot_keep_extra <= 1'b0;
      slot_meta <= 1'b0;
      slot_final <= 1'b1;
      slot_retire <= head_last;
    end
    else begin
      slot_read <= 1'b1;
      slot_address <= base_address;
      slot_pass <= 1'b1;
      slot_kind <= head_flag ? (collapse ? 2'd3 : 2'd1) : 2'd0;
      slot_write <= head_mask != 4'd0;
      slot_extra <= 1'b0;
      slot_keep_extra <= needs_expansion;
      slot_meta <= (head_mask != 4'd0) & (~head_flag | collapse);
      slot_final <= ~two_slots;
      slot_retire <= ~two_slots & head_last;
    end
  end

endmodule
