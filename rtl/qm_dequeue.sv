module qm_dequeue
  import qm_pkg::*;
#(
  parameter int HEAD_ENTRIES = 16
) (
  input  logic clk,
  input  logic reset,
  input  logic init_done,

  // port
  input  logic deq_valid,
  input  queue_t deq_queue,
  output logic deq_ready,
  input  logic release_hold,
  input  logic skew_hold,
  input  logic miss_hold,
  input  stamp_t stamp,
  output logic accepted,
  output logic rsp_valid,
  output queue_t rsp_queue,
  output cell_t rsp_cell,
  output slot_t rsp_slot,
  output logic [1:0] rsp_status,

  // head cache tags and rows
  input  logic [HEAD_ENTRIES-1:0] entry_valid,
  input  queue_t entry_queue [HEAD_ENTRIES],
  input  row_t rows [HEAD_ENTRIES][2],
  input  logic retag_valid,
  input  queue_t retag_queue,
  input  logic [HEAD_ENTRIES-1:0] retag_entry,

  // lookup and update stages
  output logic [HEAD_ENTRIES-1:0] lookup_hit,
  output logic update_valid,
  output logic update_miss,
  output queue_t update_queue,
  output logic [HEAD_ENTRIES-1:0] update_hit,
  output logic [HEAD_ENTRIES-1:0] stall_hit,
  output stamp_t update_stamp,
  output logic behind_valid [4],
  output queue_t behind_queue [4],
  output stamp_t behind_stamp [4],
  input  logic go,
  input  logic [1:0] update_status,
  input  cell_t update_cell,
  input  logic update_buffer,
  input  logic update_last,

  // queue empty
  output logic event_valid,
  output queue_t event_queue,

  // counters
  output logic parity_error,
  output logic count_dequeue,
  output logic count_empty
);

  // port register
  logic port_valid;
  queue_t port_queue;
  stamp_t port_stamp;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= deq_valid && deq_ready;
    end
    port_queue <= deq_queue;
    port_stamp <= stamp;
  end

  assign accepted = port_valid;

  // skid buffer behind the registered ready
  logic [1:0] skid_count;
  logic skid_valid [2];
  queue_t skid_queue [2];
  stamp_t skid_stamp [2];
  logic head_valid;
  queue_t head_queue;
  stamp_t head_stamp;
  logic pop;
  logic push;
  logic [1:0] skid_after_pop;
  logic [1:0] skid_next;

  assign pop = go && skid_count != 2'd0;
  assign push = port_valid && (skid_count != 2'd0 || !go);
  assign skid_after_pop = skid_count - {1'b0, pop};
  assign skid_next = skid_after_pop + {1'b0, push};

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= '0;
      deq_ready <= 1'b0;
    end else begin
      skid_count <= skid_next;
      deq_ready <= init_done && go && skid_next == 2'd0 && !release_hold && !skew_hold && !miss_hold;
    end

    if (pop) begin
      skid_valid[0] <= skid_valid[1];
      skid_queue[0] <= skid_queue[1];
      skid_stamp[0] <= skid_stamp[1];
    end
    if (push) begin
      skid_valid[skid_after_pop[0]] <= port_valid;
      skid_queue[skid_after_pop[0]] <= port_queue;
      skid_stamp[skid_after_pop[0]] <= port_stamp;
    end
  end

  // next lookup, chosen a cycle ahead so that the tag match starts from a register
  // both outcomes of the stall are formed from registers, and the late go only picks one
  logic next_valid [2];
  queue_t next_queue [2];
  stamp_t next_stamp [2];

  always_comb begin
    for (int moving = 0; moving < 2; moving++) begin
      logic moving_pop;
      logic moving_push;
      logic [1:0] moving_after_pop;
      moving_pop = moving == 1 && skid_count != 2'd0;
      moving_push = port_valid && (skid_count != 2'd0 || moving == 0);
      moving_after_pop = skid_count - {1'b0, moving_pop};
      if (moving_after_pop + {1'b0, moving_push} == 2'd0) begin
        next_valid[moving] = deq_valid && deq_ready;
        next_queue[moving] = deq_queue;
        next_stamp[moving] = stamp;
      end else if (moving_push && !moving_after_pop[0]) begin
        next_valid[moving] = port_valid;
        next_queue[moving] = port_queue;
        next_stamp[moving] = port_stamp;
      end else if (moving_pop) begin
        next_valid[moving] = skid_valid[1];
        next_queue[moving] = skid_queue[1];
        next_stamp[moving] = skid_stamp[1];
      end else begin
        next_valid[moving] = skid_valid[0];
        next_queue[moving] = skid_queue[0];
        next_stamp[moving] = skid_stamp[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= next_valid[go];
    end
    head_queue <= next_queue[go];
    head_stamp <= next_stamp[go];
  end

  // requests behind the update stage, copies included, against which the other port keeps the order of a queue
  assign behind_valid[0] = head_valid;
  assign behind_queue[0] = head_queue;
  assign behind_stamp[0] = head_stamp;
  assign behind_valid[1] = skid_count != 2'd0 && skid_valid[0];
  assign behind_queue[1] = skid_queue[0];
  assign behind_stamp[1] = skid_stamp[0];
  assign behind_valid[2] = skid_count == 2'd2 && skid_valid[1];
  assign behind_queue[2] = skid_queue[1];
  assign behind_stamp[2] = skid_stamp[1];
  assign behind_valid[3] = port_valid;
  assign behind_queue[3] = port_queue;
  assign behind_stamp[3] = port_stamp;

  // lookup
  always_comb begin
    for (int e = 0; e < HEAD_ENTRIES; e++) begin
      lookup_hit[e] = head_valid && entry_valid[e] && entry_queue[e] == head_queue;
    end
  end

  // update stage register, held while the head cache stalls
  // the hits are kept twice, and one copy feeds only the stall, which has the longest loop in the head cache
  // a lookup of the queue being retagged compared the old tags, so it takes the retagged entry as it moves on
  logic [HEAD_ENTRIES-1:0] hit_q;
  logic retag_lookup;

  assign retag_lookup = retag_valid && head_valid && head_queue == retag_queue;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      update_miss <= 1'b0;
      hit_q <= '0;
      stall_hit <= '0;
    end else if (go) begin
      update_valid <= head_valid;
      update_miss <= head_valid && lookup_hit == '0 && !retag_lookup;
      hit_q <= retag_lookup ? retag_entry : lookup_hit;
      stall_hit <= retag_lookup ? retag_entry : lookup_hit;
    end else if (retag_valid && update_valid && update_miss && update_queue == retag_queue) begin
      update_miss <= 1'b0;
      hit_q <= retag_entry;
      stall_hit <= retag_entry;
    end
    if (go) begin
      update_queue <= head_queue;
      update_stamp <= head_stamp;
    end
  end

  // hits are only ever loaded beside a valid, so they need no gate
  assign update_hit = hit_q;

  // head index taken
  logic s2_valid;
  queue_t s2_queue;
  logic [1:0] s2_status;
  cell_t s2_cell;
  logic [HEAD_ENTRIES-1:0] s2_entry;
  logic s2_buffer;
  logic s2_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_last <= 1'b0;
    end else begin
      s2_valid <= go && update_valid;
      s2_last <= go && update_valid && update_last && update_status == STATUS_CELL;
    end
    s2_queue <= update_queue;
    s2_status <= update_status;
    s2_cell <= update_status == STATUS_EMPTY ? '0 : update_cell;
    s2_entry <= hit_q;
    s2_buffer <= update_buffer;
  end

  // slot read and parity
  row_t row;
  slot_t slot;
  logic bad;

  always_comb begin
    row = '0;
    for (int e = 0; e < HEAD_ENTRIES; e++) begin
      for (int b = 0; b < 2; b++) begin
        if (s2_entry[e] && s2_buffer == 1'(b)) begin
          row = row | rows[e][b];
        end
      end
    end
    slot = row[16 * s2_cell[2:0] +: 16];
    if (s2_status == STATUS_EMPTY) begin
      slot = '0;
    end
    bad = s2_status == STATUS_CELL && slot_parity(slot) != slot.parity;
  end

  logic s3_valid;
  logic s3_last;
  queue_t s3_queue;
  logic [1:0] s3_status;
  cell_t s3_cell;
  slot_t s3_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_last <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_last <= s2_last;
      parity_error <= s2_valid && bad;
    end
    s3_queue <= s2_queue;
    s3_status <= bad ? STATUS_PARITY : s2_status;
    s3_cell <= s2_cell;
    s3_slot <= slot;
  end

  // transport
  logic s4_valid;
  logic s4_last;
  queue_t s4_queue;
  logic [1:0] s4_status;
  cell_t s4_cell;
  slot_t s4_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      s4_last <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_last <= s3_last;
    end
    s4_queue <= s3_queue;
    s4_status <= s3_status;
    s4_cell <= s3_cell;
    s4_slot <= s3_slot;
  end

  assign event_valid = s4_last;
  assign event_queue = s4_queue;

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      count_dequeue <= 1'b0;
      count_empty <= 1'b0;
    end else begin
      rsp_valid <= s4_valid;
      count_dequeue <= s4_valid && (s4_status == STATUS_CELL || s4_status == STATUS_PARITY);
      count_empty <= s4_valid && s4_status == STATUS_EMPTY;
    end
    rsp_queue <= s4_queue;
    rsp_status <= s4_status;
    rsp_cell <= s4_cell;
    rsp_slot <= s4_slot;
  end

endmodule
