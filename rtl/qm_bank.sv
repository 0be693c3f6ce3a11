module qm_bank
  import qm_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic init_done,

  input  bank_write_t tail_write [2],
  input  row_t write_row [2],
  input  desc_word_t write_word [2],
  input  bank_read_t head_read [2],
  input  bank_read_t tail_read [2],
  input  alloc_access_t alloc_access,

  output logic tail_write_grant [2],
  output logic head_read_grant [2],
  output logic tail_read_grant [2],
  output logic alloc_grant,

  output logic slot_enable,
  output logic slot_write,
  output logic [7:0] slot_address,
  output row_t slot_write_data,
  output logic desc_enable,
  output logic desc_write,
  output logic [7:0] desc_address,
  output desc_word_t desc_write_data
);

  localparam logic [2:0] INDEX = 3'(BANK);

  logic write_hit [2];
  logic head_hit [2];
  logic tail_hit [2];
  logic alloc_first;
  logic slot_taken;
  logic desc_taken;
  desc_word_t alloc_word;

  // requests for this bank
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      write_hit[c] = tail_write[c].valid && tail_write[c].block[10:8] == INDEX;
      head_hit[c] = head_read[c].valid && head_read[c].block[10:8] == INDEX;
      tail_hit[c] = tail_read[c].valid && tail_read[c].block[10:8] == INDEX;
    end
  end

  assign alloc_first = !init_done;

  // a request is granted when every macro it needs is still free after all
  // higher requests, so a blocked atomic request never holds back a lower
  // one that needs only the other macro.
  always_comb begin
    slot_taken = 1'b0;
    desc_taken = 1'b0;
    alloc_grant = 1'b0;

    if (alloc_first && alloc_access.valid) begin
      alloc_grant = 1'b1;
      desc_taken = 1'b1;
    end

    // due prefetches first, since a late prefetch holds both dequeue ports. a tail write that asks to go first
    // comes next, ahead of the other head reads, since a write that loses its bank in a burst of closes holds
    // an enqueue
    for (int c = 0; c < 2; c++) begin
      head_read_grant[c] = head_hit[c] && head_read[c].urgent && !slot_taken && !desc_taken;
      slot_taken = slot_taken || head_read_grant[c];
      desc_taken = desc_taken || head_read_grant[c];
    end

    for (int c = 0; c < 2; c++) begin
      tail_write_grant[c] = write_hit[c] && tail_write[c].first
                          && !(tail_write[c].write_row && slot_taken)
                          && !(tail_write[c].write_desc && desc_taken);
      slot_taken = slot_taken || (tail_write_grant[c] && tail_write[c].write_row);
      desc_taken = desc_taken || (tail_write_grant[c] && tail_write[c].write_desc);
    end

    for (int c = 0; c < 2; c++) begin
      if (!head_read[c].urgent) begin
        head_read_grant[c] = head_hit[c] && !slot_taken && !desc_taken;
        slot_taken = slot_taken || head_read_grant[c];
        desc_taken = desc_taken || head_read_grant[c];
      end
    end

    for (int c = 0; c < 2; c++) begin
      if (!tail_write[c].first) begin
        tail_write_grant[c] = write_hit[c]
                            && !(tail_write[c].write_row && slot_taken)
                            && !(tail_write[c].write_desc && desc_taken);
        slot_taken = slot_taken || (tail_write_grant[c] && tail_write[c].write_row);
        desc_taken = desc_taken || (tail_write_grant[c] && tail_write[c].write_desc);
      end
    end

    for (int c = 0; c < 2; c++) begin
      tail_read_grant[c] = tail_hit[c] && !slot_taken;
      slot_taken = slot_taken || tail_read_grant[c];
    end

    if (!alloc_first && alloc_access.valid && !desc_taken) begin
      alloc_grant = 1'b1;
      desc_taken = 1'b1;
    end
  end

  assign alloc_word = desc_encode(alloc_access.desc);

  // slot macro pins
  always_comb begin
    slot_enable = slot_taken;
    slot_write = 1'b0;
    slot_address = '0;
    slot_write_data = '0;
    for (int c = 0; c < 2; c++) begin
      if (tail_write_grant[c] && tail_write[c].write_row) begin
        slot_write = 1'b1;
        slot_address = slot_address | tail_write[c].block[7:0];
        slot_write_data = slot_write_data | write_row[c];
      end
      if (head_read_grant[c]) begin
        slot_address = slot_address | head_read[c].block[7:0];
      end
      if (tail_read_grant[c]) begin
        slot_address = slot_address | tail_read[c].block[7:0];
      end
    end
  end

  // descriptor macro pins
  always_comb begin
    desc_enable = desc_taken;
    desc_write = 1'b0;
    desc_address = '0;
    desc_write_data = '0;
    for (int c = 0; c < 2; c++) begin
      if (tail_write_grant[c] && tail_write[c].write_desc) begin
        desc_write = 1'b1;
        desc_address = desc_address | tail_write[c].block[7:0];
        desc_write_data = desc_write_data | write_word[c];
      end
      if (head_read_grant[c]) begin
        desc_address = desc_address | head_read[c].block[7:0];
      end
    end
    if (alloc_grant) begin
      desc_write = desc_write | alloc_access.write;
      desc_address = desc_address | alloc_access.row;
      if (alloc_access.write) begin
        desc_write_data = desc_write_data | alloc_word;
      end
    end
  end

endmodule
