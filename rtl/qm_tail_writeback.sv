module qm_tail_writeback
  import qm_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input  logic clk,
  input  logic reset,

  // rows from the tail cache, up to two a cycle with the first one older. closes carry a descriptor
  input  logic insert_valid [2],
  input  logic insert_close [2],
  input  block_t insert_block [2],
  input  row_t insert_row [2],
  input  logic [2:0] insert_base [2],
  input  queue_t insert_queue [2],
  input  fill_t insert_fill [2],
  input  block_t insert_next [2],
  input  logic insert_paired,
  output logic [2:0] room,

  // ordering with answers and first blocks
  input  queue_t query_queue,
  output logic close_pending,
  input  logic first_busy,
  input  queue_t first_queue,

  // banks
  output bank_write_t tail_write [2],
  input  logic tail_write_grant [2],
  output bank_read_t tail_read [2],
  input  logic tail_read_grant [2],
  input  logic tail_read_valid [2],
  input  row_t tail_read_row [2],

  output close_t close [2],
  output row_t close_row
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  typedef logic [INDEX_BITS-1:0] index_t;

  logic [ENTRIES-1:0] used;
  logic [ENTRIES-1:0] is_close;
  logic [ENTRIES-1:0] read_done;
  block_t [ENTRIES-1:0] block;
  row_t [ENTRIES-1:0] rows;
  logic [ENTRIES-1:0][2:0] base;
  queue_t [ENTRIES-1:0] entry_queue;
  fill_t [ENTRIES-1:0] fill;
  block_t [ENTRIES-1:0] next;
  index_t head;
  logic [ENTRIES-1:0] head_select;
  index_t tail;
  logic [INDEX_BITS:0] count;

  function automatic index_t step(index_t index);
    step = (int'(index) == ENTRIES - 1) ? '0 : index + 1'b1;
  endfunction

  // room[k] is set while at least k + 1 entries are free
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      room[k] = int'(count) < ENTRIES - k;
    end
  end

  index_t place [2];

  // the tail cache tells ahead whether a second row comes with a first, so that the late valids only
  // enable the writes and never steer the row multiplexers
  assign place[0] = tail;
  assign place[1] = insert_paired ? step(tail) : tail;

  always_comb begin
    close_pending = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (used[i] && is_close[i] && entry_queue[i] == query_queue) begin
        close_pending = 1'b1;
      end
    end
  end

  // head write, once its older slots are merged in.
  // every entry is judged at once and the one-hot head picks, to keep the bank request short
  logic [ENTRIES-1:0] entry_ready;
  logic write_ready;
  logic head_close;
  block_t head_block;
  row_t head_row;
  queue_t head_queue;
  fill_t head_fill;
  block_t head_next;

  always_comb begin
    write_ready = 1'b0;
    head_close = 1'b0;
    head_block = '0;
    head_row = '0;
    head_queue = '0;
    head_fill = '0;
    head_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_ready[i] = used[i] && (base[i] == '0 || read_done[i])
                       && !(is_close[i] && first_busy && first_queue == entry_queue[i]);
      if (head_select[i]) begin
        write_ready = write_ready | entry_ready[i];
        head_close = head_close | is_close[i];
        head_block = head_block | block[i];
        head_row = head_row | rows[i];
        head_queue = head_queue | entry_queue[i];
        head_fill = head_fill | fill[i];
        head_next = head_next | next[i];
      end
    end
  end

  always_comb begin
    tail_write[0].valid = write_ready;
    tail_write[0].block = head_block;
    tail_write[0].write_row = 1'b1;
    tail_write[0].row = head_row;
    tail_write[0].write_desc = head_close;
    tail_write[0].desc = '{next: head_next, fill: head_fill, queue: head_queue, closed: 1'b1, spare: 2'd0};
    tail_write[1] = '0;
  end

  // a close is announced in the cycle its write is granted
  always_comb begin
    close[0].valid = write_ready && tail_write_grant[0] && head_close;
    close[0].queue = head_queue;
    close[0].block = head_block;
    close[0].fill = head_fill;
    close[0].next = head_next;
    close[1] = '0;
  end

  assign close_row = head_row;

  // row reads oldest first, each held behind an older write of the same block
  bank_read_t read_channel;
  index_t read_tag;
  logic read_granted;
  index_t granted_tag;
  logic read_free;
  logic read_pick;
  index_t read_index;
  logic [ENTRIES-1:0] read_issued;

  always_comb begin
    logic found;
    found = 1'b0;
    read_pick = 1'b0;
    read_index = head;
    read_free = !read_channel.valid || tail_read_grant[0];
    for (int k = 0; k < ENTRIES; k++) begin
      index_t index;
      logic older_same;
      index = index_t'((int'(head) + k) % ENTRIES);
      older_same = 1'b0;
      for (int j = 0; j < k; j++) begin
        index_t older;
        older = index_t'((int'(head) + j) % ENTRIES);
        if (used[older] && block[older] == block[index]) begin
          older_same = 1'b1;
        end
      end
      if (!found && used[index] && base[index] != '0 && !read_issued[index]) begin
        found = 1'b1;
        read_index = index;
        read_pick = read_free && !older_same;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_channel <= '0;
      read_tag <= '0;
      read_granted <= 1'b0;
      granted_tag <= '0;
    end else begin
      if (read_free) begin
        read_channel.valid <= read_pick;
        read_channel.block <= block[read_index];
        read_tag <= read_index;
      end
      read_granted <= read_channel.valid && tail_read_grant[0];
      granted_tag <= read_tag;
    end
  end

  assign tail_read[0] = read_channel;
  assign tail_read[1] = '0;

  // entries
  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
      read_done <= '0;
      read_issued <= '0;
      head <= '0;
      head_select <= ENTRIES'(1);
      tail <= '0;
      count <= '0;
    end else begin
      if (write_ready && tail_write_grant[0]) begin
        used[head] <= 1'b0;
        head <= step(head);
        head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
      end
      if (read_pick) begin
        read_issued[read_index] <= 1'b1;
      end
      for (int k = 0; k < 2; k++) begin
        if (insert_valid[k]) begin
          used[place[k]] <= 1'b1;
          read_done[place[k]] <= 1'b0;
          read_issued[place[k]] <= 1'b0;
        end
      end
      if (insert_valid[1]) begin
        tail <= step(place[1]);
      end else if (insert_valid[0]) begin
        tail <= step(tail);
      end
      if (read_granted && tail_read_valid[0]) begin
        read_done[granted_tag] <= 1'b1;
      end
      count <= count + (INDEX_BITS + 1)'(insert_valid[0]) + (INDEX_BITS + 1)'(insert_valid[1])
               - (INDEX_BITS + 1)'(write_ready && tail_write_grant[0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (insert_valid[k]) begin
        is_close[place[k]] <= insert_close[k];
        block[place[k]] <= insert_block[k];
        rows[place[k]] <= insert_row[k];
        base[place[k]] <= insert_base[k];
        entry_queue[place[k]] <= insert_queue[k];
        fill[place[k]] <= insert_fill[k];
        next[place[k]] <= insert_next[k];
      end
    end

    // slots below the base come from the bank
    if (read_granted && tail_read_valid[0]) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (s < int'(base[granted_tag])) begin
          rows[granted_tag][16*s +: 16] <= tail_read_row[0][16*s +: 16];
        end
      end
    end
  end

endmodule
