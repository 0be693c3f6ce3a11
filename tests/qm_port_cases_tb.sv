`timescale 1ns / 1ps

// latch-based clock gate standing in for the kit's cell
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic open;
  always_latch begin
    if (!CLK) begin
      open = ENA || SE;
    end
  end
  assign GCLK = CLK && open;
endmodule

module TIEHIx1_ASAP7_75t_L (
  output logic H
);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_L (
  output logic L
);
  assign L = 1'b0;
endmodule

module qm_port_cases_tb;

  localparam logic [1:0] STATUS_CELL = 2'd0;
  localparam logic [1:0] STATUS_EMPTY = 2'd1;
  localparam logic [1:0] STATUS_PARITY = 2'd2;
  localparam logic [1:0] STATUS_DESC = 2'd3;

  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_CONTROL = 10'h002;
  localparam logic [9:0] ADDR_INJECT = 10'h003;
  localparam logic [9:0] ADDR_ERR_SLOT_PARITY = 10'h004;
  localparam logic [9:0] ADDR_ERR_DESC_UNCORRECTABLE = 10'h006;
  localparam logic [9:0] ADDR_DEQ_CELLS [2] = '{10'h00A, 10'h00B};
  localparam logic [9:0] ADDR_DEQ_EMPTY [2] = '{10'h00C, 10'h00D};

  localparam logic [31:0] INJECT_PARITY = 32'h1;
  localparam logic [31:0] INJECT_DOUBLE = 32'h4;

  localparam int TAIL_ENTRIES = 16;
  // no bound is given for an address after a miss, so a wait of 300 edges counts as a hang
  localparam int ANSWER_LIMIT = 300;
  localparam int REGISTER_LIMIT = 40;

  // head_miss_stream
  localparam int STREAM_EDGES = 150;
  localparam int MISS_EDGE = 10;
  localparam int MISS_LIMIT = 40;
  localparam int TAIL_WINDOW = 20;
  localparam int HELD_QUEUES = 4;
  localparam int HELD_CELLS = 40;

  // head_miss_stream behind read-backs
  localparam int FLUSHED_QUEUES = 14;
  localparam int FLUSHED_CELLS = 4;
  localparam int RELOADED_QUEUES = 10;
  localparam int RELOADED_CELLS = 3;
  localparam int ROUND_ROWS = 5;
  localparam int READ_BACK_EDGES = 100;
  localparam int READ_BACK_MISS_EDGE = 2;

  // head_miss_pair
  localparam int PAIR_QUEUE = 61;
  localparam int MISS_READY_EDGE = 3;
  localparam int HIT_EDGE = 6;
  localparam int ADDRESS_TO_RESPONSE = 6;
  localparam int READY_TRACE_EDGES = 16;

  // entry_drain
  localparam int HEAD_ENTRIES = 8;
  localparam int DRAIN_CELLS = 40;
  localparam int DRAIN_ROUNDS = 5;
  localparam int LOW_BANK_CROSSINGS = 3;

  // entry_drain, closes behind a burst
  localparam int BURST_ENTRIES = 7;
  localparam int BURST_ROUNDS = 48;
  localparam int SUCCESSOR_DELAYS = 16;

  // matched_in_step
  localparam int FIRST_SERVED = 120;
  localparam int WINDOW_EDGES = 10_000;
  localparam int WINDOW_TAKES = 2 * WINDOW_EDGES;
  localparam int LOW_EDGES_SHOWN = 6;

  // clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.37;
    forever #5.0 reg_clk = ~reg_clk;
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
  logic [7:0] scan_out;

  qm dut (
    .core_clk, .core_rst_n, .reg_clk, .reg_rst_n,
    .enq0_valid(enq_valid[0]), .enq0_queue(enq_queue[0]), .enq0_length(enq_length[0]), .enq0_sop(enq_sop[0]),
    .enq0_eop(enq_eop[0]), .enq0_flags(enq_flags[0]), .enq0_ready(enq_ready[0]),
    .enq0_cell_valid(enq_cell_valid[0]), .enq0_cell(enq_cell[0]),
    .enq1_valid(enq_valid[1]), .enq1_queue(enq_queue[1]), .enq1_length(enq_length[1]), .enq1_sop(enq_sop[1]),
    .enq1_eop(enq_eop[1]), .enq1_flags(enq_flags[1]), .enq1_ready(enq_ready[1]),
    .enq1_cell_valid(enq_cell_valid[1]), .enq1_cell(enq_cell[1]),
    .deq0_valid(deq_valid[0]), .deq0_queue(deq_queue[0]), .deq0_ready(deq_ready[0]),
    .deq1_valid(deq_valid[1]), .deq1_queue(deq_queue[1]), .deq1_ready(deq_ready[1]),
    .evt0_valid(evt_valid[0]), .evt0_queue(evt_queue[0]), .evt1_valid(evt_valid[1]), .evt1_queue(evt_queue[1]),
    .rsp0_valid(rsp_valid[0]), .rsp0_queue(rsp_queue[0]), .rsp0_cell(rsp_cell[0]), .rsp0_length(rsp_length[0]),
    .rsp0_sop(rsp_sop[0]), .rsp0_eop(rsp_eop[0]), .rsp0_flags(rsp_flags[0]), .rsp0_status(rsp_status[0]),
    .rsp1_valid(rsp_valid[1]), .rsp1_queue(rsp_queue[1]), .rsp1_cell(rsp_cell[1]), .rsp1_length(rsp_length[1]),
    .rsp1_sop(rsp_sop[1]), .rsp1_eop(rsp_eop[1]), .rsp1_flags(rsp_flags[1]), .rsp1_status(rsp_status[1]),
    .csr_req, .csr_write, .csr_addr, .csr_wdata, .csr_ack, .csr_rdata, .csr_error,
    .scan_en(1'b0), .scan_in(8'd0), .scan_out
  );

  // scoreboard records
  typedef struct packed {
    logic [7:0] queue;
    logic [7:0] length;
    logic sop;
    logic eop;
    logic [3:0] flags;
    logic [31:0] taken_edge;
    logic answered;
    logic [13:0] address;
    logic [31:0] answer_edge;
    logic removed;
    logic [13:0] removed_address;
  } cell_t;

  typedef struct packed {
    logic [7:0] queue;
    logic port;
    logic [31:0] taken_edge;
    logic responded;
    logic [31:0] response_edge;
    logic [1:0] status;
    logic [13:0] address;
    logic [7:0] length;
    logic sop;
    logic eop;
    logic [3:0] flags;
    logic event_valid;
    logic [7:0] event_queue;
  } request_t;

  cell_t cells [int];
  request_t requests [int];
  int queue_cells [256][$];
  int queue_requests [256][$];
  int enq_waiting [2][$];
  int deq_waiting [2][$];
  int next_id = 0;

  int now = 0;
  bit tracking = 1'b0;
  bit enq_took [2];
  bit deq_took [2];
  int enq_last_id [2];
  int deq_last_id [2];
  int statuses [2][4];
  int stray_events [2];
  logic [1:0] deq_ready_seen [int];
  bit parity_armed = 1'b0;
  bit contents_undefined = 1'b0;

  string case_name = "";
  string variant = "";
  int errors = 0;
  bit stuck = 1'b0;

  function automatic void error(string what);
    $display("ERROR case %s, %s: %s (edge %0d)", case_name, variant, what, now);
    errors++;
  endfunction

  function automatic void note(string what);
    $display("NOTE case %s, %s: %s", case_name, variant, what);
  endfunction

  function automatic void clear_scoreboard();
    cells.delete();
    requests.delete();
    deq_ready_seen.delete();
    for (int q = 0; q < 256; q++) begin
      queue_cells[q].delete();
      queue_requests[q].delete();
    end
    for (int port = 0; port < 2; port++) begin
      enq_waiting[port].delete();
      deq_waiting[port].delete();
      stray_events[port] = 0;
      for (int s = 0; s < 4; s++) begin
        statuses[port][s] = 0;
      end
    end
    parity_armed = 1'b0;
    contents_undefined = 1'b0;
  endfunction

  // enqueue side
  function automatic void enqueue_taken(int port);
    cell_t record;
    record = '0;
    record.queue = enq_queue[port];
    record.length = enq_length[port];
    record.sop = enq_sop[port];
    record.eop = enq_eop[port];
    record.flags = enq_flags[port];
    record.taken_edge = now;
    cells[next_id] = record;
    queue_cells[record.queue].push_back(next_id);
    enq_waiting[port].push_back(next_id);
    enq_last_id[port] = next_id;
    next_id++;
  endfunction

  function automatic void enqueue_answered(int port);
    int id;
    if (enq_waiting[port].size() == 0) begin
      error($sformatf("enq%0d address %h with no enqueue waiting", port, enq_cell[port]));
      return;
    end
    id = enq_waiting[port].pop_front();
    cells[id].answered = 1'b1;
    cells[id].address = enq_cell[port];
    cells[id].answer_edge = now;
    if (cells[id].removed && !contents_undefined && cells[id].removed_address != enq_cell[port]) begin
      error($sformatf("queue %0d cell taken as %h before its address %h left enq%0d", cells[id].queue,
                      cells[id].removed_address, enq_cell[port], port));
    end
  endfunction

  // dequeue side, in each queue's request order
  function automatic void resolve(int id);
    request_t request;
    cell_t record;
    int queue;
    int oldest;
    request = requests[id];
    queue = request.queue;
    if (contents_undefined) begin
      return;
    end
    if (request.status == STATUS_DESC) begin
      error($sformatf("rsp%0d queue %0d status 3 with no descriptor error injected", request.port, queue));
      return;
    end
    if (request.status == STATUS_EMPTY) begin
      for (int k = 0; k < queue_cells[queue].size(); k++) begin
        record = cells[queue_cells[queue][k]];
        if (record.answered && record.answer_edge < request.taken_edge) begin
          error($sformatf("rsp%0d queue %0d status 1, but cell %h left its port at edge %0d, before the dequeue at %0d",
                          request.port, queue, record.address, record.answer_edge, request.taken_edge));
          break;
        end
      end
      return;
    end
    if (queue_cells[queue].size() == 0) begin
      error($sformatf("rsp%0d queue %0d status %0d with cell %h, but the queue holds no cell", request.port, queue,
                      request.status, request.address));
      return;
    end
    oldest = queue_cells[queue].pop_front();
    record = cells[oldest];
    if (request.status == STATUS_PARITY && !parity_armed) begin
      error($sformatf("rsp%0d queue %0d status 2 with no parity error injected", request.port, queue));
    end
    if (record.answered) begin
      if (request.address != record.address) begin
        error($sformatf("rsp%0d queue %0d cell %h, expected %h", request.port, queue, request.address, record.address));
      end
    end else begin
      cells[oldest].removed = 1'b1;
      cells[oldest].removed_address = request.address;
    end
    if (request.status == STATUS_CELL && (request.length != record.length || request.sop != record.sop ||
                                          request.eop != record.eop || request.flags != record.flags)) begin
      error($sformatf("rsp%0d queue %0d cell %h fields %h/%b/%b/%h, expected %h/%b/%b/%h", request.port, queue,
                      request.address, request.length, request.sop, request.eop, request.flags, record.length,
                      record.sop, record.eop, record.flags));
    end
  endfunction

  function automatic void dequeue_taken(int port);
    request_t request;
    request = '0;
    request.queue = deq_queue[port];
    request.port = port[0];
    request.taken_edge = now;
    requests[next_id] = request;
    queue_requests[request.queue].push_back(next_id);
    deq_waiting[port].push_back(next_id);
    deq_last_id[port] = next_id;
    next_id++;
  endfunction

  function automatic void dequeue_answered(int port);
    int id;
    int queue;
    if (deq_waiting[port].size() == 0) begin
      error($sformatf("rsp%0d response with no dequeue waiting", port));
      return;
    end
    id = deq_waiting[port].pop_front();
    queue = requests[id].queue;
    if (rsp_queue[port] != requests[id].queue) begin
      error($sformatf("rsp%0d queue %0d, expected %0d", port, rsp_queue[port], requests[id].queue));
    end
    requests[id].responded = 1'b1;
    requests[id].response_edge = now;
    requests[id].status = rsp_status[port];
    requests[id].address = rsp_cell[port];
    requests[id].length = rsp_length[port];
    requests[id].sop = rsp_sop[port];
    requests[id].eop = rsp_eop[port];
    requests[id].flags = rsp_flags[port];
    requests[id].event_valid = evt_valid[port];
    requests[id].event_queue = evt_queue[port];
    statuses[port][rsp_status[port]]++;
    while (queue_requests[queue].size() > 0 && requests[queue_requests[queue][0]].responded) begin
      resolve(queue_requests[queue].pop_front());
    end
  endfunction

  // port monitor
  always @(posedge core_clk) begin
    now++;
    for (int port = 0; port < 2; port++) begin
      enq_took[port] = 1'b0;
      deq_took[port] = 1'b0;
    end
    if (tracking && core_rst_n) begin
      for (int port = 0; port < 2; port++) begin
        if (enq_cell_valid[port]) begin
          enqueue_answered(port);
        end
        if (rsp_valid[port]) begin
          dequeue_answered(port);
        end else if (evt_valid[port]) begin
          stray_events[port]++;
        end
      end
      deq_ready_seen[now] = {deq_ready[1], deq_ready[0]};
      for (int port = 0; port < 2; port++) begin
        if (enq_valid[port] && enq_ready[port]) begin
          enqueue_taken(port);
          enq_took[port] = 1'b1;
        end
        if (deq_valid[port] && deq_ready[port]) begin
          dequeue_taken(port);
          deq_took[port] = 1'b1;
        end
      end
    end
  end

  // register port
  task automatic register_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit refused);
    int waited;
    read_data = '0;
    refused = 1'b1;
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    waited = 0;
    while (!csr_ack) begin
      @(negedge reg_clk);
      if (++waited > REGISTER_LIMIT) begin
        error($sformatf("register %h not acknowledged", address));
        csr_req = 1'b0;
        stuck = 1'b1;
        return;
      end
    end
    read_data = csr_rdata;
    refused = csr_error;
    csr_req = 1'b0;
    while (csr_ack) begin
      @(negedge reg_clk);
    end
  endtask

  task automatic register_read(input logic [9:0] address, output logic [31:0] data);
    bit refused;
    register_access(1'b0, address, '0, data, refused);
    if (refused) begin
      error($sformatf("read of register %h refused", address));
    end
  endtask

  task automatic register_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit refused;
    register_access(1'b1, address, data, ignored, refused);
    if (refused) begin
      error($sformatf("write of register %h refused", address));
    end
  endtask

  task automatic register_expect(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    register_read(address, data);
    if (data != expected) begin
      error($sformatf("%s reads %0d (%h), expected %0d", what, data, data, expected));
    end
  endtask

  // resets and initialisation
  task automatic quiet_inputs();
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
  endtask

  task automatic start(string name);
    int waited;
    logic [31:0] data;
    bit refused;
    variant = name;
    stuck = 1'b0;
    tracking = 1'b0;
    quiet_inputs();
    @(posedge core_clk);
    #0.37;
    core_rst_n = 1'b0;
    repeat (6) @(posedge core_clk);
    #0.21;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    clear_scoreboard();
    tracking = 1'b1;

    waited = 0;
    while (!(enq_ready[0] && enq_ready[1] && deq_ready[0] && deq_ready[1])) begin
      @(negedge core_clk);
      if (++waited > 400) begin
        error("readies not high after the initialisation");
        stuck = 1'b1;
        return;
      end
    end

    // the register side hears of the end of the initialisation through a synchroniser
    refused = 1'b1;
    for (int attempt = 0; attempt < 3 && refused && !stuck; attempt++) begin
      register_access(1'b0, ADDR_STATUS, '0, data, refused);
    end
    if (refused || data[0] != 1'b1) begin
      error($sformatf("STATUS after the initialisation: refused %b, data %h", refused, data));
      stuck = 1'b1;
    end
    @(negedge core_clk);
  endtask

  // requests
  task automatic present_enqueue(int port, int queue);
    enq_valid[port] = 1'b1;
    enq_queue[port] = 8'(queue);
    enq_length[port] = 8'($urandom_range(255, 0));
    enq_sop[port] = 1'($urandom_range(1, 0));
    enq_eop[port] = 1'($urandom_range(1, 0));
    enq_flags[port] = 4'($urandom_range(15, 0));
  endtask

  task automatic enqueue(int port, int queue);
    int waited;
    if (stuck) begin
      return;
    end
    present_enqueue(port, queue);
    waited = 0;
    do begin
      @(negedge core_clk);
      if (++waited > ANSWER_LIMIT) begin
        error($sformatf("enq%0d of queue %0d not taken within %0d edges", port, queue, ANSWER_LIMIT));
        stuck = 1'b1;
        break;
      end
    end while (!enq_took[port]);
    enq_valid[port] = 1'b0;
  endtask

  task automatic dequeue(int port, int queue);
    int waited;
    if (stuck) begin
      return;
    end
    deq_valid[port] = 1'b1;
    deq_queue[port] = 8'(queue);
    waited = 0;
    do begin
      @(negedge core_clk);
      if (++waited > ANSWER_LIMIT) begin
        error($sformatf("deq%0d of queue %0d not taken within %0d edges", port, queue, ANSWER_LIMIT));
        stuck = 1'b1;
        break;
      end
    end while (!deq_took[port]);
    deq_valid[port] = 1'b0;
  endtask

  task automatic wait_answers(string what);
    int waited;
    if (stuck) begin
      return;
    end
    waited = 0;
    while (enq_waiting[0].size() + enq_waiting[1].size() + deq_waiting[0].size() + deq_waiting[1].size() > 0) begin
      @(negedge core_clk);
      if (++waited > ANSWER_LIMIT) begin
        error($sformatf("%s: enqueues waiting %0d/%0d, dequeues waiting %0d/%0d after %0d edges, readies %b%b%b%b",
                        what, enq_waiting[0].size(), enq_waiting[1].size(), deq_waiting[0].size(),
                        deq_waiting[1].size(), ANSWER_LIMIT, enq_ready[0], enq_ready[1], deq_ready[0],
                        deq_ready[1]));
        stuck = 1'b1;
        return;
      end
    end
  endtask

  task automatic enqueue_cells(int queue, int count);
    for (int k = 0; k < count && !stuck; k += 2) begin
      fork
        enqueue(0, queue);
        if (k + 1 < count) begin
          enqueue(1, queue);
        end
      join
    end
    wait_answers($sformatf("enqueues of queue %0d", queue));
  endtask

  task automatic dequeue_one(int port, int queue);
    dequeue(port, queue);
    wait_answers($sformatf("dequeue of queue %0d", queue));
  endtask

  function automatic int status_count(int port, logic [1:0] status);
    return statuses[port][status];
  endfunction

  // drain, ports taking turns
  task automatic drain(input int queues [$]);
    int port;
    int left;
    port = 0;
    foreach (queues[k]) begin
      int queue;
      queue = queues[k];
      left = queue_cells[queue].size();
      for (int n = 0; n <= left && !stuck; n++) begin
        int empties;
        empties = status_count(port, STATUS_EMPTY);
        dequeue_one(port, queue);
        if (!stuck && n < left && status_count(port, STATUS_EMPTY) != empties) begin
          error($sformatf("queue %0d answered status 1 with %0d cells left", queue, left - n));
        end
        if (!stuck && n == left && status_count(port, STATUS_EMPTY) == empties) begin
          error($sformatf("queue %0d did not answer status 1 after its %0d cells", queue, left));
        end
        port = 1 - port;
      end
      if (!stuck && queue_cells[queue].size() != 0) begin
        error($sformatf("queue %0d still holds %0d cells after the drain", queue, queue_cells[queue].size()));
      end
    end
  endtask

  // tail_victim: a row of two new queues that needs the tail cache's last empty entry and an eviction
  task automatic tail_victim(string form, int offset, int taken);
    int fillers [$];
    int drained [$];
    int queue_a;
    int queue_b;
    int row_edge;
    int aim;
    int waited;
    int ids [2];
    start(offset > 0 ? $sformatf("%s %0d", form, offset) : form);

    // tail entries taken one at a time
    for (int k = 0; k < taken; k++) begin
      fillers.push_back((17 * k + 5) % 256);
    end
    queue_a = 200 + offset;
    queue_b = 230 + offset;
    foreach (fillers[k]) begin
      if (form == "dequeued") begin
        dequeue_one(k % 2, fillers[k]);
      end else begin
        enqueue(k % 2, fillers[k]);
        wait_answers($sformatf("first enqueue of queue %0d", fillers[k]));
      end
    end
    if (stuck) begin
      return;
    end

    // a dequeue of A ahead of the row
    aim = 0;
    if (form == "dequeue ahead") begin
      dequeue(0, queue_a);
      aim = requests[deq_last_id[0]].taken_edge + offset;
      repeat (offset - 1) @(negedge core_clk);
    end

    // the row
    present_enqueue(0, queue_a);
    present_enqueue(1, queue_b);
    waited = 0;
    while ((enq_valid[0] || enq_valid[1]) && waited <= ANSWER_LIMIT) begin
      @(negedge core_clk);
      waited++;
      for (int port = 0; port < 2; port++) begin
        if (enq_took[port]) begin
          enq_valid[port] = 1'b0;
          ids[port] = enq_last_id[port];
        end
      end
    end
    if (enq_valid[0] || enq_valid[1]) begin
      error("the row of queues A and B was not taken");
      stuck = 1'b1;
      return;
    end
    row_edge = cells[ids[0]].taken_edge;
    if (cells[ids[1]].taken_edge != row_edge) begin
      note($sformatf("enq0 took A at edge %0d and enq1 took B at edge %0d", row_edge, cells[ids[1]].taken_edge));
    end
    if (aim > 0 && row_edge != aim) begin
      note($sformatf("row taken %0d edges after the dequeue of A, aimed at %0d", row_edge - aim + offset, offset));
    end

    // both addresses
    waited = 0;
    while (!(cells[ids[0]].answered && cells[ids[1]].answered) && waited <= ANSWER_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    for (int port = 0; port < 2; port++) begin
      if (!cells[ids[port]].answered) begin
        error($sformatf("enq%0d address of queue %0d not out %0d edges after the row, readies %b%b", port,
                        port == 0 ? queue_a : queue_b, waited, enq_ready[0], enq_ready[1]));
        stuck = 1'b1;
      end
    end
    wait_answers("the dequeue of A");
    if (stuck) begin
      return;
    end
    note($sformatf("addresses of A and B at edges %0d and %0d", cells[ids[0]].answer_edge - row_edge,
                   cells[ids[1]].answer_edge - row_edge));

    // further rows
    for (int k = 0; k < 3; k++) begin
      fork
        enqueue(0, queue_a);
        enqueue(1, queue_b);
      join
    end
    fork
      enqueue(0, queue_a + 1);
      enqueue(1, queue_b + 1);
    join
    fork
      enqueue(0, fillers[0]);
      enqueue(1, fillers[7]);
    join
    wait_answers("enqueues after the row");
    enqueue_cells(queue_a, 9);

    // every cell back in order
    drained.push_back(queue_a);
    drained.push_back(queue_b);
    drained.push_back(queue_a + 1);
    drained.push_back(queue_b + 1);
    foreach (fillers[k]) begin
      drained.push_back(fillers[k]);
    end
    drain(drained);
  endtask

  // head_miss_stream: a dequeue that misses the head cache while its queue takes an enqueue at every edge
  task automatic head_miss_stream(string name, bit replaced, int backlog, string stream, int stream_queue);
    int queue;
    int held [HELD_QUEUES];
    int first;
    int stream_taken;
    int last_take;
    int miss;
    int miss_taken;
    int held_taken;
    int held_last;
    int held_answered;
    int latency;
    start(name);
    queue = 77;
    for (int k = 0; k < HELD_QUEUES; k++) begin
      held[k] = 140 + 9 * k;
    end

    // backlogs
    for (int k = 0; k < HELD_QUEUES; k++) begin
      enqueue_cells(held[k], HELD_CELLS);
    end
    enqueue_cells(queue, backlog);

    // head cache loads
    // A replaced queue is loaded first and pushed out by a ninth queue, which takes the lowest entry
    // with a clear use flag.
    if (replaced) begin
      if (backlog == 0) begin
        enqueue_cells(queue, 2);
        dequeue_one(0, queue);
      end
      dequeue_one(0, queue);
      for (int k = 0; k < 3; k++) begin
        dequeue_one(1, 20 + k);
      end
    end
    for (int k = 0; k < HELD_QUEUES; k++) begin
      dequeue_one(k % 2, held[k]);
    end
    if (replaced) begin
      dequeue_one(1, 23);
    end
    repeat (10) @(negedge core_clk);
    if (stuck) begin
      return;
    end

    // stream, miss and held traffic
    first = now + 1;
    last_take = -1;
    stream_taken = 0;
    miss = -1;
    held_taken = 0;
    held_last = -1;
    fork
      begin
        for (int k = 0; k < STREAM_EDGES; k++) begin
          bit drive [2];
          drive[0] = stream == "enq0" || stream == "both" || (stream == "turns" && k % 2 == 0);
          drive[1] = stream == "enq1" || stream == "both" || (stream == "turns" && k % 2 == 1);
          for (int port = 0; port < 2; port++) begin
            if (drive[port]) begin
              present_enqueue(port, stream_queue);
            end else begin
              enq_valid[port] = 1'b0;
            end
          end
          @(negedge core_clk);
          if (enq_took[0] || enq_took[1]) begin
            last_take = now;
            stream_taken += enq_took[0] + enq_took[1];
          end
        end
        enq_valid[0] = 1'b0;
        enq_valid[1] = 1'b0;
      end
      begin
        repeat (MISS_EDGE) @(negedge core_clk);
        dequeue(1, queue);
        if (!stuck) begin
          miss = deq_last_id[1];
        end
      end
      begin
        int rotation;
        rotation = 0;
        while (now < first + STREAM_EDGES - 1) begin
          deq_valid[0] = 1'b1;
          deq_queue[0] = 8'(held[rotation]);
          @(negedge core_clk);
          if (deq_took[0]) begin
            held_taken++;
            held_last = now;
            rotation = (rotation + 1) % HELD_QUEUES;
          end
        end
        deq_valid[0] = 1'b0;
      end
    join
    wait_answers("after the stream");
    if (miss < 0 || stuck) begin
      return;
    end

    miss_taken = requests[miss].taken_edge - first;
    latency = requests[miss].response_edge - requests[miss].taken_edge;
    note($sformatf("stream took %0d to edge %0d, miss taken at edge %0d, answered %0d later with status %0d",
                   stream_taken, last_take - first, miss_taken, latency, requests[miss].status));
    note($sformatf("deq0 took %0d dequeues of held queues, the last at edge %0d", held_taken, held_last - first));
    if (requests[miss].status != STATUS_CELL) begin
      error($sformatf("miss of queue %0d answered status %0d, expected a cell", queue, requests[miss].status));
    end
    if (latency > MISS_LIMIT) begin
      error($sformatf("miss of queue %0d answered %0d edges after it was taken, limit %0d", queue, latency,
                      MISS_LIMIT));
    end
    if (requests[miss].response_edge > last_take) begin
      error($sformatf("miss of queue %0d answered at stream edge %0d, after the stream's last enqueue at edge %0d",
                      queue, requests[miss].response_edge - first, last_take - first));
    end
    if (held_last < first + STREAM_EDGES - TAIL_WINDOW) begin
      error($sformatf("deq0 took no dequeue of a held queue in the last %0d edges of the stream, the last at edge %0d",
                      TAIL_WINDOW, held_last - first));
    end
    held_answered = 0;
    foreach (requests[id]) begin
      if (requests[id].port == 1'b0 && requests[id].taken_edge >= first &&
          requests[id].response_edge >= first + STREAM_EDGES - TAIL_WINDOW &&
          requests[id].response_edge < first + STREAM_EDGES) begin
        held_answered++;
      end
    end
    if (held_answered == 0) begin
      error($sformatf("deq0 answered no dequeue of a held queue in the last %0d edges of the stream", TAIL_WINDOW));
    end
  endtask

  // head_miss_stream behind read-backs: every fifth row of the stream also closes a block whose older slots lie
  // in the bank
  task automatic head_miss_read_backs(string name);
    int queue;
    int fillers [$];
    int flushed [$];
    int reloaded_ids [$];
    int first;
    int miss;
    int stream_taken;
    int last_take;
    int closing_cells;
    int latency;
    start(name);
    queue = 77;
    for (int k = 0; k < TAIL_ENTRIES; k++) begin
      fillers.push_back(10 + 3 * k);
    end
    for (int k = 0; k < FLUSHED_QUEUES; k++) begin
      flushed.push_back(100 + k);
    end

    // tail words with flushed slots
    // with every entry holding seven open slots, each queue of four cells that follows finds too few victims,
    // so it is flushed and then evicted by the next one, and its tail word keeps four slots in the bank
    foreach (fillers[k]) begin
      enqueue_cells(fillers[k], 7);
    end
    foreach (flushed[k]) begin
      enqueue_cells(flushed[k], FLUSHED_CELLS);
    end

    // reloads
    // a filler closed by one more cell becomes a victim for the reloads, while a reloaded queue, with three open
    // slots above the four in the bank, is not one
    foreach (fillers[k]) begin
      enqueue_cells(fillers[k], 1);
    end
    for (int k = 0; k < RELOADED_QUEUES; k++) begin
      enqueue_cells(flushed[k], RELOADED_CELLS);
    end
    enqueue_cells(queue, 7);
    repeat (10) @(negedge core_clk);
    if (stuck) begin
      return;
    end

    // stream and miss
    // a round puts a reloaded queue beside the eighth cell of the streamed queue, so both blocks close in one row
    // and the streamed queue's close waits in the write-back behind the other's read-back. seven more cells of the
    // streamed queue end the round, and two cells a cycle follow the last one
    first = now + 1;
    last_take = -1;
    stream_taken = 0;
    miss = -1;
    fork
      begin
        for (int k = 0; k < READ_BACK_EDGES && !stuck; k++) begin
          int round;
          int row;
          int waited;
          round = k / ROUND_ROWS;
          row = k % ROUND_ROWS;
          present_enqueue(0, (round < RELOADED_QUEUES && row == 0) ? flushed[round] : queue);
          if (round < RELOADED_QUEUES && row == ROUND_ROWS - 1) begin
            enq_valid[1] = 1'b0;
          end else begin
            present_enqueue(1, queue);
          end
          waited = 0;
          while (enq_valid[0] || enq_valid[1]) begin
            @(negedge core_clk);
            for (int port = 0; port < 2; port++) begin
              if (enq_took[port]) begin
                enq_valid[port] = 1'b0;
                last_take = now;
                if (enq_queue[port] == queue) begin
                  stream_taken++;
                end else begin
                  reloaded_ids.push_back(enq_last_id[port]);
                end
              end
            end
            if (++waited > ANSWER_LIMIT) begin
              error($sformatf("stream row %0d not taken within %0d edges", k, ANSWER_LIMIT));
              stuck = 1'b1;
              break;
            end
          end
        end
        enq_valid[0] = 1'b0;
        enq_valid[1] = 1'b0;
      end
      begin
        repeat (READ_BACK_MISS_EDGE) @(negedge core_clk);
        dequeue(1, queue);
        if (!stuck) begin
          miss = deq_last_id[1];
        end
      end
    join
    wait_answers("after the stream");
    if (miss < 0 || stuck) begin
      return;
    end

    latency = requests[miss].response_edge - requests[miss].taken_edge;
    closing_cells = 0;
    foreach (reloaded_ids[k]) begin
      if (cells[reloaded_ids[k]].address[2:0] == 3'd7) begin
        closing_cells++;
      end
    end
    note($sformatf("stream took %0d to edge %0d, miss taken at edge %0d, answered %0d later with status %0d",
                   stream_taken, last_take - first, requests[miss].taken_edge - first, latency,
                   requests[miss].status));
    note($sformatf("%0d of the %0d cells of reloaded queues took slot 7", closing_cells, reloaded_ids.size()));
    if (requests[miss].status != STATUS_CELL) begin
      error($sformatf("miss of queue %0d answered status %0d, expected a cell", queue, requests[miss].status));
    end
    if (latency > MISS_LIMIT) begin
      error($sformatf("miss of queue %0d answered %0d edges after it was taken behind read-backs, limit %0d", queue,
                      latency, MISS_LIMIT));
    end
    if (requests[miss].response_edge > last_take) begin
      error($sformatf("miss of queue %0d answered at stream edge %0d, after the stream's last enqueue at edge %0d",
                      queue, requests[miss].response_edge - first, last_take - first));
    end
  endtask

  // head_miss_pair: dequeues of one queue at one edge or at nearby edges while the head cache does not hold it
  function automatic void expect_response(int id, int expected_cell, bit last, string what);
    request_t request;
    request = requests[id];
    if (!request.responded) begin
      error($sformatf("%s on deq%0d not answered", what, request.port));
      return;
    end
    if (expected_cell < 0 && request.status != STATUS_EMPTY) begin
      error($sformatf("%s on deq%0d answered status %0d with cell %h, expected status 1", what, request.port,
                      request.status, request.address));
    end
    if (expected_cell >= 0 && (request.status != STATUS_CELL || request.address != cells[expected_cell].address)) begin
      error($sformatf("%s on deq%0d answered status %0d with cell %h, expected cell %h", what, request.port,
                      request.status, request.address, cells[expected_cell].address));
    end
    if (expected_cell >= 0 && request.status == STATUS_CELL &&
        request.response_edge < cells[expected_cell].answer_edge + ADDRESS_TO_RESPONSE) begin
      error($sformatf("%s on deq%0d answered cell %h at edge %0d, %0d edges after its address left its port", what,
                      request.port, request.address, request.response_edge,
                      request.response_edge - cells[expected_cell].answer_edge));
    end
    if (last && !request.event_valid) begin
      error($sformatf("%s on deq%0d took the last cell of queue %0d with no queue-empty event", what, request.port,
                      request.queue));
    end
    if (!last && request.event_valid) begin
      error($sformatf("%s on deq%0d answered status %0d with a queue-empty event", what, request.port,
                      request.status));
    end
    if (request.event_valid && request.event_queue != request.queue) begin
      error($sformatf("%s on deq%0d raised its event for queue %0d, expected %0d", what, request.port,
                      request.event_queue, request.queue));
    end
  endfunction

  // each request is presented from its edge, counted from the next one, until its port takes it
  task automatic dequeue_plan(int queue, string plan, output int ids [$]);
    int ports [$];
    int offsets [$];
    int pending [2][$];
    int first;
    int waited;
    if (plan == "pair") begin
      ports = {0, 1};
      offsets = {0, 0};
    end else begin
      ports = {0, 0, 1};
      offsets = {0, 1, 2};
    end
    ids.delete();
    foreach (ports[n]) begin
      pending[ports[n]].push_back(n);
      ids.push_back(-1);
    end
    if (stuck) begin
      return;
    end

    first = now + 1;
    waited = 0;
    while (pending[0].size() + pending[1].size() > 0) begin
      for (int port = 0; port < 2; port++) begin
        deq_valid[port] = pending[port].size() > 0 && now + 1 - first >= offsets[pending[port][0]];
        deq_queue[port] = 8'(queue);
      end
      @(negedge core_clk);
      for (int port = 0; port < 2; port++) begin
        if (deq_took[port]) begin
          ids[pending[port].pop_front()] = deq_last_id[port];
        end
      end
      if (++waited > ANSWER_LIMIT) begin
        error($sformatf("dequeues of queue %0d (%s) not taken within %0d edges, readies %b%b", queue, plan,
                        ANSWER_LIMIT, deq_ready[0], deq_ready[1]));
        stuck = 1'b1;
        break;
      end
    end
    deq_valid[0] = 1'b0;
    deq_valid[1] = 1'b0;
  endtask

  task automatic head_miss_pair(string name, bit held, int backlog, string plan);
    int queue;
    int order [$];
    int expected [$];
    int origin;
    int fresh;
    int waited;
    string taken;
    string trace [2];
    start(name);
    queue = PAIR_QUEUE;
    register_expect(ADDR_CONTROL, 32'h1, "CONTROL after the reset");

    // held queue, loaded while empty
    if (held) begin
      dequeue_one(0, queue);
      if (!stuck) begin
        expect_response(deq_last_id[0], -1, 1'b0, "load of the empty queue");
      end
    end

    // backlog
    enqueue_cells(queue, backlog);
    expected = queue_cells[queue];
    repeat (10) @(negedge core_clk);
    if (stuck) begin
      return;
    end

    // planned dequeues
    dequeue_plan(queue, plan, order);
    wait_answers(plan == "pair" ? "the pair of dequeues" : "the staggered dequeues");
    if (stuck) begin
      return;
    end
    order.sort();
    origin = requests[order[0]].taken_edge;
    foreach (order[k]) begin
      request_t request;
      request = requests[order[k]];
      if (taken != "") begin
        taken = {taken, ", "};
      end
      taken = {taken, $sformatf("deq%0d taken at edge %0d, status %0d at edge %0d", request.port,
                                request.taken_edge - origin, request.status, request.response_edge - origin)};
      if (request.event_valid) begin
        taken = {taken, " with its event"};
      end
      expect_response(order[k], k < backlog ? expected[k] : -1, k == backlog - 1,
                      $sformatf("dequeue %0d of the %s", k, plan));
    end
    while (now < origin + READY_TRACE_EDGES) begin
      @(negedge core_clk);
    end
    for (int edge_offset = 0; edge_offset < READY_TRACE_EDGES; edge_offset++) begin
      for (int port = 0; port < 2; port++) begin
        trace[port] = {trace[port], deq_ready_seen[origin + edge_offset][port] ? "1" : "0"};
      end
    end
    note(taken);
    note($sformatf("readies from edge 0: deq0 %s, deq1 %s", trace[0], trace[1]));

    // the miss itself
    if (!held) begin
      if (deq_ready_seen[origin + MISS_READY_EDGE] != 2'b00) begin
        error($sformatf("deq0 ready %b and deq1 ready %b at edge %0d of the miss, expected both low",
                        deq_ready_seen[origin + MISS_READY_EDGE][0], deq_ready_seen[origin + MISS_READY_EDGE][1],
                        MISS_READY_EDGE));
      end
      if (requests[order[0]].response_edge - origin <= HIT_EDGE) begin
        error($sformatf("first dequeue answered at edge %0d, so the head cache held queue %0d",
                        requests[order[0]].response_edge - origin, queue));
      end
    end

    // the rest one at a time, then status 1 on both ports
    for (int k = order.size(); k < backlog && !stuck; k++) begin
      dequeue_one(k % 2, queue);
      if (!stuck) begin
        expect_response(deq_last_id[k % 2], expected[k], k == backlog - 1, $sformatf("later dequeue %0d", k));
      end
    end
    for (int port = 0; port < 2 && !stuck; port++) begin
      dequeue_one(port, queue);
      if (!stuck) begin
        expect_response(deq_last_id[port], -1, 1'b0, "dequeue of the emptied queue");
      end
    end

    // a new cell, asked for at one edge from the edge after its address
    enqueue(1, queue);
    if (stuck) begin
      return;
    end
    fresh = enq_last_id[1];
    waited = 0;
    while (!cells[fresh].answered) begin
      @(negedge core_clk);
      if (++waited > ANSWER_LIMIT) begin
        error($sformatf("enq1 address of queue %0d not out within %0d edges", queue, ANSWER_LIMIT));
        stuck = 1'b1;
        return;
      end
    end
    dequeue_plan(queue, "pair", order);
    wait_answers("the pair after a new enqueue");
    if (stuck) begin
      return;
    end
    order.sort();
    expect_response(order[0], fresh, 1'b1, "older dequeue of the new cell");
    expect_response(order[1], -1, 1'b0, "younger dequeue of the new cell");
    for (int port = 0; port < 2 && !stuck; port++) begin
      dequeue_one(port, queue);
      if (!stuck) begin
        expect_response(deq_last_id[port], -1, 1'b0, "dequeue after the new cell");
      end
    end

    for (int port = 0; port < 2; port++) begin
      if (stray_events[port] != 0) begin
        error($sformatf("evt%0d raised %0d times with no response", port, stray_events[port]));
      end
    end
  endtask

  // entry_drain: both ports on one queue at every edge, for a queue in each head-cache entry
  task automatic drain_pairs(int queue, inout int crossings, inout int low_crossings);
    int expected [$];
    int ids [$];
    int left;
    int waited;
    expected = queue_cells[queue];
    left = expected.size();
    waited = 0;
    while (ids.size() < left + 1) begin
      deq_valid[0] = 1'b1;
      deq_valid[1] = ids.size() + 1 < left + 1;
      deq_queue[0] = 8'(queue);
      deq_queue[1] = 8'(queue);
      @(negedge core_clk);
      for (int port = 0; port < 2; port++) begin
        if (deq_took[port]) begin
          ids.push_back(deq_last_id[port]);
        end
      end
      if (++waited > ANSWER_LIMIT) begin
        error($sformatf("drain of queue %0d took %0d of %0d dequeues in %0d edges, readies %b%b", queue, ids.size(),
                        left + 1, ANSWER_LIMIT, deq_ready[0], deq_ready[1]));
        stuck = 1'b1;
        break;
      end
    end
    deq_valid[0] = 1'b0;
    deq_valid[1] = 1'b0;
    wait_answers($sformatf("drain of queue %0d", queue));
    if (stuck) begin
      return;
    end

    // last cell with its event, then status 1
    foreach (ids[k]) begin
      request_t request;
      request = requests[ids[k]];
      if (k == left && request.status != STATUS_EMPTY) begin
        error($sformatf("deq%0d after the %0d cells of queue %0d answered status %0d, expected 1", request.port, left,
                        queue, request.status));
      end
      if (request.event_valid != (k == left - 1) || (request.event_valid && request.event_queue != queue)) begin
        error($sformatf("deq%0d taking place %0d of %0d in queue %0d answered with event %b for queue %0d",
                        request.port, k, left, queue, request.event_valid, request.event_queue));
      end
    end
    if (queue_cells[queue].size() != 0) begin
      error($sformatf("queue %0d still holds %0d cells after the drain", queue, queue_cells[queue].size()));
    end

    // same-edge pairs across a block boundary
    for (int k = 0; k + 1 < left; k++) begin
      if (requests[ids[k]].port == 0 && requests[ids[k + 1]].port == 1 &&
          requests[ids[k]].taken_edge == requests[ids[k + 1]].taken_edge &&
          cells[expected[k]].address[13:3] != cells[expected[k + 1]].address[13:3]) begin
        crossings++;
        if (!cells[expected[k + 1]].address[13]) begin
          low_crossings++;
        end
      end
    end
  endtask

  task automatic entry_drain(string name);
    int queues [$];
    int crossings [HEAD_ENTRIES];
    int low_crossings [HEAD_ENTRIES];
    int first_edge;
    first_edge = now;
    start(name);
    for (int entry = 0; entry < HEAD_ENTRIES; entry++) begin
      queues.push_back((37 * entry + 11) % 256);
      crossings[entry] = 0;
      low_crossings[entry] = 0;
    end

    // The successor's bank is drawn at random, so one backlog of 40 cells gives each entry only four boundaries,
    // about two of them into banks 0 to 3. The backlog is refilled and drained again to reach the count checked below.
    for (int round = 0; round < DRAIN_ROUNDS && !stuck; round++) begin
      foreach (queues[entry]) begin
        enqueue_cells(queues[entry], DRAIN_CELLS);
      end

      // one dequeue each, which loads entries 0 to 7 in turn after the reset
      foreach (queues[entry]) begin
        dequeue_one(0, queues[entry]);
      end

      foreach (queues[entry]) begin
        if (!stuck) begin
          drain_pairs(queues[entry], crossings[entry], low_crossings[entry]);
        end
      end
    end
    if (stuck) begin
      return;
    end

    foreach (queues[entry]) begin
      note($sformatf("queue %0d in entry %0d: %0d block boundaries crossed by a same-edge pair, %0d into banks 0 to 3",
                     queues[entry], entry, crossings[entry], low_crossings[entry]));
      if (low_crossings[entry] < LOW_BANK_CROSSINGS) begin
        error($sformatf("entry %0d saw %0d same-edge crossings into banks 0 to 3, fewer than %0d", entry,
                        low_crossings[entry], LOW_BANK_CROSSINGS));
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (stray_events[port] != 0) begin
        error($sformatf("evt%0d raised %0d times with no response", port, stray_events[port]));
      end
    end
    note($sformatf("%0d edges from the reset", now - first_edge));
  endtask

  // entry_drain, closes behind a burst: the eighth cells of seven queues are enqueued together and taken at once,
  // so each entry uses up its block before the close arrives. The entries then wait their turn at the release
  // register, lowest first, and entry 6 waits longest. A successor cell enqueued meanwhile is taken by deq0 while
  // entry 6 still stands on the used-up block.
  task automatic close_burst(string name);
    int queues [$];
    int newest [BURST_ENTRIES];
    int successors;
    int low_successors;
    start(name);
    for (int entry = 0; entry < BURST_ENTRIES; entry++) begin
      queues.push_back((37 * entry + 11) % 256);
      newest[entry] = -1;
    end

    // entries 0 to 6 loaded while empty
    foreach (queues[entry]) begin
      dequeue_one(entry % 2, queues[entry]);
    end

    successors = 0;
    low_successors = 0;
    for (int round = 0; round < BURST_ROUNDS && !stuck; round++) begin
      int delay;
      int ids [BURST_ENTRIES];
      int successor;
      int request;
      delay = round % SUCCESSOR_DELAYS;
      foreach (ids[entry]) begin
        ids[entry] = -1;
      end

      // blocks filled to slot 6 and drained
      foreach (queues[entry]) begin
        int count;
        count = newest[entry] < 6 ? 6 - newest[entry] : 14 - newest[entry];
        enqueue_cells(queues[entry], count);
        if (!stuck) begin
          newest[entry] = cells[queue_cells[queues[entry]][$]].address[2:0];
        end
      end
      drain(queues);
      if (stuck) begin
        break;
      end

      // eighth cells, two a cycle, each dequeued from the edge after its address
      fork
        begin
          for (int entry = 0; entry < BURST_ENTRIES; entry += 2) begin
            fork
              enqueue(0, queues[entry]);
              if (entry + 1 < BURST_ENTRIES) begin
                enqueue(1, queues[entry + 1]);
              end
            join
            ids[entry] = enq_last_id[0];
            if (entry + 1 < BURST_ENTRIES) begin
              ids[entry + 1] = enq_last_id[1];
            end
          end
        end
        begin
          for (int entry = 0; entry < BURST_ENTRIES && !stuck; entry++) begin
            while (!stuck && ids[entry] < 0) begin
              @(negedge core_clk);
            end
            dequeue(entry % 2, queues[entry]);
          end
        end
      join
      foreach (queues[entry]) begin
        newest[entry] = 7;
      end

      // successor cell of entry 6 after the sweep's delay, taken by deq0 at the edge after its address
      repeat (delay / 4) @(negedge core_clk);
      fork
        enqueue(1, queues[BURST_ENTRIES - 1]);
        begin
          repeat (delay % 4) @(negedge core_clk);
          dequeue(0, queues[BURST_ENTRIES - 1]);
        end
      join
      successor = enq_last_id[1];
      request = deq_last_id[0];
      wait_answers($sformatf("successor cell of queue %0d", queues[BURST_ENTRIES - 1]));

      // a dequeue that came ahead of the successor's count leaves the cell for a later one
      if (!stuck && requests[request].status == STATUS_EMPTY) begin
        dequeue_one(0, queues[BURST_ENTRIES - 1]);
        request = deq_last_id[0];
      end
      newest[BURST_ENTRIES - 1] = 0;
      if (!stuck && cells[successor].address[2:0] == 3'd0 && requests[request].status == STATUS_CELL) begin
        successors++;
        if (!cells[successor].address[13]) begin
          low_successors++;
        end
      end
    end
    if (stuck) begin
      return;
    end

    note($sformatf("deq0 took the first cell of a successor block from entry 6 %0d times, %0d of them in banks 0 to 3",
                   successors, low_successors));
    if (low_successors == 0) begin
      error("deq0 took no first cell of a successor block in banks 0 to 3 from entry 6");
    end
    for (int port = 0; port < 2; port++) begin
      if (stray_events[port] != 0) begin
        error($sformatf("evt%0d raised %0d times with no response", port, stray_events[port]));
      end
    end
  endtask

  // deq_cells_status3: status-3 responses must not count as cells
  task automatic counters_control();
    int parity_queue;
    int cell_queue;
    int queues [$];
    start("control");
    parity_queue = 51;
    cell_queue = 52;

    // parity error and plain cells
    register_write(ADDR_INJECT, INJECT_PARITY);
    register_expect(ADDR_INJECT, INJECT_PARITY, "INJECT armed for slot parity");
    parity_armed = 1'b1;
    enqueue_cells(parity_queue, 8);
    repeat (20) @(negedge core_clk);
    register_expect(ADDR_INJECT, 0, "INJECT after the close");
    enqueue_cells(cell_queue, 5);

    // drain of both queues
    queues.push_back(parity_queue);
    queues.push_back(cell_queue);
    drain(queues);
    if (stuck) begin
      return;
    end
    repeat (20) @(negedge core_clk);
    if (status_count(0, STATUS_PARITY) + status_count(1, STATUS_PARITY) != 1) begin
      error($sformatf("%0d status-2 responses, expected 1 from the injection",
                      status_count(0, STATUS_PARITY) + status_count(1, STATUS_PARITY)));
    end
    register_expect(ADDR_ERR_SLOT_PARITY, 1, "ERR_SLOT_PARITY");
    for (int port = 0; port < 2; port++) begin
      register_expect(ADDR_DEQ_CELLS[port], status_count(port, STATUS_CELL) + status_count(port, STATUS_PARITY),
                      $sformatf("DEQ_CELLS%0d with status 0 and 2", port));
      register_expect(ADDR_DEQ_EMPTY[port], status_count(port, STATUS_EMPTY), $sformatf("DEQ_EMPTY%0d", port));
    end
    for (int port = 0; port < 2; port++) begin
      register_write(ADDR_DEQ_CELLS[port], 32'h5);
      register_write(ADDR_DEQ_EMPTY[port], 32'hFFFF_FFFF);
      register_expect(ADDR_DEQ_CELLS[port], 0, $sformatf("DEQ_CELLS%0d after a write", port));
      register_expect(ADDR_DEQ_EMPTY[port], 0, $sformatf("DEQ_EMPTY%0d after a write", port));
    end
  endtask

  task automatic deq_cells_status3();
    int queue;
    start("double-bit error");
    queue = 93;

    register_write(ADDR_INJECT, INJECT_DOUBLE);
    register_expect(ADDR_INJECT, INJECT_DOUBLE, "INJECT armed for a double-bit error");
    enqueue_cells(queue, 24);
    repeat (20) @(negedge core_clk);
    register_expect(ADDR_INJECT, 0, "INJECT after the first close");

    // cleared counters, 40 dequeues
    for (int port = 0; port < 2; port++) begin
      register_write(ADDR_DEQ_CELLS[port], 0);
      register_write(ADDR_DEQ_EMPTY[port], 0);
      for (int s = 0; s < 4; s++) begin
        statuses[port][s] = 0;
      end
    end
    contents_undefined = 1'b1;
    for (int k = 0; k < 40 && !stuck; k++) begin
      dequeue_one(k % 2, queue);
    end
    if (stuck) begin
      return;
    end
    repeat (20) @(negedge core_clk);

    for (int port = 0; port < 2; port++) begin
      note($sformatf("port %0d answered %0d with status 0, %0d with 1, %0d with 2 and %0d with 3", port,
                     statuses[port][0], statuses[port][1], statuses[port][2], statuses[port][3]));
      if (status_count(port, STATUS_DESC) == 0) begin
        error($sformatf("no status-3 response on port %0d, so the injection did not reach the dequeues", port));
      end
    end
    begin
      logic [31:0] data;
      register_read(ADDR_ERR_DESC_UNCORRECTABLE, data);
      if (data == 0) begin
        error("ERR_DESC_UNCORRECTABLE reads 0 after the injected error was answered");
      end
    end
    for (int port = 0; port < 2; port++) begin
      register_expect(ADDR_DEQ_CELLS[port], status_count(port, STATUS_CELL) + status_count(port, STATUS_PARITY),
                      $sformatf("DEQ_CELLS%0d after %0d status-3 responses", port, status_count(port, STATUS_DESC)));
      register_expect(ADDR_DEQ_EMPTY[port], status_count(port, STATUS_EMPTY), $sformatf("DEQ_EMPTY%0d", port));
    end
  endtask

  // matched_in_step: every port presents a request at every edge, rotating over served queues that hold backlogs
  task automatic matched_in_step(string name, int count, int backlog, int step);
    int queues [$];
    int first;
    int empties;
    int events;
    int enq_taken;
    int deq_taken;
    int low_edges;
    string separator;
    string shown;
    start(name);
    for (int k = 0; k < count; k++) begin
      queues.push_back(FIRST_SERVED + k);
    end

    // backlogs, one enqueue outstanding
    foreach (queues[k]) begin
      for (int n = 0; n < backlog + step * k && !stuck; n++) begin
        enqueue(n % 2, queues[k]);
        wait_answers($sformatf("enqueue %0d of queue %0d", n, queues[k]));
      end
    end

    // head cache loads
    foreach (queues[k]) begin
      dequeue_one(k % 2, queues[k]);
    end
    repeat (30) @(negedge core_clk);
    if (stuck) begin
      return;
    end

    // window
    // the rotation moves on at every edge, so a request that was not taken is dropped, and with every valid high
    // a port that took nothing had its ready low
    empties = status_count(0, STATUS_EMPTY) + status_count(1, STATUS_EMPTY);
    first = now + 1;
    enq_taken = 0;
    deq_taken = 0;
    low_edges = 0;
    separator = ", first at";
    for (int i = 0; i < WINDOW_EDGES; i++) begin
      for (int port = 0; port < 2; port++) begin
        present_enqueue(port, queues[(2 * i + port) % count]);
        deq_valid[port] = 1'b1;
        deq_queue[port] = 8'(queues[(2 * i + port) % count]);
      end
      @(negedge core_clk);
      enq_taken += enq_took[0] + enq_took[1];
      deq_taken += deq_took[0] + deq_took[1];
      if (!(enq_took[0] && enq_took[1] && deq_took[0] && deq_took[1])) begin
        if (low_edges < LOW_EDGES_SHOWN) begin
          shown = {shown, separator, $sformatf(" %0d (enq %b%b, deq %b%b)", i, enq_took[0], enq_took[1], deq_took[0],
                                               deq_took[1])};
          separator = ",";
        end
        low_edges++;
      end
    end
    quiet_inputs();
    wait_answers("after the window");

    // rates
    note($sformatf("%0d enqueues and %0d dequeues taken in %0d edges", enq_taken, deq_taken, WINDOW_EDGES));
    note($sformatf("a ready low at %0d edges%s", low_edges, shown));
    if (enq_taken < WINDOW_TAKES) begin
      error($sformatf("%0d enqueues taken in %0d edges over %0d queues, fewer than %0d", enq_taken, WINDOW_EDGES,
                      count, WINDOW_TAKES));
    end
    if (deq_taken < WINDOW_TAKES) begin
      error($sformatf("%0d dequeues taken in %0d edges over %0d queues, fewer than %0d", deq_taken, WINDOW_EDGES,
                      count, WINDOW_TAKES));
    end
    if (stuck) begin
      return;
    end

    // backlogs held through the window
    empties = status_count(0, STATUS_EMPTY) + status_count(1, STATUS_EMPTY) - empties;
    events = 0;
    foreach (requests[id]) begin
      if (requests[id].taken_edge >= first && requests[id].event_valid) begin
        events++;
      end
    end
    if (empties != 0 || events != 0) begin
      error($sformatf("dequeues of the window answered status 1 %0d times and raised %0d queue-empty events",
                      empties, events));
    end
    for (int port = 0; port < 2; port++) begin
      if (stray_events[port] != 0) begin
        error($sformatf("evt%0d raised %0d times with no response", port, stray_events[port]));
      end
    end
  endtask

  // watchdog
  initial begin
    #200_000;
    $display("ERROR case %s, %s: run not finished after 200,000 edges", case_name, variant);
    $display("BENCH FAIL case %s, %0d errors", case_name, errors + 1);
    $fatal(1, "watchdog");
  end

  initial begin
    quiet_inputs();
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("BENCH FAIL case none, 1 errors");
      $fatal(1, "no +case given");
    end

    // both resets held for more than four register clock cycles
    #60;

    case (case_name)
      "tail_victim": begin
        tail_victim("control, two entries empty", 0, TAIL_ENTRIES - 2);
        tail_victim("enqueued", 0, TAIL_ENTRIES - 1);
        tail_victim("dequeued", 0, TAIL_ENTRIES - 1);
        for (int offset = 1; offset <= 6; offset++) begin
          tail_victim("dequeue ahead", offset, TAIL_ENTRIES - 1);
        end
      end
      "head_miss_stream": begin
        head_miss_stream("control, stream on another queue", 1'b0, 19, "both", 78);
        head_miss_stream("fresh, enq0", 1'b0, 0, "enq0", 77);
        head_miss_stream("fresh with closed blocks, enq1", 1'b0, 19, "enq1", 77);
        head_miss_stream("replaced, ports in turn", 1'b1, 0, "turns", 77);
        head_miss_stream("replaced with closed blocks, enq0", 1'b1, 19, "enq0", 77);
        head_miss_stream("fresh, both ports", 1'b0, 0, "both", 77);
        head_miss_stream("replaced with closed blocks, both ports", 1'b1, 19, "both", 77);
        head_miss_read_backs("behind read-backs of other queues' closes");
      end
      "head_miss_pair": begin
        head_miss_pair("control, one cell, held", 1'b1, 1, "pair");
        head_miss_pair("control, three cells, held", 1'b1, 3, "pair");
        head_miss_pair("control, staggered on an open block, held", 1'b1, 5, "staggered");
        head_miss_pair("control, staggered on a closed block, held", 1'b1, 11, "staggered");
        head_miss_pair("one cell", 1'b0, 1, "pair");
        head_miss_pair("three cells", 1'b0, 3, "pair");
        head_miss_pair("staggered on an open block", 1'b0, 5, "staggered");
        head_miss_pair("staggered on a closed block", 1'b0, 11, "staggered");
      end
      "deq_cells_status3": begin
        counters_control();
        deq_cells_status3();
      end
      "entry_drain": begin
        entry_drain("eight entries");
        close_burst("closes behind a burst");
      end
      "matched_in_step": begin
        matched_in_step("control, seven queues of 32 to 50 cells", 7, 32, 3);
        matched_in_step("seven queues of 40 cells", 7, 40, 0);
        matched_in_step("six queues of 36 cells", 6, 36, 0);
        matched_in_step("eight queues of 32 cells", 8, 32, 0);
      end
      default: begin
        $display("ERROR case %s: unknown case", case_name);
        errors++;
      end
    endcase

    if (errors == 0) begin
      $display("PASS");
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("FAIL case %s, %0d errors", case_name, errors);
      $display("BENCH FAIL case %s, %0d errors", case_name, errors);
      $fatal(1, "%0d checks failed", errors);
    end
  end

endmodule
