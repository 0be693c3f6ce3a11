module qm_head_side
  import qm_pkg::*;
#(
  parameter int HEAD_ENTRIES = 16
) (
  input  logic clk,
  input  logic reset,
  input  logic init_done,
  input  logic scan_en,
  input  logic event_enable,

  // dequeue ports
  input  logic deq_valid [2],
  input  queue_t deq_queue [2],
  output logic deq_ready [2],
  output logic rsp_valid [2],
  output queue_t rsp_queue [2],
  output cell_t rsp_cell [2],
  output slot_t rsp_slot [2],
  output logic [1:0] rsp_status [2],
  output logic evt_valid [2],
  output queue_t evt_queue [2],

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
  input  logic release_hold,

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

  // counters
  output logic count_dequeue [2],
  output logic count_empty [2],
  output logic error_slot_parity,
  output logic error_desc_corrected,
  output logic error_desc_uncorrectable
);

  logic [HEAD_ENTRIES-1:0] lookup_valid;
  queue_t entry_queue [HEAD_ENTRIES];
  row_t rows [HEAD_ENTRIES][2];
  logic retag_valid;
  queue_t retag_queue;
  logic [HEAD_ENTRIES-1:0] retag_entry;

  logic [HEAD_ENTRIES-1:0] lookup_hit [2];
  logic update_valid [2];
  logic update_miss [2];
  queue_t update_queue [2];
  logic [HEAD_ENTRIES-1:0] update_hit [2];
  logic [HEAD_ENTRIES-1:0] stall_hit [2];
  stamp_t update_stamp [2];
  logic behind_valid [2][4];
  queue_t behind_queue [2][4];
  stamp_t behind_stamp [2][4];
  logic go [2];
  logic [1:0] update_status [2];
  cell_t update_cell [2];
  logic update_buffer [2];
  logic update_last [2];

  logic accepted [2];
  logic event_valid [2];
  queue_t event_queue [2];
  logic [1:0] parity_error;
  logic [1:0] desc_corrected;
  logic [1:0] desc_uncorrectable;

  // dequeue stamps, counted from registers so that no port input reaches the count
  stamp_t stamp_count;
  stamp_t stamp;
  logic skew_hold;
  logic miss_hold;

  assign stamp = stamp_count + stamp_t'(accepted[0] || accepted[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      stamp_count <= '0;
    end else begin
      stamp_count <= stamp;
    end
  end

  // stamps are compared over half their range, so no dequeue is taken once an update stage is 16 stamps behind
  always_comb begin
    skew_hold = 1'b0;
    for (int p = 0; p < 2; p++) begin
      stamp_t lag;
      lag = stamp - update_stamp[p];
      if (update_valid[p] && lag >= stamp_t'(16)) begin
        skew_hold = 1'b1;
      end
    end
  end

  // dequeue pipelines
  for (genvar p = 0; p < 2; p++) begin : g_dequeue
    qm_dequeue #(
      .HEAD_ENTRIES(HEAD_ENTRIES)
    ) u_dequeue (
      .clk(clk),
      .reset(reset),
      .init_done(init_done),
      .deq_valid(deq_valid[p]),
      .deq_queue(deq_queue[p]),
      .deq_ready(deq_ready[p]),
      .release_hold(release_hold),
      .skew_hold(skew_hold),
      .miss_hold(miss_hold),
      .stamp(stamp),
      .accepted(accepted[p]),
      .rsp_valid(rsp_valid[p]),
      .rsp_queue(rsp_queue[p]),
      .rsp_cell(rsp_cell[p]),
      .rsp_slot(rsp_slot[p]),
      .rsp_status(rsp_status[p]),
      .entry_valid(lookup_valid),
      .entry_queue(entry_queue),
      .rows(rows),
      .retag_valid(retag_valid),
      .retag_queue(retag_queue),
      .retag_entry(retag_entry),
      .lookup_hit(lookup_hit[p]),
      .update_valid(update_valid[p]),
      .update_miss(update_miss[p]),
      .update_queue(update_queue[p]),
      .update_hit(update_hit[p]),
      .stall_hit(stall_hit[p]),
      .update_stamp(update_stamp[p]),
      .behind_valid(behind_valid[p]),
      .behind_queue(behind_queue[p]),
      .behind_stamp(behind_stamp[p]),
      .go(go[p]),
      .update_status(update_status[p]),
      .update_cell(update_cell[p]),
      .update_buffer(update_buffer[p]),
      .update_last(update_last[p]),
      .event_valid(event_valid[p]),
      .event_queue(event_queue[p]),
      .parity_error(parity_error[p]),
      .count_dequeue(count_dequeue[p]),
      .count_empty(count_empty[p])
    );
  end

  qm_head_cache #(
    .HEAD_ENTRIES(HEAD_ENTRIES)
  ) u_head_cache (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lookup_hit(lookup_hit),
    .update_valid(update_valid),
    .update_miss(update_miss),
    .update_queue(update_queue),
    .update_hit(update_hit),
    .stall_hit(stall_hit),
    .update_stamp(update_stamp),
    .behind_valid(behind_valid),
    .behind_queue(behind_queue),
    .behind_stamp(behind_stamp),
    .go(go),
    .miss_hold(miss_hold),
    .update_status(update_status),
    .update_cell(update_cell),
    .update_buffer(update_buffer),
    .update_last(update_last),
    .lookup_valid(lookup_valid),
    .entry_queue(entry_queue),
    .rows(rows),
    .retag_valid(retag_valid),
    .retag_queue(retag_queue),
    .retag_entry(retag_entry),
    .close(close),
    .announce_row(announce_row),
    .announce_clean(announce_clean),
    .answer(answer),
    .notice(notice),
    .request(request),
    .request_ready(request_ready),
    .rel_valid(rel_valid),
    .rel_block(rel_block),
    .head_read(head_read),
    .head_read_grant(head_read_grant),
    .head_read_valid(head_read_valid),
    .head_read_row(head_read_row),
    .head_read_desc(head_read_desc),
    .head_state_read(head_state_read),
    .head_state_read_grant(head_state_read_grant),
    .head_state_read_valid(head_state_read_valid),
    .head_state_read_data(head_state_read_data),
    .head_state_write(head_state_write),
    .head_state_write_grant(head_state_write_grant),
    .desc_corrected(desc_corrected),
    .desc_uncorrectable(desc_uncorrectable)
  );

  qm_events u_events (
    .clk(clk),
    .reset(reset),
    .event_enable(event_enable),
    .event_valid(event_valid),
    .event_queue(event_queue),
    .evt_valid(evt_valid),
    .evt_queue(evt_queue)
  );

  // error counts
  qm_head_error_merge u_parity_errors (
    .clk(clk),
    .reset(reset),
    .pulse(parity_error),
    .error(error_slot_parity)
  );

  qm_head_error_merge u_corrected_errors (
    .clk(clk),
    .reset(reset),
    .pulse(desc_corrected),
    .error(error_desc_corrected)
  );

  qm_head_error_merge u_uncorrectable_errors (
    .clk(clk),
    .reset(reset),
    .pulse(desc_uncorrectable),
    .error(error_desc_uncorrectable)
  );

endmodule
