`timescale 1ns / 1ps

module qm_tb;

  localparam int QUEUES = 256;
  localparam int BLOCKS = 2048;
  localparam int HEAD_ENTRIES = 8;
  localparam int RESERVE = 2 * 10 + QUEUES;
  localparam int HIT_ENQUEUE_EDGES = 3;
  localparam int HIT_DEQUEUE_EDGES = 6;
  localparam int CSR_ACK_LIMIT = 16;

  // an early close with no contention answers at edge 13, because the close brings the block's row. a read return
  // on the waiting entry's channel in that cycle leaves the entry to read the block, which answers at edge 17, and
  // one lost bank cycle each is allowed for the close write and that read
  localparam int OPEN_WAIT_LIMIT = 19;

  // aim of the prefetch run: a block that ingress closes at edge 0 has its head entry's read in the issue register
  // at edge 5, and a prefetch is due one edge after the pair that enters its predecessor. the aim is swept by one
  // edge either way
  localparam int PREFETCH_CLOSE_EDGES = 5;
  localparam int PREFETCH_AIM_SPREAD = 1;

  // release queue of a bank: the hold is raised at the threshold, and the queue holds the depth. one release from
  // each head entry, two a cycle against one push a cycle, leaves HEAD_ENTRIES / 2 rows, below the threshold
  localparam int RELEASE_THRESHOLD = 8;
  localparam int RELEASE_DEPTH = RELEASE_THRESHOLD - 1 + 18;

  localparam logic [1:0] STATUS_CELL = 2'd0;
  localparam logic [1:0] STATUS_EMPTY = 2'd1;
  localparam logic [1:0] STATUS_PARITY = 2'd2;
  localparam logic [1:0] STATUS_DESC = 2'd3;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_CONTROL = 10'h002;
  localparam logic [9:0] ADDR_INJECT = 10'h003;
  localparam logic [9:0] ADDR_ERR_SLOT_PARITY = 10'h004;
  localparam logic [9:0] ADDR_ERR_DESC_CORRECTED = 10'h005;
  localparam logic [9:0] ADDR_ERR_DESC_UNCORRECTABLE = 10'h006;
  localparam logic [9:0] ADDR_ENQ_CELLS0 = 10'h008;
  localparam logic [9:0] ADDR_DEQ_CELLS0 = 10'h00A;
  localparam logic [9:0] ADDR_DEQ_EMPTY0 = 10'h00C;

  // enqueue queue choice
  localparam int PICK_RANDOM = 0;
  localparam int PICK_PAIR = 1;
  localparam int PICK_FRESH = 2;
  localparam int PICK_LIST = 3;

  // dequeue queue choice
  localparam int DEQ_RANDOM = 0;
  localparam int DEQ_PAIR = 1;
  localparam int DEQ_WINDOW = 2;
  localparam int DEQ_LIST = 3;

  // clocks and resets
  real core_period = 1.25;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.37;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  // ports
  logic enq_valid [2];
  logic [7:0] enq_queue [2];
  logic [7:0] enq_length [2];
  logic enq_sop [2];
  logic enq_eop [2];
  logic [3:0] enq_flags [2];
  logic enq_ready [2];
  logic enq_cell_valid [2];
  logic [13:0] enq_cell [2];

  logic deq_valid [2];
  logic [7:0] deq_queue [2];
  logic deq_ready [2];

  logic evt_valid [2];
  logic [7:0] evt_queue [2];

  logic rsp_valid [2];
  logic [7:0] rsp_queue [2];
  logic [13:0] rsp_cell [2];
  logic [7:0] rsp_length [2];
  logic rsp_sop [2];
  logic rsp_eop [2];
  logic [3:0] rsp_flags [2];
  logic [1:0] rsp_status [2];

  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [9:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic csr_error;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  initial begin
    for (int port = 0; port < 2; port++) begin
      enq_valid[port] = 1'b0;
      enq_queue[port] = '0;
      enq_length[port] = '0;
      enq_sop[port] = 1'b0;
      enq_eop[port] = 1'b0;
      enq_flags[port] = '0;
      deq_valid[port] = 1'b0;
      deq_queue[port] = '0;
    end
  end

  qm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .enq0_valid(enq_valid[0]),
    .enq0_queue(enq_queue[0]),
    .enq0_length(enq_length[0]),
    .enq0_sop(enq_sop[0]),
    .enq0_eop(enq_eop[0]),
    .enq0_flags(enq_flags[0]),
    .enq0_ready(enq_ready[0]),
    .enq0_cell_valid(enq_cell_valid[0]),
    .enq0_cell(enq_cell[0]),
    .enq1_valid(enq_valid[1]),
    .enq1_queue(enq_queue[1]),
    .enq1_length(enq_length[1]),
    .enq1_sop(enq_sop[1]),
    .enq1_eop(enq_eop[1]),
    .enq1_flags(enq_flags[1]),
    .enq1_ready(enq_ready[1]),
    .enq1_cell_valid(enq_cell_valid[1]),
    .enq1_cell(enq_cell[1]),
    .deq0_valid(deq_valid[0]),
    .deq0_queue(deq_queue[0]),
    .deq0_ready(deq_ready[0]),
    .deq1_valid(deq_valid[1]),
    .deq1_queue(deq_queue[1]),
    .deq1_ready(deq_ready[1]),
    .evt0_valid(evt_valid[0]),
    .evt0_queue(evt_queue[0]),
    .evt1_valid(evt_valid[1]),
    .evt1_queue(evt_queue[1]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_queue(rsp_queue[0]),
    .rsp0_cell(rsp_cell[0]),
    .rsp0_length(rsp_length[0]),
    .rsp0_sop(rsp_sop[0]),
    .rsp0_eop(rsp_eop[0]),
    .rsp0_flags(rsp_flags[0]),
    .rsp0_status(rsp_status[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_queue(rsp_queue[1]),
    .rsp1_cell(rsp_cell[1]),
    .rsp1_length(rsp_length[1]),
    .rsp1_sop(rsp_sop[1]),
    .rsp1_eop(rsp_eop[1]),
    .rsp1_flags(rsp_flags[1]),
    .rsp1_status(rsp_status[1]),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_error(csr_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef string string_queue_t[$];

  // scoreboard records
  typedef struct packed {
    logic [7:0] queue;
    logic [7:0] length;
    logic sop;
    logic eop;
    logic [3:0] flags;
    logic hit;
    logic answered;
    logic [13:0] address;
    logic taken;
    logic [13:0] taken_cell;
    logic [31:0] order;
    logic [31:0] accept_cycle;
    logic [31:0] answer_cycle;
  } cell_record_t;

  typedef struct packed {
    logic [7:0] queue;
    logic port;
    logic hit;
    logic [31:0] accept_cycle;
    logic responded;
    logic [31:0] response_cycle;
    logic [1:0] status;
    logic [13:0] address;
    logic [7:0] length;
    logic sop;
    logic eop;
    logic [3:0] flags;
    logic event_seen;
  } request_record_t;

  cell_record_t cell_records [int];
  request_record_t request_records [int];
  int queue_cells [QUEUES][$];
  int queue_requests [QUEUES][$];
  int enq_pending [2][$];
  int deq_pending [2][$];
  int cell_owner [int];
  int order_cell [longint];
  int block_full_cycle [int];
  int queue_order [QUEUES];
  int answered_outstanding [QUEUES];
  bit enqueue_warm [QUEUES];
  bit dequeue_warm [QUEUES];
  int last_cell [QUEUES];
  int block_live [BLOCKS];
  int block_queue [int];
  int next_record = 0;
  int bank_blocks [8];
  int bank_moves = 0;
  int bank_repeats = 0;
  int enq_nonhit_outstanding = 0;
  int deq_nonhit_outstanding = 0;
  int enq_hit_latency_max = -1;
  int deq_hit_latency_max = -1;
  bit latency_reported = 1'b0;
  bit dequeued_since_reset = 1'b0;
  int last_latency [2];

  // run state
  string test_name = "workload";
  int seed = 1;
  bit trace = 1'b0;
  int cycle = 0;
  bit monitor_on = 1'b0;
  bit failed = 1'b0;
  int watchdog_cycles = 200000;
  int pending_age_limit = 3000;
  int deq_blocked_limit = 0;
  bit events_enabled = 1'b1;
  bit chaos = 1'b0;
  bit expect_parity = 1'b0;
  bit expect_desc = 1'b0;
  int parity_responses = 0;
  int desc_responses = 0;
  int reset_edges = 0;
  int release_edge = -1;
  int first_ready_edge [4];
  bit first_ready_valid [4];
  bit stimulus_on = 1'b0;
  bit measuring = 1'b0;
  event monitor_done;

  // counters
  longint enq_accepts = 0;
  longint deq_accepts = 0;
  longint enq_port_accepts [2];
  longint deq_port_cells [2];
  longint deq_port_empties [2];
  int events_seen [2];
  int enq_blocked_run = 0;
  int enq_answer_idle = 0;
  int deq_blocked_run = 0;
  int outstanding_cells = 0;

  // burst measurement
  bit burst_on = 1'b0;
  int burst_target = 0;
  int burst_first_accept = -1;
  int burst_last_accept = -1;
  int burst_accepts = 0;
  int burst_first_response = -1;
  int burst_last_response = -1;
  int burst_responses = 0;
  bit burst_ready_low = 1'b0;
  int burst_accept_count [int];
  int burst_response_count [int];

  // stimulus settings
  bit enq_on = 1'b0;
  int enq_percent = 100;
  int enq_pick = PICK_RANDOM;
  int enq_set [$];
  int enq_budget = -1;
  int fresh_depth = 32;
  int fresh_recent [$];
  int enq_list [$];
  bit enq_hit_check = 1'b0;

  bit deq_on = 1'b0;
  int deq_percent = 100;
  int deq_mode = DEQ_RANDOM;
  int deq_set [$];
  int deq_list [$];
  int deq_budget = -1;
  int deq_any_percent = 0;
  bit deq_need_closed = 1'b0;
  bit deq_hit_check = 1'b0;
  int window [HEAD_ENTRIES];
  bit in_window [QUEUES];
  int window_scan = 0;
  int window_pointer = 0;
  int window_min_backlog = 1;

  bit enq_took [2];
  bit deq_took [2];
  bit enq_hit_flag [2];
  bit deq_hit_flag [2];
  bit deq_live [2];

  initial begin
    for (int port = 0; port < 2; port++) begin
      enq_port_accepts[port] = 0;
      deq_port_cells[port] = 0;
      deq_port_empties[port] = 0;
      events_seen[port] = 0;
      enq_took[port] = 1'b0;
      deq_took[port] = 1'b0;
      enq_hit_flag[port] = 1'b0;
      deq_hit_flag[port] = 1'b0;
      deq_live[port] = 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      first_ready_edge[k] = -1;
      first_ready_valid[k] = 1'b0;
    end
    for (int b = 0; b < BLOCKS; b++) begin
      block_live[b] = 0;
    end
    for (int b = 0; b < 8; b++) begin
      bank_blocks[b] = 0;
    end
    for (int k = 0; k < HEAD_ENTRIES; k++) begin
      window[k] = -1;
    end
    for (int q = 0; q < QUEUES; q++) begin
      queue_order[q] = 0;
      answered_outstanding[q] = 0;
      enqueue_warm[q] = 1'b0;
      dequeue_warm[q] = 1'b0;
      last_cell[q] = -1;
      in_window[q] = 1'b0;
    end
  end

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
      $error("%s", reason);
    end
    $finish;
  endfunction

  function automatic int block_of(int address);
    return address >> 3;
  endfunction

  function automatic int slot_of(int address);
    return address & 7;
  endfunction

  function automatic longint order_key(int queue, int order);
    return (longint'(queue) << 32) | longint'(order);
  endfunction

  function automatic void clear_core_state();
    cell_records.delete();
    request_records.delete();
    cell_owner.delete();
    order_cell.delete();
    block_full_cycle.delete();
    block_queue.delete();
    enq_list.delete();
    deq_list.delete();
    for (int q = 0; q < QUEUES; q++) begin
      queue_cells[q].delete();
      queue_requests[q].delete();
      queue_order[q] = 0;
      answered_outstanding[q] = 0;
      enqueue_warm[q] = 1'b0;
      dequeue_warm[q] = 1'b0;
      last_cell[q] = -1;
    end
    for (int port = 0; port < 2; port++) begin
      enq_pending[port].delete();
      deq_pending[port].delete();
    end
    for (int b = 0; b < BLOCKS; b++) begin
      block_live[b] = 0;
    end
    enq_nonhit_outstanding = 0;
    deq_nonhit_outstanding = 0;
    dequeued_since_reset = 1'b0;
    outstanding_cells = 0;
    events_enabled = 1'b1;
    chaos = 1'b0;
  endfunction

  // a cell still counted in use may be reused once a dequeue already in flight has taken it
  function automatic bit cell_claimed(int id);
    cell_record_t record;
    int queue;
    record = cell_records[id];
    queue = record.queue;
    for (int k = 0; k < queue_cells[queue].size() && k < queue_requests[queue].size(); k++) begin
      if (queue_cells[queue][k] == id) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_block_reuse(int id, int block);
    for (int q = 0; q < QUEUES; q++) begin
      for (int k = queue_requests[q].size(); k < queue_cells[q].size(); k++) begin
        cell_record_t other;
        other = cell_records[queue_cells[q][k]];
        if (other.answered && block_of(other.address) == block) begin
          fail($sformatf("block %h given to queue %0d while queue %0d still holds cell %h",
                         block, cell_records[id].queue, q, other.address));
        end
      end
    end
  endfunction

  function automatic void check_neighbours(int queue, int order, int address);
    longint key;
    int previous;
    int following;
    if (order == 0 && slot_of(address) != 0) begin
      fail($sformatf("first cell %h of queue %0d is not in slot 0", address, queue));
    end
    key = order_key(queue, order - 1);
    if (order > 0 && order_cell.exists(key)) begin
      previous = order_cell[key];
      if (!((block_of(previous) == block_of(address) && slot_of(address) == slot_of(previous) + 1) ||
            (block_of(previous) != block_of(address) && slot_of(address) == 0))) begin
        fail($sformatf("queue %0d cell %h follows %h out of slot order", queue, address, previous));
      end
    end
    key = order_key(queue, order + 1);
    if (order_cell.exists(key)) begin
      following = order_cell[key];
      if (!((block_of(following) == block_of(address) && slot_of(following) == slot_of(address) + 1) ||
            (block_of(following) != block_of(address) && slot_of(following) == 0))) begin
        fail($sformatf("queue %0d cell %h follows %h out of slot order", queue, following, address));
      end
    end
  endfunction

  // enqueue answers
  function automatic void take_enqueue_answer(int port);
    int id;
    int address;
    int latency;
    cell_record_t record;
    if (enq_pending[port].size() == 0) begin
      fail($sformatf("enq%0d cell address with no enqueue outstanding", port));
    end
    id = enq_pending[port].pop_front();
    record = cell_records[id];
    address = enq_cell[port];
    latency = cycle - int'(record.accept_cycle);
    if (latency < HIT_ENQUEUE_EDGES) begin
      fail($sformatf("enq%0d answer at edge %0d, earliest is %0d", port, latency, HIT_ENQUEUE_EDGES));
    end
    if (record.hit && latency != HIT_ENQUEUE_EDGES) begin
      fail($sformatf("enq%0d queue %0d tail-cache hit answered at edge %0d, expected %0d",
                     port, record.queue, latency, HIT_ENQUEUE_EDGES));
    end
    if (record.hit && latency > enq_hit_latency_max) begin
      enq_hit_latency_max = latency;
    end
    if (!record.hit) begin
      enq_nonhit_outstanding--;
    end
    if (cell_owner.exists(address) && cell_records.exists(cell_owner[address]) && !cell_claimed(cell_owner[address])) begin
      fail($sformatf("cell %h handed out again to queue %0d while queue %0d holds it",
                     address, record.queue, cell_records[cell_owner[address]].queue));
    end
    if (slot_of(address) == 0) begin
      if (block_live[block_of(address)] > 0) begin
        check_block_reuse(id, block_of(address));
      end
      block_full_cycle.delete(block_of(address));
      bank_blocks[address >> 11]++;
      if (record.order > 0 && order_cell.exists(order_key(record.queue, record.order - 1))) begin
        bank_moves++;
        if ((order_cell[order_key(record.queue, record.order - 1)] >> 11) == (address >> 11)) begin
          bank_repeats++;
        end
      end
    end
    if (slot_of(address) == 7) begin
      block_full_cycle[block_of(address)] = cycle;
    end

    // an answer that went to the wrong request of its port shows as a cell in another queue's block
    if (block_live[block_of(address)] == 0) begin
      block_queue[block_of(address)] = record.queue;
    end else if (!chaos && block_queue.exists(block_of(address)) && block_queue[block_of(address)] != record.queue) begin
      fail($sformatf("enq%0d cell %h for queue %0d lies in a block that holds cells of queue %0d",
                     port, address, record.queue, block_queue[block_of(address)]));
    end
    record.answered = 1'b1;
    record.address = address;
    record.answer_cycle = cycle;
    order_cell[order_key(record.queue, record.order)] = address;
    check_neighbours(record.queue, record.order, address);
    enqueue_warm[record.queue] = 1'b1;
    if (int'(record.order) + 1 == queue_order[record.queue]) begin
      last_cell[record.queue] = address;
    end
    if (record.taken) begin
      if (record.taken_cell != address) begin
        fail($sformatf("queue %0d dequeue returned cell %h before its enqueue answered %h",
                       record.queue, record.taken_cell, address));
      end
      cell_records.delete(id);
    end else begin
      cell_owner[address] = id;
      answered_outstanding[record.queue]++;
      block_live[block_of(address)]++;
      cell_records[id] = record;
    end
  endfunction

  // dequeue resolution in request order per queue
  function automatic void resolve_request(int id);
    request_record_t request;
    cell_record_t record;
    int queue;
    int cid;
    bit forbidden;
    bit required;
    request = request_records[id];
    queue = request.queue;
    if (request.status == STATUS_CELL || request.status == STATUS_PARITY) begin
      if (request.status == STATUS_PARITY && !expect_parity) begin
        fail($sformatf("rsp%0d queue %0d slot parity error with none injected", request.port, queue));
      end
      if (chaos) begin
        if (queue_cells[queue].size() > 0) begin
          cid = queue_cells[queue].pop_front();
          outstanding_cells--;
          if (cell_records[cid].answered) begin
            answered_outstanding[queue]--;
            block_live[block_of(cell_records[cid].address)]--;
            cell_records.delete(cid);
          end
        end
        return;
      end
      if (queue_cells[queue].size() == 0) begin
        fail($sformatf("rsp%0d queue %0d returned cell %h, but the queue holds no cell",
                       request.port, queue, request.address));
      end
      cid = queue_cells[queue].pop_front();
      outstanding_cells--;
      record = cell_records[cid];
      if (record.answered && record.address != request.address) begin
        fail($sformatf("rsp%0d queue %0d returned cell %h, expected %h (enqueued at cycle %0d, answered at %0d)",
                       request.port, queue, request.address, record.address, record.accept_cycle,
                       record.answer_cycle));
      end
      if (request.status == STATUS_PARITY) begin
        parity_responses++;
        if (record.answered && slot_of(record.address) != 0) begin
          fail($sformatf("rsp%0d parity error on cell %h, which is not in slot 0", request.port, record.address));
        end
      end else if (request.length != record.length || request.sop != record.sop ||
                   request.eop != record.eop || request.flags != record.flags) begin
        fail($sformatf("rsp%0d queue %0d cell %h fields %h/%b/%b/%h, expected %h/%b/%b/%h",
                       request.port, queue, request.address, request.length, request.sop, request.eop,
                       request.flags, record.length, record.sop, record.eop, record.flags));
      end
      if (record.answered) begin
        if (record.address != request.address) begin
          fail($sformatf("rsp%0d queue %0d returned cell %h, expected %h (enqueued at cycle %0d)",
                         request.port, queue, request.address, record.address, record.accept_cycle));
        end
        if (cell_owner.exists(record.address) && cell_owner[record.address] == cid) begin
          cell_owner.delete(record.address);
        end
        answered_outstanding[queue]--;
        block_live[block_of(record.address)]--;
        cell_records.delete(cid);
      end else begin
        record.taken = 1'b1;
        record.taken_cell = request.address;
        cell_records[cid] = record;
      end
      forbidden = 1'b0;
      required = events_enabled;
      for (int k = 0; k < queue_cells[queue].size() && !(forbidden && !required); k++) begin
        cell_record_t later;
        later = cell_records[queue_cells[queue][k]];
        if (later.answered && later.answer_cycle < request.accept_cycle) begin
          forbidden = 1'b1;
        end
        if (later.accept_cycle <= request.response_cycle) begin
          required = 1'b0;
        end
      end
      if (request.event_seen && (forbidden || !events_enabled)) begin
        fail($sformatf("evt%0d queue %0d raised while the queue still holds a visible cell or events are off",
                       request.port, queue));
      end
      if (!request.event_seen && required) begin
        fail($sformatf("evt%0d missing for queue %0d, whose last cell %h was taken",
                       request.port, queue, request.address));
      end
      dequeue_warm[queue] = 1'b1;
    end else if (request.status == STATUS_EMPTY) begin
      if (request.event_seen) begin
        fail($sformatf("evt%0d raised with an empty-queue response", request.port));
      end
      if (!chaos) begin
        for (int k = 0; k < queue_cells[queue].size(); k++) begin
          cell_record_t later;
          later = cell_records[queue_cells[queue][k]];
          if (later.answered && later.answer_cycle < request.accept_cycle) begin
            fail($sformatf("rsp%0d queue %0d answered empty, but cell %h left enq port at cycle %0d before the dequeue at cycle %0d",
                           request.port, queue, later.address, later.answer_cycle, request.accept_cycle));
          end
        end
      end
      dequeue_warm[queue] = 1'b1;
    end else begin
      if (!expect_desc) begin
        fail($sformatf("rsp%0d queue %0d uncorrectable descriptor with none injected", request.port, queue));
      end
      if (request.event_seen) begin
        fail($sformatf("evt%0d raised with an uncorrectable-descriptor response", request.port));
      end
      desc_responses++;
      chaos = 1'b1;
    end
  endfunction

  function automatic void resolve_queue(int queue);
    while (queue_requests[queue].size() > 0 && request_records[queue_requests[queue][0]].responded) begin
      int id;
      id = queue_requests[queue].pop_front();
      resolve_request(id);
      request_records.delete(id);
    end
  endfunction

  function automatic void take_response(int port);
    int id;
    int latency;
    request_record_t request;
    if (deq_pending[port].size() == 0) begin
      fail($sformatf("rsp%0d response with no dequeue outstanding", port));
    end
    id = deq_pending[port].pop_front();
    request = request_records[id];
    if (rsp_queue[port] != request.queue) begin
      fail($sformatf("rsp%0d queue %0d, expected %0d (dequeue at cycle %0d)",
                     port, rsp_queue[port], request.queue, request.accept_cycle));
    end
    latency = cycle - int'(request.accept_cycle);
    last_latency[port] = latency;
    if (request.hit && latency > HIT_DEQUEUE_EDGES) begin
      fail($sformatf("rsp%0d queue %0d head-cache hit answered at edge %0d, limit %0d",
                     port, request.queue, latency, HIT_DEQUEUE_EDGES));
    end
    if (request.hit && latency > deq_hit_latency_max) begin
      deq_hit_latency_max = latency;
    end
    if (!request.hit) begin
      deq_nonhit_outstanding--;
    end
    if (evt_valid[port] && evt_queue[port] != rsp_queue[port]) begin
      fail($sformatf("evt%0d names queue %0d with a response for queue %0d", port, evt_queue[port], rsp_queue[port]));
    end
    request.responded = 1'b1;
    request.response_cycle = cycle;
    request.status = rsp_status[port];
    request.address = rsp_cell[port];
    request.length = rsp_length[port];
    request.sop = rsp_sop[port];
    request.eop = rsp_eop[port];
    request.flags = rsp_flags[port];
    request.event_seen = evt_valid[port];
    request_records[id] = request;
    if (rsp_status[port] == STATUS_EMPTY) begin
      deq_port_empties[port]++;
    end else if (rsp_status[port] != STATUS_DESC) begin
      deq_port_cells[port]++;
    end
    if (evt_valid[port]) begin
      events_seen[port]++;
    end
    if (burst_on) begin
      if (burst_first_response < 0) begin
        burst_first_response = cycle;
      end
      burst_last_response = cycle;
      burst_responses++;
      burst_response_count[cycle] = burst_response_count.exists(cycle) ? burst_response_count[cycle] + 1 : 1;
    end
    resolve_queue(request.queue);
  endfunction

  function automatic void take_enqueue(int port);
    cell_record_t record;
    int id;
    id = next_record++;
    record = '0;
    record.queue = enq_queue[port];
    record.length = enq_length[port];
    record.sop = enq_sop[port];
    record.eop = enq_eop[port];
    record.flags = enq_flags[port];
    record.hit = enq_hit_flag[port] && enq_nonhit_outstanding == 0;
    record.order = queue_order[record.queue]++;
    record.accept_cycle = cycle;
    cell_records[id] = record;
    queue_cells[record.queue].push_back(id);
    enq_pending[port].push_back(id);
    if (!record.hit) begin
      enq_nonhit_outstanding++;
    end
    outstanding_cells++;
    enq_accepts++;
    enq_port_accepts[port]++;
  endfunction

  function automatic void take_dequeue(int port);
    request_record_t request;
    int id;
    id = next_record++;
    request = '0;
    request.queue = deq_queue[port];
    request.port = port[0];
    request.hit = deq_hit_flag[port] && deq_nonhit_outstanding == 0;
    request.accept_cycle = cycle;
    request_records[id] = request;
    queue_requests[request.queue].push_back(id);
    deq_pending[port].push_back(id);
    dequeued_since_reset = 1'b1;
    if (!request.hit) begin
      deq_nonhit_outstanding++;
    end
    deq_accepts++;
    if (burst_on) begin
      if (burst_first_accept < 0) begin
        burst_first_accept = cycle;
      end
      burst_last_accept = cycle;
      burst_accepts++;
      burst_accept_count[cycle] = burst_accept_count.exists(cycle) ? burst_accept_count[cycle] + 1 : 1;
    end
  endfunction

  function automatic void print_trace();
    string line;
    line = "";
    for (int port = 0; port < 2; port++) begin
      if (enq_valid[port] && enq_ready[port]) begin
        line = {line, $sformatf(" enq%0d q%0d", port, enq_queue[port])};
      end
      if (enq_cell_valid[port] && enq_pending[port].size() > 0) begin
        line = {line, $sformatf(" cell%0d q%0d %h", port, cell_records[enq_pending[port][0]].queue, enq_cell[port])};
      end
      if (deq_valid[port] && deq_ready[port]) begin
        line = {line, $sformatf(" deq%0d q%0d", port, deq_queue[port])};
      end
      if (rsp_valid[port]) begin
        line = {line, $sformatf(" rsp%0d q%0d %h s%0d", port, rsp_queue[port], rsp_cell[port], rsp_status[port])};
      end
      if (evt_valid[port]) begin
        line = {line, $sformatf(" evt%0d q%0d", port, evt_queue[port])};
      end
    end
    if (!enq_ready[0] || !enq_ready[1] || !deq_ready[0] || !deq_ready[1]) begin
      line = {line, $sformatf(" ready %b%b%b%b", enq_ready[0], enq_ready[1], deq_ready[0], deq_ready[1])};
    end
    if (line != "") begin
      $display("trace %0d%s", cycle, line);
    end
  endfunction

  function automatic void check_ages();
    for (int port = 0; port < 2; port++) begin
      if (enq_pending[port].size() > 0 &&
          cycle - int'(cell_records[enq_pending[port][0]].accept_cycle) > pending_age_limit) begin
        fail($sformatf("enq%0d enqueue taken at cycle %0d never answered", port,
                       cell_records[enq_pending[port][0]].accept_cycle));
      end
      if (deq_pending[port].size() > 0 &&
          cycle - int'(request_records[deq_pending[port][0]].accept_cycle) > pending_age_limit) begin
        fail($sformatf("deq%0d dequeue taken at cycle %0d never answered", port,
                       request_records[deq_pending[port][0]].accept_cycle));
      end
    end
  endfunction

  // monitor
  always @(negedge core_rst_n) begin
    clear_core_state();
    reset_edges = 0;
    for (int k = 0; k < 4; k++) begin
      first_ready_edge[k] = -1;
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    for (int port = 0; port < 2; port++) begin
      enq_took[port] = 1'b0;
      deq_took[port] = 1'b0;
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog, run not finished after %0d cycles", watchdog_cycles));
    end
    if (!core_rst_n) begin
      reset_edges++;
      release_edge = -1;
      for (int port = 0; port < 2; port++) begin
        if (monitor_on && (enq_ready[port] || deq_ready[port])) begin
          fail($sformatf("port %0d ready high at edge %0d of a core reset", port, reset_edges));
        end
        if (monitor_on && reset_edges >= 2 && (enq_cell_valid[port] || rsp_valid[port] || evt_valid[port])) begin
          fail($sformatf("port %0d valid output at edge %0d of a core reset", port, reset_edges));
        end
      end
    end else if (monitor_on) begin
      if (release_edge < 0) begin
        release_edge = cycle;
        for (int k = 0; k < 4; k++) begin
          first_ready_edge[k] = -1;
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (enq_ready[port] && first_ready_edge[port] < 0) begin
          first_ready_edge[port] = cycle;
          first_ready_valid[port] = enq_valid[port];
        end
        if (deq_ready[port] && first_ready_edge[2 + port] < 0) begin
          first_ready_edge[2 + port] = cycle;
          first_ready_valid[2 + port] = deq_valid[port];
        end
      end
      if (trace) begin
        print_trace();
      end
      enq_answer_idle++;
      for (int port = 0; port < 2; port++) begin
        if (enq_cell_valid[port]) begin
          take_enqueue_answer(port);
          enq_answer_idle = 0;
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (evt_valid[port] && !rsp_valid[port]) begin
          fail($sformatf("evt%0d queue %0d with no response in the same cycle", port, evt_queue[port]));
        end
        if (rsp_valid[port]) begin
          take_response(port);
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (enq_valid[port] && enq_ready[port]) begin
          take_enqueue(port);
          enq_took[port] = 1'b1;
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (deq_valid[port] && deq_ready[port]) begin
          take_dequeue(port);
          deq_took[port] = 1'b1;
        end
      end
      if (!enq_ready[0] && !enq_ready[1]) begin
        enq_blocked_run++;
      end else begin
        enq_blocked_run = 0;
      end
      if (!deq_ready[0] || !deq_ready[1]) begin
        deq_blocked_run++;
        if (burst_on && burst_first_accept >= 0 && burst_accepts < burst_target) begin
          burst_ready_low = 1'b1;
        end
      end else begin
        deq_blocked_run = 0;
      end
      if (deq_blocked_limit > 0 && deq_blocked_run > deq_blocked_limit) begin
        fail($sformatf("dequeue ready low for %0d cycles", deq_blocked_run));
      end
      check_ages();
    end
    -> monitor_done;
  end

  // stimulus
  function automatic int held_count(int queue);
    int count;
    count = 0;
    for (int port = 0; port < 2; port++) begin
      if (deq_live[port] && deq_queue[port] == queue) begin
        count++;
      end
    end
    return count;
  endfunction

  // true when the cell that the next dequeue of the queue would take, skipping some, is answered
  function automatic bit cell_ready(int queue, int skip);
    int index;
    cell_record_t record;
    index = queue_requests[queue].size() + held_count(queue) + skip;
    if (index >= queue_cells[queue].size()) begin
      return 1'b0;
    end
    record = cell_records[queue_cells[queue][index]];
    if (!record.answered) begin
      return 1'b0;
    end
    if (deq_need_closed) begin
      if (!block_full_cycle.exists(block_of(record.address))) begin
        return 1'b0;
      end
      if (block_full_cycle[block_of(record.address)] + 16 > cycle) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int backlog(int queue);
    return answered_outstanding[queue] - queue_requests[queue].size() - held_count(queue);
  endfunction

  function automatic void drive_enqueue(int port, int queue);
    enq_valid[port] = 1'b1;
    enq_queue[port] = queue;
    enq_length[port] = $urandom_range(255, 0);
    enq_sop[port] = $urandom_range(1, 0);
    enq_eop[port] = $urandom_range(1, 0);
    enq_flags[port] = $urandom_range(15, 0);
    enq_hit_flag[port] = enq_hit_check && enqueue_warm[queue];
    if (enq_budget > 0) begin
      enq_budget--;
    end
  endfunction

  function automatic int pick_fresh();
    int queue;
    bit recent;
    queue = enq_set[0];
    for (int attempt = 0; attempt < 256; attempt++) begin
      queue = enq_set[$urandom_range(enq_set.size() - 1, 0)];
      recent = 1'b0;
      foreach (fresh_recent[k]) begin
        if (fresh_recent[k] == queue) begin
          recent = 1'b1;
        end
      end
      if (!recent) begin
        break;
      end
    end
    fresh_recent.push_back(queue);
    if (fresh_recent.size() > fresh_depth) begin
      void'(fresh_recent.pop_front());
    end
    return queue;
  endfunction

  function automatic void stimulate_enqueue();
    bit free [2];
    int queue;
    for (int port = 0; port < 2; port++) begin
      free[port] = !enq_valid[port] || enq_took[port];
      if (!enq_on) begin
        enq_valid[port] = 1'b0;
        free[port] = 1'b0;
      end else if (free[port]) begin
        enq_valid[port] = 1'b0;
      end
    end
    if (enq_on && enq_pick == PICK_LIST) begin
      for (int port = 0; port < 2; port++) begin
        if (free[port] && enq_list.size() > 0) begin
          queue = enq_list.pop_front();
          if (queue >= 0) begin
            drive_enqueue(port, queue);
          end
        end
      end
      return;
    end
    if (!enq_on || enq_set.size() == 0) begin
      return;
    end
    if (enq_pick == PICK_PAIR) begin
      if (free[0] && free[1] && enq_budget != 0 && $urandom_range(99, 0) < enq_percent) begin
        queue = enq_set[$urandom_range(enq_set.size() - 1, 0)];
        drive_enqueue(0, queue);
        if (enq_budget != 0) begin
          drive_enqueue(1, queue);
        end
      end
      return;
    end
    for (int port = 0; port < 2; port++) begin
      if (free[port] && enq_budget != 0 && $urandom_range(99, 0) < enq_percent) begin
        if (enq_pick == PICK_FRESH) begin
          queue = pick_fresh();
        end else begin
          queue = enq_set[$urandom_range(enq_set.size() - 1, 0)];
        end
        drive_enqueue(port, queue);
      end
    end
  endfunction

  function automatic void drive_dequeue(int port, int queue, bit hit);
    deq_valid[port] = 1'b1;
    deq_queue[port] = queue;
    deq_live[port] = 1'b1;
    deq_hit_flag[port] = hit;
    if (deq_budget > 0) begin
      deq_budget--;
    end
  endfunction

  function automatic int next_window_queue();
    int queue;
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < deq_set.size(); k++) begin
        queue = deq_set[(window_scan + k) % deq_set.size()];
        if (!in_window[queue] && backlog(queue) >= (pass == 0 ? window_min_backlog : 1)) begin
          window_scan = (window_scan + k + 1) % deq_set.size();
          return queue;
        end
      end
    end
    return -1;
  endfunction

  // the scheduler keeps HEAD_ENTRIES queues in a window and serves them in turn; a queue leaves
  // only once it has nothing left to give and nothing in flight, so the window moves slowly and
  // the next queue in rotation has been filling since its last visit
  function automatic void refresh_window();
    int queue;
    for (int k = 0; k < HEAD_ENTRIES; k++) begin
      queue = window[k];
      if (queue >= 0 && backlog(queue) <= 0 && queue_requests[queue].size() == 0 && held_count(queue) == 0) begin
        in_window[queue] = 1'b0;
        window[k] = -1;
      end
    end
    for (int k = 0; k < HEAD_ENTRIES; k++) begin
      if (window[k] < 0) begin
        window[k] = next_window_queue();
        if (window[k] >= 0) begin
          in_window[window[k]] = 1'b1;
        end
      end
    end
  endfunction

  function automatic void clear_window();
    for (int k = 0; k < HEAD_ENTRIES; k++) begin
      if (window[k] >= 0) begin
        in_window[window[k]] = 1'b0;
      end
      window[k] = -1;
    end
  endfunction

  function automatic int pick_dequeue_queue(int need);
    int queue;
    int start;
    if (deq_any_percent > 0 && $urandom_range(99, 0) < deq_any_percent) begin
      return deq_set[$urandom_range(deq_set.size() - 1, 0)];
    end
    if (deq_mode == DEQ_WINDOW) begin
      for (int k = 0; k < HEAD_ENTRIES; k++) begin
        queue = window[(window_pointer + k) % HEAD_ENTRIES];
        if (queue >= 0 && cell_ready(queue, need - 1)) begin
          window_pointer = (window_pointer + k + 1) % HEAD_ENTRIES;
          return queue;
        end
      end
      return -1;
    end
    start = $urandom_range(deq_set.size() - 1, 0);
    for (int k = 0; k < deq_set.size(); k++) begin
      queue = deq_set[(start + k) % deq_set.size()];
      if (cell_ready(queue, need - 1)) begin
        return queue;
      end
    end
    return -1;
  endfunction

  function automatic void stimulate_dequeue();
    bit free [2];
    int queue;
    bit hit;
    for (int port = 0; port < 2; port++) begin
      free[port] = !deq_valid[port] || deq_took[port];
      deq_live[port] = deq_valid[port] && !deq_took[port];
      if (!deq_on) begin
        deq_valid[port] = 1'b0;
        deq_live[port] = 1'b0;
        free[port] = 1'b0;
      end else if (free[port]) begin
        deq_valid[port] = 1'b0;
        deq_live[port] = 1'b0;
      end
    end
    if (deq_on && deq_mode == DEQ_LIST) begin
      for (int port = 0; port < 2; port++) begin
        if (free[port] && deq_list.size() > 0) begin
          queue = deq_list.pop_front();
          if (queue >= 0) begin
            drive_dequeue(port, queue, 1'b0);
          end
        end
      end
      return;
    end
    if (!deq_on || deq_set.size() == 0) begin
      return;
    end
    if (deq_mode == DEQ_WINDOW) begin
      refresh_window();
    end
    if (deq_mode == DEQ_PAIR) begin
      if (free[0] && free[1] && deq_budget != 0 && $urandom_range(99, 0) < deq_percent) begin
        queue = pick_dequeue_queue(deq_budget == 1 ? 1 : 2);
        if (queue >= 0) begin
          hit = deq_hit_check && deq_need_closed && dequeue_warm[queue];
          drive_dequeue(0, queue, hit);
          if (deq_budget != 0) begin
            drive_dequeue(1, queue, hit);
          end
        end
      end
      return;
    end
    for (int port = 0; port < 2; port++) begin
      if (free[port] && deq_budget != 0 && $urandom_range(99, 0) < deq_percent) begin
        queue = pick_dequeue_queue(1);
        if (queue >= 0) begin
          drive_dequeue(port, queue, deq_hit_check && deq_need_closed && dequeue_warm[queue]);
        end
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (stimulus_on) begin
      stimulate_enqueue();
      stimulate_dequeue();
    end
  end

  // register port
  task automatic csr_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            input int limit, output logic [31:0] rdata, output bit error);
    int waited;
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > limit && !csr_ack) begin
        fail($sformatf("register %h not acknowledged within %0d reg_clk cycles", address, limit));
      end
    end while (!csr_ack);
    rdata = csr_rdata;
    error = csr_error;
    if (write && rdata != 0) begin
      fail($sformatf("register write to %h answered with read data %h", address, rdata));
    end
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > limit && csr_ack) begin
        fail($sformatf("register %h acknowledge stuck high", address));
      end
    end while (csr_ack);
  endtask

  task automatic csr_read(input logic [9:0] address, output logic [31:0] data);
    bit error;
    csr_access(1'b0, address, '0, CSR_ACK_LIMIT, data, error);
    if (error) begin
      fail($sformatf("register read of %h refused", address));
    end
  endtask

  task automatic csr_write_word(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    csr_access(1'b1, address, data, CSR_ACK_LIMIT, rdata, error);
    if (error) begin
      fail($sformatf("register write of %h refused", address));
    end
  endtask

  task automatic csr_expect(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read(address, data);
    if (data != expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic csr_expect_refused(input bit write, input logic [9:0] address, input string what);
    logic [31:0] data;
    bit error;
    csr_access(write, address, 32'hFFFF_FFFF, CSR_ACK_LIMIT, data, error);
    if (!error || data != 0) begin
      fail($sformatf("%s: register %h answered error %b data %h, expected a refusal with data 0",
                     what, address, error, data));
    end
  endtask

  // sequencing tasks
  task automatic cycles(int count);
    repeat (count) @(monitor_done);
  endtask

  function automatic bit quiet();
    return !enq_valid[0] && !enq_valid[1] && !deq_valid[0] && !deq_valid[1] &&
           enq_pending[0].size() == 0 && enq_pending[1].size() == 0 &&
           deq_pending[0].size() == 0 && deq_pending[1].size() == 0;
  endfunction

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    @(monitor_done);
    while (!quiet()) begin
      @(monitor_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic not finished within %0d cycles", limit));
      end
    end
    cycles(4);
  endtask

  task automatic wait_enqueue_done(int limit);
    int waited;
    waited = 0;
    while (enq_budget != 0 || enq_valid[0] || enq_valid[1] ||
           enq_pending[0].size() > 0 || enq_pending[1].size() > 0) begin
      @(monitor_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("enqueues not finished within %0d cycles", limit));
      end
    end
    enq_on = 1'b0;
  endtask

  task automatic wait_dequeue_done(int limit);
    int waited;
    waited = 0;
    while (deq_budget != 0 || deq_valid[0] || deq_valid[1] ||
           deq_pending[0].size() > 0 || deq_pending[1].size() > 0) begin
      @(monitor_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("dequeues not finished within %0d cycles", limit));
      end
    end
    deq_on = 1'b0;
  endtask

  // a hang fails here with the free count, rather than at the watchdog
  task automatic wait_dequeue_progress(string what, int stall_limit);
    int last_progress;
    longint answered;
    logic [31:0] status;
    last_progress = cycle;
    answered = deq_port_cells[0] + deq_port_cells[1] + deq_port_empties[0] + deq_port_empties[1];
    while (deq_budget != 0 || deq_valid[0] || deq_valid[1] ||
           deq_pending[0].size() > 0 || deq_pending[1].size() > 0) begin
      @(monitor_done);
      if (deq_port_cells[0] + deq_port_cells[1] + deq_port_empties[0] + deq_port_empties[1] != answered) begin
        answered = deq_port_cells[0] + deq_port_cells[1] + deq_port_empties[0] + deq_port_empties[1];
        last_progress = cycle;
      end
      if (cycle - last_progress > stall_limit) begin
        csr_read(ADDR_STATUS, status);
        fail($sformatf("%s: no dequeue answered for %0d cycles, %0d dequeues waiting, %0d not yet taken, ready %b%b, %0d blocks free",
                       what, cycle - last_progress, deq_pending[0].size() + deq_pending[1].size(),
                       deq_list.size() + deq_valid[0] + deq_valid[1], deq_ready[0], deq_ready[1], status[27:16]));
      end
    end
    deq_on = 1'b0;
  endtask

  task automatic enqueue_cells(int queue, int count, bit pairs);
    enq_set.delete();
    enq_set.push_back(queue);
    enq_pick = pairs ? PICK_PAIR : PICK_RANDOM;
    enq_percent = 100;
    enq_budget = count;
    enq_on = 1'b1;
    wait_enqueue_done(20 * count + 200);
  endtask

  task automatic dequeue_cells(int queue, int count, bit pairs);
    if (count <= 0) begin
      return;
    end
    deq_set.delete();
    deq_set.push_back(queue);
    deq_mode = pairs ? DEQ_PAIR : DEQ_RANDOM;
    deq_percent = 100;
    deq_any_percent = 0;
    deq_budget = count;
    deq_on = 1'b1;
    wait_dequeue_done(20 * count + 400);
  endtask

  function automatic bit empty_hit(int queue);
    return deq_hit_check && dequeue_warm[queue] && queue_cells[queue].size() == 0 &&
           queue_requests[queue].size() == 0;
  endfunction

  // dequeues on the given ports at one edge, whatever the queue holds
  task automatic dequeue_at_once(bit port0, bit port1, int queue);
    bit want [2];
    want[0] = port0;
    want[1] = port1;
    @(negedge core_clk);
    stimulus_on = 1'b0;
    for (int port = 0; port < 2; port++) begin
      deq_valid[port] = want[port];
      deq_queue[port] = queue;
      deq_hit_flag[port] = empty_hit(queue);
    end
    while (deq_valid[0] || deq_valid[1]) begin
      @(monitor_done);
      @(negedge core_clk);
      for (int port = 0; port < 2; port++) begin
        if (deq_took[port]) begin
          deq_valid[port] = 1'b0;
          deq_hit_flag[port] = 1'b0;
        end
      end
    end
    stimulus_on = 1'b1;
    wait_quiet(2000);
  endtask

  task automatic dequeue_once(int port, int queue);
    dequeue_at_once(port == 0, port == 1, queue);
  endtask

  task automatic check_free_blocks(string what);
    logic [31:0] status;
    int used;
    used = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (queue_order[q] > 0) begin
        used++;
      end
    end
    csr_read(ADDR_STATUS, status);
    if (status[27:16] != BLOCKS - used) begin
      fail($sformatf("%s: STATUS free blocks %0d, expected %0d with %0d queues used and none holding a cell",
                     what, status[27:16], BLOCKS - used, used));
    end
  endtask

  task automatic drain_all(int limit);
    enq_on = 1'b0;
    deq_set.delete();
    for (int q = 0; q < QUEUES; q++) begin
      deq_set.push_back(q);
    end
    clear_window();
    deq_mode = DEQ_WINDOW;
    window_min_backlog = 1;
    deq_percent = 100;
    deq_any_percent = 0;
    deq_budget = -1;
    deq_on = 1'b1;
    repeat (limit) begin
      @(monitor_done);
      if (outstanding_cells == 0 && quiet()) begin
        break;
      end
    end
    if (outstanding_cells != 0) begin
      fail($sformatf("%0d cells not returned by the drain", outstanding_cells));
    end
    deq_on = 1'b0;
    wait_quiet(2000);
    check_free_blocks("after a drain");
  endtask

  task automatic set_random_enqueue(int count, int percent);
    enq_set.delete();
    while (enq_set.size() < count) begin
      int queue;
      bit seen;
      queue = $urandom_range(QUEUES - 1, 0);
      seen = 1'b0;
      foreach (enq_set[k]) begin
        if (enq_set[k] == queue) begin
          seen = 1'b1;
        end
      end
      if (!seen) begin
        enq_set.push_back(queue);
      end
    end
    enq_pick = PICK_RANDOM;
    enq_percent = percent;
    enq_budget = -1;
  endtask

  function automatic void dequeue_from_enqueue_set();
    deq_set.delete();
    foreach (enq_set[k]) begin
      deq_set.push_back(enq_set[k]);
    end
  endfunction

  function automatic int closed_cells(int queue);
    int count;
    count = 0;
    for (int k = 0; k < queue_cells[queue].size(); k++) begin
      cell_record_t record;
      record = cell_records[queue_cells[queue][k]];
      if (record.answered && block_full_cycle.exists(block_of(record.address))) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic core_reset_pulse(int edges);
    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    cycles(edges);
    #(core_period * 0.21);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_init(bit check_window);
    int waited;
    waited = 0;
    while (first_ready_edge[0] < 0 || first_ready_edge[1] < 0 ||
           first_ready_edge[2] < 0 || first_ready_edge[3] < 0) begin
      @(monitor_done);
      waited++;
      if (waited > 400) begin
        fail("readies not high within 400 cycles of the core reset release");
      end
    end
    if (check_window) begin
      for (int k = 0; k < 4; k++) begin
        if (first_ready_edge[k] - release_edge < 256 || first_ready_edge[k] - release_edge > 273) begin
          fail($sformatf("%s%0d ready rose %0d cycles after the reset release, expected 256 to 272",
                         k < 2 ? "enq" : "deq", k % 2, first_ready_edge[k] - release_edge));
        end
      end
    end
  endtask

  // the register side hears of the end of initialisation through a synchroniser
  task automatic wait_register_side();
    logic [31:0] data;
    bit error;
    bit served;
    served = 1'b0;
    for (int k = 0; k < 3 && !served; k++) begin
      csr_access(1'b0, ADDR_STATUS, '0, CSR_ACK_LIMIT, data, error);
      served = !error;
    end
    if (!served || data[0] != 1'b1) begin
      fail($sformatf("register read after initialisation: error %b data %h", error, data));
    end
  endtask

  function automatic void print_rate(string name, longint count, int span);
    $display("FIGURE %s %0d.%03d", name, count / span, ((count % span) * 1000 + span / 2) / span);
  endfunction

  function automatic int blocks_in_use();
    bit used [BLOCKS];
    int count;
    count = 0;
    for (int b = 0; b < BLOCKS; b++) begin
      used[b] = block_live[b] > 0;
      count += used[b];
    end
    return count;
  endfunction

  // a new block goes to a bank other than the tail's where one is on offer, and every bank has free blocks here
  task automatic check_bank_spread();
    int total;
    total = 0;
    for (int b = 0; b < 8; b++) begin
      total += bank_blocks[b];
    end
    $display("bank spread: %0d of %0d successive blocks in the same bank, blocks per bank %p",
             bank_repeats, bank_moves, bank_blocks);
    if (bank_moves < 400 || 4 * bank_repeats >= bank_moves) begin
      fail($sformatf("%0d of %0d successive blocks of a queue lie in the same bank", bank_repeats, bank_moves));
    end
    for (int b = 0; b < 8; b++) begin
      if (16 * bank_blocks[b] < total) begin
        fail($sformatf("bank %0d received %0d of %0d new blocks", b, bank_blocks[b], total));
      end
    end
  endtask

  function automatic void report_hit_latency();
    if (enq_hit_latency_max >= 0 && !latency_reported) begin
      $display("FIGURE enqueue_hit_latency_edges %0d", enq_hit_latency_max);
      if (enq_hit_latency_max > HIT_ENQUEUE_EDGES) begin
        fail($sformatf("enqueue hit latency %0d edges, limit %0d", enq_hit_latency_max, HIT_ENQUEUE_EDGES));
      end
    end
    if (deq_hit_latency_max >= 0 && !latency_reported) begin
      $display("FIGURE dequeue_hit_latency_edges %0d", deq_hit_latency_max);
      if (deq_hit_latency_max > HIT_DEQUEUE_EDGES) begin
        fail($sformatf("dequeue hit latency %0d edges, limit %0d", deq_hit_latency_max, HIT_DEQUEUE_EDGES));
      end
    end
    latency_reported = 1'b1;
  endfunction

  // tests
  task automatic test_workload();
    int start;
    longint enq_start;
    longint deq_start;
    watchdog_cycles = 100000;

    // backlog in the served queues
    set_random_enqueue(HEAD_ENTRIES, 100);
    enq_budget = HEAD_ENTRIES * 96;
    enq_on = 1'b1;
    wait_enqueue_done(4000);

    // ingress to the served queues at the rate the scheduler takes them
    dequeue_from_enqueue_set();
    clear_window();
    deq_mode = DEQ_WINDOW;
    window_min_backlog = 1;
    deq_percent = 100;
    deq_budget = -1;
    deq_on = 1'b1;
    enq_budget = -1;
    enq_on = 1'b1;
    cycles(2000);

    start = cycle;
    enq_start = enq_accepts;
    deq_start = deq_accepts;
    measuring = 1'b1;
    cycles(10000);
    measuring = 1'b0;
    print_rate("enqueue_cells_per_cycle", enq_accepts - enq_start, cycle - start);
    print_rate("dequeue_cells_per_cycle", deq_accepts - deq_start, cycle - start);
    enq_on = 1'b0;
    drain_all(20000);

    // random ingress over all queues, kept short so that the buffer never fills
    set_random_enqueue(QUEUES, 100);
    enq_on = 1'b1;
    cycles(1500);
    deq_set.delete();
    for (int q = 0; q < QUEUES; q++) begin
      deq_set.push_back(q);
    end
    clear_window();
    deq_mode = DEQ_WINDOW;
    window_min_backlog = 8;
    deq_on = 1'b1;
    cycles(500);
    start = cycle;
    enq_start = enq_accepts;
    deq_start = deq_accepts;
    cycles(2000);
    print_rate("spread_enqueue_cells_per_cycle", enq_accepts - enq_start, cycle - start);
    print_rate("spread_dequeue_cells_per_cycle", deq_accepts - deq_start, cycle - start);
    enq_on = 1'b0;
    drain_all(20000);

    // served queues that move on every 2,500 cycles, so that every block is handed out again
    for (int round = 0; round < 8; round++) begin
      set_random_enqueue(HEAD_ENTRIES, 60);
      enq_on = 1'b1;
      deq_set.delete();
      for (int q = 0; q < QUEUES; q++) begin
        deq_set.push_back(q);
      end
      deq_mode = DEQ_WINDOW;
      window_min_backlog = 16;
      deq_on = 1'b1;
      cycles(2500);
    end
    check_bank_spread();
    drain_all(20000);
  endtask

  task automatic test_pairs();
    int queues [HEAD_ENTRIES + 4];
    watchdog_cycles = 20000;
    enq_hit_check = 1'b1;

    // more queues than head entries, so that pairs cross block ends in every entry and after replacement
    for (int k = 0; k < HEAD_ENTRIES + 4; k++) begin
      bit seen;
      do begin
        queues[k] = $urandom_range(QUEUES - 1, 0);
        seen = 1'b0;
        for (int j = 0; j < k; j++) begin
          if (queues[j] == queues[k]) begin
            seen = 1'b1;
          end
        end
      end while (seen);
    end

    // odd start on half the queues, so that enqueue pairs straddle block ends
    for (int k = 0; k < HEAD_ENTRIES + 4; k += 2) begin
      enqueue_cells(queues[k], 1, 1'b0);
    end
    enq_set.delete();
    foreach (queues[k]) begin
      enq_set.push_back(queues[k]);
    end
    enq_pick = PICK_PAIR;
    enq_budget = (HEAD_ENTRIES + 4) * 64;
    enq_on = 1'b1;
    wait_enqueue_done(4000);
    wait_quiet(1000);
    cycles(20);

    // dequeue pairs one queue at a time, so that no prefetches meet in a bank
    deq_hit_check = 1'b1;
    deq_need_closed = 1'b1;
    foreach (queues[k]) begin
      dequeue_cells(queues[k], 1, 1'b0);
      cycles(20);
      dequeue_cells(queues[k], closed_cells(queues[k]) & ~1, 1'b1);
    end
    deq_hit_check = 1'b0;
    deq_need_closed = 1'b0;

    // pairs on both sides at once
    deq_set.delete();
    foreach (queues[k]) begin
      deq_set.push_back(queues[k]);
    end
    deq_mode = DEQ_PAIR;
    deq_budget = -1;
    deq_percent = 70;
    deq_on = 1'b1;
    enq_budget = -1;
    enq_percent = 60;
    enq_on = 1'b1;
    cycles(2000);
    enq_on = 1'b0;
    cycles(50);
    enq_hit_check = 1'b0;
    drain_all(4000);
  endtask

  task automatic test_drain();
    int queue;
    int stalls;
    int first_stall;
    int stall_round;
    watchdog_cycles = 20000;
    queue = $urandom_range(QUEUES - 1, 0);

    // the first pair claims the tail-cache entry, so the stream behind it starts clear of the miss
    enq_hit_check = 1'b1;
    enqueue_cells(queue, 2, 1'b1);
    enqueue_cells(queue, 510, 1'b1);
    enq_hit_check = 1'b0;
    wait_quiet(500);
    cycles(20);

    // one cell brings the queue into the head cache and leaves pairs straddling blocks
    deq_need_closed = 1'b1;
    deq_hit_check = 1'b1;
    dequeue_cells(queue, 1, 1'b0);
    cycles(10);

    burst_on = 1'b1;
    burst_target = 510;
    burst_ready_low = 1'b0;
    dequeue_cells(queue, 510, 1'b1);
    burst_on = 1'b0;
    if (burst_ready_low) begin
      fail("dequeue ready fell while one queue of full blocks was drained");
    end
    if (burst_accepts != 510 || burst_last_accept - burst_first_accept + 1 != 255) begin
      fail($sformatf("drain took %0d dequeues over %0d cycles, expected 510 over 255",
                     burst_accepts, burst_last_accept - burst_first_accept + 1));
    end
    if (burst_responses != 510 || burst_last_response - burst_first_response + 1 != 255) begin
      fail($sformatf("drain gave %0d responses over %0d cycles, expected 510 over 255",
                     burst_responses, burst_last_response - burst_first_response + 1));
    end
    print_rate("drain_dequeue_cells_per_cycle", burst_accepts, burst_last_accept - burst_first_accept + 1);
    dequeue_cells(queue, 1, 1'b0);
    deq_need_closed = 1'b0;
    if (outstanding_cells != 0) begin
      fail("cells left after the drain");
    end

    // the queue is empty and held, so an empty answer meets the hit bound too
    dequeue_once(0, queue);
    dequeue_at_once(1'b1, 1'b1, queue);
    deq_hit_check = 1'b0;
    check_free_blocks("after the drain");
    report_hit_latency();

    // the same drain while ingress over other queues keeps the banks busy
    stalls = 0;
    first_stall = -1;
    for (int round = 0; round < 6; round++) begin
      queue = (queue + 1 + $urandom_range(QUEUES - 2, 0)) % QUEUES;
      enqueue_cells(queue, 512, 1'b1);
      wait_quiet(500);
      cycles(20);
      deq_need_closed = 1'b1;
      dequeue_cells(queue, 1, 1'b0);
      set_random_enqueue(20, 100);
      enq_set = enq_set.find(item) with (item != queue);
      enq_on = 1'b1;
      cycles(100);

      burst_on = 1'b1;
      burst_target = 510;
      burst_first_accept = -1;
      burst_first_response = -1;
      burst_accepts = 0;
      burst_responses = 0;
      burst_accept_count.delete();
      burst_response_count.delete();
      dequeue_cells(queue, 510, 1'b1);
      burst_on = 1'b0;
      deq_need_closed = 1'b0;
      enq_on = 1'b0;

      // two dequeues taken and two responses given in every cycle
      for (int c = burst_first_accept; c <= burst_last_accept; c++) begin
        if (!burst_accept_count.exists(c) || burst_accept_count[c] < 2) begin
          stalls++;
          if (c - burst_first_accept >= 4 && first_stall < 0) begin
            first_stall = c - burst_first_accept;
            stall_round = round;
          end
        end
      end
      for (int c = burst_first_response; c <= burst_last_response; c++) begin
        if (!burst_response_count.exists(c) || burst_response_count[c] < 2) begin
          stalls++;
          if (c - burst_first_response >= 4 && first_stall < 0) begin
            first_stall = c - burst_first_response;
            stall_round = round;
          end
        end
      end
      drain_all(4000);
    end
    $display("FIGURE contended_drain_stall_cycles %0d", stalls);
    if (first_stall >= 0) begin
      fail($sformatf("drains beside random ingress stalled %0d cycles, the first at cycle %0d of drain %0d",
                     stalls, first_stall, stall_round));
    end
  endtask

  task automatic test_chase();
    int queues [3];
    watchdog_cycles = 20000;
    for (int k = 0; k < 3; k++) begin
      queues[k] = $urandom_range(QUEUES - 1, 0);
    end

    // single cells, then pairs, then a mix with empty answers allowed
    for (int phase = 0; phase < 3; phase++) begin
      enq_set.delete();
      deq_set.delete();
      foreach (queues[k]) begin
        enq_set.push_back(queues[k]);
        deq_set.push_back(queues[k]);
      end
      enq_pick = phase == 1 ? PICK_PAIR : PICK_RANDOM;
      enq_percent = phase == 0 ? 30 : 50;
      enq_budget = -1;
      deq_mode = phase == 1 ? DEQ_PAIR : DEQ_RANDOM;
      deq_percent = 100;
      deq_any_percent = phase == 2 ? 30 : 0;
      deq_budget = -1;
      enq_on = 1'b1;
      deq_on = 1'b1;
      cycles(1500);
    end

    // pairs that chase the tail over more queues than head entries, so that early closes leave short blocks everywhere
    enq_set.delete();
    for (int k = 0; k < HEAD_ENTRIES + 2; k++) begin
      enq_set.push_back((queues[0] + 16 * k + 5) % QUEUES);
    end
    dequeue_from_enqueue_set();
    enq_percent = 40;
    deq_mode = DEQ_PAIR;
    deq_any_percent = 40;
    enq_pick = PICK_PAIR;
    cycles(1500);
    enq_pick = PICK_RANDOM;
    cycles(1500);
    deq_any_percent = 0;
    drain_all(3000);
  endtask

  task automatic test_evict();
    int hot [$];
    int cold [$];
    int start;
    watchdog_cycles = 40000;
    start = $urandom_range(QUEUES - 1, 0);
    set_random_enqueue(48, 100);
    dequeue_from_enqueue_set();
    enq_on = 1'b1;
    cycles(600);
    deq_mode = DEQ_RANDOM;
    deq_percent = 100;
    deq_any_percent = 5;
    deq_budget = -1;
    deq_on = 1'b1;
    cycles(5000);
    deq_any_percent = 0;
    drain_all(8000);

    // on each port a tail-cache miss followed at the next edge by a hit
    hot.delete();
    cold.delete();
    for (int k = 0; k < 4; k++) begin
      hot.push_back((start + 64 + 7 * k) % QUEUES);
    end
    for (int k = 0; k < 64; k++) begin
      cold.push_back((start + 96 + k) % QUEUES);
    end
    enq_list.delete();
    for (int k = 0; k < 600; k++) begin
      for (int port = 0; port < 2; port++) begin
        if (k % 2 == 0 && $urandom_range(99, 0) < 85) begin
          enq_list.push_back(cold[(k + port) % cold.size()]);
        end else if ($urandom_range(99, 0) < 90) begin
          enq_list.push_back(hot[$urandom_range(hot.size() - 1, 0)]);
        end else begin
          enq_list.push_back(-1);
        end
      end
    end
    enq_budget = enq_list.find(item) with (item >= 0).size();
    enq_pick = PICK_LIST;
    enq_on = 1'b1;
    wait_enqueue_done(6000);
    drain_all(8000);
  endtask

  // an enqueue and a dequeue of an unused queue, the dequeue placed offset edges after the enqueue
  task automatic race_first_enqueue(int queue, int offset, int port);
    bit enqueue_done;
    bit dequeue_done;
    int edge_index;
    enqueue_done = 1'b0;
    dequeue_done = 1'b0;
    edge_index = offset < 0 ? offset : 0;
    @(negedge core_clk);
    stimulus_on = 1'b0;
    while (!enqueue_done || !dequeue_done) begin
      if (edge_index == 0 && !enqueue_done) begin
        enq_valid[0] = 1'b1;
        enq_queue[0] = queue;
        enq_length[0] = $urandom_range(255, 0);
        enq_sop[0] = 1'b1;
        enq_eop[0] = 1'b0;
        enq_flags[0] = $urandom_range(15, 0);
        enq_hit_flag[0] = 1'b0;
      end
      if (edge_index == offset && !dequeue_done) begin
        deq_valid[port] = 1'b1;
        deq_queue[port] = queue;
        deq_hit_flag[port] = 1'b0;
      end
      @(monitor_done);
      @(negedge core_clk);
      if (enq_took[0]) begin
        enq_valid[0] = 1'b0;
        enqueue_done = 1'b1;
      end
      if (deq_took[port]) begin
        deq_valid[port] = 1'b0;
        dequeue_done = 1'b1;
      end
      if (enq_valid[0] || deq_valid[port]) begin
        continue;
      end
      edge_index++;
    end
    stimulus_on = 1'b1;
    wait_quiet(2000);
  endtask

  function automatic int unused_queue();
    int queue;
    do begin
      queue = $urandom_range(QUEUES - 1, 0);
    end while (queue_order[queue] != 0 || dequeue_warm[queue]);
    return queue;
  endfunction

  task automatic test_outside();
    int target;
    int fresh;
    int other;
    watchdog_cycles = 20000;

    // the first block of a queue that the head cache already holds as unused
    dequeue_once(0, 5);
    enqueue_cells(5, 11, 1'b0);
    cycles(10);
    dequeue_cells(5, 11, 1'b1);
    dequeue_once(1, 5);

    // the same, with the entry evicted between the enqueues and the dequeues
    fresh = unused_queue();
    dequeue_once(1, fresh);
    enqueue_cells(fresh, 11, 1'b1);
    for (int k = 0; k < 2 * HEAD_ENTRIES; k++) begin
      other = unused_queue();
      dequeue_once(k % 2, other);
    end
    dequeue_cells(fresh, 11, 1'b0);
    dequeue_once(0, fresh);

    // a head-cache fill racing the first enqueue
    for (int offset = -3; offset <= 3; offset++) begin
      for (int port = 0; port < 2; port++) begin
        fresh = unused_queue();
        race_first_enqueue(fresh, offset, port);
        enqueue_cells(fresh, 9, 1'b1);
        dequeue_cells(fresh, queue_cells[fresh].size(), port == 1);
        dequeue_once(port, fresh);
      end
    end

    target = $urandom_range(QUEUES - 1, 0);

    // crowd both caches with other queues
    set_random_enqueue(40, 100);
    enq_set = enq_set.find(item) with (item != target);
    enq_budget = 400;
    enq_on = 1'b1;
    wait_enqueue_done(4000);
    drain_all(4000);

    // cells that no dequeue has seen, then dequeue them
    enqueue_cells(target, 5, 1'b0);
    cycles(20);
    dequeue_cells(target, 5, 1'b0);
    dequeue_once(1, target);

    // first use of fresh queues: empty, one cell, a closed first block, a dequeue racing the first enqueue
    for (int k = 0; k < 4; k++) begin
      do begin
        fresh = $urandom_range(QUEUES - 1, 0);
      end while (queue_order[fresh] != 0);
      if (k == 0) begin
        dequeue_once(0, fresh);
        enqueue_cells(fresh, 1, 1'b0);
        dequeue_cells(fresh, 1, 1'b0);
      end else if (k == 1) begin
        enqueue_cells(fresh, 9 + $urandom_range(6, 0), 1'b1);
        drain_all(1000);
      end else begin
        enq_set.delete();
        enq_set.push_back(fresh);
        deq_set.delete();
        deq_set.push_back(fresh);
        enq_pick = PICK_RANDOM;
        enq_percent = 100;
        enq_budget = 3;
        deq_mode = DEQ_RANDOM;
        deq_any_percent = 100;
        deq_percent = 100;
        deq_budget = 4;
        enq_on = 1'b1;
        deq_on = 1'b1;
        wait_enqueue_done(500);
        wait_dequeue_done(500);
        deq_any_percent = 0;
        drain_all(1000);
      end
    end
  endtask

  function automatic int empty_open_blocks();
    int count;
    count = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (last_cell[q] >= 0 && slot_of(last_cell[q]) == 7) begin
        count++;
      end
    end
    return count;
  endfunction

  // blocks in use are known exactly while no dequeue has closed a block early
  task automatic check_full_stop(string what);
    int used_queues;
    int open_cells;
    int capacity;
    int expected_free;
    logic [31:0] status;
    used_queues = 0;
    open_cells = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (queue_order[q] > 0) begin
        used_queues++;
      end
      if (last_cell[q] >= 0 && slot_of(last_cell[q]) != 7) begin
        open_cells += slot_of(last_cell[q]) + 1;
      end
    end
    capacity = 8 * (BLOCKS - RESERVE - used_queues) + open_cells;
    $display("FIGURE %s_cells %0d", what, outstanding_cells);
    $display("FIGURE %s_capacity_figure %0d", what, capacity);
    if (outstanding_cells < capacity) begin
      fail($sformatf("%s: enqueues stopped at %0d cells, the specification's figure is %0d (U %0d, F %0d)",
                     what, outstanding_cells, capacity, used_queues, open_cells));
    end
    csr_read(ADDR_STATUS, status);
    if (status[27:16] > RESERVE) begin
      fail($sformatf("%s: enqueues stopped with %0d blocks free", what, status[27:16]));
    end
    if (!dequeued_since_reset && status[27:16] < QUEUES) begin
      fail($sformatf("%s: enqueues took the free count to %0d, below the %0d blocks kept for early closes",
                     what, status[27:16], QUEUES));
    end
    if (enq_pending[0].size() == 0 && enq_pending[1].size() == 0) begin
      expected_free = BLOCKS - blocks_in_use() - empty_open_blocks();
      if (status[27:16] != expected_free) begin
        fail($sformatf("%s: STATUS free blocks %0d, expected %0d", what, status[27:16], expected_free));
      end
    end
  endtask

  task automatic fill_until_stop();
    enq_on = 1'b1;
    enq_answer_idle = 0;
    cycles(10);
    while (enq_answer_idle < 200) begin
      @(monitor_done);
    end
    enq_on = 1'b0;
    cycles(20);
  endtask

  task automatic test_full();
    int bank_heads [8];
    int best_bank;
    int outside;
    watchdog_cycles = 150000;
    pending_age_limit = 30000;

    // fill from empty until enqueues stop
    set_random_enqueue(QUEUES, 100);
    fill_until_stop();
    check_full_stop("full");

    // release whole head blocks of one bank, so that the next fill leaves the free blocks there
    for (int b = 0; b < 8; b++) begin
      bank_heads[b] = 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (queue_cells[q].size() >= 16 && cell_records[queue_cells[q][0]].answered &&
          slot_of(cell_records[queue_cells[q][0]].address) == 0) begin
        bank_heads[cell_records[queue_cells[q][0]].address >> 11]++;
      end
    end
    best_bank = 0;
    for (int b = 1; b < 8; b++) begin
      if (bank_heads[b] > bank_heads[best_bank]) begin
        best_bank = b;
      end
    end
    deq_blocked_limit = 300;
    for (int q = 0; q < QUEUES; q++) begin
      if (queue_cells[q].size() >= 16 && cell_records[queue_cells[q][0]].answered &&
          slot_of(cell_records[queue_cells[q][0]].address) == 0 &&
          (cell_records[queue_cells[q][0]].address >> 11) == best_bank) begin
        dequeue_cells(q, 8, 1'b1);
      end
    end
    wait_quiet(2000);

    // fill again until the stop
    fill_until_stop();
    wait_quiet(2000);
    outside = 0;
    for (int b = 0; b < BLOCKS; b++) begin
      if ((b >> 8) != best_bank && block_live[b] == 0) begin
        outside++;
      end
    end
    $display("FIGURE full_free_bank %0d", best_bank);
    $display("FIGURE full_blocks_released %0d", bank_heads[best_bank]);
    $display("FIGURE full_blocks_without_cells_outside_bank %0d", outside);
    $display("FIGURE full_empty_open_blocks %0d", empty_open_blocks());
    check_full_stop("refill");

    // drain, queues whose open block lies in that bank first
    deq_set.delete();
    for (int q = 0; q < QUEUES; q++) begin
      if (last_cell[q] >= 0 && slot_of(last_cell[q]) != 7 && (last_cell[q] >> 11) == best_bank) begin
        deq_set.push_back(q);
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (!(last_cell[q] >= 0 && slot_of(last_cell[q]) != 7 && (last_cell[q] >> 11) == best_bank)) begin
        deq_set.push_back(q);
      end
    end
    clear_window();
    deq_mode = DEQ_WINDOW;
    window_min_backlog = 1;
    deq_percent = 100;
    deq_budget = -1;
    deq_on = 1'b1;
    repeat (40000) begin
      @(monitor_done);
      if (outstanding_cells == 0 && quiet()) begin
        break;
      end
    end
    if (outstanding_cells != 0) begin
      fail($sformatf("%0d cells not returned after the full buffer", outstanding_cells));
    end
    deq_on = 1'b0;
    wait_quiet(2000);
    deq_blocked_limit = 0;
    check_free_blocks("after draining the full buffer");

    // two cells in the open block of every queue but queue 0
    enq_list.delete();
    for (int q = 1; q < QUEUES; q++) begin
      enq_list.push_back(q);
      enq_list.push_back(q);
    end
    enq_budget = enq_list.size();
    enq_pick = PICK_LIST;
    enq_on = 1'b1;
    wait_enqueue_done(4000);

    // queue 0 takes the rest of the buffer
    enq_set.delete();
    enq_set.push_back(0);
    enq_pick = PICK_RANDOM;
    enq_percent = 100;
    enq_budget = -1;
    fill_until_stop();
    wait_quiet(2000);
    check_full_stop("early_close");

    // one cell from each of the other queues, so that every one of them closes its open block early
    deq_list.delete();
    for (int q = 1; q < QUEUES; q++) begin
      deq_list.push_back(q);
    end
    deq_budget = deq_list.size();
    deq_mode = DEQ_LIST;
    deq_on = 1'b1;
    wait_dequeue_progress("early closes at a full buffer", 2000);
    wait_quiet(2000);
    drain_all(40000);
  endtask

  task automatic test_empty();
    int queue;
    int other;
    watchdog_cycles = 20000;
    queue = $urandom_range(QUEUES - 1, 0);
    other = (queue + 1 + $urandom_range(QUEUES - 2, 0)) % QUEUES;

    // never used since reset
    dequeue_once(0, queue);
    dequeue_once(1, other);
    dequeue_at_once(1'b1, 1'b1, queue);

    // the last cell on port 0, on port 1, a pair with one cell left, a pair with two
    deq_hit_check = 1'b1;
    for (int round = 0; round < 8; round++) begin
      enqueue_cells(queue, 2 + $urandom_range(9, 0), 1'b0);
      cycles(4);
      dequeue_cells(queue, queue_cells[queue].size() - (round % 4 == 3 ? 2 : 1), 1'b0);
      case (round % 4)
        0: dequeue_once(0, queue);
        1: dequeue_once(1, queue);
        default: dequeue_at_once(1'b1, 1'b1, queue);
      endcase
      dequeue_once(round % 2, queue);
    end
    deq_hit_check = 1'b0;

    // events off
    csr_write_word(ADDR_CONTROL, 32'h0);
    csr_expect(ADDR_CONTROL, 32'h0, "CONTROL after clearing events");
    events_enabled = 1'b0;
    enqueue_cells(other, 5, 1'b1);
    cycles(4);
    dequeue_cells(other, 5, 1'b0);
    dequeue_at_once(1'b1, 1'b1, other);
    csr_write_word(ADDR_CONTROL, 32'h1);
    events_enabled = 1'b1;
    enqueue_cells(other, 2, 1'b1);
    cycles(4);
    dequeue_cells(other, 2, 1'b1);

    // empty answers counted per port
    wait_quiet(100);
    csr_expect(ADDR_DEQ_EMPTY0, deq_port_empties[0], "DEQ_EMPTY0");
    csr_expect(ADDR_DEQ_EMPTY0 + 1, deq_port_empties[1], "DEQ_EMPTY1");
    csr_expect(ADDR_DEQ_CELLS0, deq_port_cells[0], "DEQ_CELLS0");
    csr_expect(ADDR_DEQ_CELLS0 + 1, deq_port_cells[1], "DEQ_CELLS1");
    if (events_seen[0] == 0 || events_seen[1] == 0) begin
      fail($sformatf("queue-empty events seen %0d on port 0 and %0d on port 1", events_seen[0], events_seen[1]));
    end
    check_free_blocks("after the empty-queue run");
  endtask

  task automatic test_errors();
    int queue;
    logic [31:0] data;
    bit error;
    watchdog_cycles = 30000;

    // identity, status, control
    csr_expect(ADDR_ID, 32'h514D_0001, "ID");
    csr_expect(ADDR_STATUS, 32'h0800_0001, "STATUS after reset");
    csr_expect(ADDR_CONTROL, 32'h1, "CONTROL reset value");
    csr_expect(ADDR_INJECT, 32'h0, "INJECT reset value");
    for (int a = ADDR_ERR_SLOT_PARITY; a <= ADDR_DEQ_EMPTY0 + 1; a++) begin
      if (a != 10'h007) begin
        csr_expect(a[9:0], 32'h0, "counter reset value");
      end
    end
    csr_write_word(ADDR_ID, 32'h1234_5678);
    csr_expect(ADDR_ID, 32'h514D_0001, "ID after a write");
    csr_write_word(ADDR_STATUS, 32'h0);
    csr_expect(ADDR_STATUS, 32'h0800_0001, "STATUS after a write");
    csr_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
    csr_read(ADDR_CONTROL, data);
    if (data[0] != 1'b0) begin
      fail("CONTROL bit 0 not cleared by a write");
    end
    csr_write_word(ADDR_CONTROL, 32'h1);
    csr_expect(ADDR_CONTROL, 32'h1, "CONTROL written back");
    csr_expect_refused(1'b0, 10'h007, "read of an unmapped address");
    csr_expect_refused(1'b1, 10'h3FF, "write of an unmapped address");
    csr_expect_refused(1'b0, 10'h010, "read of an unmapped address");
    csr_expect(ADDR_CONTROL, 32'h1, "CONTROL after refused writes");

    // traffic counters
    queue = $urandom_range(QUEUES - 1, 0);
    set_random_enqueue(6, 100);
    enq_budget = 70 + $urandom_range(20, 0);
    enq_on = 1'b1;
    wait_enqueue_done(2000);
    drain_all(2000);
    dequeue_once(0, queue);
    dequeue_once(1, queue);
    dequeue_once(1, queue);
    for (int port = 0; port < 2; port++) begin
      csr_expect(ADDR_ENQ_CELLS0 + port, enq_port_accepts[port], "ENQ_CELLS");
      csr_expect(ADDR_DEQ_CELLS0 + port, deq_port_cells[port], "DEQ_CELLS");
      csr_expect(ADDR_DEQ_EMPTY0 + port, deq_port_empties[port], "DEQ_EMPTY");
    end
    for (int port = 0; port < 2; port++) begin
      csr_write_word(ADDR_ENQ_CELLS0 + port, 32'h0);
      csr_write_word(ADDR_DEQ_CELLS0 + port, 32'h5);
      csr_write_word(ADDR_DEQ_EMPTY0 + port, 32'hFFFF_FFFF);
      csr_expect(ADDR_ENQ_CELLS0 + port, 32'h0, "ENQ_CELLS after clearing");
      csr_expect(ADDR_DEQ_CELLS0 + port, 32'h0, "DEQ_CELLS after clearing");
      csr_expect(ADDR_DEQ_EMPTY0 + port, 32'h0, "DEQ_EMPTY after clearing");
      enq_port_accepts[port] = 0;
      deq_port_cells[port] = 0;
      deq_port_empties[port] = 0;
    end

    // withdrawn injection
    csr_write_word(ADDR_INJECT, 32'h7);
    csr_expect(ADDR_INJECT, 32'h7, "INJECT armed");
    csr_write_word(ADDR_INJECT, 32'h0);
    csr_expect(ADDR_INJECT, 32'h0, "INJECT withdrawn");
    queue = (queue + 1) % QUEUES;
    enqueue_cells(queue, 8, 1'b1);
    cycles(20);
    dequeue_cells(queue, 8, 1'b0);

    // slot parity
    csr_write_word(ADDR_INJECT, 32'h1);
    csr_expect(ADDR_INJECT, 32'h1, "INJECT parity armed");
    queue = (queue + 1) % QUEUES;
    expect_parity = 1'b1;
    enqueue_cells(queue, 11, 1'b0);
    cycles(20);
    csr_expect(ADDR_INJECT, 32'h0, "INJECT parity used");
    dequeue_cells(queue, 11, 1'b1);
    expect_parity = 1'b0;
    if (parity_responses != 1) begin
      fail($sformatf("%0d slot parity responses, expected 1", parity_responses));
    end
    csr_expect(ADDR_ERR_SLOT_PARITY, 32'h1, "ERR_SLOT_PARITY");
    csr_write_word(ADDR_ERR_SLOT_PARITY, 32'h0);
    csr_expect(ADDR_ERR_SLOT_PARITY, 32'h0, "ERR_SLOT_PARITY cleared");
    csr_expect(ADDR_DEQ_CELLS0, deq_port_cells[0], "DEQ_CELLS0 with a parity response");
    csr_expect(ADDR_DEQ_CELLS0 + 1, deq_port_cells[1], "DEQ_CELLS1 with a parity response");

    // single-bit descriptor error
    csr_write_word(ADDR_INJECT, 32'h2);
    csr_expect(ADDR_INJECT, 32'h2, "INJECT single armed");
    queue = (queue + 1) % QUEUES;
    enqueue_cells(queue, 12, 1'b1);
    cycles(20);
    csr_expect(ADDR_INJECT, 32'h0, "INJECT single used");
    dequeue_cells(queue, 12, 1'b1);
    csr_read(ADDR_ERR_DESC_CORRECTED, data);
    if (data == 0) begin
      fail("ERR_DESC_CORRECTED did not count the injected single-bit error");
    end
    csr_expect(ADDR_ERR_DESC_UNCORRECTABLE, 32'h0, "ERR_DESC_UNCORRECTABLE after a single-bit error");
    csr_write_word(ADDR_ERR_DESC_CORRECTED, 32'h0);
    csr_expect(ADDR_ERR_DESC_CORRECTED, 32'h0, "ERR_DESC_CORRECTED cleared");
    check_free_blocks("after the corrected error");

    // single-bit error in an early close that a dequeue waits for
    queue = (queue + 1) % QUEUES;
    enqueue_cells(queue, 5, 1'b0);
    cycles(20);
    csr_write_word(ADDR_INJECT, 32'h2);
    csr_expect(ADDR_INJECT, 32'h2, "INJECT single armed for an early close");
    dequeue_cells(queue, 5, 1'b0);
    cycles(20);
    csr_expect(ADDR_INJECT, 32'h0, "INJECT single used by the early close");
    csr_read(ADDR_ERR_DESC_CORRECTED, data);
    if (data == 0) begin
      fail("ERR_DESC_CORRECTED did not count a single-bit error injected into an early close");
    end
    csr_write_word(ADDR_ERR_DESC_CORRECTED, 32'h0);
    check_free_blocks("after the corrected error of an early close");

    // double-bit descriptor error, after which only order is checked until a core reset
    csr_write_word(ADDR_INJECT, 32'h4);
    queue = (queue + 1) % QUEUES;
    expect_desc = 1'b1;
    enqueue_cells(queue, 16, 1'b1);
    cycles(20);
    csr_expect(ADDR_INJECT, 32'h0, "INJECT double used");
    for (int k = 0; k < 16 && desc_responses == 0; k++) begin
      dequeue_once(k % 2, queue);
    end
    if (desc_responses == 0) begin
      fail("no uncorrectable-descriptor response after a double-bit injection");
    end
    csr_read(ADDR_ERR_DESC_UNCORRECTABLE, data);
    if (data == 0) begin
      fail("ERR_DESC_UNCORRECTABLE did not count the injected error");
    end
    dequeue_once(0, queue);
    dequeue_at_once(1'b1, 1'b1, queue);

    core_reset_pulse(6);
    wait_init(1'b0);
    wait_register_side();
    expect_desc = 1'b0;
    csr_expect(ADDR_ERR_DESC_UNCORRECTABLE, 32'h0, "ERR_DESC_UNCORRECTABLE after a core reset");
    csr_expect(ADDR_INJECT, 32'h0, "INJECT after a core reset");
    csr_expect(ADDR_STATUS, 32'h0800_0001, "STATUS after a core reset");
    enqueue_cells(queue, 9, 1'b1);
    cycles(10);
    dequeue_cells(queue, 9, 1'b1);
    dequeue_once(1, queue);
    csr_access(1'b0, ADDR_ID, '0, CSR_ACK_LIMIT, data, error);
    if (error || data != 32'h514D_0001) begin
      fail("ID read after the error run");
    end
  endtask

  task automatic test_core_reset();
    int queues_before [$];
    logic [31:0] data;
    logic [31:0] expected;
    logic [9:0] address;
    bit error;
    realtime request_time;
    realtime ack_window;
    realtime reset_offset;
    int sweep_steps;
    int waited;
    int refused;
    watchdog_cycles = 60000;
    refused = 0;
    set_random_enqueue(24, 90);
    dequeue_from_enqueue_set();
    deq_mode = DEQ_RANDOM;
    deq_percent = 60;
    deq_any_percent = 10;
    deq_budget = -1;
    enq_on = 1'b1;
    deq_on = 1'b1;
    cycles(800 + $urandom_range(200, 0));
    for (int q = 0; q < QUEUES; q++) begin
      if (queue_cells[q].size() > 0) begin
        queues_before.push_back(q);
      end
    end
    if (queues_before.size() == 0) begin
      fail("no cells held when the core reset came");
    end

    // every port keeps a request up through reset and initialisation
    enq_percent = 100;
    deq_percent = 100;
    deq_any_percent = 100;
    cycles(2);
    fork
      core_reset_pulse(8);
      begin
        #(core_period * 2.0);
        csr_access(1'b0, ADDR_ID, '0, CSR_ACK_LIMIT, data, error);
        if (error && data != 0) begin
          fail("register read refused during a core reset with nonzero data");
        end
      end
    join
    for (int k = 0; k < 3; k++) begin
      csr_access(1'b0, ADDR_ID, '0, CSR_ACK_LIMIT, data, error);
      if (!error || data != 0) begin
        fail($sformatf("register read during initialisation answered error %b data %h", error, data));
      end
    end
    wait_init(1'b1);
    for (int k = 0; k < 4; k++) begin
      if (!first_ready_valid[k]) begin
        fail($sformatf("%s%0d had no request at its first ready edge", k < 2 ? "enq" : "deq", k % 2));
      end
    end

    // a register access straight after initialisation
    wait_register_side();

    // every queue that held cells is now empty
    enq_on = 1'b0;
    deq_on = 1'b0;
    deq_any_percent = 0;
    wait_quiet(500);
    for (int k = 0; k < queues_before.size() && k < 8; k++) begin
      if (queue_cells[queues_before[k]].size() == 0) begin
        dequeue_once(k % 2, queues_before[k]);
      end
    end
    csr_expect(ADDR_CONTROL, 32'h1, "CONTROL after core reset");

    // traffic again
    set_random_enqueue(24, 80);
    dequeue_from_enqueue_set();
    enq_on = 1'b1;
    deq_mode = DEQ_RANDOM;
    deq_percent = 60;
    deq_on = 1'b1;
    cycles(800);
    drain_all(4000);

    // a core reset between csr_req rising and csr_ack rising, swept in steps shorter than a core_clk period
    enq_on = 1'b0;
    deq_on = 1'b0;
    wait_quiet(500);
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = ADDR_ID;
    request_time = $realtime;
    @(posedge csr_ack);
    ack_window = $realtime - request_time;
    @(negedge reg_clk);
    csr_req = 1'b0;
    @(negedge csr_ack);
    sweep_steps = $rtoi(ack_window / (0.8 * core_period)) + 1;
    if (sweep_steps < 40) begin
      sweep_steps = 40;
    end
    $display("register read: csr_ack rose %.2f ns after csr_req, %0d reset offsets", ack_window, sweep_steps);
    for (int step = 0; step < sweep_steps; step++) begin
      reset_offset = ack_window * step / sweep_steps;

      // ID alternates with INJECT, which a core reset clears
      if (step % 2 == 0) begin
        csr_expect(ADDR_ID, 32'h514D_0001, "ID before a core reset");
        expected = 32'h514D_0001;
        address = ADDR_ID;
      end else begin
        csr_write_word(ADDR_INJECT, 32'h6);
        csr_read(ADDR_INJECT, expected);
        if (expected != 32'h6) begin
          fail($sformatf("INJECT reads %h after a write of 6", expected));
        end
        address = ADDR_INJECT;
      end

      @(negedge reg_clk);
      csr_req = 1'b1;
      csr_write = 1'b0;
      csr_addr = address;
      fork
        begin
          #(reset_offset);
          core_rst_n = 1'b0;
          #(core_period * 6.0 + 0.21);
          core_rst_n = 1'b1;
        end
        begin
          waited = 0;
          do begin
            @(negedge reg_clk);
            waited++;
            if (waited > CSR_ACK_LIMIT && !csr_ack) begin
              fail($sformatf("register read with a core reset %.2f ns after csr_req not acknowledged", reset_offset));
            end
          end while (!csr_ack);
          data = csr_rdata;
          error = csr_error;
          csr_req = 1'b0;
        end
      join
      if (!error && data != expected) begin
        fail($sformatf("register %h read with a core reset %.2f ns after csr_req answered %h without csr_error, expected %h",
                       address, reset_offset, data, expected));
      end
      if (error && data != 0) begin
        fail($sformatf("register %h read with a core reset %.2f ns after csr_req refused with data %h",
                       address, reset_offset, data));
      end
      refused += error;
      while (csr_ack) begin
        @(negedge reg_clk);
      end
      wait_init(1'b1);
      wait_register_side();
    end
    $display("register reads across a core reset: %0d answered, %0d refused", sweep_steps - refused, refused);
    csr_expect(ADDR_INJECT, 32'h0, "INJECT after the core resets");
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    bit error;
    longint enq_before;
    longint deq_before;
    watchdog_cycles = 20000;
    set_random_enqueue(20, 80);
    dequeue_from_enqueue_set();
    deq_mode = DEQ_RANDOM;
    deq_percent = 70;
    deq_budget = -1;
    enq_on = 1'b1;
    deq_on = 1'b1;
    cycles(300);
    csr_write_word(ADDR_CONTROL, 32'h1);

    // a read in flight when the reset comes, early and then late in its handshake
    for (int round = 0; round < 2; round++) begin
      @(negedge reg_clk);
      csr_req = 1'b1;
      csr_write = 1'b0;
      csr_addr = round == 0 ? ADDR_ID : ADDR_STATUS;
      repeat (1 + 2 * round) @(posedge reg_clk);
      #1.3;
      enq_before = enq_accepts;
      deq_before = deq_accepts;
      reg_rst_n = 1'b0;
      csr_req = 1'b0;
      #0.1;
      if (csr_ack) begin
        fail("csr_ack high after a register-port reset");
      end
      repeat (5) begin
        @(negedge reg_clk);
        if (csr_ack) begin
          fail("csr_ack high during a register-port reset");
        end
      end
      #2.1;
      reg_rst_n = 1'b1;
      if (enq_accepts == enq_before || deq_accepts == deq_before) begin
        fail("core traffic stopped during a register-port reset");
      end

      // first reg_clk cycle after the release
      csr_access(1'b0, ADDR_ID, '0, 64, data, error);
      if (error || data != 32'h514D_0001) begin
        fail($sformatf("first register read after a register-port reset: error %b data %h", error, data));
      end
    end
    csr_expect(ADDR_CONTROL, 32'h1, "CONTROL kept through a register-port reset");
    csr_read(ADDR_STATUS, data);
    if (data[0] != 1'b1) begin
      fail("STATUS init_done low after a register-port reset");
    end
    cycles(200);
    drain_all(4000);
    for (int port = 0; port < 2; port++) begin
      csr_expect(ADDR_ENQ_CELLS0 + port, enq_port_accepts[port], "ENQ_CELLS kept through a register-port reset");
      csr_expect(ADDR_DEQ_CELLS0 + port, deq_port_cells[port], "DEQ_CELLS kept through a register-port reset");
    end
  endtask

  task automatic test_onestate();
    int state;
    int start;
    longint enq_start;
    watchdog_cycles = 30000;
    state = $urandom_range(3, 0);
    enq_set.delete();
    for (int q = state; q < QUEUES; q += 4) begin
      enq_set.push_back(q);
    end

    // no queue comes back within 32 picks, so none can still sit in the tail cache
    enq_pick = PICK_FRESH;
    fresh_depth = 32;
    enq_percent = 100;
    enq_budget = -1;
    enq_on = 1'b1;
    cycles(300);
    start = cycle;
    enq_start = enq_accepts;
    cycles(2000);
    print_rate("onestate_enqueue_cells_per_cycle", enq_accepts - enq_start, cycle - start);
    enq_on = 1'b0;
    wait_quiet(2000);
    drain_all(12000);
  endtask

  function automatic int fresh_queue(const ref int taken [$]);
    int queue;
    bit seen;
    do begin
      queue = $urandom_range(QUEUES - 1, 0);
      seen = 1'b0;
      foreach (taken[k]) begin
        if (taken[k] == queue) begin
          seen = 1'b1;
        end
      end
    end while (seen);
    return queue;
  endfunction

  task automatic test_closes();
    int queues [$];
    int rounds;
    int closes_together;
    int expected_together;
    int start;
    longint enq_start;
    int close_ports [int];
    watchdog_cycles = 40000;
    for (int k = 0; k < HEAD_ENTRIES; k++) begin
      queues.push_back(fresh_queue(queues));
    end

    // runs of eight cells, port 0 on the first four queues and port 1 on the others, so that both close in one row
    for (int phase = 0; phase < 2; phase++) begin
      rounds = phase == 0 ? 4 : 64;
      enq_list.delete();
      for (int round = 0; round < rounds; round++) begin
        for (int k = 0; k < 8; k++) begin
          enq_list.push_back(queues[round % 4]);
          enq_list.push_back(queues[4 + round % 4]);
        end
      end
      enq_budget = enq_list.size();
      enq_pick = PICK_LIST;
      enq_on = 1'b1;

      // the first run of each queue claims its tail-cache and head-cache entries and is not held to the rate
      if (phase == 0) begin
        wait_enqueue_done(2000);
        drain_all(2000);
        continue;
      end

      // the served queues are dequeued beside the closes, as the scheduler would
      deq_set.delete();
      foreach (queues[k]) begin
        deq_set.push_back(queues[k]);
      end
      clear_window();
      deq_mode = DEQ_WINDOW;
      window_min_backlog = 1;
      deq_need_closed = 1'b1;
      deq_percent = 100;
      deq_any_percent = 0;
      deq_budget = -1;
      deq_on = 1'b1;

      close_ports.delete();
      expected_together = rounds;
      start = cycle;
      enq_start = enq_accepts;
      while (enq_budget != 0 || enq_valid[0] || enq_valid[1] ||
             enq_pending[0].size() > 0 || enq_pending[1].size() > 0) begin
        @(monitor_done);
        if (cycle - start > 20 * rounds * 8) begin
          fail("closing runs not finished");
        end
        if (enq_valid[0] && (!enq_ready[0] || !enq_ready[1])) begin
          fail($sformatf("enq ready low at cycle %0d of runs that close a block on both ports at once, after %0d of %0d cells",
                         cycle - start, enq_accepts - enq_start, 16 * rounds));
        end
        for (int port = 0; port < 2; port++) begin
          if (enq_cell_valid[port] && slot_of(enq_cell[port]) == 7 && cell_owner.exists(enq_cell[port])) begin
            int accepted;
            accepted = cell_records[cell_owner[enq_cell[port]]].accept_cycle;
            close_ports[accepted] = close_ports.exists(accepted) ? close_ports[accepted] + 1 : 1;
          end
        end
      end
      closes_together = close_ports.find(item) with (item == 2).size();
      enq_on = 1'b0;
      print_rate("closes_enqueue_cells_per_cycle", enq_accepts - enq_start, cycle - start - HIT_ENQUEUE_EDGES);
      $display("FIGURE closes_together %0d", closes_together);
      if (closes_together != expected_together) begin
        fail($sformatf("%0d rows closed a block on both ports, expected %0d", closes_together, expected_together));
      end
    end
    deq_need_closed = 1'b0;
    drain_all(8000);
  endtask

  // one port takes a cell of the served queue in every cycle while the other port dequeues the waiting queue. with
  // follow set, each cell enqueued into the waiting queue is dequeued in the cycle after its address leaves ingress
  // and must be answered at the hit bound. otherwise the waiting queue's cells already lie in its open block and its
  // dequeue misses the head cache and waits for an early close. the miss holds both ports until the entry is
  // filled, so the wait is counted from the edge at which the served port's ready rises again
  task automatic serve_beside(int served, int waiting, int port, int enqueue_port, int cells, bit follow,
                              output int wait_max);
    int other;
    int fill_start;
    int fill_end;
    int served_while_waiting;
    int served_accepts [$];
    int served_taken;
    int waiting_accepts [$];
    int answer_cycle;
    int enqueued;
    int answered;
    int latency;
    bit waiting_sent;
    other = 1 - port;
    wait_max = 0;
    served_taken = 0;
    enqueued = 0;
    answered = 0;
    answer_cycle = -1;
    waiting_sent = 1'b0;
    fill_start = -1;
    fill_end = -1;
    served_while_waiting = 0;

    @(negedge core_clk);
    stimulus_on = 1'b0;
    enq_budget = -1;
    deq_valid[port] = 1'b1;
    deq_queue[port] = served;
    deq_hit_flag[port] = 1'b0;
    while (served_taken < 48 || served_accepts.size() > 0 || answered < cells) begin
      @(monitor_done);

      // served port
      if (deq_took[port]) begin
        served_accepts.push_back(cycle);
        served_taken++;
      end
      // served dequeues are hits, and keep the hit bound beside the miss
      if (rsp_valid[port]) begin
        latency = cycle - served_accepts.pop_front();
        if (latency > HIT_DEQUEUE_EDGES) begin
          fail($sformatf("rsp%0d of the served queue at edge %0d beside deq%0d on the waiting queue, limit %0d",
                         port, latency, other, HIT_DEQUEUE_EDGES));
        end
      end
      if (!follow && waiting_accepts.size() > 0 && fill_end < 0) begin
        if (!deq_ready[port] && fill_start < 0) begin
          fill_start = cycle;
        end else if (deq_ready[port] && fill_start >= 0) begin
          fill_end = cycle;
        end
        if (cycle - waiting_accepts[0] > OPEN_WAIT_LIMIT) begin
          fail($sformatf("deq%0d ready not back %0d cycles after the miss of deq%0d", port, OPEN_WAIT_LIMIT, other));
        end
      end
      if (served_taken > 0 && served_taken < 48 && !deq_ready[port] && (follow || fill_start < 0 || fill_end >= 0))
      begin
        fail($sformatf("deq%0d ready low after %0d cells of the served queue, beside deq%0d on the waiting queue",
                       port, served_taken, other));
      end
      if (fill_end >= 0 && waiting_accepts.size() > 0 && deq_took[port]) begin
        served_while_waiting++;
      end

      // waiting port
      if (enq_took[enqueue_port]) begin
        enqueued++;
      end
      if (follow && enq_cell_valid[enqueue_port]) begin
        answer_cycle = cycle;
      end
      if (deq_took[other]) begin
        waiting_accepts.push_back(cycle);
        if (follow && cycle != answer_cycle + 1) begin
          fail($sformatf("deq%0d taken at cycle %0d, not in the cycle after the cell's address left enq%0d at %0d",
                         other, cycle, enqueue_port, answer_cycle));
        end
      end
      if (rsp_valid[other]) begin
        latency = cycle - (follow ? waiting_accepts[0] : fill_end);
        if (!follow && fill_end < 0) begin
          fail($sformatf("rsp%0d of the waiting queue with no miss seen at deq%0d", other, port));
        end
        void'(waiting_accepts.pop_front());
        if (latency > wait_max) begin
          wait_max = latency;
        end
        if (rsp_status[other] != STATUS_CELL) begin
          fail($sformatf("rsp%0d status %0d for a queue whose open block holds cells", other, rsp_status[other]));
        end
        if (follow && latency != HIT_DEQUEUE_EDGES) begin
          fail($sformatf("rsp%0d of cell %h at edge %0d, dequeued in the cycle after its address left enq%0d, expected %0d",
                         other, rsp_cell[other], latency, enqueue_port, HIT_DEQUEUE_EDGES));
        end
        answered++;
      end
      if (waiting_accepts.size() > 0 && cycle - (follow ? waiting_accepts[0] : fill_end) > OPEN_WAIT_LIMIT
          && (follow || fill_end >= 0)) begin
        fail($sformatf("deq%0d waited over %0d cycles for a cell of an open block", other, OPEN_WAIT_LIMIT));
      end
      if (served_taken > 48 + 4 * OPEN_WAIT_LIMIT + 8 * cells) begin
        fail("dequeues beside the served queue did not finish");
      end

      @(negedge core_clk);
      if (served_taken >= 48) begin
        deq_valid[port] = 1'b0;
      end
      if (enq_took[enqueue_port]) begin
        enq_valid[enqueue_port] = 1'b0;
      end
      if (deq_took[other]) begin
        deq_valid[other] = 1'b0;
      end
      if (follow) begin
        if (answer_cycle == cycle && !deq_valid[other]) begin
          deq_valid[other] = 1'b1;
          deq_queue[other] = waiting;
          deq_hit_flag[other] = 1'b0;
        end
        if (served_taken >= 8 && !enq_valid[enqueue_port] && enqueued < cells && enqueued == answered
            && enq_pending[enqueue_port].size() == 0 && !deq_valid[other]) begin
          drive_enqueue(enqueue_port, waiting);
        end
      end else if (served_taken == 8 && !waiting_sent) begin
        deq_valid[other] = 1'b1;
        deq_queue[other] = waiting;
        deq_hit_flag[other] = 1'b0;
        waiting_sent = 1'b1;
      end
    end
    if (!follow) begin
      $display("FIGURE open_wait_fill_cycles %0d", fill_end - fill_start);
      $display("FIGURE open_wait_served_takes %0d", served_while_waiting);
      if (wait_max <= HIT_DEQUEUE_EDGES || served_while_waiting == 0) begin
        fail($sformatf("deq%0d answered %0d edges after the fill with %0d served takes beside it, no early close awaited",
                       other, wait_max, served_while_waiting));
      end
    end
    stimulus_on = 1'b1;
    wait_quiet(500);
  endtask

  // every head entry replaced by another queue, twice over so that all use flags are set, and the served queue
  // loaded again
  task automatic replace_head_entries(int served, const ref int others [$]);
    foreach (others[k]) begin
      enqueue_cells(others[k], 2, 1'b0);
    end
    wait_quiet(500);
    for (int pass = 0; pass < 2; pass++) begin
      foreach (others[k]) begin
        dequeue_cells(others[k], 1, 1'b0);
      end
    end
    dequeue_cells(served, 1, 1'b0);
  endtask

  task automatic test_open_wait();
    int served;
    int waiting;
    int taken [$];
    int others [$];
    int latency;
    int open_max;
    int miss_max;
    int last_slot;
    int closed_cells;
    watchdog_cycles = 30000;
    served = fresh_queue(taken);
    taken.push_back(served);
    waiting = fresh_queue(taken);
    taken.push_back(waiting);
    open_max = 0;

    // the served queue holds closed blocks, and both queues are in the head cache before the waiting queue's first cell
    enqueue_cells(served, 512, 1'b1);
    wait_quiet(500);
    dequeue_cells(served, 1, 1'b0);
    dequeue_once(0, waiting);

    // cells of the open block taken as soon as they are visible: the block's first cell, the slots after it, its last
    // slot and the first cell of the next block, on both dequeue ports and from both enqueue ports
    for (int round = 0; round < 4; round++) begin
      serve_beside(served, waiting, round % 2, (round / 2) % 2, round == 0 ? 1 : round == 1 ? 2 : round == 2 ? 5 : 8,
                   1'b1, latency);
      if (latency > open_max) begin
        open_max = latency;
      end
    end
    $display("FIGURE open_wait_cycles %0d", open_max);

    // cells of the waiting queue's open block enqueued before a head-cache miss are missing from the new entry's
    // capture, so its first dequeue asks an early close and waits. the closed block ahead is taken before the miss,
    // because an entry that restarts on a nearly used closed block asks that close ahead of the dequeue
    last_slot = slot_of(last_cell[waiting]);
    closed_cells = last_slot == 7 ? 8 : 7 - last_slot;
    enqueue_cells(waiting, closed_cells + 3, 1'b0);
    wait_quiet(500);
    dequeue_cells(waiting, closed_cells, 1'b0);
    wait_quiet(500);
    for (int k = 0; k < HEAD_ENTRIES; k++) begin
      others.push_back(fresh_queue(taken));
      taken.push_back(others[k]);
    end
    replace_head_entries(served, others);
    cycles(20);
    serve_beside(served, waiting, 0, 0, 1, 1'b0, miss_max);
    $display("FIGURE open_wait_after_miss_cycles %0d", miss_max);
    drain_all(4000);
  endtask

  task automatic test_shallow();
    int queues [$];
    int depth;
    int start;
    longint enq_start;
    longint deq_start;
    watchdog_cycles = 30000;
    for (int k = 0; k < HEAD_ENTRIES; k++) begin
      queues.push_back(fresh_queue(queues));
    end

    // a few cells in each served queue
    depth = 4;
    enq_list.delete();
    for (int k = 0; k < depth; k++) begin
      foreach (queues[j]) begin
        enq_list.push_back(queues[j]);
      end
    end
    enq_budget = enq_list.size();
    enq_pick = PICK_LIST;
    enq_on = 1'b1;
    wait_enqueue_done(1000);

    // the scheduler asks only for cells whose address has left ingress, and ingress refills each queue it takes from
    deq_set.delete();
    foreach (queues[k]) begin
      deq_set.push_back(queues[k]);
    end
    clear_window();
    deq_mode = DEQ_WINDOW;
    window_min_backlog = 1;
    deq_need_closed = 1'b0;
    deq_percent = 100;
    deq_any_percent = 0;
    deq_budget = -1;
    enq_budget = -1;
    enq_on = 1'b1;
    deq_on = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      start = cycle;
      enq_start = enq_accepts;
      deq_start = deq_accepts;
      measuring = phase == 1;
      repeat (phase == 0 ? 500 : 4000) begin
        @(monitor_done);
        for (int port = 0; port < 2; port++) begin
          if (deq_took[port]) begin
            enq_list.push_back(deq_queue[port]);
          end
        end
      end
    end
    measuring = 1'b0;
    print_rate("shallow_dequeue_cells_per_cycle", deq_accepts - deq_start, cycle - start);
    print_rate("shallow_enqueue_cells_per_cycle", enq_accepts - enq_start, cycle - start);
    enq_on = 1'b0;
    enq_list.delete();
    drain_all(4000);
  endtask

  // the last cell of a block in one bank is taken from each head entry at two per cycle, so releases reach that
  // bank twice as fast as it pushes them onto its free list. the burst stays below the hold, so both dequeue readies
  // stay high and the dequeues go on at two per edge, and no block is lost, which the fill afterwards shows
  task automatic test_release_burst();
    int taken [$];
    int bank_queues [8][$];
    int chosen [$];
    int bank;
    int next;
    int first_accept;
    int last_accept;
    int responses;
    int last_response;
    int ready_low;
    int loop_start;
    watchdog_cycles = 60000;
    pending_age_limit = 30000;
    if (HEAD_ENTRIES - HEAD_ENTRIES / 2 >= RELEASE_THRESHOLD) begin
      fail($sformatf("a burst of %0d releases reaches the hold threshold %0d", HEAD_ENTRIES, RELEASE_THRESHOLD));
    end
    for (int k = 0; k < 8 * HEAD_ENTRIES; k++) begin
      taken.push_back(fresh_queue(taken));
    end

    // two full blocks in each queue, grouped by the bank of the first
    enq_list.delete();
    for (int index = 0; index < 16; index++) begin
      foreach (taken[k]) begin
        enq_list.push_back(taken[k]);
      end
    end
    enq_budget = enq_list.size();
    enq_pick = PICK_LIST;
    enq_on = 1'b1;
    wait_enqueue_done(4000);
    wait_quiet(500);
    foreach (taken[k]) begin
      bank_queues[cell_records[queue_cells[taken[k]][0]].address >> 11].push_back(taken[k]);
    end
    bank = 0;
    for (int b = 1; b < 8; b++) begin
      if (bank_queues[b].size() > bank_queues[bank].size()) begin
        bank = b;
      end
    end
    if (bank_queues[bank].size() < HEAD_ENTRIES) begin
      fail($sformatf("only %0d queues start in bank %0d", bank_queues[bank].size(), bank));
    end
    for (int k = 0; k < HEAD_ENTRIES; k++) begin
      chosen.push_back(bank_queues[bank][k]);
    end

    // each head entry one cell before the end of its first block
    foreach (chosen[k]) begin
      dequeue_cells(chosen[k], 7, 1'b0);
    end
    wait_quiet(500);
    cycles(20);

    // one block released by every dequeue, all of them hits on closed blocks. the readies are watched until the
    // release queue has had as many cycles as its depth to drain after the last response
    @(negedge core_clk);
    stimulus_on = 1'b0;
    next = 0;
    for (int port = 0; port < 2; port++) begin
      deq_valid[port] = 1'b1;
      deq_queue[port] = chosen[next];
      deq_hit_flag[port] = 1'b1;
      next++;
    end
    loop_start = cycle;
    first_accept = -1;
    last_accept = -1;
    responses = 0;
    last_response = -1;
    ready_low = 0;
    while (responses < HEAD_ENTRIES || cycle - last_response < RELEASE_DEPTH) begin
      @(monitor_done);
      if (deq_took[0] || deq_took[1]) begin
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        last_accept = cycle;
      end
      for (int port = 0; port < 2; port++) begin
        if (rsp_valid[port]) begin
          responses++;
          last_response = cycle;
        end
      end
      if (!deq_ready[0] || !deq_ready[1]) begin
        ready_low++;
      end
      if (cycle - loop_start > RELEASE_DEPTH + 4 * HIT_DEQUEUE_EDGES) begin
        fail($sformatf("burst of %0d dequeues into bank %0d not answered, %0d responses", HEAD_ENTRIES, bank, responses));
      end
      @(negedge core_clk);
      for (int port = 0; port < 2; port++) begin
        if (deq_took[port] && next < HEAD_ENTRIES) begin
          deq_queue[port] = chosen[next];
          next++;
        end else if (deq_took[port]) begin
          deq_valid[port] = 1'b0;
          deq_hit_flag[port] = 1'b0;
        end
      end
    end
    stimulus_on = 1'b1;
    $display("FIGURE release_burst_bank %0d", bank);
    $display("FIGURE release_burst_accept_edges %0d", last_accept - first_accept + 1);
    $display("FIGURE release_burst_ready_low_cycles %0d", ready_low);
    if (ready_low > 0) begin
      fail($sformatf("dequeue ready low for %0d cycles in a burst of %0d releases into bank %0d, below the hold",
                     ready_low, HEAD_ENTRIES, bank));
    end
    if (last_accept - first_accept + 1 != HEAD_ENTRIES / 2) begin
      fail($sformatf("%0d dequeues of the burst taken over %0d edges, expected %0d", HEAD_ENTRIES,
                     last_accept - first_accept + 1, HEAD_ENTRIES / 2));
    end

    // traffic after the burst, then every block back in the free lists
    drain_all(4000);
    set_random_enqueue(QUEUES, 100);
    fill_until_stop();
    check_full_stop("release_burst");
    drain_all(40000);
  endtask

  // every cell of the queue taken, then seven cells into its open block, which its head entry has read and found open
  task automatic arm_open_block(int queue);
    dequeue_cells(queue, queue_cells[queue].size(), 1'b0);
    enqueue_cells(queue, 7, 1'b0);
    wait_quiet(500);
    cycles(20);
  endtask

  function automatic int queue_block(int queue, int index);
    return block_of(cell_records[queue_cells[queue][index]].address);
  endfunction

  task automatic test_prefetch();
    int queues [$];
    int drained;
    int other;
    int conflict;
    int blocks [$];
    int first_cell [$];
    int target;
    int entry_pair;
    int pairs;
    int close_edge [2];
    int start;
    int stalls;
    int trials;
    int responses [int];
    int first_response;
    int rearmed;
    watchdog_cycles = 60000;
    for (int k = 0; k < 4; k++) begin
      queues.push_back(fresh_queue(queues));
    end

    // head-cache entries are claimed lowest first, and even entries read through the first channel, so the
    // conflicting queue takes entry 0, the drained queue entry 1, a spare entry 2 and the other reader entry 3
    conflict = queues[0];
    drained = queues[1];
    other = queues[3];
    foreach (queues[k]) begin
      dequeue_once(k % 2, queues[k]);
    end
    enqueue_cells(drained, 512, 1'b1);
    wait_quiet(500);
    dequeue_cells(drained, 1, 1'b0);
    arm_open_block(other);
    arm_open_block(conflict);

    trials = 0;
    rearmed = 0;
    for (int offset_other = -PREFETCH_AIM_SPREAD; offset_other <= PREFETCH_AIM_SPREAD; offset_other++) begin
      for (int offset_conflict = -PREFETCH_AIM_SPREAD; offset_conflict <= PREFETCH_AIM_SPREAD; offset_conflict++) begin

        // refill the drained queue with closed blocks
        if (closed_cells(drained) < 160) begin
          enqueue_cells(drained, 256 - (queue_order[drained] % 8), 1'b1);
          wait_quiet(500);
          cycles(20);
        end

        // blocks ahead of the drained queue's head, and the cell that enters each
        blocks.delete();
        first_cell.delete();
        for (int k = 0; k < closed_cells(drained); k++) begin
          if (k == 0 || queue_block(drained, k) != blocks[$]) begin
            blocks.push_back(queue_block(drained, k));
            first_cell.push_back(k);
          end
        end

        // a block whose successor lies in the conflicting queue's bank, far enough ahead to aim at
        target = -1;
        for (int j = 2; j + 2 < blocks.size() && target < 0; j++) begin
          if ((blocks[j + 1] >> 8) == (block_of(last_cell[conflict]) >> 8) &&
              first_cell[j] / 2 >= PREFETCH_CLOSE_EDGES + PREFETCH_AIM_SPREAD) begin
            target = j;
          end
        end
        if (target < 0) begin
          rearmed++;
          if (rearmed > 40) begin
            fail("no block of the drained queue follows one in the conflicting queue's bank");
          end
          arm_open_block(conflict);
          offset_conflict--;
          continue;
        end
        entry_pair = first_cell[target] / 2;
        pairs = (first_cell[target + 2] + 7) / 2;

        // both ports drain at full rate, and ingress closes the other blocks around the prefetch of blocks[target + 1]
        close_edge[0] = entry_pair - PREFETCH_CLOSE_EDGES + offset_other;
        close_edge[1] = entry_pair - PREFETCH_CLOSE_EDGES + 2 + offset_conflict;
        stalls = 0;
        responses.delete();
        @(negedge core_clk);
        stimulus_on = 1'b0;
        start = cycle + 1;
        for (int k = 0; k < pairs + HIT_DEQUEUE_EDGES + 2; k++) begin
          for (int port = 0; port < 2; port++) begin
            deq_valid[port] = k < pairs;
            deq_queue[port] = drained;
            deq_hit_flag[port] = 1'b0;
            enq_valid[port] = k == close_edge[port];
            enq_queue[port] = port == 0 ? other : conflict;
            enq_hit_flag[port] = 1'b0;
          end
          @(monitor_done);
          if (k < pairs && !(deq_took[0] && deq_took[1])) begin
            stalls++;
          end
          for (int port = 0; port < 2; port++) begin
            if (k == close_edge[port] && !enq_took[port]) begin
              fail($sformatf("enq%0d not taken at its aimed edge", port));
            end
            if (rsp_valid[port]) begin
              responses[cycle] = responses.exists(cycle) ? responses[cycle] + 1 : 1;
            end
          end
          @(negedge core_clk);
        end
        for (int port = 0; port < 2; port++) begin
          deq_valid[port] = 1'b0;
          enq_valid[port] = 1'b0;
        end
        stimulus_on = 1'b1;
        wait_quiet(500);
        trials++;

        // two responses in every cycle from the first pair's to the last pair's
        first_response = start;
        while (!responses.exists(first_response) && first_response < start + HIT_DEQUEUE_EDGES) begin
          first_response++;
        end
        for (int c = first_response; c < first_response + pairs; c++) begin
          if (!responses.exists(c) || responses[c] != 2) begin
            stalls++;
          end
        end
        if (stalls > 0) begin
          fail($sformatf("dequeue stall of %0d cycles draining at two cells per cycle, another entry's block closed %0d edges and a block in the prefetch's bank %0d edges before the pair that enters block %h",
                         stalls, entry_pair - close_edge[0], entry_pair - close_edge[1], blocks[target]));
        end
        arm_open_block(other);
        arm_open_block(conflict);
      end
    end
    $display("FIGURE prefetch_trials %0d", trials);
    drain_all(8000);
  endtask

  // queues loaded into the head cache while they had never held a block
  task automatic test_first_block();
    int cached [HEAD_ENTRIES];
    int taken [$];
    int newcomer;
    logic [31:0] data;
    watchdog_cycles = 40000;

    // first cells under a waiting injection, which keeps the entry from the notices, so its head block comes from
    // the tail side alone and the early close of the open block consumes the injection
    for (int k = 0; k < HEAD_ENTRIES; k++) begin
      cached[k] = fresh_queue(taken);
      taken.push_back(cached[k]);
      dequeue_seen(cached[k], 1'b0, "empty fill");
    end
    for (int k = 0; k < HEAD_ENTRIES; k++) begin
      csr_write_word(ADDR_INJECT, 32'h2);
      enqueue_cells(cached[k], 2, 1'b0);
      cycles(20);
      csr_expect(ADDR_INJECT, 32'h2, "INJECT still armed before the first dequeue");
      dequeue_once(k % 2, cached[k]);
      dequeue_once(1 - k % 2, cached[k]);
      csr_expect(ADDR_INJECT, 32'h0, "INJECT used by the early close of a first block");
      csr_read(ADDR_ERR_DESC_CORRECTED, data);
      if (data == 0) begin
        fail($sformatf("ERR_DESC_CORRECTED did not count the error in the first block of entry %0d", k));
      end
      csr_write_word(ADDR_ERR_DESC_CORRECTED, 32'h0);
    end
    drain_all(4000);

    // each entry above 0 in turn takes its first cells from the notices, keeps one and is still the victim once
    // its flag is the only one clear
    for (int target = 1; target < HEAD_ENTRIES; target++) begin
      core_reset_pulse(6);
      wait_init(1'b0);
      wait_register_side();
      taken.delete();
      for (int k = 0; k < HEAD_ENTRIES; k++) begin
        cached[k] = fresh_queue(taken);
        taken.push_back(cached[k]);
      end
      newcomer = fresh_queue(taken);

      for (int k = 0; k < HEAD_ENTRIES; k++) begin
        dequeue_seen(cached[k], 1'b0, "empty fill");
      end
      enqueue_cells(cached[target], 3, 1'b1);
      cycles(20);
      dequeue_seen(cached[target], 1'b1, "first cell");
      dequeue_seen(cached[target], 1'b1, "second cell");
      dequeue_seen(cached[0], 1'b1, "first hit");

      for (int k = 0; k < HEAD_ENTRIES; k++) begin
        if (k != target) begin
          dequeue_seen(cached[k], 1'b1, "reuse");
        end
      end
      dequeue_seen(newcomer, 1'b0, "newcomer");
      for (int k = 0; k < HEAD_ENTRIES; k++) begin
        if (k != target) begin
          dequeue_seen(cached[k], 1'b1, "after the replacement");
        end
      end
      dequeue_seen(newcomer, 1'b1, "newcomer again");
      dequeue_seen(cached[target], 1'b0, "replaced queue");
      drain_all(4000);
    end
  endtask

  // one dequeue on port 0, told apart as a head-cache hit or miss by its latency
  task automatic dequeue_seen(int queue, bit expect_hit, string what);
    dequeue_once(0, queue);
    if (trace) begin
      $display("%s: queue %0d answered at edge %0d", what, queue, last_latency[0]);
    end
    if (expect_hit && last_latency[0] > HIT_DEQUEUE_EDGES) begin
      fail($sformatf("%s: queue %0d answered at edge %0d, a head-cache hit is due by edge %0d",
                     what, queue, last_latency[0], HIT_DEQUEUE_EDGES));
    end
    if (!expect_hit && last_latency[0] <= HIT_DEQUEUE_EDGES) begin
      fail($sformatf("%s: queue %0d answered at edge %0d, but it should have been replaced in the head cache",
                     what, queue, last_latency[0]));
    end
  endtask

  // the head cache replaces the first queue in fill order whose use flag is clear
  task automatic test_victim();
    int cached [HEAD_ENTRIES];
    int newcomer;
    int spared;
    int replaced;
    int base;
    watchdog_cycles = 40000;
    for (int round = 0; round < HEAD_ENTRIES + 1; round++) begin
      if (round > 0) begin
        core_reset_pulse(6);
        wait_init(1'b0);
        wait_register_side();
      end
      base = $urandom_range(QUEUES - 1, 0);

      // each entry above 0 in turn is the only one left with a clear flag, which must hold back the clearing of
      // the others. the last rounds leave the first queue unused too, so two flags are clear and the lower goes
      spared = round < HEAD_ENTRIES - 1 ? round + 1 : 1 + $urandom_range(HEAD_ENTRIES - 2, 0);
      replaced = round < HEAD_ENTRIES - 1 ? spared : 0;
      for (int k = 0; k < HEAD_ENTRIES; k++) begin
        cached[k] = (base + 3 * k) % QUEUES;
        enqueue_cells(cached[k], 12, 1'b1);
      end
      newcomer = (base + 3 * HEAD_ENTRIES) % QUEUES;
      enqueue_cells(newcomer, 12, 1'b1);
      cycles(40);

      // fills in order, then a hit on the first queue, whose flag is the last to be set, so all are cleared
      for (int k = 0; k < HEAD_ENTRIES; k++) begin
        dequeue_seen(cached[k], 1'b0, "fill");
      end
      dequeue_seen(cached[0], 1'b1, "first hit");

      // every queue but the spared ones is used again, and the newcomer takes the replaced queue's entry
      for (int k = 0; k < HEAD_ENTRIES; k++) begin
        if (k != spared && k != replaced) begin
          dequeue_seen(cached[k], 1'b1, "reuse");
        end
      end
      dequeue_seen(newcomer, 1'b0, "newcomer");
      for (int k = 0; k < HEAD_ENTRIES; k++) begin
        if (k != replaced) begin
          dequeue_seen(cached[k], 1'b1, "after the replacement");
        end
      end
      dequeue_seen(newcomer, 1'b1, "newcomer again");
      dequeue_seen(cached[replaced], 1'b0, "replaced queue");
      drain_all(8000);
    end
  endtask

  // blocks of sixteen queues held in the tail cache closed at consecutive edges, both enqueues of a row
  // filling a block, so that offers are taken in cycles that follow each other
  task automatic test_offers();
    int closing [$];
    int base;
    watchdog_cycles = 60000;
    base = $urandom_range(QUEUES - 1, 0);
    for (int k = 0; k < 16; k++) begin
      closing.push_back((base + 5 * k) % QUEUES);
    end
    enq_pick = PICK_LIST;
    for (int round = 0; round < 60; round++) begin
      enq_list.delete();
      foreach (closing[k]) begin
        repeat (7) begin
          enq_list.push_back(closing[k]);
        end
      end
      enq_budget = enq_list.size();
      enq_on = 1'b1;
      wait_enqueue_done(4000);
      cycles(8);
      enq_list.delete();
      foreach (closing[k]) begin
        enq_list.push_back(closing[k]);
      end
      enq_list.shuffle();
      enq_budget = enq_list.size();
      enq_on = 1'b1;
      wait_enqueue_done(4000);
      if (round % 20 == 19) begin
        drain_all(20000);
        core_reset_pulse(6);
        wait_init(1'b0);
        wait_register_side();
      end
    end
  endtask

  // a dequeue held on an open block while the other port takes a dequeue at every edge it can. the waiting queue's
  // cells are enqueued before a head-cache miss, so its entry must ask an early close. ingress that misses the tail
  // cache in the waiting queue's state memory makes that close late enough that the wait outlasts the bound on the
  // other port
  task automatic test_skew();
    int served;
    int waiting;
    int load [$];
    int others [$];
    int taken [$];
    int take_edges [$];
    int wait_start;
    int counted;
    int most;
    int reached [2];
    bit waiting_sent;
    bit waiting_answered;
    int served_taken;
    watchdog_cycles = 60000;
    served = fresh_queue(taken);
    taken.push_back(served);
    waiting = fresh_queue(taken);
    for (int q = waiting % 4; q < QUEUES; q += 4) begin
      if (q != waiting && q != served) begin
        load.push_back(q);
      end
    end
    taken.push_back(waiting);
    taken = {taken, load};
    for (int k = 0; k < HEAD_ENTRIES; k++) begin
      others.push_back(fresh_queue(taken));
      taken.push_back(others[k]);
    end

    enqueue_cells(served, 1000, 1'b1);
    wait_quiet(1000);
    dequeue_cells(served, 1, 1'b0);
    dequeue_once(0, waiting);
    most = 0;
    reached[0] = 0;
    reached[1] = 0;

    for (int round = 0; round < 6; round++) begin
      int port;
      int other;
      port = round % 3 == 2 ? 1 : 0;
      other = 1 - port;

      // five to seven cells of the waiting queue, all in its open block, and then the queue out of the head cache
      dequeue_cells(waiting, queue_cells[waiting].size(), 1'b0);
      enqueue_cells(waiting, 5 + round % 3, 1'b0);
      wait_quiet(500);
      replace_head_entries(served, others);
      cycles(20);

      // ingress that misses at every enqueue
      enq_set = load;
      enq_pick = PICK_FRESH;
      fresh_depth = 32;
      enq_percent = 100;
      enq_budget = -1;
      enq_on = 1'b1;
      cycles(40);

      @(negedge core_clk);
      stimulus_on = 1'b0;
      take_edges.delete();
      served_taken = 0;
      waiting_sent = 1'b0;
      waiting_answered = 1'b0;
      wait_start = -1;
      deq_valid[port] = 1'b1;
      deq_queue[port] = served;
      deq_hit_flag[port] = 1'b0;
      while (!waiting_answered) begin
        @(monitor_done);
        if (deq_took[port]) begin
          served_taken++;
        end
        if (deq_took[other]) begin
          wait_start = cycle;
        end
        if (wait_start >= 0 && (deq_took[0] || deq_took[1])) begin
          take_edges.push_back(cycle);
        end

        // the waiting dequeue moves on four edges before its response, and a held ready can rise again only
        // at the second edge after that, so takes up to the third edge before the response fall inside the wait
        if (rsp_valid[other] && wait_start >= 0) begin
          waiting_answered = 1'b1;
          counted = take_edges.find(item) with (item <= cycle - 3).size();
          if (trace) begin
            $display("skew round %0d: deq%0d waited %0d edges, %0d edges took dequeues meanwhile",
                     round, other, cycle - wait_start, counted);
          end
          if (counted > 17) begin
            fail($sformatf("%0d edges took dequeues while deq%0d waited on an open block, limit 17", counted, other));
          end
          if (counted == 17) begin
            reached[other]++;
          end
          if (counted > most) begin
            most = counted;
          end
        end
        if (wait_start >= 0 && cycle - wait_start > 2000) begin
          fail($sformatf("deq%0d not answered on an open block", other));
        end
        @(negedge core_clk);
        stimulate_enqueue();
        if (deq_took[other]) begin
          deq_valid[other] = 1'b0;
        end else if (served_taken == 8 && !waiting_sent) begin
          deq_valid[other] = 1'b1;
          deq_queue[other] = waiting;
          deq_hit_flag[other] = 1'b0;
          waiting_sent = 1'b1;
        end
      end
      deq_valid[port] = 1'b0;
      enq_on = 1'b0;
      stimulus_on = 1'b1;
      wait_quiet(2000);
    end
    $display("FIGURE skew_taking_edges %0d", most);
    if (reached[0] == 0 || reached[1] == 0) begin
      fail($sformatf("no wait outlasted the bound on one of the ports (%0d on port 0, %0d on port 1)",
                     reached[0], reached[1]));
    end
    drain_all(20000);
  endtask

  // rows of enqueues driven directly, one row per edge, with -1 for an idle port
  task automatic enqueue_rows(ref int row_queues [2][$], ref int row_fields [$]);
    @(negedge core_clk);
    stimulus_on = 1'b0;
    for (int row = 0; row < row_fields.size(); row++) begin
      for (int port = 0; port < 2; port++) begin
        enq_valid[port] = 1'b0;
        if (row_queues[port][row] >= 0) begin
          drive_enqueue(port, row_queues[port][row]);
          if (row_fields[row] != 0) begin
            enq_sop[port] = row_fields[row] == 2;
            enq_eop[port] = row_fields[row] == 2;
            enq_flags[port] = row_fields[row] == 2 ? 4'hF : 4'h0;
          end
        end
      end
      do begin
        @(monitor_done);
        @(negedge core_clk);
      end while ((enq_valid[0] && !enq_took[0]) || (enq_valid[1] && !enq_took[1]));
    end
    enq_valid[0] = 1'b0;
    enq_valid[1] = 1'b0;
    stimulus_on = 1'b1;
    wait_quiet(2000);
  endtask

  // open blocks that the tail cache writes back for room, closed later by port 1 alone or beside a port 0 close
  task automatic test_writeback();
    int queues [$];
    int row_queues [2][$];
    int row_fields [$];
    int depth [$];
    watchdog_cycles = 60000;
    for (int k = 0; k < 24; k++) begin
      queues.push_back(fresh_queue(queues));
    end

    // cells with all fields clear, all set, then random
    for (int round = 0; round < 4; round++) begin
      int fields;
      fields = round < 2 ? round + 1 : 0;
      for (int port = 0; port < 2; port++) begin
        row_queues[port].delete();
      end
      row_fields.delete();
      depth.delete();

      // three to seven cells in each queue, one queue after another, so that the older entries are written back
      foreach (queues[k]) begin
        depth.push_back(3 + (k + round) % 5);
        for (int j = 0; j < depth[k]; j++) begin
          row_queues[0].push_back(queues[k]);
          row_queues[1].push_back(-1);
          row_fields.push_back(fields);
        end
      end

      // every open block topped up to seven cells
      foreach (queues[k]) begin
        for (int j = depth[k]; j < 7; j++) begin
          row_queues[0].push_back(-1);
          row_queues[1].push_back(queues[k]);
          row_fields.push_back(fields);
        end
      end

      // the eighth cell on port 1, alone or beside a port 0 close of another queue
      for (int k = 0; k < queues.size(); k += 3) begin
        row_queues[0].push_back(-1);
        row_queues[1].push_back(queues[k]);
        row_fields.push_back(fields);
        row_queues[0].push_back(queues[k + 1]);
        row_queues[1].push_back(queues[k + 2]);
        row_fields.push_back(fields);
      end
      enqueue_rows(row_queues, row_fields);
      drain_all(8000);
    end
  endtask

  function automatic string_queue_t split_tests(string list);
    string_queue_t names;
    int start;
    start = 0;
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list[position] == ",") begin
        names.push_back(list.substr(start, position - 1));
        start = position + 1;
      end
    end
    return names;
  endfunction

  // sequence
  initial begin
    string_queue_t tests;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");

    #0.3;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cycles(6);
    monitor_on = 1'b1;
    #(core_period * 0.29);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    stimulus_on = 1'b1;
    wait_init(1'b1);
    wait_register_side();

    // tests of one run, separated by commas, each from a fresh core reset
    tests = split_tests(test_name);
    foreach (tests[index]) begin
      string test;
      test = tests[index];
      if (index > 0) begin
        core_reset_pulse(6);
        wait_init(1'b0);
        wait_register_side();
      end

      case (test)
        "workload": test_workload();
        "pairs": test_pairs();
        "drain": test_drain();
        "chase": test_chase();
        "evict": test_evict();
        "outside": test_outside();
        "full": test_full();
        "empty": test_empty();
        "errors": test_errors();
        "core_reset": test_core_reset();
        "reg_reset": test_reg_reset();
        "onestate": test_onestate();
        "closes": test_closes();
        "open_wait": test_open_wait();
        "shallow": test_shallow();
        "prefetch": test_prefetch();
        "victim": test_victim();
        "first_block": test_first_block();
        "offers": test_offers();
        "skew": test_skew();
        "writeback": test_writeback();
        "release_burst": test_release_burst();
        default: fail($sformatf("unknown test %s", test));
      endcase

      wait_quiet(3000);
      if (outstanding_cells != 0 && test != "workload") begin
        fail($sformatf("%0d cells left at the end of %s", outstanding_cells, test));
      end
    end

    report_hit_latency();
    $display("FIGURE cycles %0d", cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
