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
  input  logic close_clean,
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
  input  logic release_grant,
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
  output block_t close_block,

  // a release outside the ports' lanes
  output logic release_want,
  output block_t release_block,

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

  // leave a used-up block in the cycle of its last take, for an open successor too, but never before its close
  assign shift_ready = (hit0 || hit1) && !error && cur_row && cur_closed;
  assign shift_needs[0] = left == 4'd0;
  assign shift_needs[1] = left == 4'd1;
  assign shift_needs[2] = left == 4'd2;
  assign twice_needs[1] = nxt_row && nxt_closed && left == 4'd0 && nxt_fill == 4'd1;
  assign twice_needs[2] = nxt_row && nxt_closed && ((left == 4'd0 && nxt_fill == 4'd2) || (left == 4'd1 && nxt_fill == 4'd1));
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
  assign shift = shift_idle || shift_taking || (release_grant && !owed_ready);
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
  logic [1:0] notice_mine;
  logic [1:0] notice_cur;
  logic [1:0] notice_nxt;
  logic [1:0] cur_added;
  logic [1:0] nxt_added;
  logic cur_shared;
  logic nxt_shared;
  logic adopt_cur;
  logic adopt_nxt;
  logic hand;
  logic adopt_first;
  logic first_early;
  logic owed_valid;
  logic owed_ready;

  assign cur_shared = cur_row && !cur_closed;
  assign nxt_shared = nxt_row && !nxt_closed;

  assign answer_mine = answer.valid && valid && answer.queue == queue;
  assign first = answer_mine && answer.kind == ANSWER_FIRST && !head_valid;
  assign no_cell = answer_mine && answer.kind == ANSWER_NO_CELL && close_pending;
  assign head_take = head_load && !head_valid && !first;

  // a notice of an open block whose row the entry shares adds the cell to that row as well
  assign notice_mine[0] = notice[0].valid && valid && notice[0].queue == queue;
  assign notice_mine[1] = notice[1].valid && valid && notice[1].queue == queue;

  always_comb begin
    notice_cells = 3'd0;
    cur_added = 2'd0;
    nxt_added = 2'd0;
    for (int l = 0; l < 2; l++) begin
      notice_hit[l] = notice_mine[l] && !filling;
      notice_cur[l] = notice_mine[l] && (((cur_shared || adopt_cur) && notice[l].block == cur_block)
                                         || (adopt_first && notice[l].block == capn_block));
      notice_nxt[l] = notice_mine[l] && (((nxt_shared || adopt_nxt) && notice[l].block == cur_next)
                                         || (hand && notice[l].block == capn_block));
      notice_cells = notice_cells + 3'(notice_hit[l]);
      cur_added = cur_added + 2'(notice_cur[l]);
      nxt_added = nxt_added + 2'(notice_nxt[l]);
    end
  end

  // capture of the queue's newest block from its notices, with its close. the decisions below read its state after
  // this cycle's notices, so that a row can be taken in the cycle in which its cell is counted
  logic cap_valid;
  block_t cap_block;
  logic cap_prev_valid;
  block_t cap_prev;
  logic [2:0] cap_from;
  fill_t cap_fill;
  logic cap_closed;
  block_t cap_next;
  logic cap_clean;
  row_t cap_row;
  logic cap_close;

  logic capn_valid;
  block_t capn_block;
  logic capn_prev_valid;
  block_t capn_prev;
  logic [2:0] capn_from;
  fill_t capn_fill;
  logic capn_closed;
  block_t capn_next;
  logic capn_clean;
  logic capn_ready;

  assign cap_close = close[0].valid && cap_valid && close[0].block == cap_block;

  always_comb begin
    capn_valid = cap_valid;
    capn_block = cap_block;
    capn_prev_valid = cap_prev_valid;
    capn_prev = cap_prev;
    capn_from = cap_from;
    capn_fill = cap_fill;
    capn_closed = cap_closed;
    capn_next = cap_next;
    capn_clean = cap_clean;
    // a close written while an injection waits may leave an error in the bank, which only a read shows
    if (cap_close) begin
      capn_closed = 1'b1;
      capn_next = close[0].next;
      capn_clean = cap_clean && close_clean;
    end
    for (int l = 0; l < 2; l++) begin
      if (notice_mine[l]) begin
        if (!capn_valid || notice[l].block != capn_block) begin
          capn_prev_valid = capn_valid;
          capn_prev = capn_block;
          capn_valid = 1'b1;
          capn_block = notice[l].block;
          capn_from = notice[l].slot;
          capn_closed = 1'b0;
          capn_clean = 1'b1;
        end
        capn_fill = {1'b0, notice[l].slot} + 4'd1;
      end
    end
    // the first notices that the capture takes of a block can come with that block's close, as after a retag
    if (close[0].valid && capn_valid && !cap_close && close[0].block == capn_block) begin
      capn_closed = 1'b1;
      capn_next = close[0].next;
      capn_clean = capn_clean && close_clean;
    end
    capn_ready = capn_valid && capn_clean && close_clean;
  end

  always_ff @(posedge clk) begin
    if (reset || retag) begin
      cap_valid <= 1'b0;
      cap_block <= '0;
      cap_prev_valid <= 1'b0;
      cap_prev <= '0;
      cap_from <= '0;
      cap_fill <= '0;
      cap_closed <= 1'b0;
      cap_next <= '0;
      cap_clean <= 1'b0;
    end else begin
      cap_valid <= capn_valid;
      cap_block <= capn_block;
      cap_prev_valid <= capn_prev_valid;
      cap_prev <= capn_prev;
      cap_from <= capn_from;
      cap_fill <= capn_fill;
      cap_closed <= capn_closed;
      cap_next <= capn_next;
      cap_clean <= capn_clean;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_capture
    logic [1:0] hit;
    logic capture_clock;
    slot_t data;

    assign hit[0] = notice_mine[0] && notice[0].slot == 3'(k);
    assign hit[1] = notice_mine[1] && notice[1].slot == 3'(k);

    qm_clock_gate u_gate (
      .clock(clk),
      .enable(hit[0] || hit[1]),
      .scan_enable(scan_en),
      .gated_clock(capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      data <= hit[1] ? notice[1].word : notice[0].word;
    end

    assign cap_row[16*k +: 16] = data;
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

  assign landing = (return_cur && return_good) || (announce_cur && announce_row && !cur_row);
  assign landing_fill = return_cur ? return_fill : announce_fill;

  // a row taken from the capture, in place of a read or of the close's row
  assign adopt_cur = valid && head_valid && !error && !cur_row && capn_ready && capn_block == cur_block
                     && {1'b0, capn_from} <= slot && !announced && !return_cur;
  assign adopt_nxt = valid && head_valid && !error && cur_row && cur_closed && !nxt_row && capn_ready
                     && capn_block == cur_next && capn_from == 3'd0 && !announced && !return_nxt;

  // a queue without a head block takes the first block it is noticed of as its head block, ahead of the FIRST
  // answer, and is not replaced until that answer has passed, since the tail side writes the head word
  assign adopt_first = valid && !head_valid && !filling && !error && capn_ready && !capn_prev_valid && capn_from == 3'd0
                       && !first;

  // a full shared block whose eight cells are all taken is left for the block noticed after it, without waiting for
  // its close, and its release waits for that close
  assign hand = valid && head_valid && !error && cur_shared && slot[3] && capn_ready && capn_prev_valid
                && capn_prev == cur_block && capn_block != cur_block && capn_from == 3'd0 && !owed_valid && !announced
                && !read_pending && !close_pending;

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
        if (first || adopt_first) begin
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
      spare_cells <= !filling && count > 15'(left);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      available <= '0;
      pending <= '0;
      avail_one <= 1'b0;
      avail_two <= 1'b0;
    end else if (count_load) begin
      available <= loaded;
      pending <= '0;
      avail_one <= loaded != 15'd0;
      avail_two <= loaded > 15'd1;
    end else if (no_cell) begin
      // a dequeue may take from the closed blocks in the cycle of the answer
      available <= loaded;
      pending <= -$signed({2'b00, taken});
      case (taken)
        2'd0: begin
          avail_one <= loaded > 15'd0;
          avail_two <= loaded > 15'd1;
        end
        2'd1: begin
          avail_one <= loaded > 15'd1;
          avail_two <= loaded > 15'd2;
        end
        default: begin
          avail_one <= loaded > 15'd2;
          avail_two <= loaded > 15'd3;
        end
      endcase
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
      successor_row = nxt_row ? close_clean : announce_row;
      successor_tried = 1'b0;
    end else if (adopt_nxt) begin
      successor_closed = capn_closed;
      successor_fill = capn_fill;
      successor_next = capn_next;
      successor_row = 1'b1;
      successor_tried = 1'b0;
    end else if (nxt_shared) begin
      successor_fill = nxt_fill + 4'(nxt_added);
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
    end else if (hand) begin
      slot <= 4'd0;
      left <= capn_fill;
      entered <= entered + 2'd1;
      pointer <= !pointer;
      cur_closed <= capn_closed;
      cur_row <= 1'b1;
      cur_tried <= 1'b0;
      nxt_closed <= 1'b0;
      nxt_row <= 1'b0;
      nxt_tried <= 1'b0;
    end else if (adopt_first) begin
      slot <= 4'd0;
      left <= capn_fill;
      cur_closed <= capn_closed;
      cur_row <= 1'b1;
      cur_tried <= 1'b0;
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
      end else if (adopt_cur) begin
        left <= capn_fill - slot;
      end else begin
        case (taken)
          2'd0: left <= left + 4'(cur_added);
          2'd1: left <= left + 4'(cur_added) - 4'd1;
          default: left <= left + 4'(cur_added) - 4'd2;
        endcase
      end

      // a shared row stays through its close, unless an injection may have corrupted the bank
      if (landing) begin
        cur_closed <= 1'b1;
        cur_row <= 1'b1;
        cur_tried <= 1'b0;
      end else if (announce_cur) begin
        cur_closed <= 1'b1;
        cur_row <= cur_row && close_clean;
        cur_tried <= 1'b0;
      end else if (adopt_cur) begin
        cur_closed <= capn_closed;
        cur_row <= 1'b1;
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
    end else if (hand || adopt_first) begin
      cur_block <= capn_block;
    end else if (first || head_take) begin
      cur_block <= first ? answer.block : head_block;
    end

    if (shift) begin
      cur_fill <= successor_fill;
      cur_next <= successor_next;
    end else if (hand || adopt_first) begin
      cur_fill <= capn_fill;
      cur_next <= capn_next;
    end else if (return_cur && return_good) begin
      cur_fill <= return_fill;
      cur_next <= return_next;
    end else if (announce_cur) begin
      cur_fill <= announce_fill;
      cur_next <= announce_next;
    end else if (adopt_cur) begin
      cur_fill <= capn_fill;
      cur_next <= capn_next;
    end

    nxt_fill <= successor_fill;
    nxt_next <= successor_next;
  end

  // row buffers, written whole by a read return, a close's row or the capture, and a slot at a time by notices
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic load;
    logic adopt;
    logic [1:0] lane;

    assign load = (return_good && ((return_cur && pointer == 1'(b)) || (return_nxt && pointer != 1'(b))))
                  || (announce_row && ((announce_cur && !cur_row && pointer == 1'(b))
                                       || (announce_nxt && !nxt_row && pointer != 1'(b))));
    assign adopt = ((adopt_cur || adopt_first) && pointer == 1'(b)) || ((adopt_nxt || hand) && pointer != 1'(b));
    assign lane[0] = pointer == 1'(b) ? notice_cur[0] : notice_nxt[0];
    assign lane[1] = pointer == 1'(b) ? notice_cur[1] : notice_nxt[1];

    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      logic [1:0] hit;
      logic slot_clock;
      slot_t data;

      assign hit[0] = lane[0] && notice[0].slot == 3'(k);
      assign hit[1] = lane[1] && notice[1].slot == 3'(k);

      qm_clock_gate u_gate (
        .clock(clk),
        .enable(load || adopt || hit[0] || hit[1]),
        .scan_enable(scan_en),
        .gated_clock(slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        if (hit[1]) begin
          data <= notice[1].word;
        end else if (hit[0]) begin
          data <= notice[0].word;
        end else if (adopt) begin
          data <= cap_row[16*k +: 16];
        end else begin
          data <= return_row[16*k +: 16];
        end
      end

      assign rows[b][16*k +: 16] = data;
    end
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
  assign want_cur = !cur_row && !cur_tried && !adopt_cur;
  assign want_nxt = cur_row && cur_closed && !nxt_row && !nxt_tried && !adopt_nxt;
  assign want_early = cur_row && nxt_row && nxt_closed && !frozen;
  assign read_want = read_idle && (want_cur || want_nxt || (want_early && cross_seen));
  assign read_due = read_want && (cross_seen || hit0 || hit1);
  assign read_near = read_idle && want_early && crossing;
  assign read_early = cur_row && nxt_row && nxt_closed;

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

  // early close of an open block whose first cells the capture missed, asked when a stalled dequeue waits for it,
  // when a dequeue reaches a block not yet read with cells counted, or when the last closed block is nearly used
  // up with cells beyond it. the tail side sends nothing for a block that has closed meanwhile
  assign close_want = !close_pending && !filling && awaiting
                      && ((needy && (cur_closed ? nxt_tried : cur_tried))
                          || ((hit0 || hit1) && !cur_row && !cur_closed && !cur_tried && !adopt_cur && avail_one)
                          || ((hit0 || hit1) && cur_row && cur_closed && !nxt_row && nxt_tried && !adopt_nxt
                              && left <= 4'd4 && spare_cells));
  assign close_block = awaited;

  always_ff @(posedge clk) begin
    if (reset || retag) begin
      first_early <= 1'b0;
    end else if (adopt_first) begin
      first_early <= 1'b1;
    end else if (answer_mine && answer.kind == ANSWER_FIRST) begin
      first_early <= 1'b0;
    end
  end

  // the block left by a hand-over, released once its close has passed
  block_t owed_block;
  logic owed_closed;

  always_ff @(posedge clk) begin
    if (reset || retag) begin
      owed_valid <= 1'b0;
      owed_block <= '0;
      owed_closed <= 1'b0;
    end else if (hand) begin
      owed_valid <= 1'b1;
      owed_block <= cur_block;
      owed_closed <= 1'b0;
    end else begin
      if (release_grant && owed_ready) begin
        owed_valid <= 1'b0;
      end
      if (close[0].valid && close[0].block == owed_block) begin
        owed_closed <= 1'b1;
      end
    end
  end

  assign owed_ready = owed_valid && owed_closed;

  // a used-up block left once closed, without a dequeue, or the block owed by a hand-over
  assign release_want = owed_ready
                        || (valid && head_valid && !error && cur_row && cur_closed && left == 4'd0 && !hit0 && !hit1);
  assign release_block = owed_ready ? owed_block : cur_block;

  // an entry that has used up its block keeps it until the block is closed and left, so that its head word is never
  // written with a slot past the block's end
  assign busy = filling || read_pending || close_pending || owed_valid || first_early || (cur_row && left == 4'd0 && (cur_closed || slot[3]));
  assign writeback_valid = valid && head_valid;

  always_comb begin
    writeback_word = '0;
    writeback_word.valid = 1'b1;
    writeback_word.block = cur_block;
    writeback_word.slot = slot[2:0];
    writeback_word.count = {1'b0, dequeued};
  end

endmodule
