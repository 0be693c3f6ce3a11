module qm_tail_cache
  import qm_pkg::*;
#(
  parameter int TAIL_ENTRIES = 16,
  parameter int PENDING_ROWS = 6,
  parameter int CLOSE_BLOCKS = QUEUES,
  parameter int WORD_ENTRIES = 6,
  parameter int ROW_ENTRIES = 6
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic init_done,
  input  logic [11:0] free_blocks,

  // enqueue lanes, already in the port registers
  input  logic enq_valid [2],
  input  queue_t enq_queue [2],
  input  slot_t enq_slot [2],
  output logic enq_advance,
  output logic result_valid [2],
  output cell_t result_cell [2],

  // requests from the head side
  input  request_t request,
  output logic request_ready,

  // blocks offered by the allocator
  input  logic offer_valid [2],
  input  block_t offer_block [2],
  output logic offer_take [2],

  // ordered stream
  output close_t close [2],
  output row_t announce_row,
  output answer_t answer,
  output notice_t notice [2],

  // banks
  output bank_write_t tail_write [2],
  input  logic tail_write_grant [2],
  output bank_read_t tail_read [2],
  input  logic tail_read_grant [2],
  input  logic tail_read_valid [2],
  input  row_t tail_read_row [2],

  // queue state
  output state_read_t tail_state_read [2],
  input  logic tail_state_read_grant [2],
  input  logic tail_state_read_valid [2],
  input  logic [63:0] tail_state_read_data [2],
  output state_write_t tail_state_write [2],
  input  logic tail_state_write_grant [2]
);

  localparam int ENTRY_BITS = $clog2(TAIL_ENTRIES);
  localparam int ROW_BITS = $clog2(PENDING_ROWS);
  localparam int WORD_BITS = $clog2(WORD_ENTRIES);
  localparam int PIN_BITS = $clog2(2 * PENDING_ROWS + 2);


  typedef logic [TAIL_ENTRIES-1:0] entry_vector_t;
  typedef logic [ENTRY_BITS-1:0] entry_index_t;
  typedef logic [WORD_ENTRIES-1:0] word_vector_t;
  typedef logic [WORD_BITS-1:0] word_index_t;
  typedef logic [ROW_BITS-1:0] row_index_t;

  typedef struct packed {
    logic word_valid;
    block_t block;
    logic [2:0] fill;
    logic [2:0] base;
    count_t count;
  } state_t;

  typedef struct packed {
    logic valid;
    entry_index_t entry;
    queue_t queue;
    slot_t slot;
  } lane_t;

  function automatic entry_vector_t lowest_entry(entry_vector_t vector);
    lowest_entry = vector & (~vector + entry_vector_t'(1));
  endfunction

  function automatic entry_vector_t highest_entry(entry_vector_t vector);
    entry_vector_t reversed;
    entry_vector_t picked;
    for (int i = 0; i < TAIL_ENTRIES; i++) begin
      reversed[i] = vector[TAIL_ENTRIES - 1 - i];
    end
    picked = reversed & (~reversed + entry_vector_t'(1));
    for (int i = 0; i < TAIL_ENTRIES; i++) begin
      highest_entry[i] = picked[TAIL_ENTRIES - 1 - i];
    end
  endfunction

  function automatic entry_index_t encode_entry(entry_vector_t onehot);
    encode_entry = '0;
    for (int i = 0; i < TAIL_ENTRIES; i++) begin
      if (onehot[i]) begin
        encode_entry = encode_entry | entry_index_t'(i);
      end
    end
  endfunction

  function automatic entry_vector_t decode_entry(entry_index_t index);
    decode_entry = entry_vector_t'(1) << index;
  endfunction

  function automatic state_t select_state(state_t [TAIL_ENTRIES-1:0] states, entry_vector_t select);
    select_state = '0;
    for (int i = 0; i < TAIL_ENTRIES; i++) begin
      if (select[i]) begin
        select_state = select_state | states[i];
      end
    end
  endfunction

  function automatic word_vector_t lowest_word(word_vector_t vector);
    lowest_word = vector & (~vector + word_vector_t'(1));
  endfunction

  function automatic word_index_t encode_word(word_vector_t onehot);
    encode_word = '0;
    for (int i = 0; i < WORD_ENTRIES; i++) begin
      if (onehot[i]) begin
        encode_word = encode_word | word_index_t'(i);
      end
    end
  endfunction

  function automatic slot_t with_parity(logic [13:0] content);
    slot_t slot;
    slot = {content, 2'd0};
    slot.parity = slot_parity(slot);
    with_parity = slot;
  endfunction

  // cache entries
  entry_vector_t entry_valid;
  entry_vector_t entry_loading;
  entry_vector_t entry_requested;
  entry_vector_t entry_blocked;
  entry_vector_t entry_dirty;
  entry_vector_t entry_pinned;
  queue_t [TAIL_ENTRIES-1:0] entry_queue;
  state_t [TAIL_ENTRIES-1:0] entry_state;
  word_index_t [TAIL_ENTRIES-1:0] entry_wait;
  logic [TAIL_ENTRIES-1:0][1:0][13:0] entry_stash;
  row_t [TAIL_ENTRIES-1:0] entry_row;
  logic [TAIL_ENTRIES-1:0][PIN_BITS-1:0] entry_pins;

  // pending rows
  lane_t [PENDING_ROWS-1:0][1:0] pending;
  row_index_t pending_head;
  row_index_t pending_tail;
  logic [ROW_BITS:0] pending_count;
  logic [1:0] head_done;
  logic pending_push;
  logic pending_pop;

  // the oldest pending row again, with its entries one-hot
  lane_t [1:0] head_row;
  entry_vector_t head_select [2];
  logic head_same;

  // request held at the port, then in its own slot with an entry
  request_t request_held;
  logic slot_valid;
  logic slot_kind;
  queue_t slot_queue;
  block_t slot_block;
  entry_index_t slot_entry;
  entry_vector_t close_hold;
  logic close_turn;
  logic close_first;

  // word write-back pool and first block register
  word_vector_t word_used;
  word_vector_t word_issued;
  queue_t [WORD_ENTRIES-1:0] word_queue;
  logic [WORD_ENTRIES-1:0][63:0] word_data;
  logic first_valid;
  logic first_issued;
  logic first_written;
  queue_t first_queue;
  block_t first_block;

  // state write channels
  state_write_t write_channel [2];
  logic write_first [2];
  word_index_t write_tag [2];
  logic write_done [2];

  // row write-back, two inserts a cycle
  logic row_insert_valid [2];
  logic row_insert_close [2];
  block_t row_insert_block [2];
  row_t row_insert_row [2];
  logic [2:0] row_insert_base [2];
  queue_t row_insert_queue [2];
  fill_t row_insert_fill [2];
  block_t row_insert_next [2];
  logic row_insert_paired;
  logic [2:0] row_room;
  logic close_pending;

  qm_tail_writeback #(
    .ENTRIES(ROW_ENTRIES)
  ) u_writeback (
    .clk,
    .reset,
    .insert_valid(row_insert_valid),
    .insert_close(row_insert_close),
    .insert_block(row_insert_block),
    .insert_row(row_insert_row),
    .insert_base(row_insert_base),
    .insert_queue(row_insert_queue),
    .insert_fill(row_insert_fill),
    .insert_next(row_insert_next),
    .insert_paired(row_insert_paired),
    .room(row_room),
    .query_queue(slot_queue),
    .close_pending,
    .first_busy(first_valid),
    .first_queue,
    .tail_write,
    .tail_write_grant,
    .tail_read,
    .tail_read_grant,
    .tail_read_valid,
    .tail_read_row,
    .close,
    .close_row(announce_row)
  );

  // lookup
  entry_vector_t lookup_hit [3];
  logic lookup_valid [3];
  queue_t lookup_queue [3];
  word_vector_t lookup_word [3];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lookup_valid[lane] = enq_valid[lane];
      lookup_queue[lane] = enq_queue[lane];
    end
    lookup_valid[2] = request_held.valid && !slot_valid;
    lookup_queue[2] = request_held.queue;
    for (int lane = 0; lane < 3; lane++) begin
      for (int i = 0; i < TAIL_ENTRIES; i++) begin
        lookup_hit[lane][i] = entry_valid[i] && entry_queue[i] == lookup_queue[lane];
      end
      for (int w = 0; w < WORD_ENTRIES; w++) begin
        lookup_word[lane][w] = word_used[w] && word_queue[w] == lookup_queue[lane];
      end
    end
  end

  // victims are clean enough to leave as a word alone
  entry_vector_t candidates;
  entry_vector_t victim_low;
  entry_vector_t victim_high;
  logic victim_two;
  logic victims_short;

  // empty entries go first, so that a queue is evicted only while every entry is in use
  entry_vector_t vacant_low;
  entry_vector_t vacant_high;
  logic vacant_any;
  logic vacant_two;

  always_comb begin
    vacant_low = lowest_entry(~entry_valid);
    vacant_high = highest_entry(~entry_valid);
    vacant_any = entry_valid != '1;
    vacant_two = vacant_any && vacant_low != vacant_high;
  end

  always_comb begin
    entry_vector_t matched;
    matched = '0;
    for (int lane = 0; lane < 3; lane++) begin
      if (lookup_valid[lane]) begin
        matched = matched | lookup_hit[lane];
      end
    end
    for (int i = 0; i < TAIL_ENTRIES; i++) begin
      candidates[i] = !entry_valid[i]
                      || (!entry_pinned[i] && !entry_loading[i] && !matched[i]
                          && entry_state[i].fill - entry_state[i].base <= 3'd2);
    end
    victim_low = vacant_any ? vacant_low : lowest_entry(candidates);

    // a lone empty entry is masked out of the second pick, because it is also the highest candidate
    victim_high = vacant_two ? vacant_high : highest_entry(candidates & ~vacant_low);
    victim_two = vacant_two || (candidates & ~victim_low) != '0;
  end

  // flushes count the entries that qualify before this cycle's lookups, which keeps the lookup off the
  // write-back inserts
  always_comb begin
    int count;
    count = 0;
    for (int i = 0; i < TAIL_ENTRIES; i++) begin
      count = count + ((!entry_valid[i] || (!entry_pinned[i] && !entry_loading[i]
                                            && entry_state[i].fill - entry_state[i].base <= 3'd2)) ? 1 : 0);
    end
    victims_short = count < 4;
  end

  // lookup decisions, the request first
  logic request_same [2];
  logic request_go;
  logic request_miss;
  logic lanes_go;
  logic lane_miss [2];
  logic lane1_chained;
  entry_index_t lookup_entry [3];
  logic allocate [3];
  logic allocate_high [3];
  entry_index_t allocate_entry [3];
  logic word_room;

  always_comb begin
    int free_words;
    int victims;
    int wanted;
    free_words = 0;
    for (int w = 0; w < WORD_ENTRIES; w++) begin
      if (!word_used[w]) begin
        free_words++;
      end
    end
    word_room = free_words >= 2;

    lane1_chained = enq_valid[0] && enq_valid[1] && enq_queue[0] == enq_queue[1];
    for (int lane = 0; lane < 2; lane++) begin
      request_same[lane] = enq_valid[lane] && enq_queue[lane] == request_held.queue;
    end
    lane_miss[0] = enq_valid[0] && lookup_hit[0] == '0;
    lane_miss[1] = enq_valid[1] && !lane1_chained && lookup_hit[1] == '0;
    request_miss = lookup_hit[2] == '0;

    // a request meeting a missing lane of its queue waits a cycle and then hits
    request_go = lookup_valid[2] && init_done
                 && !(request_miss && (request_same[0] || request_same[1]))
                 && (!request_miss || (candidates != '0 && word_room));
    victims = (request_go && request_miss) ? 1 : 0;

    wanted = (lane_miss[0] ? 1 : 0) + (lane_miss[1] ? 1 : 0);
    lanes_go = (enq_valid[0] || enq_valid[1]) && init_done && int'(pending_count) < PENDING_ROWS;
    if (wanted != 0) begin
      if (!word_room || victims + wanted > (candidates == '0 ? 0 : (victim_two ? 2 : 1))) begin
        lanes_go = 1'b0;
      end
    end

    for (int lane = 0; lane < 3; lane++) begin
      allocate[lane] = 1'b0;
      allocate_high[lane] = 1'b0;
      allocate_entry[lane] = '0;
      lookup_entry[lane] = encode_entry(lookup_hit[lane]);
    end
    if (request_go && request_miss) begin
      allocate[2] = 1'b1;
      allocate_entry[2] = encode_entry(victim_low);
      lookup_entry[2] = allocate_entry[2];
    end
    if (lanes_go) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_miss[lane]) begin
          allocate[lane] = 1'b1;
          allocate_high[lane] = victims != 0;
          allocate_entry[lane] = encode_entry(allocate_high[lane] ? victim_high : victim_low);
          lookup_entry[lane] = allocate_entry[lane];
          victims++;
        end
      end
      if (lane1_chained) begin
        lookup_entry[1] = lookup_entry[0];
      end
    end
  end

    // both lanes move together, so a row never mixes requests of different edges
  assign enq_advance = lanes_go || (!enq_valid[0] && !enq_valid[1]);

  // head row
  lane_t head_lane [2];
  logic head_active [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      head_lane[lane] = head_row[lane];
      head_active[lane] = pending_count != '0 && head_lane[lane].valid && !head_done[lane];
    end
  end

  assign pending_push = lanes_go;
  assign pending_pop = pending_count != '0 && (!head_active[0] || lane_apply[0]) && (!head_active[1] || lane_apply[1]);

  // closes ahead of the apply decisions
  logic close_intent [2];

  always_comb begin
    state_t first_state;
    state_t other_state;
    first_state = select_state(entry_state, head_select[0]);
    other_state = select_state(entry_state, head_select[1]);
    close_intent[0] = head_active[0] && first_state.word_valid && first_state.fill == 3'd7;
    if (head_active[0] && head_same) begin
      close_intent[1] = head_active[1] && first_state.word_valid && first_state.fill == 3'd6;
    end else begin
      close_intent[1] = head_active[1] && other_state.word_valid && other_state.fill == 3'd7;
    end
  end

  // apply
  logic [1:0] close_source;
  logic free_one;
  logic free_two;
  state_t lane_in [2];
  state_t lane_out [2];
  logic lane_first [2];
  logic lane_close [2];
  logic lane_apply [2];
  logic [2:0] lane_position [2];
  block_t lane_cell_block [2];
  logic lane_take [2];
  logic lane_choice [2];
  logic chained_apply;

  // enqueues already taken may use the reserve down to the blocks kept for early closes
  always_comb begin
    free_one = free_blocks > 12'(CLOSE_BLOCKS);
    free_two = free_blocks > 12'(CLOSE_BLOCKS + 1);
  end

  always_comb begin
    logic taken;
    logic taken_choice;
    logic first_taken;
    logic close_taken;
    taken = 1'b0;
    taken_choice = 1'b0;
    first_taken = first_valid || close_first;
    close_taken = 1'b0;
    chained_apply = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      logic ready;
      logic need;
      logic prefer;
      ready = head_active[lane] && (entry_loading & head_select[lane]) == '0;
      if (lane == 1 && head_active[0] && head_same) begin
        chained_apply = 1'b1;
        lane_in[lane] = lane_out[0];
        ready = ready && lane_apply[0];
      end else begin
        lane_in[lane] = select_state(entry_state, head_select[lane]);
      end
      if (lane == 1 && head_active[0] && !lane_apply[0]) begin
        ready = 1'b0;
      end

      lane_first[lane] = !lane_in[lane].word_valid;
      lane_close[lane] = lane_in[lane].word_valid && lane_in[lane].fill == 3'd7;
      need = lane_first[lane] || lane_close[lane];

      // successor in another bank than the block it follows where one is offered
      prefer = !offer_valid[0]
               || (lane_close[lane] && offer_valid[1]
                   && offer_block[0][10:8] == lane_in[lane].block[10:8]
                   && offer_block[1][10:8] != lane_in[lane].block[10:8]);
      lane_choice[lane] = taken ? !taken_choice : prefer;
      if (need) begin
        if (!offer_valid[lane_choice[lane]] || !(taken ? free_two : free_one)) begin
          ready = 1'b0;
        end
        if (lane_first[lane] && first_taken) begin
          ready = 1'b0;
        end
        if (lane_close[lane] && (lane == 0 ? close_source != 2'd0 || !row_room[0]
                                             : !close_second || !row_room[close_taken ? 1 : 0])) begin
          ready = 1'b0;
        end
      end

      lane_position[lane] = lane_first[lane] ? 3'd0 : lane_in[lane].fill;
      lane_cell_block[lane] = lane_first[lane] ? offer_block[lane_choice[lane]] : lane_in[lane].block;
      lane_out[lane] = lane_in[lane];
      lane_out[lane].word_valid = 1'b1;
      lane_out[lane].count = lane_in[lane].count + 1'b1;
      if (lane_first[lane]) begin
        lane_out[lane].block = offer_block[lane_choice[lane]];
        lane_out[lane].fill = 3'd1;
        lane_out[lane].base = 3'd0;
      end else if (lane_close[lane]) begin
        lane_out[lane].block = offer_block[lane_choice[lane]];
        lane_out[lane].fill = 3'd0;
        lane_out[lane].base = 3'd0;
      end else begin
        lane_out[lane].fill = lane_in[lane].fill + 1'b1;
      end

      lane_apply[lane] = ready;
      lane_take[lane] = ready && need;
      if (lane_take[lane]) begin
        taken = 1'b1;
        taken_choice = lane_choice[lane];
      end
      if (ready && lane_first[lane]) begin
        first_taken = 1'b1;
      end
      if (lane_close[lane] && head_active[lane]) begin
        close_taken = 1'b1;
      end
    end
  end

  // request in its slot
  state_t slot_in;
  logic slot_ready;
  logic slot_match;
  logic slot_early;
  logic slot_apply;
  logic slot_answer;
  logic [1:0] slot_answer_kind;
  logic slot_choice;
  logic first_answering;

  assign first_answering = first_valid && first_written;

  always_comb begin
    slot_in = entry_state[slot_entry];
    slot_match = slot_in.word_valid && slot_in.block == slot_block;
    slot_early = slot_kind == REQUEST_CLOSE && slot_match && slot_in.fill != '0;
    slot_answer = slot_kind == REQUEST_COUNT || (slot_match && slot_in.fill == '0);
    slot_answer_kind = (slot_kind == REQUEST_COUNT) ? ANSWER_COUNT : ANSWER_NO_CELL;
    slot_choice = !offer_valid[0]
                  || (offer_valid[1] && offer_block[0][10:8] == slot_in.block[10:8]
                      && offer_block[1][10:8] != slot_in.block[10:8]);
  end

  logic lanes_take;
  logic close_busy;
  count_t answer_count;

  always_comb begin
    lanes_take = lane_take[0] || lane_take[1];
    close_busy = !row_room[0] || close_source != 2'd2;
    slot_ready = slot_valid && !entry_loading[slot_entry];

    // a count may go beside its queue's lanes and then counts their cells, because the head side takes the count
    // in place of the notices of its own cycle. a close or a first block in that cycle, and any lane of the entry
    // beside an early close or a NO_CELL, still hold the slot
    answer_count = slot_in.count;
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_apply[lane] && head_select[lane][slot_entry]) begin
        answer_count = lane_out[lane].count;
        if ((slot_kind == REQUEST_CLOSE && (slot_early || slot_answer)) || lane_close[lane] || lane_first[lane]) begin
          slot_ready = 1'b0;
        end
      end
    end

    // answers stay behind the closes and the first block of their queue
    if (slot_answer && (first_answering || (first_valid && first_queue == slot_queue) || close_pending)) begin
      slot_ready = 1'b0;
    end
    if (slot_early && (lanes_take || close_busy || !offer_valid[slot_choice])) begin
      slot_ready = 1'b0;
    end
    slot_apply = slot_ready;
  end

  // an answer waiting for a close of its queue holds that queue's next close, so that the wait ends with the
  // closes already in the write-back. an early close that lanes kept from the offers or the first insert goes
  // ahead of their closes and first blocks in the next cycle in which none of its own lanes can apply
  always_ff @(posedge clk) begin
    if (reset) begin
      close_hold <= '0;
      close_turn <= 1'b0;
    end else begin
      close_hold <= (slot_valid && slot_answer && close_pending) ? decode_entry(slot_entry) : '0;
      close_turn <= slot_valid && slot_early && !slot_apply && !entry_loading[slot_entry]
                    && (close_turn || lanes_take || close_busy);
    end
  end

  always_comb begin
    close_first = close_turn && slot_early && row_room[0] && (offer_valid[0] || offer_valid[1]);
    for (int lane = 0; lane < 2; lane++) begin
      if (head_active[lane] && head_select[lane][slot_entry]) begin
        close_first = 1'b0;
      end
    end
  end

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      offer_take[o] = 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_take[lane] && lane_choice[lane] == 1'(o)) begin
          offer_take[o] = 1'b1;
        end
      end
      if (slot_apply && slot_early && slot_choice == 1'(o)) begin
        offer_take[o] = 1'b1;
      end
    end
  end

  // rows that leave through the write-back. the first insert takes lane 0's close, an early close or else
  // a flush of an idle entry, and the second takes lane 1's close, so a row in which both lanes close
  // applies in one cycle
  entry_vector_t flush_candidates;
  logic flush;
  logic close_second;
  entry_index_t flush_entry;
  entry_index_t close_entry;
  state_t close_state;
  row_t close_row;
  state_t second_state;
  row_t second_row;

  always_comb begin
    for (int i = 0; i < TAIL_ENTRIES; i++) begin
      flush_candidates[i] = entry_valid[i] && !entry_pinned[i] && !entry_loading[i]
                            && entry_state[i].fill - entry_state[i].base > 3'd2;
    end
    flush_entry = encode_entry(lowest_entry(flush_candidates));

    // the multiplexers follow what would close, so they do not wait for the apply decisions.
    // a lane held at the reserve leaves its insert to flushes, which the early closes can need for a victim
    close_second = close_intent[1] && free_one && (offer_valid[0] || offer_valid[1]) && !close_first
                   && (head_select[1] & close_hold) == '0;
    if (close_intent[0] && free_one && (offer_valid[0] || offer_valid[1]) && !close_first
        && (head_select[0] & close_hold) == '0) begin
      close_source = 2'd0;
    end else if (slot_valid && slot_early) begin
      close_source = 2'd2;
    end else begin
      close_source = 2'd3;
    end
    case (close_source)
      2'd0: close_entry = head_lane[0].entry;
      2'd2: close_entry = slot_entry;
      default: close_entry = flush_entry;
    endcase
    close_state = entry_state[close_entry];

    close_row = entry_row[close_entry];
    for (int position = 0; position < SLOTS; position++) begin
      if (3'(position) == close_state.base) begin
        close_row[16*position +: 16] = with_parity(entry_stash[close_entry][0]);
      end
      if (3'(position) == close_state.base + 3'd1 && close_state.base != 3'd7) begin
        close_row[16*position +: 16] = with_parity(entry_stash[close_entry][1]);
      end
    end
    if (close_source == 2'd0) begin
      close_row[16*7 +: 16] = head_lane[0].slot;
    end

    // flushes start once victims run short, and never take the last write-back entries from the closes
    flush = close_source == 2'd3 && flush_candidates != '0 && row_room[close_second ? 2 : 1] && victims_short;
  end

  // lane 1's close, selected by the registered one-hot entry of the head row
  always_comb begin
    logic [1:0][13:0] stash;
    second_state = select_state(entry_state, head_select[1]);
    second_row = '0;
    stash = '0;
    for (int i = 0; i < TAIL_ENTRIES; i++) begin
      if (head_select[1][i]) begin
        second_row = second_row | entry_row[i];
        stash = stash | entry_stash[i];
      end
    end
    for (int position = 0; position < SLOTS; position++) begin
      if (3'(position) == second_state.base) begin
        second_row[16*position +: 16] = with_parity(stash[0]);
      end
      if (3'(position) == second_state.base + 3'd1 && second_state.base != 3'd7) begin
        second_row[16*position +: 16] = with_parity(stash[1]);
      end
      if (chained_apply && 3'(position) == lane_position[0]) begin
        second_row[16*position +: 16] = head_lane[0].slot;
      end
    end
    second_row[16*7 +: 16] = head_lane[1].slot;
  end

  always_comb begin
    row_insert_valid[0] = (close_source == 2'd0 && lane_apply[0]) || (close_source == 2'd2 && slot_apply) || flush;
    row_insert_close[0] = close_source != 2'd3;
    row_insert_block[0] = close_state.block;
    row_insert_row[0] = close_row;
    row_insert_base[0] = close_state.base;
    row_insert_queue[0] = entry_queue[close_entry];
    row_insert_fill[0] = (close_source == 2'd2) ? {1'b0, close_state.fill} : 4'd8;
    row_insert_next[0] = (close_source == 2'd2) ? offer_block[slot_choice] : offer_block[lane_choice[0]];

    // lane 1 applies only behind lane 0 and never beside an early close, so when it closes, the first
    // insert is taken exactly when lane 0 is set to close or a flush is due
    row_insert_paired = close_source == 2'd0 || flush;
    row_insert_valid[1] = lane_apply[1] && lane_close[1];
    row_insert_close[1] = 1'b1;
    row_insert_block[1] = second_state.block;
    row_insert_row[1] = second_row;
    row_insert_base[1] = second_state.base;
    row_insert_queue[1] = head_lane[1].queue;
    row_insert_fill[1] = 4'd8;
    row_insert_next[1] = offer_block[lane_choice[1]];
  end

  // state reads for loading entries, each channel on a different state memory
  state_read_t read_channel [2];
  entry_index_t read_tag [2];
  logic read_granted [2];
  entry_index_t granted_tag [2];
  entry_vector_t read_pick [2];
  logic read_free [2];

  always_comb begin
    entry_vector_t remaining;
    logic [1:0] taken_macro;
    for (int c = 0; c < 2; c++) begin
      read_free[c] = !read_channel[c].valid || tail_state_read_grant[c];
    end
    remaining = entry_loading & ~entry_requested & ~entry_blocked;
    read_pick[0] = read_free[0] ? lowest_entry(remaining) : '0;
    taken_macro = read_free[0] ? entry_queue[encode_entry(read_pick[0])][1:0] : read_channel[0].queue[1:0];
    for (int i = 0; i < TAIL_ENTRIES; i++) begin
      if (entry_queue[i][1:0] == taken_macro && (read_pick[0] != '0 || !read_free[0])) begin
        remaining[i] = 1'b0;
      end
    end
    remaining = remaining & ~read_pick[0];
    read_pick[1] = read_free[1] ? lowest_entry(remaining) : '0;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (reset) begin
        read_channel[c] <= '0;
        read_tag[c] <= '0;
        read_granted[c] <= 1'b0;
        granted_tag[c] <= '0;
      end else begin
        if (read_free[c]) begin
          read_channel[c].valid <= read_pick[c] != '0;
          read_channel[c].head <= 1'b0;
          read_channel[c].queue <= entry_queue[encode_entry(read_pick[c])];
          read_tag[c] <= encode_entry(read_pick[c]);
        end
        read_granted[c] <= read_channel[c].valid && tail_state_read_grant[c];
        granted_tag[c] <= read_tag[c];
      end
    end
  end

  assign tail_state_read = read_channel;

  // words of the two victims, selected one-hot
  logic [63:0] victim_word [2];
  logic victim_dirty [2];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      entry_vector_t victim;
      state_t state;
      logic [1:0][13:0] stash;
      logic [1:0] stashed;
      victim = v == 0 ? victim_low : victim_high;
      state = select_state(entry_state, victim);
      stash = '0;
      for (int i = 0; i < TAIL_ENTRIES; i++) begin
        if (victim[i]) begin
          stash = stash | entry_stash[i];
        end
      end
      stashed = 2'(state.fill - state.base);
      victim_word[v] = 64'(tail_word_t'({state.word_valid, state.block, {1'b0, state.fill}, state.count,
                                         stashed, stash[0], stash[1], 2'd0}));
      victim_dirty[v] = (victim & entry_valid & entry_dirty) != '0;
    end
  end

  // state write channels, the first block ahead of the pool
  word_vector_t write_pick [2];
  logic write_free [2];
  logic first_pick;

  always_comb begin
    word_vector_t remaining;
    logic [1:0] taken_macro;
    logic taken;
    for (int c = 0; c < 2; c++) begin
      write_free[c] = !write_channel[c].valid || tail_state_write_grant[c];
    end
    remaining = word_used & ~word_issued;
    first_pick = write_free[0] && first_valid && !first_issued;
    write_pick[0] = (write_free[0] && !first_pick) ? lowest_word(remaining) : '0;
    taken = first_pick || write_pick[0] != '0 || !write_free[0];
    if (first_pick) begin
      taken_macro = first_queue[1:0];
    end else if (write_free[0]) begin
      taken_macro = word_queue[encode_word(write_pick[0])][1:0];
    end else begin
      taken_macro = write_channel[0].queue[1:0];
    end
    for (int w = 0; w < WORD_ENTRIES; w++) begin
      if (taken && word_queue[w][1:0] == taken_macro) begin
        remaining[w] = 1'b0;
      end
    end
    remaining = remaining & ~write_pick[0];
    write_pick[1] = write_free[1] ? lowest_word(remaining) : '0;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (reset) begin
        write_channel[c] <= '0;
        write_first[c] <= 1'b0;
        write_tag[c] <= '0;
      end else if (write_free[c]) begin
        word_index_t picked;
        picked = encode_word(write_pick[c]);
        if (c == 0 && first_pick) begin
          write_channel[c].valid <= 1'b1;
          write_channel[c].head <= 1'b1;
          write_channel[c].queue <= first_queue;
          write_channel[c].data <= 64'(head_word_t'({1'b1, first_block, 3'd0, 16'd0, 33'd0}));
          write_first[c] <= 1'b1;
        end else begin
          write_channel[c].valid <= write_pick[c] != '0;
          write_channel[c].head <= 1'b0;
          write_channel[c].queue <= word_queue[picked];
          write_channel[c].data <= word_data[picked];
          write_first[c] <= 1'b0;
        end
        write_tag[c] <= picked;
      end
    end
  end

  assign tail_state_write = write_channel;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      write_done[c] = write_channel[c].valid && tail_state_write_grant[c] && !write_first[c];
    end
  end

  // word pool
  word_vector_t word_insert [3];

  always_comb begin
    word_vector_t available;
    available = ~word_used;
    for (int lane = 0; lane < 3; lane++) begin
      word_insert[lane] = '0;
      if (allocate[lane] && victim_dirty[allocate_high[lane]]) begin
        word_insert[lane] = lowest_word(available);
        available = available & ~word_insert[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_used <= '0;
      word_issued <= '0;
    end else begin
      for (int w = 0; w < WORD_ENTRIES; w++) begin
        for (int c = 0; c < 2; c++) begin
          if (write_free[c] && write_pick[c][w]) begin
            word_issued[w] <= 1'b1;
          end
          if (write_done[c] && write_tag[c] == word_index_t'(w)) begin
            word_used[w] <= 1'b0;
            word_issued[w] <= 1'b0;
          end
        end
        for (int lane = 0; lane < 3; lane++) begin
          if (word_insert[lane][w]) begin
            word_used[w] <= 1'b1;
            word_issued[w] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WORD_ENTRIES; w++) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (word_insert[lane][w]) begin
          word_queue[w] <= entry_queue[allocate_entry[lane]];
          word_data[w] <= victim_word[allocate_high[lane]];
        end
      end
    end
  end

  // first block: head word, then the answer
  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      first_issued <= 1'b0;
      first_written <= 1'b0;
      first_queue <= '0;
      first_block <= '0;
    end else begin
      if (first_pick) begin
        first_issued <= 1'b1;
      end
      if (write_channel[0].valid && tail_state_write_grant[0] && write_first[0]) begin
        first_written <= 1'b1;
      end
      if (first_answering) begin
        first_valid <= 1'b0;
        first_issued <= 1'b0;
        first_written <= 1'b0;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_apply[lane] && lane_first[lane]) begin
          first_valid <= 1'b1;
          first_issued <= 1'b0;
          first_written <= 1'b0;
          first_queue <= head_lane[lane].queue;
          first_block <= lane_out[lane].block;
        end
      end
    end
  end

  // the first two open slots above the base live in the stash, the rest in the row
  logic [1:0] stash_write [2];
  logic [SLOTS-1:0] row_write [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [2:0] offset;
      offset = lane_position[lane] - lane_out[lane].base;
      stash_write[lane][0] = !lane_close[lane] && offset == 3'd0;
      stash_write[lane][1] = !lane_close[lane] && offset == 3'd1;
      for (int position = 0; position < SLOTS; position++) begin
        row_write[lane][position] = !lane_close[lane] && offset[2:1] != 2'd0 && lane_position[lane] == 3'(position);
      end
    end
  end

  // entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAIL_ENTRIES; i++) begin
      if (reset) begin
        entry_valid[i] <= 1'b0;
        entry_loading[i] <= 1'b0;
        entry_requested[i] <= 1'b0;
        entry_blocked[i] <= 1'b0;
        entry_dirty[i] <= 1'b0;
        entry_pinned[i] <= 1'b0;
        entry_pins[i] <= '0;
        entry_state[i] <= '0;
      end else begin
        logic [PIN_BITS-1:0] pins;
        logic [1:0] added;
        logic [1:0] removed;

        // reads and their return
        for (int c = 0; c < 2; c++) begin
          if (read_pick[c][i]) begin
            entry_requested[i] <= 1'b1;
          end
          if (read_granted[c] && tail_state_read_valid[c] && granted_tag[c] == entry_index_t'(i)) begin
            tail_word_t word;
            word = tail_word_t'(tail_state_read_data[c]);
            entry_loading[i] <= 1'b0;
            entry_requested[i] <= 1'b0;
            entry_state[i].word_valid <= word.valid;
            entry_state[i].block <= word.valid ? word.block : '0;
            entry_state[i].fill <= word.valid ? word.fill[2:0] : '0;
            entry_state[i].base <= word.valid ? word.fill[2:0] - 3'(word.spare[31:30]) : '0;
            entry_state[i].count <= word.valid ? word.count : '0;
          end
        end
        for (int c = 0; c < 2; c++) begin
          if (write_done[c] && entry_wait[i] == write_tag[c]) begin
            entry_blocked[i] <= 1'b0;
          end
        end

        // a flush leaves the open slots in the bank
        if (flush && flush_entry == entry_index_t'(i)) begin
          entry_state[i].base <= entry_state[i].fill;
        end

        // apply
        for (int lane = 0; lane < 2; lane++) begin
          if (lane_apply[lane] && head_select[lane][i]) begin
            entry_state[i] <= lane_out[lane];
            entry_dirty[i] <= 1'b1;
          end
        end
        if (slot_apply && slot_early && slot_entry == entry_index_t'(i)) begin
          entry_state[i].block <= offer_block[slot_choice];
          entry_state[i].fill <= 3'd0;
          entry_state[i].base <= 3'd0;
          entry_dirty[i] <= 1'b1;
        end

        // new queue in the entry
        for (int lane = 0; lane < 3; lane++) begin
          if (allocate[lane] && allocate_entry[lane] == entry_index_t'(i)) begin
            entry_valid[i] <= 1'b1;
            entry_loading[i] <= 1'b1;
            entry_requested[i] <= 1'b0;
            entry_dirty[i] <= 1'b0;
            entry_state[i] <= '0;
            entry_blocked[i] <= 1'b0;
            for (int w = 0; w < WORD_ENTRIES; w++) begin
              if (lookup_word[lane][w]) begin
                // the word still waits for its write, unless that write is granted now
                entry_blocked[i] <= !((write_done[0] && write_tag[0] == word_index_t'(w))
                                      || (write_done[1] && write_tag[1] == word_index_t'(w)));
              end
            end
          end
        end

        // pins, one sum, so that the late lane decisions meet a single adder
        added = 2'(lanes_go && enq_valid[0] && lookup_entry[0] == entry_index_t'(i))
                + 2'(lanes_go && enq_valid[1] && lookup_entry[1] == entry_index_t'(i))
                + 2'(request_go && lookup_entry[2] == entry_index_t'(i));
        removed = 2'(lane_apply[0] && head_select[0][i]) + 2'(lane_apply[1] && head_select[1][i])
                  + 2'(slot_apply && slot_entry == entry_index_t'(i));
        pins = entry_pins[i] + PIN_BITS'(added) - PIN_BITS'(removed);
        entry_pins[i] <= pins;
        entry_pinned[i] <= pins != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAIL_ENTRIES; i++) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (allocate[lane] && allocate_entry[lane] == entry_index_t'(i)) begin
          entry_queue[i] <= lookup_queue[lane];
          entry_wait[i] <= encode_word(lookup_word[lane]);
        end
      end
      for (int c = 0; c < 2; c++) begin
        if (read_granted[c] && tail_state_read_valid[c] && granted_tag[c] == entry_index_t'(i)) begin
          entry_stash[i][0] <= tail_state_read_data[c][29:16];
          entry_stash[i][1] <= tail_state_read_data[c][15:2];
        end
      end

      for (int lane = 0; lane < 2; lane++) begin
        if (lane_apply[lane] && head_select[lane][i]) begin
          if (stash_write[lane][0]) begin
            entry_stash[i][0] <= head_lane[lane].slot[15:2];
          end
          if (stash_write[lane][1]) begin
            entry_stash[i][1] <= head_lane[lane].slot[15:2];
          end
        end
      end
    end
  end

  // entry rows, one clock gate each
  // only slots 2 to 6 are stored. slots 0 and 1 are always in the stash or already in the bank, and slot 7
  // closes the block and goes from its lane straight into the write-back row
  localparam int ROW_FIRST = 2;
  localparam int ROW_LAST = SLOTS - 2;

  for (genvar i = 0; i < TAIL_ENTRIES; i++) begin : g_row
    logic enable;
    logic row_clock;
    logic [ROW_LAST:ROW_FIRST][15:0] row;

    assign enable = (lane_apply[0] && head_select[0][i]) || (lane_apply[1] && head_select[1][i]);

    qm_clock_gate u_gate (
      .clock(clk),
      .enable(enable),
      .scan_enable(scan_en),
      .gated_clock(row_clock)
    );

    always_ff @(posedge row_clock) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_apply[lane] && head_select[lane][i]) begin
          for (int position = ROW_FIRST; position <= ROW_LAST; position++) begin
            if (row_write[lane][position]) begin
              row[position] <= head_lane[lane].slot;
            end
          end
        end
      end
    end

    assign entry_row[i] = {16'd0, row, 32'd0};
  end

  // pending rows
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_head <= '0;
      pending_tail <= '0;
      pending_count <= '0;
      head_done <= '0;
    end else begin
      if (pending_push) begin
        for (int lane = 0; lane < 2; lane++) begin
          pending[pending_tail][lane] <= '{valid: enq_valid[lane], entry: lookup_entry[lane],
                                           queue: enq_queue[lane], slot: enq_slot[lane]};
        end
        pending_tail <= (int'(pending_tail) == PENDING_ROWS - 1) ? '0 : pending_tail + 1'b1;
      end
      if (pending_pop) begin
        pending_head <= (int'(pending_head) == PENDING_ROWS - 1) ? '0 : pending_head + 1'b1;
        head_done <= '0;
      end else begin
        head_done <= head_done | {lane_apply[1], lane_apply[0]};
      end
      pending_count <= pending_count + (ROW_BITS + 1)'(pending_push) - (ROW_BITS + 1)'(pending_pop);
    end
  end

  // head row copy, from the row behind the head or else from the row pushed now
  always_ff @(posedge clk) begin
    row_index_t following;
    lane_t [1:0] row;
    logic load;
    following = (int'(pending_head) == PENDING_ROWS - 1) ? '0 : pending_head + 1'b1;
    load = 1'b0;
    row = pending[following];
    if (pending_pop && pending_count > (ROW_BITS + 1)'(1)) begin
      load = 1'b1;
    end else if (pending_push && (pending_count == '0 || pending_pop)) begin
      load = 1'b1;
      for (int lane = 0; lane < 2; lane++) begin
        row[lane] = '{valid: enq_valid[lane], entry: lookup_entry[lane], queue: enq_queue[lane], slot: enq_slot[lane]};
      end
    end
    if (load) begin
      head_row <= row;
      for (int lane = 0; lane < 2; lane++) begin
        head_select[lane] <= decode_entry(row[lane].entry);
      end
      head_same <= row[1].entry == row[0].entry;
    end
  end

  // request register and slot
  always_ff @(posedge clk) begin
    if (reset) begin
      request_held <= '0;
      request_ready <= 1'b0;
      slot_valid <= 1'b0;
      slot_kind <= 1'b0;
      slot_queue <= '0;
      slot_block <= '0;
      slot_entry <= '0;
    end else begin
      logic held;
      held = request_held.valid && !request_go;
      if (request_go) begin
        request_held.valid <= 1'b0;
      end
      if (request.valid && request_ready) begin
        request_held <= request;
        held = 1'b1;
      end
      request_ready <= init_done && !held;
      if (slot_apply) begin
        slot_valid <= 1'b0;
      end
      if (request_go) begin
        slot_valid <= 1'b1;
        slot_kind <= request_held.kind;
        slot_queue <= request_held.queue;
        slot_block <= request_held.block;
        slot_entry <= lookup_entry[2];
      end
    end
  end

  // the port register in the enqueue pipeline takes the result straight from the apply stage
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      result_valid[lane] = lane_apply[lane];
      result_cell[lane] = {lane_cell_block[lane], lane_position[lane]};
    end
  end

  // notices and answers
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int lane = 0; lane < 2; lane++) begin
        notice[lane] <= '0;
      end
      answer <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        notice[lane].valid <= lane_apply[lane];
        notice[lane].queue <= head_lane[lane].queue;
        notice[lane].block <= lane_cell_block[lane];
        notice[lane].slot <= lane_position[lane];
        notice[lane].word <= head_lane[lane].slot;
      end
      if (first_answering) begin
        answer.valid <= 1'b1;
        answer.kind <= ANSWER_FIRST;
        answer.queue <= first_queue;
        answer.block <= first_block;
        answer.count <= '0;
      end else begin
        answer.valid <= slot_apply && slot_answer;
        answer.kind <= slot_answer_kind;
        answer.queue <= slot_queue;
        answer.block <= slot_in.word_valid ? slot_in.block : '0;
        answer.count <= slot_in.word_valid ? answer_count : '0;
      end
    end
  end

endmodule
