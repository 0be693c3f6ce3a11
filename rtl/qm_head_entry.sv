module qm_head_entry
  import qm_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // update and lookup stages
  input  logic hit0,
  input  logic hit1,
  input  logic go0,
  input  logic go1,
  input  logic frozen,
  input  logic lookup_hit0,
  input  logic lookup_hit1,

  // ordered stream, registered
  input  close_t close [2],
  input  logic close_row,
  input  answer_t answer,
  input  notice_t notice [2],

  // block read return
  input  logic return_valid,
  input  logic [1:0] return_tag,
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
  input  logic [14:0] head_count,
  input  logic count_load,
  input  logic [14:0] count_available,

  // grants from the shared registers
  input  logic read_taken,
  input  logic read_dropped,
  input  logic close_taken,
  input  logic ahead_taken,
  input  logic used_clear,

  // tag
  output logic valid,
  output queue_t queue,
  output logic used,
  output logic busy,

  // outcome for each port, meaningful when hit
  output logic hold [2],
  output logic [1:0] status [2],
  output block_t cur_block,
  output block_t cur_next,
  output logic [3:0] slot,
  output logic pointer,
  output logic beyond [2],
  output logic beyond_offset,
  output logic last [2],
  output logic shift,
  output logic shift_twice,

  // block read wanted
  output logic read_want,
  output logic read_due,
  output logic read_near,
  output block_t read_block,
  output logic [1:0] read_tag,
  output logic read_early,
  output logic chain_want,

  // early close wanted
  output logic close_want,
  output logic ahead_want,
  output block_t close_block,

  // eviction
  output logic writeback_valid,
  output head_word_t writeback_word,

  output row_t rows [2]
);

  logic filling;
  logic head_valid;
  logic error;
  logic [3:0] left;
  logic [1:0] entered;
  logic [14:0] available;
  logic [14:0] dequeued;
  logic read_pending;
  logic close_pending;
  logic needy;
  logic engaged;
  logic ahead_sent;
  logic spare_cells;

  logic cur_closed;
  fill_t cur_fill;
  logic cur_row;
  logic cur_tried;

  logic nxt_closed;
  fill_t nxt_fill;
  block_t nxt_next;
  logic nxt_row;
  logic nxt_tried;

  // cells ready in the rows
  logic ready_one;
  logic ready_two;

  assign ready_one = error || (cur_row && (left != 4'd0 || nxt_row));
  assign ready_two = error || (cur_row && (left > 4'd1 || (left != 4'd0 && nxt_row) || (nxt_row && nxt_fill > 4'd1)));

  // cells known
  logic avail_one;
  logic avail_two;
  logic avail_is_one;
  logic avail_is_two;
  logic [4:0] count_at_least;

  assign avail_is_one = avail_one && !avail_two;
  assign avail_is_two = count_at_least[2] && !count_at_least[3];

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

  assign hold[0] = filling || (avail_one && !ready_one);
  assign hold[1] = filling || (avail_two && !ready_two);
  assign last[0] = take0 && avail_is_one;
  assign last[1] = take1 && (hit0 ? avail_is_two : avail_is_one);

  // cells past the current block, port 1 one further on a shared entry
  assign beyond[0] = !error && left == 4'd0;
  assign beyond[1] = !error && (hit0 ? left < 4'd2 : left == 4'd0);
  assign beyond_offset = hit0 && left == 4'd0;

  assign status[0] = empty0 ? STATUS_EMPTY : error ? STATUS_DESC : STATUS_CELL;
  assign status[1] = empty1 ? STATUS_EMPTY : error ? STATUS_DESC : STATUS_CELL;

  // head index loop
  logic [1:0] taken;
  logic [3:0] advanced;
  logic [3:0] overflow;
  logic took_one;
  logic took_two;
  logic shift_ready;
  logic [2:0] shift_needs;
  logic [2:1] twice_needs;
  logic shift_idle;
  logic shift_taking;
  logic twice_taking;

  // each port goes on its own, so every late choice below is indexed by {go1, go0}
  logic [1:0] taken_choice [4];
  logic [3:0] shift_choice;
  logic [3:0] twice_choice;

  assign taken_choice[0] = 2'd0;
  assign taken_choice[1] = {1'b0, take0};
  assign taken_choice[2] = {1'b0, take1};
  assign taken_choice[3] = {take0 && take1, take0 != take1};
  assign taken = taken_choice[{go1, go0}];
  assign took_two = taken[1];
  assign took_one = taken[0];

  always_comb begin
    case (taken)
      2'd0: begin
        advanced = slot;
        overflow = 4'd0;
      end
      2'd1: begin
        advanced = slot + 4'd1;
        overflow = 4'd1 - left;
      end
      default: begin
        advanced = slot + 4'd2;
        overflow = 4'd2 - left;
      end
    endcase
  end

  // leave a consumed block in the cycle of its last take, for an open successor too, so that the block is released at once
  assign shift_ready = (hit0 || hit1) && !error && cur_row;
  assign shift_needs[0] = left == 4'd0;
  assign shift_needs[1] = left == 4'd1;
  assign shift_needs[2] = left == 4'd2;
  assign twice_needs[1] = nxt_row && left == 4'd0 && nxt_fill == 4'd1;
  assign twice_needs[2] = nxt_row && ((left == 4'd0 && nxt_fill == 4'd2) || (left == 4'd1 && nxt_fill == 4'd1));
  assign shift_idle = shift_ready && shift_needs[0];
  assign shift_choice[0] = 1'b0;
  assign shift_choice[1] = shift_ready && shift_needs[1] && take0;
  assign shift_choice[2] = shift_ready && shift_needs[1] && take1;
  assign shift_choice[3] = shift_ready && ((shift_needs[1] && (take0 || take1)) || (shift_needs[2] && take0 && take1));
  assign twice_choice[0] = 1'b0;
  assign twice_choice[1] = shift_ready && twice_needs[1] && take0;
  assign twice_choice[2] = shift_ready && twice_needs[1] && take1;
  assign twice_choice[3] = shift_ready && ((twice_needs[1] && (take0 || take1)) || (twice_needs[2] && take0 && take1));
  assign shift_taking = shift_choice[{go1, go0}];
  assign twice_taking = twice_choice[{go1, go0}];
  assign shift = shift_idle || shift_taking;
  assign shift_twice = twice_taking;

  // announcements for the awaited block
  block_t awaited;
  logic awaiting;
  logic [1:0] close_hit;
  logic announced;
  logic announce_row;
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
  assign announce_row = close_hit[0] && close_row;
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

  // read return, matched by the blocks entered since the issue and dropped when it no longer fits a position
  logic return_cur;
  logic return_nxt;
  logic return_good;
  logic awaited_closing;

  assign return_cur = return_valid && head_valid && !cur_row && return_tag == entered;
  assign return_nxt = return_valid && cur_closed && !nxt_row && return_tag == entered + 2'd1;
  assign return_good = return_closed || return_uncorrectable;
  assign awaited_closing = announced || (return_cur && return_good && !cur_closed) || (return_nxt && return_good && !nxt_closed);

  // row of the current block landing, from a read or with its close
  logic landing;
  fill_t landing_fill;

  assign landing = (return_cur && return_good) || (announce_cur && announce_row);
  assign landing_fill = return_cur ? return_fill : announce_fill;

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
      engaged <= 1'b0;
      ahead_sent <= 1'b0;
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
          used <= (hit0 && go0) || (hit1 && go1);
        end else if ((hit0 && go0) || (hit1 && go1)) begin
          used <= 1'b1;
        end
      end

      if (read_taken) begin
        read_pending <= 1'b1;
      end else if (return_valid || read_dropped) begin
        read_pending <= 1'b0;
      end

      if (close_taken && !awaited_closing) begin
        close_pending <= 1'b1;
      end else if (retag || awaited_closing || no_cell) begin
        close_pending <= 1'b0;
      end

      needy <= ((hit0 && short0) || (hit1 && short1)) && !awaited_closing && !no_cell;

      if (retag || first || head_take || shift) begin
        engaged <= 1'b0;
      end else if ((hit0 && go0) || (hit1 && go1)) begin
        engaged <= 1'b1;
      end

      if (retag || first || head_take || shift || awaited_closing) begin
        ahead_sent <= 1'b0;
      end else if (ahead_taken) begin
        ahead_sent <= 1'b1;
      end
    end
  end

  // counts, loaded once the head word is in, then moved by notices and takes
  // the takes come late through the stall, so the count lags by one registered change and the stall reads two flags,
  // which compare the count against small thresholds formed ahead
  logic signed [3:0] pending;
  logic signed [3:0] count_delta;
  logic [14:0] count;
  logic [6:0] available_at_least;
  logic [4:1] noticed_at_least;
  logic [14:0] loaded;
  logic [3:0] dequeued_low;
  logic [11:0] dequeued_high;

  assign count = available + {{11{pending[3]}}, pending};
  assign available_at_least[0] = 1'b1;
  assign count_delta = $signed({1'b0, notice_cells}) - $signed({2'b00, taken});
  assign loaded = count_load ? count_available : 15'(closed_cells);
  assign dequeued_low = {1'b0, dequeued[2:0]} + {2'd0, taken};
  assign dequeued_high = dequeued_low[3] ? dequeued[14:3] + 12'd1 : dequeued[14:3];

  always_comb begin
    for (int k = 1; k <= 6; k++) begin
      available_at_least[k] = available >= 15'(k);
    end
    for (int k = 0; k <= 4; k++) begin
      logic signed [4:0] need;
      need = 5'(k) - {pending[3], pending};
      count_at_least[k] = need <= 0 || available_at_least[need[2:0]];
    end
    for (int k = 1; k <= 4; k++) begin
      noticed_at_least[k] = notice_cells >= 3'(k) || count_at_least[3'(k) - notice_cells];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_cells <= 1'b0;
    end else begin
      spare_cells <= count > 15'(left);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      available <= '0;
      pending <= '0;
      avail_one <= 1'b0;
      avail_two <= 1'b0;
    end else if (count_load || no_cell) begin
      available <= loaded;
      pending <= '0;
      avail_one <= loaded != 15'd0;
      avail_two <= loaded > 15'd1;
    end else begin
      available <= count;
      pending <= count_delta;
      case (taken)
        2'd0: begin
          avail_one <= noticed_at_least[1];
          avail_two <= noticed_at_least[2];
        end
        2'd1: begin
          avail_one <= noticed_at_least[2];
          avail_two <= noticed_at_least[3];
        end
        default: begin
          avail_one <= noticed_at_least[3];
          avail_two <= noticed_at_least[4];
        end
      endcase
    end

    if (first) begin
      dequeued <= '0;
    end else if (head_take) begin
      dequeued <= head_valid_word ? head_count : '0;
    end else begin
      dequeued <= {dequeued_high, dequeued_low[2:0]};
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
      successor_row = announce_row;
      successor_tried = 1'b0;
    end else if (return_nxt && !return_early && !nxt_closed) begin
      // a prefetch issued before its block was watched may have missed the close, so only a watched read marks a block open
      successor_tried = 1'b1;
    end
  end

  // current and next block, fields guarded by their flags
  // the late shifts are tested first, which is safe because a fill only ever meets an entry without a head block
  always_ff @(posedge clk) begin
    if (reset || retag) begin
      pointer <= 1'b0;
      left <= 4'd0;
      entered <= 2'd0;
      cur_closed <= 1'b0;
      cur_row <= 1'b0;
      cur_tried <= 1'b0;
      nxt_closed <= 1'b0;
      nxt_row <= 1'b0;
      nxt_tried <= 1'b0;
    end else if (shift_twice) begin
      slot <= 4'd0;
      left <= 4'd0;
      entered <= entered + 2'd2;
      pointer <= !pointer;
      cur_closed <= 1'b0;
      cur_row <= 1'b0;
      cur_tried <= 1'b0;
      nxt_closed <= 1'b0;
      nxt_row <= 1'b0;
      nxt_tried <= 1'b0;
    end else if (shift) begin
      slot <= overflow;
      left <= successor_row ? successor_fill - overflow : 4'd0;
      entered <= entered + 2'd1;
      pointer <= !pointer;
      cur_closed <= successor_closed;
      cur_row <= successor_row;
      cur_tried <= successor_tried;
      nxt_closed <= 1'b0;
      nxt_row <= 1'b0;
      nxt_tried <= 1'b0;
    end else if (first || head_take) begin
      slot <= first ? 4'd0 : {1'b0, head_slot};
      left <= 4'd0;
      cur_closed <= 1'b0;
      cur_row <= 1'b0;
      cur_tried <= 1'b0;
      nxt_closed <= 1'b0;
      nxt_row <= 1'b0;
      nxt_tried <= 1'b0;
    end else begin
      slot <= error ? {1'b0, advanced[2:0]} : advanced;
      if (landing) begin
        left <= landing_fill - slot;
      end else begin
        case (taken)
          2'd0: left <= left;
          2'd1: left <= left - 4'd1;
          default: left <= left - 4'd2;
        endcase
      end

      if (landing) begin
        cur_closed <= 1'b1;
        cur_row <= 1'b1;
        cur_tried <= 1'b0;
      end else if (announce_cur) begin
        cur_closed <= 1'b1;
        cur_tried <= 1'b0;
      end else if (return_cur && !return_early && !cur_closed) begin
        cur_tried <= 1'b1;
      end

      nxt_closed <= successor_closed;
      nxt_row <= successor_row;
      nxt_tried <= successor_tried;
    end
  end

  // block numbers and fills, with the late shifts as the last choice
  // a fill or a next block is read only while its closed flag is set, so those fields skip the clears above
  always_ff @(posedge clk) begin
    if (shift_twice) begin
      cur_block <= nxt_next;
    end else if (shift) begin
      cur_block <= cur_next;
    end else if (first || head_take) begin
      cur_block <= first ? answer.block : head_block;
    end

    if (shift) begin
      cur_fill <= successor_fill;
      cur_next <= successor_next;
    end else if (return_cur && return_good) begin
      cur_fill <= return_fill;
      cur_next <= return_next;
    end else if (announce_cur) begin
      cur_fill <= announce_fill;
      cur_next <= announce_next;
    end

    nxt_fill <= successor_fill;
    nxt_next <= successor_next;
  end

  // row buffers, one clock gate each, written by a read return or by a close that brings its row
  logic write_enable [2];
  logic row_clock [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    row_t data;

    assign write_enable[b] = (return_good && ((return_cur && pointer == 1'(b)) || (return_nxt && pointer != 1'(b))))
                             || (announce_row && ((announce_cur && pointer == 1'(b)) || (announce_nxt && pointer != 1'(b))));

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

  // successor prefetch predicted from the lookup stage, with the block ends formed from registers ahead of the hits
  logic [3:0] ahead;
  logic near_one;
  logic near_two;
  logic near [2];
  logic crossing;
  logic cross_seen;
  logic cross_wanted;

  assign ahead = {3'd0, hit0} + {3'd0, hit1} + 4'd1;
  assign near_one = ahead >= left;
  assign near_two = ahead + 4'd1 >= left;
  assign near[0] = lookup_hit0 && (lookup_hit1 ? near_two : near_one);
  assign near[1] = lookup_hit1 && near_one;
  assign crossing = near[0] || near[1];

  // take no prefetch from a held lookup, because it would return before the shift and be dropped
  assign cross_wanted = !frozen && (crossing || cross_seen);

  always_ff @(posedge clk) begin
    if (reset || retag || first || head_take) begin
      cross_seen <= 1'b0;
    end else begin
      cross_seen <= (cross_seen || crossing || read_dropped) && !shift && !read_taken;
    end
  end

  // block reads, those wanted for a lookup of this cycle apart
  logic read_idle;
  logic want_cur;
  logic want_nxt;
  logic want_early;

  assign read_idle = valid && head_valid && !error && !read_pending;
  assign want_cur = !cur_row && !cur_tried;
  assign want_nxt = cur_row && !nxt_row && !nxt_tried;
  assign want_early = cur_row && nxt_row && !frozen;
  assign read_want = read_idle && (want_cur || want_nxt || (want_early && cross_seen));
  assign read_due = read_want && (cross_seen || hit0 || hit1);
  assign read_near = read_idle && want_early && crossing;
  assign read_early = cur_row && nxt_row;

  always_comb begin
    if (!cur_row) begin
      read_block = cur_block;
      read_tag = entered;
    end else if (!nxt_row) begin
      read_block = cur_next;
      read_tag = entered + 2'd1;
    end else begin
      read_block = nxt_next;
      read_tag = entered + 2'd2;
    end
  end

  // issue the next successor in the cycle its predecessor lands, so that a one-cycle bank conflict costs nothing
  assign chain_want = return_nxt && return_closed && !return_uncorrectable && !error && cur_row && cross_wanted;

  // early close of an open block that a stalled dequeue waits for
  assign close_want = needy && !close_pending && !filling && awaiting && (cur_closed ? nxt_tried : cur_tried);
  assign close_block = awaited;

  // close the open successor ahead of need once a dequeue has reached the last closed block and cells lie beyond
  // it, so that the close and the fill overlap the cells still left. a dequeue of a block whose read has not come
  // back asks at once, because the tail side ignores the request if the block has closed meanwhile. the tail side
  // may drop either request, and the close then waits for a dequeue that needs it
  assign ahead_want = spare_cells && !ahead_sent && !close_pending && !needy && !filling && awaiting
                      && ((engaged && cur_closed && cur_row && !nxt_closed && nxt_tried && left <= 4'd4)
                          || ((hit0 || hit1) && !cur_closed && !cur_tried));

  // eviction
  assign busy = filling || read_pending || close_pending;
  assign writeback_valid = valid && head_valid;

  always_comb begin
    writeback_word = '0;
    writeback_word.valid = 1'b1;
    writeback_word.block = cur_block;
    writeback_word.slot = slot[2:0];
    writeback_word.count = {1'b0, dequeued};
  end

endmodule
