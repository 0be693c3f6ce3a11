module qm
  import qm_pkg::*;
#(
  parameter int HEAD_ENTRIES = 8,
  parameter int TAIL_ENTRIES = 16
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  input  logic enq0_valid,
  input  logic [7:0] enq0_queue,
  input  logic [7:0] enq0_length,
  input  logic enq0_sop,
  input  logic enq0_eop,
  input  logic [3:0] enq0_flags,
  output logic enq0_ready,
  output logic enq0_cell_valid,
  output logic [13:0] enq0_cell,

  input  logic enq1_valid,
  input  logic [7:0] enq1_queue,
  input  logic [7:0] enq1_length,
  input  logic enq1_sop,
  input  logic enq1_eop,
  input  logic [3:0] enq1_flags,
  output logic enq1_ready,
  output logic enq1_cell_valid,
  output logic [13:0] enq1_cell,

  input  logic deq0_valid,
  input  logic [7:0] deq0_queue,
  output logic deq0_ready,
  input  logic deq1_valid,
  input  logic [7:0] deq1_queue,
  output logic deq1_ready,

  output logic evt0_valid,
  output logic [7:0] evt0_queue,
  output logic evt1_valid,
  output logic [7:0] evt1_queue,

  output logic rsp0_valid,
  output logic [7:0] rsp0_queue,
  output logic [13:0] rsp0_cell,
  output logic [7:0] rsp0_length,
  output logic rsp0_sop,
  output logic rsp0_eop,
  output logic [3:0] rsp0_flags,
  output logic [1:0] rsp0_status,

  output logic rsp1_valid,
  output logic [7:0] rsp1_queue,
  output logic [13:0] rsp1_cell,
  output logic [7:0] rsp1_length,
  output logic rsp1_sop,
  output logic rsp1_eop,
  output logic [3:0] rsp1_flags,
  output logic [1:0] rsp1_status,

  input  logic csr_req,
  input  logic csr_write,
  input  logic [9:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,
  output logic csr_error,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  logic reset;
  logic reg_reset;
  logic init_done;
  logic state_init_done;
  logic [11:0] free_blocks;
  logic event_enable;

  logic enq_valid [2];
  queue_t enq_queue [2];
  slot_t enq_slot [2];
  logic enq_ready [2];
  logic enq_cell_valid [2];
  cell_t enq_cell [2];

  logic deq_valid [2];
  queue_t deq_queue [2];
  logic deq_ready [2];
  logic rsp_valid [2];
  queue_t rsp_queue [2];
  cell_t rsp_cell [2];
  slot_t rsp_slot [2];
  logic [1:0] rsp_status [2];
  logic evt_valid [2];
  queue_t evt_queue [2];

  close_t close [2];
  row_t announce_row;
  logic announce_clean;
  answer_t answer;
  notice_t notice [2];
  request_t request;
  logic request_ready;
  logic rel_valid [2];
  block_t rel_block [2];
  logic release_hold;

  bank_write_t tail_write [2];
  logic tail_write_grant [2];
  row_t write_row [2];
  desc_word_t write_word [2];
  bank_read_t head_read [2];
  logic head_read_grant [2];
  logic head_read_valid [2];
  row_t head_read_row [2];
  desc_word_t head_read_desc [2];
  bank_read_t tail_read [2];
  logic tail_read_grant [2];
  logic tail_read_valid [2];
  row_t tail_read_row [2];
  alloc_access_t alloc_access [8];
  logic alloc_access_grant [8];
  logic alloc_read_valid [8];
  desc_word_t alloc_read_desc [8];

  logic bank_tail_write_grant [8][2];
  logic bank_head_read_grant [8][2];
  logic bank_tail_read_grant [8][2];
  logic bank_alloc_grant [8];
  row_t slot_read_data [8];
  desc_word_t desc_read_data [8];

  state_read_t tail_state_read [2];
  logic tail_state_read_grant [2];
  logic tail_state_read_valid [2];
  logic [63:0] tail_state_read_data [2];
  state_write_t tail_state_write [2];
  logic tail_state_write_grant [2];
  state_read_t head_state_read;
  logic head_state_read_grant;
  logic head_state_read_valid;
  logic [63:0] head_state_read_data;
  state_write_t head_state_write;
  logic head_state_write_grant;

  logic inject_slot_parity;
  logic inject_desc_single;
  logic inject_desc_double;
  logic inject_slot_parity_used;
  logic inject_desc_single_used;
  logic inject_desc_double_used;

  logic count_enqueue [2];
  logic count_dequeue [2];
  logic count_empty [2];
  logic error_slot_parity;
  logic error_desc_corrected [2];
  logic error_desc_uncorrectable [2];

  logic csr_request;
  logic csr_request_write;
  logic [9:0] csr_request_address;
  logic [2:0] csr_request_data;
  logic csr_acknowledge;
  logic [31:0] csr_response_data;
  logic csr_response_error;
  logic core_ready;

  // resets
  qm_reset_sync u_core_reset (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .reset(reset)
  );

  qm_reset_sync u_reg_reset (
    .clock(reg_clk),
    .reset_n(reg_rst_n),
    .reset(reg_reset)
  );

  // enqueue ports
  assign enq_valid[0] = enq0_valid;
  assign enq_queue[0] = enq0_queue;
  assign enq_slot[0] = '{length: enq0_length, sop: enq0_sop, eop: enq0_eop, flags: enq0_flags, parity: 2'b00};
  assign enq_valid[1] = enq1_valid;
  assign enq_queue[1] = enq1_queue;
  assign enq_slot[1] = '{length: enq1_length, sop: enq1_sop, eop: enq1_eop, flags: enq1_flags, parity: 2'b00};

  assign enq0_ready = enq_ready[0] && !reset;
  assign enq0_cell_valid = enq_cell_valid[0];
  assign enq0_cell = enq_cell[0];
  assign enq1_ready = enq_ready[1] && !reset;
  assign enq1_cell_valid = enq_cell_valid[1];
  assign enq1_cell = enq_cell[1];

  // dequeue ports
  assign deq_valid[0] = deq0_valid;
  assign deq_queue[0] = deq0_queue;
  assign deq_valid[1] = deq1_valid;
  assign deq_queue[1] = deq1_queue;

  assign deq0_ready = deq_ready[0] && !reset;
  assign deq1_ready = deq_ready[1] && !reset;

  assign evt0_valid = evt_valid[0];
  assign evt0_queue = evt_queue[0];
  assign evt1_valid = evt_valid[1];
  assign evt1_queue = evt_queue[1];

  assign rsp0_valid = rsp_valid[0];
  assign rsp0_queue = rsp_queue[0];
  assign rsp0_cell = rsp_cell[0];
  assign rsp0_length = rsp_slot[0].length;
  assign rsp0_sop = rsp_slot[0].sop;
  assign rsp0_eop = rsp_slot[0].eop;
  assign rsp0_flags = rsp_slot[0].flags;
  assign rsp0_status = rsp_status[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp1_queue = rsp_queue[1];
  assign rsp1_cell = rsp_cell[1];
  assign rsp1_length = rsp_slot[1].length;
  assign rsp1_sop = rsp_slot[1].sop;
  assign rsp1_eop = rsp_slot[1].eop;
  assign rsp1_flags = rsp_slot[1].flags;
  assign rsp1_status = rsp_status[1];

  // scan chains are stitched after placement
  assign scan_out = '0;

  // a close written while an injection waits may be corrupted in the bank, so its row is not handed over and the
  // head side reads the block, where it meets the error
  assign announce_clean = !(inject_slot_parity || inject_desc_single || inject_desc_double);

  qm_head_side #(
    .HEAD_ENTRIES(HEAD_ENTRIES)
  ) u_head_side (
    .clk(core_clk),
    .reset(reset),
    .init_done(init_done),
    .scan_en(scan_en),
    .event_enable(event_enable),
    .deq_valid(deq_valid),
    .deq_queue(deq_queue),
    .deq_ready(deq_ready),
    .rsp_valid(rsp_valid),
    .rsp_queue(rsp_queue),
    .rsp_cell(rsp_cell),
    .rsp_slot(rsp_slot),
    .rsp_status(rsp_status),
    .evt_valid(evt_valid),
    .evt_queue(evt_queue),
    .close(close),
    .announce_row(announce_row),
    .announce_clean(announce_clean),
    .answer(answer),
    .notice(notice),
    .request(request),
    .request_ready(request_ready),
    .rel_valid(rel_valid),
    .rel_block(rel_block),
    .release_hold(release_hold),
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
    .count_dequeue(count_dequeue),
    .count_empty(count_empty),
    .error_slot_parity(error_slot_parity),
    .error_desc_corrected(error_desc_corrected[0]),
    .error_desc_uncorrectable(error_desc_uncorrectable[0])
  );

  // the write-back absorbs the closes of every served queue's block in one burst, two a cycle while it
  // writes one, so it holds two rows more than half the served queues, rounded up. a burst that opens
  // with one close gives its second cycle's write no mark, so an odd count needs the extra row. the
  // interface serves at most 12
  localparam int SERVED_QUEUES = HEAD_ENTRIES < 12 ? HEAD_ENTRIES : 12;
  localparam int ROW_BURST = (SERVED_QUEUES + 1) / 2 + 2;
  localparam int ROW_ENTRIES = ROW_BURST + ROW_BURST % 2;

  qm_tail_side #(
    .TAIL_ENTRIES(TAIL_ENTRIES),
    .ROW_ENTRIES(ROW_ENTRIES)
  ) u_tail_side (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .init_done(init_done),
    .state_init_done(state_init_done),
    .free_blocks(free_blocks),
    .enq_valid(enq_valid),
    .enq_queue(enq_queue),
    .enq_slot(enq_slot),
    .enq_ready(enq_ready),
    .enq_cell_valid(enq_cell_valid),
    .enq_cell(enq_cell),
    .close(close),
    .announce_row(announce_row),
    .answer(answer),
    .notice(notice),
    .request(request),
    .request_ready(request_ready),
    .rel_valid(rel_valid),
    .rel_block(rel_block),
    .release_hold(release_hold),
    .tail_write(tail_write),
    .tail_write_grant(tail_write_grant),
    .tail_read(tail_read),
    .tail_read_grant(tail_read_grant),
    .tail_read_valid(tail_read_valid),
    .tail_read_row(tail_read_row),
    .alloc_access(alloc_access),
    .alloc_access_grant(alloc_access_grant),
    .alloc_read_valid(alloc_read_valid),
    .alloc_read_desc(alloc_read_desc),
    .tail_state_read(tail_state_read),
    .tail_state_read_grant(tail_state_read_grant),
    .tail_state_read_valid(tail_state_read_valid),
    .tail_state_read_data(tail_state_read_data),
    .tail_state_write(tail_state_write),
    .tail_state_write_grant(tail_state_write_grant),
    .count_enqueue(count_enqueue),
    .error_desc_corrected(error_desc_corrected[1]),
    .error_desc_uncorrectable(error_desc_uncorrectable[1])
  );

  // banks
  qm_crossbar u_crossbar (
    .clk(core_clk),
    .reset(reset),
    .inject_slot_parity(inject_slot_parity),
    .inject_desc_single(inject_desc_single),
    .inject_desc_double(inject_desc_double),
    .inject_slot_parity_used(inject_slot_parity_used),
    .inject_desc_single_used(inject_desc_single_used),
    .inject_desc_double_used(inject_desc_double_used),
    .tail_write(tail_write),
    .tail_write_grant(tail_write_grant),
    .write_row(write_row),
    .write_word(write_word),
    .head_read(head_read),
    .head_read_grant(head_read_grant),
    .head_read_valid(head_read_valid),
    .head_read_row(head_read_row),
    .head_read_desc(head_read_desc),
    .tail_read(tail_read),
    .tail_read_grant(tail_read_grant),
    .tail_read_valid(tail_read_valid),
    .tail_read_row(tail_read_row),
    .alloc_access(alloc_access),
    .alloc_access_grant(alloc_access_grant),
    .alloc_read_valid(alloc_read_valid),
    .alloc_read_desc(alloc_read_desc),
    .bank_tail_write_grant(bank_tail_write_grant),
    .bank_head_read_grant(bank_head_read_grant),
    .bank_tail_read_grant(bank_tail_read_grant),
    .bank_alloc_grant(bank_alloc_grant),
    .slot_read_data(slot_read_data),
    .desc_read_data(desc_read_data)
  );

  for (genvar b = 0; b < 8; b++) begin : u_bank
    logic slot_enable;
    logic slot_write;
    logic [7:0] slot_address;
    row_t slot_write_data;
    logic desc_enable;
    logic desc_write;
    logic [7:0] desc_address;
    desc_word_t desc_write_data;

    qm_bank #(
      .BANK(b)
    ) u_control (
      .init_done(init_done),
      .tail_write(tail_write),
      .write_row(write_row),
      .write_word(write_word),
      .head_read(head_read),
      .tail_read(tail_read),
      .alloc_access(alloc_access[b]),
      .tail_write_grant(bank_tail_write_grant[b]),
      .head_read_grant(bank_head_read_grant[b]),
      .tail_read_grant(bank_tail_read_grant[b]),
      .alloc_grant(bank_alloc_grant[b]),
      .slot_enable(slot_enable),
      .slot_write(slot_write),
      .slot_address(slot_address),
      .slot_write_data(slot_write_data),
      .desc_enable(desc_enable),
      .desc_write(desc_write),
      .desc_address(desc_address),
      .desc_write_data(desc_write_data)
    );

    qm_sram_slot u_slot_ram (
      .clock(core_clk),
      .enable(slot_enable),
      .write(slot_write),
      .address(slot_address),
      .write_data(slot_write_data),
      .read_data(slot_read_data[b])
    );

    qm_sram_desc u_desc_ram (
      .clock(core_clk),
      .enable(desc_enable),
      .write(desc_write),
      .address(desc_address),
      .write_data(desc_write_data),
      .read_data(desc_read_data[b])
    );
  end

  qm_queue_state u_queue_state (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .state_init_done(state_init_done),
    .tail_state_read(tail_state_read),
    .tail_state_read_grant(tail_state_read_grant),
    .tail_state_read_valid(tail_state_read_valid),
    .tail_state_read_data(tail_state_read_data),
    .tail_state_write(tail_state_write),
    .tail_state_write_grant(tail_state_write_grant),
    .head_state_read(head_state_read),
    .head_state_read_grant(head_state_read_grant),
    .head_state_read_valid(head_state_read_valid),
    .head_state_read_data(head_state_read_data),
    .head_state_write(head_state_write),
    .head_state_write_grant(head_state_write_grant)
  );

  // register port
  qm_csr u_csr (
    .clk(reg_clk),
    .reset(reg_reset),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_error(csr_error),
    .request(csr_request),
    .request_write(csr_request_write),
    .request_address(csr_request_address),
    .request_data(csr_request_data),
    .acknowledge(csr_acknowledge),
    .response_data(csr_response_data),
    .response_error(csr_response_error),
    .core_ready(core_ready)
  );

  qm_csr_core u_csr_core (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .request(csr_request),
    .request_write(csr_request_write),
    .request_address(csr_request_address),
    .request_data(csr_request_data),
    .acknowledge(csr_acknowledge),
    .response_data(csr_response_data),
    .response_error(csr_response_error),
    .ready(core_ready),
    .init_done(init_done),
    .free_blocks(free_blocks),
    .event_enable(event_enable),
    .inject_slot_parity(inject_slot_parity),
    .inject_desc_single(inject_desc_single),
    .inject_desc_double(inject_desc_double),
    .inject_slot_parity_used(inject_slot_parity_used),
    .inject_desc_single_used(inject_desc_single_used),
    .inject_desc_double_used(inject_desc_double_used),
    .count_enqueue(count_enqueue),
    .count_dequeue(count_dequeue),
    .count_empty(count_empty),
    .error_slot_parity(error_slot_parity),
    .error_desc_corrected(error_desc_corrected),
    .error_desc_uncorrectable(error_desc_uncorrectable)
  );

endmodule
