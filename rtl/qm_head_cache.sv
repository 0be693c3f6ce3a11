module qm_head_cache
  import qm_pkg::*;
#(
  parameter int HEAD_ENTRIES = 16
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // lookup and update stages of both dequeue pipelines
  input  logic [HEAD_ENTRIES-1:0] lookup_hit [2],
  input  logic update_valid [2],
  input  logic update_miss [2],
  input  queue_t update_queue [2],
  input  logic [HEAD_ENTRIES-1:0] update_hit [2],
  input  logic [HEAD_ENTRIES-1:0] stall_hit [2],
  input  stamp_t update_stamp [2],
  input  logic behind_valid [2][4],
  input  queue_t behind_queue [2][4],
  input  stamp_t behind_stamp [2][4],
  output logic go [2],
  output logic miss_hold,
  output logic [1:0] update_status [2],
  output cell_t update_cell [2],
  output logic update_buffer [2],
  output logic update_last [2],

  // tags and rows
  output logic [HEAD_ENTRIES-1:0] lookup_valid,
  output queue_t entry_queue [HEAD_ENTRIES],
  output row_t rows [HEAD_ENTRIES][2],
  output logic retag_valid,
  output queue_t retag_queue,
  output logic [HEAD_ENTRIES-1:0] retag_entry,

  // stream in
  input  close_t close [2],
  input  row_t announce_row,
  input  logic announce_clean,
  input  answer_t answer,
  input  notice_t notice [2],

  // requests out
  output request_t request,
  input  logic request_ready,

  // releases
  output logic rel_valid [2],
  output block_t rel_block [2],

  // banks
  output bank_read_t head_read [2],
  input  logic head_read_grant [2],
  input  logic head_read_valid [2],
  input  row_t head_read_row [2],
  input  desc_word_t head_read_desc [2],

  // queue state
  output state_read_t head_state_read,
  input  logic head_state_read_grant,
  input  logic head_state_read_valid,
  input  logic [63:0] head_state_read_data,
  output state_write_t head_state_write,
  input  logic head_state_write_grant,

  // decoder errors, one bit per channel
  output logic [1:0] desc_corrected,
  output logic [1:0] desc_uncorrectable
);

  localparam int INDEX = $clog2(HEAD_ENTRIES);

  // stream register
  close_t close_q [2];
  logic close_row_q;
  answer_t answer_q;
  notice_t notice_q [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int l = 0; l < 2; l++) begin
        close_q[l] <= '0;
        notice_q[l] <= '0;
      end
      close_row_q <= 1'b0;
      answer_q <= '0;
    end else begin
      close_q <= close;
      close_row_q <= announce_clean;
      answer_q <= answer;
      notice_q <= notice;
    end
  end

  // entry outputs
  logic [HEAD_ENTRIES-1:0] entry_valid;
  logic used [HEAD_ENTRIES];
  logic busy [HEAD_ENTRIES];
  logic entry_hold [HEAD_ENTRIES][2];
  logic [1:0] entry_status [HEAD_ENTRIES][2];
  block_t cur_block [HEAD_ENTRIES];
  block_t cur_next [HEAD_ENTRIES];
  logic [3:0] slot [HEAD_ENTRIES];
  logic pointer [HEAD_ENTRIES];
  logic beyond [HEAD_ENTRIES][2];
  logic beyond_offset [HEAD_ENTRIES];
  logic entry_last [HEAD_ENTRIES][2];
  logic shift [HEAD_ENTRIES];
  logic shift_twice [HEAD_ENTRIES];
  logic read_want [HEAD_ENTRIES];
  logic read_due [HEAD_ENTRIES];
  logic read_near [HEAD_ENTRIES];
  block_t read_block [HEAD_ENTRIES];
  logic [1:0] read_tag [HEAD_ENTRIES];
  logic read_early [HEAD_ENTRIES];
  logic chain_want [HEAD_ENTRIES];
  logic close_want [HEAD_ENTRIES];
  logic release_want [HEAD_ENTRIES];
  block_t release_block [HEAD_ENTRIES];
  block_t close_block [HEAD_ENTRIES];
  logic writeback_valid [HEAD_ENTRIES];
  head_word_t writeback_word [HEAD_ENTRIES];

  // entry inputs
  logic return_mine [HEAD_ENTRIES];
  logic retag_mine [HEAD_ENTRIES];
  logic head_load [HEAD_ENTRIES];
  logic count_load [HEAD_ENTRIES];
  logic [14:0] count_available;
  logic read_taken [HEAD_ENTRIES];
  logic read_dropped [HEAD_ENTRIES];
  logic close_taken [HEAD_ENTRIES];
  logic release_grant [HEAD_ENTRIES];
  logic used_clear;

  // read return, one register per channel
  logic return_valid [2];
  logic [INDEX-1:0] return_entry [2];
  logic [1:0] return_tag [2];
  logic return_early [2];
  row_t return_row [2];
  desc_word_t return_desc [2];
  desc_decoded_t decoded [2];

  head_word_t head_word;

  assign head_word = head_state_read_data;

  // order between the ports
  // a port that waits holds the other port only for the same queue. the older of the two update stages takes first,
  // and a younger request also waits for an older request of its queue still behind the other update stage.
  // both are decided a cycle ahead for each outcome of the stalls, so that the late go only picks one
  logic older1;
  logic block [2];
  logic older1_choice [4];
  logic block_choice [2][4];
  logic [HEAD_ENTRIES-1:0] take_hit [2];
  logic [HEAD_ENTRIES-1:0] hold_hit [2];

  function automatic logic earlier(stamp_t first, stamp_t second);
    stamp_t gap;
    gap = second - first;
    return gap != '0 && !gap[$bits(stamp_t)-1];
  endfunction

  always_comb begin
    for (int moves = 0; moves < 4; moves++) begin
      logic valid_next [2];
      queue_t queue_next [2];
      stamp_t stamp_next [2];
      for (int p = 0; p < 2; p++) begin
        valid_next[p] = moves[p] ? behind_valid[p][0] : update_valid[p];
        queue_next[p] = moves[p] ? behind_queue[p][0] : update_queue[p];
        stamp_next[p] = moves[p] ? behind_stamp[p][0] : update_stamp[p];
      end
      older1_choice[moves] = valid_next[0] && valid_next[1] && earlier(stamp_next[1], stamp_next[0]);
      for (int p = 0; p < 2; p++) begin
        block_choice[p][moves] = 1'b0;
        for (int k = 0; k < 4; k++) begin
          logic stays;
          logic ahead;
          // a port that moves takes its lookup request on, with the copies of it in the skid and port registers
          stays = k == 2 || !moves[1 - p] || (k == 3 && behind_valid[1 - p][1]);
          ahead = p == 1 ? !earlier(stamp_next[p], behind_stamp[1 - p][k]) : earlier(behind_stamp[1 - p][k], stamp_next[p]);
          if (stays && ahead && behind_valid[1 - p][k] && behind_queue[1 - p][k] == queue_next[p]) begin
            block_choice[p][moves] = 1'b1;
          end
        end
        block_choice[p][moves] = block_choice[p][moves] && valid_next[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      older1 <= 1'b0;
      block[0] <= 1'b0;
      block[1] <= 1'b0;
    end else begin
      older1 <= older1_choice[{go[1], go[0]}];
      block[0] <= block_choice[0][{go[1], go[0]}];
      block[1] <= block_choice[1][{go[1], go[0]}];
    end
  end

  // port 1 alone on an entry both hit while its request is the older
  always_comb begin
    take_hit[0] = update_hit[0] & ~(update_hit[1] & {HEAD_ENTRIES{older1}});
    take_hit[1] = update_hit[1];
    hold_hit[0] = stall_hit[0] & ~(stall_hit[1] & {HEAD_ENTRIES{older1}});
    hold_hit[1] = stall_hit[1];
  end

  // stall of each port
  logic miss_any;
  logic port_stall [2];
  logic port_shift [2];
  block_t port_release [2];
  block_t port_block [2];
  block_t port_next [2];
  logic [2:0] port_slot [2];
  logic port_pointer [2];
  logic port_beyond [2];
  logic port_offset;
  logic shared;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      update_status[p] = '0;
      update_last[p] = 1'b0;
      port_block[p] = '0;
      port_next[p] = '0;
      port_slot[p] = '0;
      port_pointer[p] = 1'b0;
      port_beyond[p] = 1'b0;
      for (int e = 0; e < HEAD_ENTRIES; e++) begin
        if (take_hit[p][e]) begin
          update_status[p] = update_status[p] | entry_status[e][p];
          update_last[p] = update_last[p] | entry_last[e][p];
          port_block[p] = port_block[p] | cur_block[e];
          port_next[p] = port_next[p] | cur_next[e];
          port_slot[p] = port_slot[p] | slot[e][2:0];
          port_pointer[p] = port_pointer[p] | pointer[e];
          port_beyond[p] = port_beyond[p] | beyond[e][p];
        end
      end
    end
    // a miss holds its own port alone, and port 1 waits with an older port 0 on a shared entry
    miss_any = update_miss[0] || update_miss[1];
    port_stall[0] = update_miss[0] || block[0] || (older1 && (stall_hit[0] & stall_hit[1]) != '0);
    port_stall[1] = update_miss[1] || block[1] || (block[0] && (hold_hit[0] & hold_hit[1]) != '0);
    port_offset = 1'b0;
    for (int e = 0; e < HEAD_ENTRIES; e++) begin
      if (hold_hit[0][e]) begin
        port_stall[0] = port_stall[0] | entry_hold[e][0];
      end
      if (hold_hit[1][e]) begin
        port_stall[1] = port_stall[1] | entry_hold[e][0] | (hold_hit[0][e] && entry_hold[e][1]);
      end
      if (take_hit[1][e]) begin
        port_offset = port_offset | beyond_offset[e];
      end
    end
    shared = (take_hit[0] & take_hit[1]) != '0;
    go[0] = !port_stall[0];
    go[1] = !port_stall[1];
  end

  // cell addresses, port 1 one cell further on a shared entry
  always_comb begin
    update_buffer[0] = port_pointer[0] ^ port_beyond[0];
    update_buffer[1] = port_pointer[1] ^ port_beyond[1];
    update_cell[0] = port_beyond[0] ? {port_next[0], 3'd0} : {port_block[0], port_slot[0]};
    update_cell[1] = port_beyond[1] ? {port_next[1], 2'd0, port_offset} : {port_block[1], port_slot[1] + {2'd0, shared}};
  end

  logic frozen [2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (reset) begin
        frozen[p] <= 1'b0;
      end else begin
        frozen[p] <= !go[p];
      end
    end
  end

  // entries
  for (genvar e = 0; e < HEAD_ENTRIES; e++) begin : g_entry
    localparam int CHANNEL = e % 2;

    assign return_mine[e] = return_valid[CHANNEL] && return_entry[CHANNEL] == INDEX'(e);

    qm_head_entry u_entry (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .hit0(take_hit[0][e]),
      .hit1(take_hit[1][e]),
      .go0(go[0]),
      .go1(go[1]),
      .frozen((lookup_hit[0][e] && frozen[0]) || (lookup_hit[1][e] && frozen[1])),
      .lookup_hit0(lookup_hit[0][e]),
      .lookup_hit1(lookup_hit[1][e]),
      .close(close_q),
      .close_row(close_row_q && !return_valid[CHANNEL]),
      .close_clean(close_row_q),
      .answer(answer_q),
      .notice(notice_q),
      .return_valid(return_mine[e]),
      .return_tag(return_tag[CHANNEL]),
      .return_early(return_early[CHANNEL]),
      .return_closed(decoded[CHANNEL].desc.closed),
      .return_fill(decoded[CHANNEL].desc.fill),
      .return_next(decoded[CHANNEL].desc.next),
      .return_uncorrectable(decoded[CHANNEL].uncorrectable),
      .return_row(return_row[CHANNEL]),
      .retag(retag_mine[e]),
      .retag_queue(retag_queue),
      .head_load(head_load[e]),
      .head_valid_word(head_word.valid),
      .head_block(head_word.block),
      .head_slot(head_word.slot),
      .head_count(head_word.count[14:0]),
      .count_load(count_load[e]),
      .count_available(count_available),
      .read_taken(read_taken[e]),
      .read_dropped(read_dropped[e]),
      .close_taken(close_taken[e]),
      .release_grant(release_grant[e]),
      .used_clear(used_clear),
      .valid(entry_valid[e]),
      .queue(entry_queue[e]),
      .used(used[e]),
      .busy(busy[e]),
      .hold(entry_hold[e]),
      .status(entry_status[e]),
      .cur_block(cur_block[e]),
      .cur_next(cur_next[e]),
      .slot(slot[e]),
      .pointer(pointer[e]),
      .beyond(beyond[e]),
      .beyond_offset(beyond_offset[e]),
      .last(entry_last[e]),
      .shift(shift[e]),
      .shift_twice(shift_twice[e]),
      .read_want(read_want[e]),
      .read_due(read_due[e]),
      .read_near(read_near[e]),
      .read_block(read_block[e]),
      .read_tag(read_tag[e]),
      .read_early(read_early[e]),
      .chain_want(chain_want[e]),
      .close_want(close_want[e]),
      .close_block(close_block[e]),
      .release_want(release_want[e]),
      .release_block(release_block[e]),
      .writeback_valid(writeback_valid[e]),
      .writeback_word(writeback_word[e]),
      .rows(rows[e])
    );
  end

  // not recently used
  always_comb begin
    used_clear = 1'b1;
    for (int e = 0; e < HEAD_ENTRIES; e++) begin
      if (entry_valid[e] && !used[e]) begin
        used_clear = 1'b0;
      end
    end
  end

  // block reads, even entries on channel 0 and odd entries on channel 1
  logic issue_valid [2];
  logic [INDEX-1:0] issue_entry [2];
  block_t issue_block [2];
  logic [1:0] issue_tag [2];
  logic issue_early [2];
  logic [HEAD_ENTRIES-1:0] wants;
  logic [HEAD_ENTRIES-1:0] dues;
  logic due_valid [2];
  logic [HEAD_ENTRIES-1:0] candidates;
  logic [HEAD_ENTRIES-1:0] picked;
  logic settled_valid [2];
  logic [INDEX-1:0] settled_entry [2];
  block_t settled_block [2];
  logic [1:0] settled_tag [2];
  logic settled_early [2];
  logic [HEAD_ENTRIES-1:0] nears;
  logic [HEAD_ENTRIES-1:0] crowded;
  logic near_valid [2];
  logic near_many [2];
  logic near_alone [2];
  logic [INDEX-1:0] near_entry [2];
  block_t near_block [2];
  logic [1:0] near_tag [2];
  logic pick_valid [2];
  logic [INDEX-1:0] pick_entry [2];
  block_t pick_block [2];
  logic [1:0] pick_tag [2];
  logic pick_early [2];
  logic sent_valid [2];
  logic [INDEX-1:0] sent_entry [2];
  logic [1:0] sent_tag [2];
  logic sent_early [2];

  logic chain_valid [2];
  logic [HEAD_ENTRIES-1:0] evicting;
  logic urgent_valid [2];
  logic issue_urgent [2];
  logic issue_load [2];
  logic issue_bump [2];

  // the read for this lookup goes first, then reads of entries being dequeued, then the rest, because another
  // entry's read ahead of a prefetch holds the channel for two cycles and the prefetch then lands late.
  // the read for this lookup goes only while it is alone on its channel, because a priority among the late wants
  // would not fit the cycle. the others go lowest entry first and one-hot, so that their fields are an and-or
  always_comb begin
    for (int e = 0; e < HEAD_ENTRIES; e++) begin
      wants[e] = read_want[e] && !evicting[e];
      dues[e] = read_due[e] && !evicting[e];
      nears[e] = read_near[e] && !evicting[e];
    end
    for (int c = 0; c < 2; c++) begin
      due_valid[c] = 1'b0;
      for (int e = c; e < HEAD_ENTRIES; e += 2) begin
        due_valid[c] = due_valid[c] | dues[e];
      end
    end
    for (int e = 0; e < HEAD_ENTRIES; e++) begin
      candidates[e] = due_valid[e % 2] ? dues[e] : wants[e];
    end
    for (int e = 0; e < HEAD_ENTRIES; e++) begin
      logic [HEAD_ENTRIES-1:0] below;
      below = '0;
      for (int other = e % 2; other < e; other += 2) begin
        below[other] = 1'b1;
      end
      picked[e] = candidates[e] && (candidates & below) == '0;
      crowded[e] = nears[e] && (nears & below) != '0;
    end
    for (int c = 0; c < 2; c++) begin
      settled_valid[c] = 1'b0;
      settled_entry[c] = '0;
      settled_block[c] = '0;
      settled_tag[c] = '0;
      settled_early[c] = 1'b0;
      chain_valid[c] = 1'b0;
      near_valid[c] = 1'b0;
      near_many[c] = 1'b0;
      near_entry[c] = '0;
      near_block[c] = '0;
      near_tag[c] = '0;
      for (int e = c; e < HEAD_ENTRIES; e += 2) begin
        if (picked[e]) begin
          settled_valid[c] = 1'b1;
          settled_entry[c] = settled_entry[c] | INDEX'(e);
          settled_block[c] = settled_block[c] | read_block[e];
          settled_tag[c] = settled_tag[c] | read_tag[e];
          settled_early[c] = settled_early[c] | read_early[e];
        end
        near_valid[c] = near_valid[c] | nears[e];
        near_many[c] = near_many[c] | crowded[e];
        if (nears[e]) begin
          near_entry[c] = near_entry[c] | INDEX'(e);
          near_block[c] = near_block[c] | read_block[e];
          near_tag[c] = near_tag[c] | read_tag[e];
        end
        chain_valid[c] = chain_valid[c] | chain_want[e];
      end
      near_alone[c] = near_valid[c] && !near_many[c];
      pick_valid[c] = settled_valid[c] || near_alone[c];
      if (near_alone[c]) begin
        pick_entry[c] = near_entry[c];
        pick_block[c] = near_block[c];
        pick_tag[c] = near_tag[c];
        pick_early[c] = 1'b1;
      end else begin
        pick_entry[c] = settled_entry[c];
        pick_block[c] = settled_block[c];
        pick_tag[c] = settled_tag[c];
        pick_early[c] = settled_early[c];
      end
    end

    // a due prefetch takes the issue register from any other read, which goes on if it is granted in this cycle
    // and is otherwise dropped and asked for again, so that no read taken a cycle earlier makes the prefetch late
    for (int c = 0; c < 2; c++) begin
      urgent_valid[c] = chain_valid[c] || near_alone[c];
      issue_load[c] = !issue_valid[c] || (urgent_valid[c] && !issue_urgent[c]);
      issue_bump[c] = issue_valid[c] && !issue_urgent[c] && urgent_valid[c] && !head_read_grant[c];
    end
    for (int e = 0; e < HEAD_ENTRIES; e++) begin
      if (chain_valid[e % 2]) begin
        read_taken[e] = issue_load[e % 2] && chain_want[e];
      end else if (near_alone[e % 2]) begin
        read_taken[e] = issue_load[e % 2] && nears[e];
      end else begin
        read_taken[e] = issue_load[e % 2] && picked[e];
      end
      read_dropped[e] = issue_bump[e % 2] && issue_entry[e % 2] == INDEX'(e);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (reset) begin
        issue_valid[c] <= 1'b0;
        issue_urgent[c] <= 1'b0;
        sent_valid[c] <= 1'b0;
        return_valid[c] <= 1'b0;
      end else begin
        if (issue_load[c]) begin
          issue_valid[c] <= pick_valid[c] || chain_valid[c];
          issue_urgent[c] <= urgent_valid[c];
        end else if (head_read_grant[c]) begin
          issue_valid[c] <= 1'b0;
        end
        sent_valid[c] <= issue_valid[c] && head_read_grant[c];
        return_valid[c] <= sent_valid[c] && head_read_valid[c];
      end

      if (issue_load[c] && chain_valid[c]) begin
        issue_entry[c] <= return_entry[c];
        issue_block[c] <= decoded[c].desc.next;
        issue_tag[c] <= return_tag[c] + 2'd1;
        issue_early[c] <= 1'b1;
      end else if (issue_load[c]) begin
        issue_entry[c] <= pick_entry[c];
        issue_block[c] <= pick_block[c];
        issue_tag[c] <= pick_tag[c];
        issue_early[c] <= pick_early[c];
      end
      sent_entry[c] <= issue_entry[c];
      sent_tag[c] <= issue_tag[c];
      sent_early[c] <= issue_early[c];
      return_entry[c] <= sent_entry[c];
      return_tag[c] <= sent_tag[c];
      return_early[c] <= sent_early[c];
      // the row of a close shares the return register, in cycles without a read return
      return_row[c] <= sent_valid[c] && head_read_valid[c] ? head_read_row[c] : announce_row;
      return_desc[c] <= head_read_desc[c];
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      head_read[c].valid = issue_valid[c];
      head_read[c].urgent = issue_urgent[c];
      head_read[c].block = issue_block[c];
      decoded[c] = desc_decode(return_desc[c]);
      desc_corrected[c] = return_valid[c] && decoded[c].corrected;
      desc_uncorrectable[c] = return_valid[c] && decoded[c].uncorrectable;
    end
  end

  // victim choice, free entries first, then not recently used
  // the other port goes on through a miss, so an entry is kept while any dequeue already taken names it, which
  // would otherwise miss and wait for a second fill
  logic [HEAD_ENTRIES-1:0] named;
  logic [HEAD_ENTRIES-1:0] eligible;
  logic victim_found;
  logic [INDEX-1:0] victim_pick;

  always_comb begin
    for (int e = 0; e < HEAD_ENTRIES; e++) begin
      named[e] = update_hit[0][e] || update_hit[1][e] || lookup_hit[0][e] || lookup_hit[1][e];
      for (int p = 0; p < 2; p++) begin
        for (int k = 1; k < 4; k++) begin
          if (behind_valid[p][k] && entry_valid[e] && behind_queue[p][k] == entry_queue[e]) begin
            named[e] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    logic found_free;
    logic found_old;
    logic [INDEX-1:0] free_pick;
    logic [INDEX-1:0] old_pick;
    logic [INDEX-1:0] any_pick;
    found_free = 1'b0;
    found_old = 1'b0;
    victim_found = 1'b0;
    free_pick = '0;
    old_pick = '0;
    any_pick = '0;
    for (int e = HEAD_ENTRIES - 1; e >= 0; e--) begin
      eligible[e] = !busy[e] && !named[e];
      if (eligible[e]) begin
        victim_found = 1'b1;
        any_pick = INDEX'(e);
        if (!entry_valid[e]) begin
          found_free = 1'b1;
          free_pick = INDEX'(e);
        end
        if (!used[e]) begin
          found_old = 1'b1;
          old_pick = INDEX'(e);
        end
      end
    end
    victim_pick = found_free ? free_pick : found_old ? old_pick : any_pick;
  end

  // miss handling
  // the count is asked for at the grant of the head-word read, which returns in the next cycle and so always ahead of
  // the answer
  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_EVICT,
    FILL_READ,
    FILL_HEAD,
    FILL_COUNT
  } fill_state_t;

  fill_state_t fill_state;
  logic [INDEX-1:0] victim;
  queue_t fill_queue;
  logic [14:0] fill_dequeued;
  logic count_request;
  logic miss_present;
  queue_t miss_queue;
  logic evict_now;
  logic count_answer;

  assign miss_present = (update_valid[0] && update_miss[0]) || (update_valid[1] && update_miss[1]);
  assign miss_queue = (update_valid[0] && update_miss[0]) ? update_queue[0] : update_queue[1];
  assign evict_now = fill_state == FILL_EVICT && miss_any && (!writeback_valid[victim] || head_state_write_grant);
  assign count_answer = fill_state == FILL_COUNT && !count_request && answer_q.valid && answer_q.kind == ANSWER_COUNT
                        && answer_q.queue == fill_queue;
  assign count_available = answer_q.count[14:0] - fill_dequeued;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_state <= FILL_IDLE;
      victim <= '0;
      fill_queue <= '0;
      fill_dequeued <= '0;
      count_request <= 1'b0;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (miss_present && victim_found) begin
            victim <= victim_pick;
            fill_queue <= miss_queue;
            fill_state <= FILL_EVICT;
          end
        end
        FILL_EVICT: begin
          if (evict_now) begin
            fill_state <= FILL_READ;
          end
        end
        FILL_READ: begin
          if (head_state_read_grant) begin
            count_request <= 1'b1;
            fill_state <= FILL_HEAD;
          end
        end
        FILL_HEAD: begin
          if (head_state_read_valid) begin
            fill_dequeued <= head_word.valid ? head_word.count[14:0] : '0;
            fill_state <= FILL_COUNT;
          end
        end
        FILL_COUNT: begin
          if (count_answer) begin
            fill_state <= FILL_IDLE;
          end
        end
        default: begin
          fill_state <= FILL_IDLE;
        end
      endcase

      if (count_request && (!request.valid || request_ready)) begin
        count_request <= 1'b0;
      end
    end
  end

  // a victim takes no read or request from its choice on, because the answer would reach the retagged entry
  always_comb begin
    for (int e = 0; e < HEAD_ENTRIES; e++) begin
      evicting[e] = (fill_state == FILL_EVICT && victim == INDEX'(e))
                    || (fill_state == FILL_IDLE && miss_present && victim_found && victim_pick == INDEX'(e));
    end
  end

  // a lookup made after the choice misses the victim and waits for a fill of its own, because the victim holds
  // another queue by the time such a request could take a cell
  always_comb begin
    for (int e = 0; e < HEAD_ENTRIES; e++) begin
      lookup_valid[e] = entry_valid[e] && !(fill_state == FILL_EVICT && victim == INDEX'(e));
    end
  end

  // both readies stay low from a miss until the head-word read of its fill is granted, a cycle after the retag,
  // while the dequeues already taken go on
  assign miss_hold = miss_any || fill_state == FILL_READ;

  assign retag_valid = evict_now;
  assign retag_queue = fill_queue;

  always_comb begin
    for (int e = 0; e < HEAD_ENTRIES; e++) begin
      retag_entry[e] = evict_now && victim == INDEX'(e);
      retag_mine[e] = retag_entry[e];
      head_load[e] = fill_state == FILL_HEAD && head_state_read_valid && victim == INDEX'(e);
      count_load[e] = count_answer && victim == INDEX'(e);
    end
  end

  always_comb begin
    head_state_read = '0;
    head_state_read.valid = fill_state == FILL_READ;
    head_state_read.head = 1'b1;
    head_state_read.queue = fill_queue;

    head_state_write = '0;
    head_state_write.valid = fill_state == FILL_EVICT && miss_any && writeback_valid[victim];
    head_state_write.head = 1'b1;
    head_state_write.queue = entry_queue[victim];
    head_state_write.data = writeback_word[victim];
  end

  // requests, the count of a fill first, then early closes that a dequeue waits for
  logic close_pick_valid;
  logic [INDEX-1:0] close_pick;
  logic request_free;

  always_comb begin
    close_pick_valid = 1'b0;
    close_pick = '0;
    for (int e = HEAD_ENTRIES - 1; e >= 0; e--) begin
      if (close_want[e] && !evicting[e]) begin
        close_pick_valid = 1'b1;
        close_pick = INDEX'(e);
      end
    end
    request_free = !request.valid || request_ready;
    for (int e = 0; e < HEAD_ENTRIES; e++) begin
      close_taken[e] = request_free && !count_request && close_pick_valid && close_pick == INDEX'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= '0;
    end else if (request_free) begin
      if (count_request) begin
        request.valid <= 1'b1;
        request.kind <= REQUEST_COUNT;
        request.queue <= fill_queue;
        request.block <= '0;
      end else if (close_pick_valid) begin
        request.valid <= 1'b1;
        request.kind <= REQUEST_CLOSE;
        request.queue <= entry_queue[close_pick];
        request.block <= close_block[close_pick];
      end else begin
        request.valid <= 1'b0;
      end
    end
  end

  // a block used up before its close is left without a dequeue, or released after a hand-over once closed, one
  // entry at a time, and its release waits in a register for a cycle in which a port releases nothing
  logic idle_valid;
  block_t idle_block;
  logic idle_found;
  logic [INDEX-1:0] idle_pick;

  always_comb begin
    idle_found = 1'b0;
    idle_pick = '0;
    for (int e = HEAD_ENTRIES - 1; e >= 0; e--) begin
      if (release_want[e] && !evicting[e]) begin
        idle_found = 1'b1;
        idle_pick = INDEX'(e);
      end
    end
    for (int e = 0; e < HEAD_ENTRIES; e++) begin
      release_grant[e] = !idle_valid && idle_found && idle_pick == INDEX'(e);
    end
  end

  // releases, one lane per port
  always_comb begin
    // the blocks follow the hits alone, and only the valids wait for the head index
    port_release[0] = port_block[0];
    port_release[1] = shared ? port_next[1] : port_block[1];
    port_shift[0] = 1'b0;
    port_shift[1] = 1'b0;
    for (int e = 0; e < HEAD_ENTRIES; e++) begin
      if (take_hit[0][e]) begin
        port_shift[0] = port_shift[0] | shift[e];
      end
      if (take_hit[1][e] && !take_hit[0][e]) begin
        port_shift[1] = port_shift[1] | shift[e];
      end
      if (take_hit[1][e] && take_hit[0][e]) begin
        port_shift[1] = port_shift[1] | shift_twice[e];
      end
    end
  end

  // a block is released with the response of its last cell, because the tail side may hand it out again at once
  logic release_valid [3][2];
  block_t release_delayed [3][2];
  logic idle_send [2];

  assign idle_send[0] = idle_valid && !port_shift[0];
  assign idle_send[1] = idle_valid && port_shift[0] && !port_shift[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_valid <= 1'b0;
      idle_block <= '0;
    end else if (!idle_valid) begin
      idle_valid <= idle_found;
      idle_block <= release_block[idle_pick];
    end else if (idle_send[0] || idle_send[1]) begin
      idle_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (reset) begin
        release_valid[0][p] <= 1'b0;
        release_valid[1][p] <= 1'b0;
        release_valid[2][p] <= 1'b0;
        rel_valid[p] <= 1'b0;
      end else begin
        release_valid[0][p] <= port_shift[p] || idle_send[p];
        release_valid[1][p] <= release_valid[0][p];
        release_valid[2][p] <= release_valid[1][p];
        rel_valid[p] <= release_valid[2][p];
      end
      release_delayed[0][p] <= port_shift[p] ? port_release[p] : idle_block;
      release_delayed[1][p] <= release_delayed[0][p];
      release_delayed[2][p] <= release_delayed[1][p];
      rel_block[p] <= release_delayed[2][p];
    end
  end

endmodule
