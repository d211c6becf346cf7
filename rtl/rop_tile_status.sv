// Tile-status cache

module rop_tile_status (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [31:0]  color_status_base,
  input  logic [31:0]  depth_status_base,
  input  logic [16:0]  tile_count,

  input  logic         op_valid,
  input  logic         op_update,
  input  logic         op_surface,
  input  logic [15:0]  op_tile,
  input  logic [1:0]   op_state,
  output logic         op_ready,
  output logic         op_done,
  output logic [1:0]   op_result,

  input  logic         command_valid,
  input  logic [1:0]   command_kind,
  output logic         command_done,

  output logic         read_request,
  output logic [32:0]  read_address,
  input  logic         read_taken,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,

  output logic         write_request,
  output logic [32:0]  write_address,
  output logic         write_zero,
  output logic         write_beat_ready,
  output logic [255:0] write_data,
  input  logic         write_take,

  output logic         idle
);

  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_CHECK = 4'd1;
  localparam logic [3:0] STATE_WRITE_BACK = 4'd2;
  localparam logic [3:0] STATE_FETCH = 4'd3;
  localparam logic [3:0] STATE_FETCH_WAIT = 4'd4;
  localparam logic [3:0] STATE_INSTALL = 4'd5;
  localparam logic [3:0] STATE_ACCESS = 4'd6;
  localparam logic [3:0] STATE_RESULT = 4'd7;
  localparam logic [3:0] STATE_FLUSH = 4'd8;
  localparam logic [3:0] STATE_CLEAR = 4'd9;

  logic [3:0]  state;
  logic [3:0]  return_state;
  logic        update_q;
  logic        bank_q;
  logic [15:0] tile_q;
  logic [1:0]  new_state_q;
  logic [2:0]  tags [32];
  logic [31:0] valid_q;
  logic [31:0] dirty_q;
  logic [4:0]  victim_index;
  logic [6:0]  victim_line;
  logic [1:0]  victim_beat;
  logic [2:0]  victim_step;
  logic        capture_valid;
  logic [1:0]  capture_word;
  logic [1:0]  fetch_beat;
  logic [3:0]  install_word;
  logic [4:0]  flush_index;
  logic [8:0]  clear_line;
  logic [1:0]  clear_beat;
  logic        read_bank;
  logic        done_q;
  logic [1:0]  result_q;
  logic        command_done_q;
  logic [63:0] buffer [16];
  logic [32:0] read_address_q;
  logic [32:0] write_address_q;
  logic [1:0]  clear_wait;
  logic [32:0] write_base_line;
  logic [8:0]  write_offset_q;

  logic [4:0]  op_index;
  logic        hit;
  logic [8:0]  clear_total;
  logic        write_bank;
  logic [8:0]  write_offset;
  logic [31:0] write_base;
  logic [31:0] read_base;
  logic        sram_enable [2];
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data [2];
  logic [63:0] read_word;
  logic [1:0]  stored_state;
  logic [63:0] updated_word;
  logic [63:0] state_mask;
  logic [63:0] state_bits;

  // Direct-mapped slot of the requested tile
  assign op_index = {bank_q, tile_q[12:9]};
  assign hit = valid_q[op_index] & (tags[op_index] == tile_q[15:13]);

  // Lines written by a fast clear
  assign clear_total = {1'b0, tile_count[16:9]} + {8'd0, tile_count[8:0] != 9'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      return_state <= STATE_IDLE;
      valid_q <= 32'd0;
      dirty_q <= 32'd0;
      victim_step <= 3'd0;
      victim_beat <= 2'd0;
      capture_valid <= 1'b0;
      fetch_beat <= 2'd0;
      install_word <= 4'd0;
      flush_index <= 5'd0;
      clear_line <= 9'd0;
      clear_beat <= 2'd0;
      done_q <= 1'b0;
      result_q <= 2'd0;
      command_done_q <= 1'b0;
    end
    else begin
      done_q <= 1'b0;
      command_done_q <= 1'b0;
      capture_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (command_valid) begin
            if (command_kind == 2'd2) begin
              state <= STATE_FLUSH;
              flush_index <= 5'd0;
            end
            else begin
              state <= STATE_CLEAR;
              clear_wait <= 2'd0;
              bank_q <= command_kind[0];
              clear_line <= 9'd0;
              clear_beat <= 2'd0;
              if (command_kind[0]) begin
                valid_q[31:16] <= 16'd0;
              end
              else begin
                valid_q[15:0] <= 16'd0;
              end
            end
          end
          else if (op_valid) begin
            state <= STATE_CHECK;
            update_q <= op_update;
            bank_q <= op_surface;
            tile_q <= op_tile;
            new_state_q <= op_state;
          end
        end
        STATE_CHECK: begin
          if (hit) begin
            state <= STATE_ACCESS;
          end
          else if (valid_q[op_index] && dirty_q[op_index]) begin
            state <= STATE_WRITE_BACK;
            return_state <= STATE_FETCH;
            victim_index <= op_index;
            victim_line <= {tags[op_index], tile_q[12:9]};
            victim_beat <= 2'd0;
            victim_step <= 3'd0;
          end
          else begin
            state <= STATE_FETCH;
          end
        end
        STATE_WRITE_BACK: begin
          if (!victim_step[2]) begin
            victim_step <= victim_step + 3'd1;
            capture_valid <= 1'b1;
            capture_word <= victim_step[1:0];
          end
          if (write_take) begin
            victim_step <= 3'd0;
            victim_beat <= victim_beat + 2'd1;
            if (victim_beat == 2'd3) begin
              state <= return_state;
              dirty_q[victim_index] <= 1'b0;
            end
          end
        end
        STATE_FETCH: begin
          if (read_taken) begin
            state <= STATE_FETCH_WAIT;
            fetch_beat <= 2'd0;
          end
        end
        STATE_FETCH_WAIT: begin
          if (beat_valid) begin
            fetch_beat <= fetch_beat + 2'd1;
            if (fetch_beat == 2'd3) begin
              state <= STATE_INSTALL;
              install_word <= 4'd0;
            end
          end
        end
        STATE_INSTALL: begin
          install_word <= install_word + 4'd1;
          if (install_word == 4'd15) begin
            state <= STATE_ACCESS;
            tags[op_index] <= tile_q[15:13];
            valid_q[op_index] <= 1'b1;
            dirty_q[op_index] <= 1'b0;
          end
        end
        STATE_ACCESS: begin
          state <= STATE_RESULT;
        end
        STATE_RESULT: begin
          state <= STATE_IDLE;
          done_q <= 1'b1;
          result_q <= stored_state;
          if (update_q) begin
            dirty_q[op_index] <= 1'b1;
          end
        end
        STATE_FLUSH: begin
          if (valid_q[flush_index] && dirty_q[flush_index]) begin
            state <= STATE_WRITE_BACK;
            return_state <= STATE_FLUSH;
            victim_index <= flush_index;
            victim_line <= {tags[flush_index], flush_index[3:0]};
            victim_beat <= 2'd0;
            victim_step <= 3'd0;
          end
          else if (flush_index == 5'd31) begin
            state <= STATE_IDLE;
            valid_q <= 32'd0;
            command_done_q <= 1'b1;
          end
          else begin
            flush_index <= flush_index + 5'd1;
          end
        end
        default: begin
          if (clear_wait != 2'd2) begin
            clear_wait <= clear_wait + 2'd1;
          end
          if (clear_line == clear_total) begin
            state <= STATE_IDLE;
            command_done_q <= 1'b1;
          end
          else if (write_take) begin
            clear_beat <= clear_beat + 2'd1;
            if (clear_beat == 2'd3) begin
              clear_line <= clear_line + 9'd1;
              clear_wait <= 2'd0;
            end
          end
        end
      endcase
    end
  end

  assign op_ready = (state == STATE_IDLE) & ~command_valid;
  assign op_done = done_q;
  assign op_result = result_q;
  assign command_done = command_done_q;
  assign idle = (state == STATE_IDLE);

  // Line fetch
  assign read_base = bank_q ? depth_status_base : color_status_base;
  assign read_request = (state == STATE_FETCH);
  assign read_address = read_address_q;

  // Line write, victim or cleared
  assign write_bank = (state == STATE_CLEAR) ? bank_q : victim_index[4];
  assign write_offset = (state == STATE_CLEAR) ? clear_line : {2'd0, victim_line};
  assign write_base = write_bank ? depth_status_base : color_status_base;
  assign write_request = (state == STATE_WRITE_BACK) | ((state == STATE_CLEAR) & (clear_line != clear_total));
  assign write_address = write_address_q;
  assign write_zero = (state == STATE_CLEAR);
  assign write_beat_ready = ((state == STATE_CLEAR) & (clear_wait == 2'd2)) | (victim_step[2] & ~capture_valid);

  // Register the line addresses; a write address is used two cycles or more after its inputs settle
  always_ff @(posedge clk) begin
    read_address_q <= {read_base, 1'b0} + {26'd0, tile_q[15:9]};
    write_base_line <= {write_base, 1'b0};
    write_offset_q <= write_offset;
    write_address_q <= write_base_line + {24'd0, write_offset_q};
  end
  assign write_data = {buffer[3], buffer[2], buffer[1], buffer[0]};

  // Bank access
  always_comb begin
    sram_enable[0] = 1'b0;
    sram_enable[1] = 1'b0;
    sram_write = 1'b0;
    sram_address = {tile_q[12:9], tile_q[8:5]};
    sram_write_data = updated_word;
    case (state)
      STATE_WRITE_BACK: begin
        sram_enable[victim_index[4]] = ~victim_step[2];
        sram_address = {victim_index[3:0], victim_beat, victim_step[1:0]};
      end
      STATE_INSTALL: begin
        sram_enable[bank_q] = 1'b1;
        sram_write = 1'b1;
        sram_address = {tile_q[12:9], install_word};
        sram_write_data = buffer[install_word];
      end
      STATE_ACCESS: begin
        sram_enable[bank_q] = 1'b1;
      end
      STATE_RESULT: begin
        sram_enable[bank_q] = update_q;
        sram_write = update_q;
      end
      default: ;
    endcase
  end

  rop_sram_256x64 u_bank0 (
    .clk          (clk),
    .chip_enable  (sram_enable[0]),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data[0])
  );

  rop_sram_256x64 u_bank1 (
    .clk          (clk),
    .chip_enable  (sram_enable[1]),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data[1])
  );

  always_ff @(posedge clk) begin
    if (sram_enable[1]) begin
      read_bank <= 1'b1;
    end
    else if (sram_enable[0]) begin
      read_bank <= 1'b0;
    end
  end

  // Replace the two bits of the tile
  assign read_word = read_bank ? sram_read_data[1] : sram_read_data[0];
  assign stored_state = read_word[{tile_q[4:0], 1'b0} +: 2];
  assign state_mask = ~(64'd3 << {tile_q[4:0], 1'b0});
  assign state_bits = {62'd0, new_state_q} << {tile_q[4:0], 1'b0};
  assign updated_word = (read_word & state_mask) | state_bits;

  // Line buffer, one clock gate a word
  for (genvar w = 0; w < 16; w++) begin : gen_buffer
    logic load;
    logic clk_word;
    logic [63:0] word_in;
    logic [63:0] word_q;

    if (w < 4) begin : gen_low
      assign load = ((state == STATE_FETCH_WAIT) & beat_valid & (fetch_beat == 2'd0))
                  | (capture_valid & (capture_word == 2'(w)));
      assign word_in = (state == STATE_FETCH_WAIT) ? beat_data[64 * w +: 64] : read_word;
    end
    else begin : gen_high
      assign load = (state == STATE_FETCH_WAIT) & beat_valid & (fetch_beat == 2'(w / 4));
      assign word_in = beat_data[64 * (w % 4) +: 64];
    end

    rop_clock_gate u_gate (
      .clk       (clk),
      .enable    (load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (clk_word)
    );

    always_ff @(posedge clk_word) begin
      word_q <= word_in;
    end

    assign buffer[w] = word_q;
  end

endmodule
