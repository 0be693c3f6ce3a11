module qm_tail_writeback
  import qm_pkg::*;
#(
  parameter int ENTRIES = 6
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

  // entries alternate between two insert buses, so an entry has one source and the bus
  // multiplexers are shared. this needs an even count
  if (ENTRIES % 2 != 0 || ENTRIES < 4) begin : g_entries_check
    $error("qm_tail_writeback needs an even ENTRIES of 4 or more");
  end

  typedef struct packed {
    logic close;
    block_t block;
    logic [2:0] base;
    queue_t queue;
    fill_t fill;
    block_t next;
  } tag_t;

  typedef logic [SLOTS-1:0][13:0] content_t;

  logic [ENTRIES-1:0] used;
  tag_t [ENTRIES-1:0] tags;
  content_t [ENTRIES-1:0] rows;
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
  // enable the writes
  assign place[0] = tail;
  assign place[1] = insert_paired ? step(tail) : tail;

  // insert buses by entry parity
  tag_t insert_tag [2];
  tag_t bus_tag [2];
  content_t insert_content [2];
  content_t bus_row [2];
  logic [ENTRIES-1:0] insert_enable;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      insert_tag[k] = '{close: insert_close[k], block: insert_block[k], base: insert_base[k],
                        queue: insert_queue[k], fill: insert_fill[k], next: insert_next[k]};
      for (int s = 0; s < SLOTS; s++) begin
        insert_content[k][s] = insert_row[k][16*s+2 +: 14];
      end
    end
    for (int parity = 0; parity < 2; parity++) begin
      logic second;
      second = insert_valid[1] && place[1][0] == 1'(parity);
      bus_tag[parity] = second ? insert_tag[1] : insert_tag[0];
      bus_row[parity] = second ? insert_content[1] : insert_content[0];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      insert_enable[i] = (insert_valid[0] && place[0] == index_t'(i)) || (insert_valid[1] && place[1] == index_t'(i));
    end
  end

  always_comb begin
    close_pending = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (used[i] && tags[i].close && tags[i].queue == query_queue) begin
        close_pending = 1'b1;
      end
    end
  end

  // one read-back at a time, for the oldest row with older slots in the bank. its slots are merged
  // into the write, so the entries need no second write source
  logic merge_busy;
  logic merge_landed;
  index_t merge_tag;
  row_t merge_row;

  // head write, once its older slots have come back.
  // every entry is judged at once and the one-hot head picks, to keep the bank request short
  logic [ENTRIES-1:0] entry_ready;
  logic write_ready;
  logic write_merged;
  logic write_first;
  tag_t head_tag;
  content_t head_row;
  row_t write_row;

  always_comb begin
    write_ready = 1'b0;
    head_tag = '0;
    head_row = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_ready[i] = used[i] && (tags[i].base == '0 || (merge_landed && merge_tag == index_t'(i)))
                       && !(tags[i].close && first_busy && first_queue == tags[i].queue);
      if (head_select[i]) begin
        write_ready = write_ready | entry_ready[i];
        head_tag = head_tag | tags[i];
        head_row = head_row | rows[i];
      end
    end
    // slot parity is made here, so the entries hold the slot contents alone
    for (int s = 0; s < SLOTS; s++) begin
      slot_t slot;
      slot = {head_row[s], 2'd0};
      slot.parity = slot_parity(slot);
      write_row[16*s +: 16] = s < int'(head_tag.base) ? merge_row[16*s +: 16] : slot;
    end
  end

  assign write_merged = write_ready && tail_write_grant[0] && head_tag.base != '0;

  // while two or more rows wait, the write goes ahead of head reads other than a due prefetch, because
  // closes of served queues come in bursts of two a cycle and a write that loses its bank then holds an
  // enqueue
  assign write_first = int'(count) >= 2;

  always_comb begin
    tail_write[0].valid = write_ready;
    tail_write[0].first = write_first;
    tail_write[0].block = head_tag.block;
    tail_write[0].write_row = 1'b1;
    tail_write[0].row = write_row;
    tail_write[0].write_desc = head_tag.close;
    tail_write[0].desc = '{next: head_tag.next, fill: head_tag.fill, queue: head_tag.queue, closed: 1'b1,
                           spare: 2'd0};
    tail_write[1] = '0;
  end

  // a close is announced in the cycle its write is granted
  always_comb begin
    close[0].valid = write_ready && tail_write_grant[0] && head_tag.close;
    close[0].queue = head_tag.queue;
    close[0].block = head_tag.block;
    close[0].fill = head_tag.fill;
    close[0].next = head_tag.next;
    close[1] = '0;
  end

  assign close_row = write_row;

  // age order from the head. an entry below the head index was inserted after the wrap
  logic [ENTRIES-1:0] wrapped;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  always_comb begin
    for (int x = 0; x < ENTRIES; x++) begin
      wrapped[x] = index_t'(x) < head;
    end
    for (int x = 0; x < ENTRIES; x++) begin
      for (int y = 0; y < ENTRIES; y++) begin
        if (y < x) begin
          older[x][y] = wrapped[y] == wrapped[x];
        end else if (y > x) begin
          older[x][y] = !wrapped[y] && wrapped[x];
        end else begin
          older[x][y] = 1'b0;
        end
      end
    end
  end

  // the read waits behind any older write of the same block
  logic read_valid;
  block_t read_address;
  logic read_granted;
  logic read_free;
  logic read_pick;
  index_t read_index;
  logic [ENTRIES-1:0] read_wanted;
  logic [ENTRIES-1:0] read_first;
  logic [ENTRIES-1:0] read_blocked;
  block_t read_block;

  always_comb begin
    read_free = !read_valid || tail_read_grant[0];
    for (int x = 0; x < ENTRIES; x++) begin
      read_wanted[x] = used[x] && tags[x].base != '0;
    end
    for (int x = 0; x < ENTRIES; x++) begin
      read_first[x] = read_wanted[x];
      read_blocked[x] = 1'b0;
      for (int y = 0; y < ENTRIES; y++) begin
        if (older[x][y]) begin
          read_first[x] = read_first[x] && !read_wanted[y];
          read_blocked[x] = read_blocked[x] || (used[y] && tags[y].block == tags[x].block);
        end
      end
    end
    read_pick = 1'b0;
    read_index = head;
    read_block = '0;
    for (int x = 0; x < ENTRIES; x++) begin
      if (read_first[x]) begin
        read_pick = !merge_busy && !read_blocked[x];
        read_index = index_t'(x);
        read_block = tags[x].block;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_address <= '0;
      read_granted <= 1'b0;
      merge_busy <= 1'b0;
      merge_landed <= 1'b0;
      merge_tag <= '0;
    end else begin
      if (read_pick) begin
        read_valid <= 1'b1;
        read_address <= read_block;
        merge_busy <= 1'b1;
        merge_tag <= read_index;
      end else if (read_free) begin
        read_valid <= 1'b0;
      end
      read_granted <= read_valid && tail_read_grant[0];
      if (read_granted && tail_read_valid[0]) begin
        merge_landed <= 1'b1;
      end
      if (write_merged) begin
        merge_busy <= 1'b0;
        merge_landed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_granted && tail_read_valid[0]) begin
      merge_row <= tail_read_row[0];
    end
  end

  assign tail_read[0] = '{valid: read_valid, urgent: 1'b0, block: read_address};
  assign tail_read[1] = '0;

  // entries
  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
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
      for (int i = 0; i < ENTRIES; i++) begin
        if (insert_enable[i]) begin
          used[i] <= 1'b1;
        end
      end
      if (insert_valid[1]) begin
        tail <= step(place[1]);
      end else if (insert_valid[0]) begin
        tail <= step(tail);
      end
      count <= count + (INDEX_BITS + 1)'(insert_valid[0]) + (INDEX_BITS + 1)'(insert_valid[1])
               - (INDEX_BITS + 1)'(write_ready && tail_write_grant[0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (insert_enable[i]) begin
        tags[i] <= bus_tag[i % 2];
        rows[i] <= bus_row[i % 2];
      end
    end
  end

endmodule
