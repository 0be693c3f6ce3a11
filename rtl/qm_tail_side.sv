module qm_tail_side
  import qm_pkg::*;
#(
  parameter int TAIL_ENTRIES = 16,
  parameter int ROW_ENTRIES = 6
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  output logic init_done,
  input  logic state_init_done,
  output logic [11:0] free_blocks,
  input  logic enq_valid [2],
  input  queue_t enq_queue [2],
  input  slot_t enq_slot [2],
  output logic enq_ready [2],
  output logic enq_cell_valid [2],
  output cell_t enq_cell [2],
  output close_t close [2],
  output row_t announce_row,
  output answer_t answer,
  output notice_t notice [2],
  input  request_t request,
  output logic request_ready,
  input  logic rel_valid [2],
  input  block_t rel_block [2],
  output logic release_hold,
  output bank_write_t tail_write [2],
  input  logic tail_write_grant [2],
  output bank_read_t tail_read [2],
  input  logic tail_read_grant [2],
  input  logic tail_read_valid [2],
  input  row_t tail_read_row [2],
  output alloc_access_t alloc_access [8],
  input  logic alloc_access_grant [8],
  input  logic alloc_read_valid [8],
  input  desc_word_t alloc_read_desc [8],
  output state_read_t tail_state_read [2],
  input  logic tail_state_read_grant [2],
  input  logic tail_state_read_valid [2],
  input  logic [63:0] tail_state_read_data [2],
  output state_write_t tail_state_write [2],
  input  logic tail_state_write_grant [2],
  output logic count_enqueue [2],
  output logic error_desc_corrected,
  output logic error_desc_uncorrectable
);

  logic advance;
  logic ready;
  logic skid_next [2];
  logic lane_valid [2];
  queue_t lane_queue [2];
  slot_t lane_slot [2];
  logic result_valid [2];
  cell_t result_cell [2];
  logic offer_valid [2];
  block_t offer_block [2];
  logic offer_take [2];

  for (genvar port = 0; port < 2; port++) begin : g_enqueue
    qm_enqueue u_enqueue (
      .clk,
      .reset,
      .port_valid(enq_valid[port]),
      .port_queue(enq_queue[port]),
      .port_slot(enq_slot[port]),
      .port_ready(ready),
      .skid_next(skid_next[port]),
      .port_cell_valid(enq_cell_valid[port]),
      .port_cell(enq_cell[port]),
      .advance,
      .lane_valid(lane_valid[port]),
      .lane_queue(lane_queue[port]),
      .lane_slot(lane_slot[port]),
      .result_valid(result_valid[port]),
      .result_cell(result_cell[port]),
      .count_enqueue(count_enqueue[port])
    );
  end

  // the reserve holds a block for every enqueue that can still need one once the free count falls to it:
  // two for each pending row, the lookup row, the skid row and the two rows that apply while the free
  // count and the ready register catch up. below those, one block per queue stays for early closes,
  // because an early close that finds no block holds both dequeue ports for good
  localparam int PENDING_ROWS = 6;
  localparam int CLOSE_BLOCKS = QUEUES;
  localparam int RESERVE = 2 * (PENDING_ROWS + 4) + CLOSE_BLOCKS;

  // one ready for both ports, so that a lookup row never pairs requests of different edges
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= init_done && !skid_next[0] && !skid_next[1] && free_blocks > 12'(RESERVE);
    end
  end

  assign enq_ready[0] = ready;
  assign enq_ready[1] = ready;

  qm_tail_cache #(
    .TAIL_ENTRIES(TAIL_ENTRIES),
    .PENDING_ROWS(PENDING_ROWS),
    .CLOSE_BLOCKS(CLOSE_BLOCKS),
    .ROW_ENTRIES(ROW_ENTRIES)
  ) u_tail_cache (
    .clk,
    .reset,
    .scan_en,
    .init_done,
    .free_blocks,
    .enq_valid(lane_valid),
    .enq_queue(lane_queue),
    .enq_slot(lane_slot),
    .enq_advance(advance),
    .result_valid,
    .result_cell,
    .request,
    .request_ready,
    .offer_valid,
    .offer_block,
    .offer_take,
    .close,
    .announce_row,
    .answer,
    .notice,
    .tail_write,
    .tail_write_grant,
    .tail_read,
    .tail_read_grant,
    .tail_read_valid,
    .tail_read_row,
    .tail_state_read,
    .tail_state_read_grant,
    .tail_state_read_valid,
    .tail_state_read_data,
    .tail_state_write,
    .tail_state_write_grant
  );

  qm_allocator u_allocator (
    .clk,
    .reset,
    .state_init_done,
    .init_done,
    .free_blocks,
    .offer_valid,
    .offer_block,
    .offer_take,
    .rel_valid,
    .rel_block,
    .release_hold,
    .alloc_access,
    .alloc_access_grant,
    .alloc_read_valid,
    .alloc_read_desc,
    .error_desc_corrected,
    .error_desc_uncorrectable
  );

endmodule
