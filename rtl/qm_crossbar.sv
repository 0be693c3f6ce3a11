module qm_crossbar
  import qm_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic inject_slot_parity,
  input  logic inject_desc_single,
  input  logic inject_desc_double,
  output logic inject_slot_parity_used,
  output logic inject_desc_single_used,
  output logic inject_desc_double_used,

  input  bank_write_t tail_write [2],
  output logic tail_write_grant [2],
  output row_t write_row [2],
  output desc_word_t write_word [2],

  input  bank_read_t head_read [2],
  output logic head_read_grant [2],
  output logic head_read_valid [2],
  output row_t head_read_row [2],
  output desc_word_t head_read_desc [2],

  input  bank_read_t tail_read [2],
  output logic tail_read_grant [2],
  output logic tail_read_valid [2],
  output row_t tail_read_row [2],

  input  alloc_access_t alloc_access [8],
  output logic alloc_access_grant [8],
  output logic alloc_read_valid [8],
  output desc_word_t alloc_read_desc [8],

  input  logic bank_tail_write_grant [8][2],
  input  logic bank_head_read_grant [8][2],
  input  logic bank_tail_read_grant [8][2],
  input  logic bank_alloc_grant [8],
  input  row_t slot_read_data [8],
  input  desc_word_t desc_read_data [8]
);

  // flipped bits: slot 0 length[0], descriptor next[0] and next[1]
  localparam row_t ROW_FLIP = row_t'(1) << 8;
  localparam desc_word_t SINGLE_FLIP = 32'h0020_0000;
  localparam desc_word_t DOUBLE_FLIP = 32'h0060_0000;

  logic row_channel;
  logic desc_channel;
  desc_word_t desc_flip;
  logic [2:0] head_bank [2];
  logic [2:0] tail_bank [2];

  // grants from the banks
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      tail_write_grant[c] = 1'b0;
      head_read_grant[c] = 1'b0;
      tail_read_grant[c] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        tail_write_grant[c] = tail_write_grant[c] | bank_tail_write_grant[b][c];
        head_read_grant[c] = head_read_grant[c] | bank_head_read_grant[b][c];
        tail_read_grant[c] = tail_read_grant[c] | bank_tail_read_grant[b][c];
      end
    end
    for (int b = 0; b < 8; b++) begin
      alloc_access_grant[b] = bank_alloc_grant[b];
    end
  end

  // injection picks its channel from the requests alone, so the flip stays
  // off the grant path. a pending flip waits for channel 0 while that
  // channel asks for the same macro.
  assign row_channel = !(tail_write[0].valid && tail_write[0].write_row);
  assign desc_channel = !(tail_write[0].valid && tail_write[0].write_desc);

  always_comb begin
    if (inject_desc_double) begin
      desc_flip = DOUBLE_FLIP;
    end else if (inject_desc_single) begin
      desc_flip = SINGLE_FLIP;
    end else begin
      desc_flip = '0;
    end
  end

  // write data with injection
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      write_row[c] = tail_write[c].row;
      write_word[c] = desc_encode(tail_write[c].desc);
      if (inject_slot_parity && row_channel == c[0]) begin
        write_row[c] = write_row[c] ^ ROW_FLIP;
      end
      if (desc_channel == c[0]) begin
        write_word[c] = write_word[c] ^ desc_flip;
      end
    end
  end

  always_comb begin
    inject_slot_parity_used = inject_slot_parity
                            && tail_write_grant[row_channel]
                            && tail_write[row_channel].write_row;
    inject_desc_double_used = inject_desc_double
                            && tail_write_grant[desc_channel]
                            && tail_write[desc_channel].write_desc;
    inject_desc_single_used = inject_desc_single
                            && !inject_desc_double
                            && tail_write_grant[desc_channel]
                            && tail_write[desc_channel].write_desc;
  end

  // read return
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < 2; c++) begin
        head_read_valid[c] <= 1'b0;
        tail_read_valid[c] <= 1'b0;
      end
      for (int b = 0; b < 8; b++) begin
        alloc_read_valid[b] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        head_read_valid[c] <= head_read_grant[c];
        tail_read_valid[c] <= tail_read_grant[c];
      end
      for (int b = 0; b < 8; b++) begin
        alloc_read_valid[b] <= bank_alloc_grant[b] && !alloc_access[b].write;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      head_bank[c] <= head_read[c].block[10:8];
      tail_bank[c] <= tail_read[c].block[10:8];
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      head_read_row[c] = slot_read_data[head_bank[c]];
      head_read_desc[c] = desc_read_data[head_bank[c]];
      tail_read_row[c] = slot_read_data[tail_bank[c]];
    end
    for (int b = 0; b < 8; b++) begin
      alloc_read_desc[b] = desc_read_data[b];
    end
  end

endmodule
