module qm_stall_probe
  import qm_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic clk,
  input  logic window,
  input  logic deq_valid [2],
  input  logic deq_ready [2],
  input  logic release_hold,
  input  logic skew_hold,
  input  logic go [2],
  input  logic miss_any,
  input  logic update_valid [2],
  input  logic [ENTRIES-1:0] stall_hit [2],
  input  logic entry_hold [ENTRIES][2],
  input  logic [ENTRIES-1:0] cur_row,
  input  logic [ENTRIES-1:0] cur_closed,
  input  block_t cur_next [ENTRIES],
  input  logic filling,
  input  logic [$clog2(ENTRIES)-1:0] victim,
  input  close_t close [2],
  input  logic rel_valid [2],
  input  block_t rel_block [2]
);

  typedef enum int {
    CAUSE_RELEASE,
    CAUSE_OPEN,
    CAUSE_ROW,
    CAUSE_MISS,
    CAUSE_ORDER,
    CAUSE_IDLE,
    CAUSE_OTHER,
    CAUSES
  } cause_t;

  // blocks closed in the stream and not yet released
  logic closed [2048];
  initial begin
    foreach (closed[b]) begin
      closed[b] = 1'b0;
    end
  end

  function automatic cause_t entry_cause(int port);
    for (int e = 0; e < ENTRIES; e++) begin
      if (stall_hit[port][e] && (entry_hold[e][0] || entry_hold[e][1])) begin
        if (filling && victim == e) begin
          return CAUSE_MISS;
        end
        if (!cur_row[e] || !cur_closed[e]) begin
          return cur_closed[e] ? CAUSE_ROW : CAUSE_OPEN;
        end
        return closed[cur_next[e]] ? CAUSE_ROW : CAUSE_OPEN;
      end
    end
    return CAUSE_ORDER;
  endfunction

  int windows = 0;
  int cycles = 0;
  int short_cycles = 0;
  int counts [CAUSES];
  cause_t stall_cause [2] = '{CAUSE_OTHER, CAUSE_OTHER};
  logic held_release = 1'b0;
  logic held_skew = 1'b0;
  logic window_seen = 1'b0;

  always @(posedge clk) begin
    cause_t port_cause [2];
    cause_t cycle_cause;
    int taken;

    // cause of each port's ready, as registered at the last edge
    taken = 0;
    for (int p = 0; p < 2; p++) begin
      taken += int'(deq_valid[p] && deq_ready[p]);
      if (deq_ready[p]) begin
        port_cause[p] = deq_valid[p] ? CAUSES : CAUSE_IDLE;
      end else if (held_release) begin
        port_cause[p] = CAUSE_RELEASE;
      end else if (held_skew) begin
        port_cause[p] = CAUSE_ORDER;
      end else begin
        port_cause[p] = stall_cause[p];
      end
    end
    cycle_cause = port_cause[0] < port_cause[1] ? port_cause[0] : port_cause[1];

    if (window) begin
      cycles++;
      if (taken < 2) begin
        short_cycles++;
        counts[cycle_cause]++;
      end
    end else if (window_seen) begin
      $display("STALL window %0d cycles %0d short %0d release %0d open %0d row %0d miss %0d order %0d idle %0d other %0d",
               windows, cycles, short_cycles, counts[CAUSE_RELEASE], counts[CAUSE_OPEN], counts[CAUSE_ROW],
               counts[CAUSE_MISS], counts[CAUSE_ORDER], counts[CAUSE_IDLE], counts[CAUSE_OTHER]);
      windows++;
      cycles = 0;
      short_cycles = 0;
      foreach (counts[k]) begin
        counts[k] = 0;
      end
    end
    window_seen = window;

    // stall causes of the update stages, kept while the skid buffers drain
    for (int p = 0; p < 2; p++) begin
      if (update_valid[p] && !go[p]) begin
        stall_cause[p] = miss_any ? CAUSE_MISS : entry_cause(p);
      end
    end
    held_release = release_hold;
    held_skew = skew_hold;

    for (int l = 0; l < 2; l++) begin
      if (close[l].valid) begin
        closed[close[l].block] = 1'b1;
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (rel_valid[p]) begin
        closed[rel_block[p]] = 1'b0;
      end
    end
  end

endmodule

bind qm_head_side qm_stall_probe #(
  .ENTRIES(8)
) u_stall_probe (
  .clk(clk),
  .window(qm_tb.measuring),
  .deq_valid(deq_valid),
  .deq_ready(deq_ready),
  .release_hold(release_hold),
  .skew_hold(skew_hold),
  .go(u_head_cache.go),
  .miss_any(u_head_cache.miss_any),
  .update_valid(update_valid),
  .stall_hit(stall_hit),
  .entry_hold(u_head_cache.entry_hold),
  .cur_row({u_head_cache.g_entry[7].u_entry.cur_row, u_head_cache.g_entry[6].u_entry.cur_row,
            u_head_cache.g_entry[5].u_entry.cur_row, u_head_cache.g_entry[4].u_entry.cur_row,
            u_head_cache.g_entry[3].u_entry.cur_row, u_head_cache.g_entry[2].u_entry.cur_row,
            u_head_cache.g_entry[1].u_entry.cur_row, u_head_cache.g_entry[0].u_entry.cur_row}),
  .cur_closed({u_head_cache.g_entry[7].u_entry.cur_closed, u_head_cache.g_entry[6].u_entry.cur_closed,
               u_head_cache.g_entry[5].u_entry.cur_closed, u_head_cache.g_entry[4].u_entry.cur_closed,
               u_head_cache.g_entry[3].u_entry.cur_closed, u_head_cache.g_entry[2].u_entry.cur_closed,
               u_head_cache.g_entry[1].u_entry.cur_closed, u_head_cache.g_entry[0].u_entry.cur_closed}),
  .cur_next(u_head_cache.cur_next),
  .filling(u_head_cache.fill_state != 3'd0),
  .victim(u_head_cache.victim),
  .close(u_head_cache.close_q),
  .rel_valid(rel_valid),
  .rel_block(rel_block)
);
