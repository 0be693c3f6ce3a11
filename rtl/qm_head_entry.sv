module qm_head_entry
  import qm_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // update and lookup stages
  input  logic hit0,
  input  logic hit1,
  input  logic go,
  input  logic frozen,
  input  logic lookup_hit0,
  input  logic lookup_hit1,

  // ordered stream, registered
  input  close_t close [2],
  input  answer_t answer,
  input  notice_t notice [2],

  // block read return
  input  logic return_valid,
  input  block_t return_block,
  input  logic return_early,
  input  logic return_closed,
  input  fill_t return_fill,
  input  block_t return_next,
  input  logic return_uncorrectable,
  input  row_t return_row,

  // fill after a miss
  input  logic retag,
  input  queue_t retag_queue,
  input  logic head_load,
  input  logic head_valid_word,
  input  block_t head_block,
  input  logic [2:0] head_slot,
  input  count_t head_count,
  input  logic count_load,
  input  count_t count_available,

  // grants from the shared registers
  input  logic read_taken,
  input  logic close_taken,
  input  logic used_clear,

  // tag
  output logic valid,
  output queue_t queue,
  output logic used,
  output logic busy,

  // outcome for each port, meaningful when hit
  output logic stall [2],
  output logic [1:0] status [2],
  output cell_t cell_address [2],
  output logic buffer_select [2],
  output logic last [2],
  output logic shift,
  output logic shift_twice,
  output block_t release_block [2],

  // block read wanted
  output logic read_want,
  output block_t read_block,
  output logic read_early,
  output logic chain_want,

  // early close wanted
  output logic close_want,
  output block_t close_block,

  // eviction
  output logic writeback_valid,
  output head_word_t writeback_word,

  output row_t rows [2]
);

  logic filling;
  logic head_valid;
  logic error;
  logic pointer;
  logic [3:0] slot;
  count_t available;
  count_t dequeued;
  logic read_pending;
  logic close_pending;
  logic needy;

  block_t cur_block;
  logic cur_closed;
  fill_t cur_fill;
  block_t cur_next;
  logic cur_row;
  logic cur_tried;

  logic nxt_closed;
  fill_t nxt_fill;
  block_t nxt_next;
  logic nxt_row;
  logic nxt_tried;

  // cells ready in the rows
  logic [3:0] cur_left;
  logic ready_one;
  logic ready_two;

  assign cur_left = cur_row ? cur_fill - slot : 4'd0;
  assign ready_one = error || (cur_row && (cur_left != 4'd0 || nxt_row));
  assign ready_two = error || (cur_row && (cur_left > 4'd1 || (cur_left != 4'd0 && nxt_row) || (nxt_row && nxt_fill > 4'd1)));

  // cells known
  logic avail_one;
  logic avail_two;
  logic avail_is_one;
  logic avail_is_two;

  assign avail_one = available != '0;
  assign avail_two = available > count_t'(1);
  assign avail_is_one = available == count_t'(1);
  assign avail_is_two = available == count_t'(2);

  // port outcomes, port 1 behind port 0 on a shared entry
  logic take0;
  logic take1;
  logic empty0;
  logic empty1;
  logic short0;
  logic short1;

  assign take0 = hit0 && !filling && avail_one && ready_one;
  assign empty0 = !filling && !avail_one;
  assign short0 = !filling && avail_one && !ready_one;

  assign take1 = hit1 && !filling && (hit0 ? avail_two && ready_two : avail_one && ready_one);
  assign empty1 = !filling && (hit0 ? !avail_two : !avail_one);
  assign short1 = !filling && (hit0 ? avail_two && !ready_two : avail_one && !ready_one);

  assign stall[0] = hit0 && (filling || short0);
  assign stall[1] = hit1 && (filling || short1);
  assign last[0] = take0 && avail_is_one;
  assign last[1] = take1 && (hit0 ? avail_is_two : avail_is_one);

  // cell addresses
  logic [3:0] position [2];
  logic [3:0] offset [2];
  logic beyond [2];

  assign position[0] = slot;
  assign position[1] = slot + {3'd0, hit0};

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      beyond[p] = !error && position[p] >= cur_fill;
      offset[p] = position[p] - cur_fill;
      buffer_select[p] = pointer ^ beyond[p];
      if (beyond[p]) begin
        cell_address[p] = {cur_next, offset[p][2:0]};
      end else begin
        cell_address[p] = {cur_block, position[p][2:0]};
      end
    end
    status[0] = empty0 ? STATUS_EMPTY : error ? STATUS_DESC : STATUS_CELL;
    status[1] = empty1 ? STATUS_EMPTY : error ? STATUS_DESC : STATUS_CELL;
  end

  // head index loop
  logic [1:0] taken;
  logic [4:0] advanced;

  assign taken = go ? {1'b0, take0} + {1'b0, take1} : 2'd0;
  assign advanced = {1'b0, slot} + {3'd0, taken};

  // leave a consumed block in the cycle of its last take, for an open successor too, so that the block is released at once
  assign shift = (hit0 || hit1) && !error && cur_row && advanced >= {1'b0, cur_fill};
  assign shift_twice = shift && nxt_row && advanced >= {1'b0, cur_fill} + {1'b0, nxt_fill};
  assign release_block[0] = cur_block;
  assign release_block[1] = cur_next;

  // announcements for the awaited block
  block_t awaited;
  logic awaiting;
  logic [1:0] close_hit;
  logic announced;
  fill_t announce_fill;
  block_t announce_next;
  logic announce_cur;
  logic announce_nxt;

  assign awaited = cur_closed ? cur_next : cur_block;
  assign awaiting = valid && head_valid && !error && !(cur_closed && nxt_closed);

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      close_hit[l] = close[l].valid && awaiting && close[l].block == awaited;
    end
  end

  assign announced = |close_hit;
  assign announce_fill = close_hit[0] ? close[0].fill : close[1].fill;
  assign announce_next = close_hit[0] ? close[0].next : close[1].next;
  assign announce_cur = announced && !cur_closed;
  assign announce_nxt = announced && cur_closed;

  // answers and notices
  logic answer_mine;
  logic first;
  logic no_cell;
  logic head_take;
  logic [1:0] notice_hit;
  logic [2:0] notice_cells;

  assign answer_mine = answer.valid && valid && answer.queue == queue;
  assign first = answer_mine && answer.kind == ANSWER_FIRST && !head_valid;
  assign no_cell = answer_mine && answer.kind == ANSWER_NO_CELL && close_pending;
  assign head_take = head_load && !head_valid && !first;

  always_comb begin
    notice_cells = 3'd0;
    for (int l = 0; l < 2; l++) begin
      notice_hit[l] = notice[l].valid && valid && notice[l].queue == queue && !filling;
      if (notice_hit[l]) begin
        notice_cells = notice_cells + {1'b0, notice[l].cells};
      end
    end
  end

  // read return, dropped when it no longer fits a position
  logic return_cur;
  logic return_nxt;
  logic return_good;
  logic awaited_closing;

  assign return_cur = return_valid && head_valid && !cur_row && return_block == cur_block;
  assign return_nxt = return_valid && cur_closed && !nxt_row && return_block == cur_next;
  assign return_good = return_closed || return_uncorrectable;
  assign awaited_closing = announced || (return_cur && return_good && !cur_closed) || (return_nxt && return_good && !nxt_closed);

  // cells in closed blocks, used when the tail reports no further cell
  logic [3:0] closed_cells;

  assign closed_cells = (cur_closed ? cur_fill - slot : 4'd0) + (cur_closed && nxt_closed ? nxt_fill : 4'd0);

  // tag and fill state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      queue <= '0;
      filling <= 1'b0;
      head_valid <= 1'b0;
      error <= 1'b0;
      used <= 1'b0;
      read_pending <= 1'b0;
      close_pending <= 1'b0;
      needy <= 1'b0;
    end else begin
      if (retag) begin
        valid <= 1'b1;
        queue <= retag_queue;
        filling <= 1'b1;
        head_valid <= 1'b0;
        error <= 1'b0;
        used <= 1'b1;
      end else begin
        if (count_load) begin
          filling <= 1'b0;
        end
        if (first) begin
          head_valid <= 1'b1;
        end else if (head_take) begin
          head_valid <= head_valid_word;
        end
        if ((return_cur || return_nxt) && return_uncorrectable) begin
          error <= 1'b1;
        end
        if (used_clear) begin
          used <= (hit0 || hit1) && go;
        end else if ((hit0 || hit1) && go) begin
          used <= 1'b1;
        end
      end

      if (read_taken) begin
        read_pending <= 1'b1;
      end else if (return_valid) begin
        read_pending <= 1'b0;
      end

      if (close_taken && !awaited_closing) begin
        close_pending <= 1'b1;
      end else if (retag || awaited_closing || no_cell) begin
        close_pending <= 1'b0;
      end

      needy <= ((hit0 && short0) || (hit1 && short1)) && !awaited_closing && !no_cell;
    end
  end

  // counts, loaded once the head word is in, then moved by notices and takes
  logic signed [3:0] count_delta;

  assign count_delta = $signed({1'b0, notice_cells}) - $signed({2'b00, taken});

  always_ff @(posedge clk) begin
    if (reset) begin
      available <= '0;
    end else if (count_load) begin
      available <= count_available;
    end else if (no_cell) begin
      available <= count_t'(closed_cells);
    end else begin
      available <= available + {{12{count_delta[3]}}, count_delta};
    end

    if (first) begin
      dequeued <= '0;
    end else if (head_take) begin
      dequeued <= head_valid_word ? head_count : '0;
    end else begin
      dequeued <= dequeued + count_t'(taken);
    end
  end

  // successor with this cycle's return or announcement
  logic successor_closed;
  fill_t successor_fill;
  block_t successor_next;
  logic successor_row;
  logic successor_tried;

  always_comb begin
    successor_closed = nxt_closed;
    successor_fill = nxt_fill;
    successor_next = nxt_next;
    successor_row = nxt_row;
    successor_tried = nxt_tried;
    if (return_nxt && return_good) begin
      successor_closed = 1'b1;
      successor_fill = return_fill;
      successor_next = return_next;
      successor_row = 1'b1;
      successor_tried = 1'b0;
    end else if (announce_nxt) begin
      successor_closed = 1'b1;
      successor_fill = announce_fill;
      successor_next = announce_next;
      successor_tried = 1'b0;
    end else if (return_nxt && !return_early && !nxt_closed) begin
      // a prefetch issued before its block was watched may have missed the close, so only a watched read marks a block open
      successor_tried = 1'b1;
    end
  end

  // current and next block, fields guarded by their flags
  always_ff @(posedge clk) begin
    if (reset || retag) begin
      pointer <= 1'b0;
      cur_closed <= 1'b0;
      cur_row <= 1'b0;
      cur_tried <= 1'b0;
      nxt_closed <= 1'b0;
      nxt_row <= 1'b0;
      nxt_tried <= 1'b0;
    end else if (first || head_take) begin
      slot <= first ? 4'd0 : {1'b0, head_slot};
      cur_block <= first ? answer.block : head_block;
      cur_closed <= 1'b0;
      cur_row <= 1'b0;
      cur_tried <= 1'b0;
      nxt_closed <= 1'b0;
      nxt_row <= 1'b0;
      nxt_tried <= 1'b0;
    end else if (shift_twice) begin
      slot <= 4'd0;
      pointer <= !pointer;
      cur_block <= nxt_next;
      cur_closed <= 1'b0;
      cur_row <= 1'b0;
      cur_tried <= 1'b0;
      nxt_closed <= 1'b0;
      nxt_row <= 1'b0;
      nxt_tried <= 1'b0;
    end else if (shift) begin
      slot <= advanced[3:0] - cur_fill;
      pointer <= !pointer;
      cur_block <= cur_next;
      cur_closed <= successor_closed;
      cur_fill <= successor_fill;
      cur_next <= successor_next;
      cur_row <= successor_row;
      cur_tried <= successor_tried;
      nxt_closed <= 1'b0;
      nxt_row <= 1'b0;
      nxt_tried <= 1'b0;
    end else begin
      slot <= error ? {1'b0, advanced[2:0]} : advanced[3:0];

      if (return_cur && return_good) begin
        cur_closed <= 1'b1;
        cur_fill <= return_fill;
        cur_next <= return_next;
        cur_row <= 1'b1;
        cur_tried <= 1'b0;
      end else if (announce_cur) begin
        cur_closed <= 1'b1;
        cur_fill <= announce_fill;
        cur_next <= announce_next;
        cur_tried <= 1'b0;
      end else if (return_cur && !return_early && !cur_closed) begin
        cur_tried <= 1'b1;
      end

      nxt_closed <= successor_closed;
      nxt_fill <= successor_fill;
      nxt_next <= successor_next;
      nxt_row <= successor_row;
      nxt_tried <= successor_tried;
    end
  end

  // row buffers, one clock gate each
  logic write_enable [2];
  logic row_clock [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    row_t data;

    assign write_enable[b] = return_good && ((return_cur && pointer == 1'(b)) || (return_nxt && pointer != 1'(b)));

    qm_clock_gate u_gate (
      .clock(clk),
      .enable(write_enable[b]),
      .scan_enable(scan_en),
      .gated_clock(row_clock[b])
    );

    always_ff @(posedge row_clock[b]) begin
      data <= return_row;
    end

    assign rows[b] = data;
  end

  // successor prefetch predicted from the lookup stage
  logic [2:0] ahead;
  logic crossing;
  logic cross_seen;
  logic cross_wanted;

  assign ahead = {2'd0, hit0} + {2'd0, hit1} + 3'd1;
  assign crossing = (lookup_hit0 && {1'b0, ahead} >= cur_left) || (lookup_hit1 && {1'b0, ahead} + {3'd0, lookup_hit0} >= cur_left);

  // take no prefetch from a held lookup, because it would return before the shift and be dropped
  assign cross_wanted = !frozen && (crossing || cross_seen);

  always_ff @(posedge clk) begin
    if (reset || retag || first || head_take) begin
      cross_seen <= 1'b0;
    end else begin
      cross_seen <= (cross_seen || crossing) && !shift && !read_taken;
    end
  end

  // block reads
  logic want_cur;
  logic want_nxt;
  logic want_early;

  assign want_cur = !cur_row && !cur_tried;
  assign want_nxt = cur_row && !nxt_row && !nxt_tried;
  assign want_early = cur_row && nxt_row && cross_wanted;
  assign read_want = valid && head_valid && !error && !read_pending && (want_cur || want_nxt || want_early);
  assign read_early = cur_row && nxt_row;

  always_comb begin
    if (!cur_row) begin
      read_block = cur_block;
    end else if (!nxt_row) begin
      read_block = cur_next;
    end else begin
      read_block = nxt_next;
    end
  end

  // issue the next successor in the cycle its predecessor lands, so that a one-cycle bank conflict costs nothing
  assign chain_want = return_nxt && return_closed && !return_uncorrectable && !error && cur_row && cross_wanted;

  // early close of an open block that a stalled dequeue waits for
  assign close_want = needy && !close_pending && !filling && awaiting && (cur_closed ? nxt_tried : cur_tried);
  assign close_block = awaited;

  // eviction
  assign busy = filling || read_pending || close_pending;
  assign writeback_valid = valid && head_valid;

  always_comb begin
    writeback_word = '0;
    writeback_word.valid = 1'b1;
    writeback_word.block = cur_block;
    writeback_word.slot = slot[2:0];
    writeback_word.count = dequeued;
  end

endmodule
