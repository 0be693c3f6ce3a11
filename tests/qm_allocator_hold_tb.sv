module qm_allocator_hold_tb;
  import qm_pkg::*;

  // release queue figures
  localparam int HOLD_ROWS = 8;
  localparam int RELEASE_EDGES = 5;
  localparam int READY_EDGES = 3;
  localparam int LATE_RELEASES = 2 * (RELEASE_EDGES + 1 + READY_EDGES);
  localparam int DEPTH = HOLD_ROWS - 1 + LATE_RELEASES;
  localparam int BURST_ROWS = 4;

  localparam int TARGET = 5;
  localparam int TAKEN = 32;
  localparam int BURST = 8;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic init_done;
  logic [11:0] free_blocks;
  logic offer_valid [2];
  block_t offer_block [2];
  logic offer_take [2];
  logic rel_valid [2];
  block_t rel_block [2];
  logic release_hold;
  alloc_access_t alloc_access [8];
  logic alloc_access_grant [8];
  logic alloc_read_valid [8];
  desc_word_t alloc_read_desc [8];
  logic error_desc_corrected;
  logic error_desc_uncorrectable;

  qm_allocator dut (
    .clk, .reset, .state_init_done(1'b1), .init_done, .free_blocks,
    .offer_valid, .offer_block, .offer_take,
    .rel_valid, .rel_block,
    .release_hold,
    .alloc_access, .alloc_access_grant, .alloc_read_valid, .alloc_read_desc,
    .error_desc_corrected, .error_desc_uncorrectable
  );

  always #1 clk = ~clk;

  // run control, changed only just after an edge
  bit control = 1'b0;
  int late = 0;
  logic taking = 1'b0;
  logic enough = 1'b0;
  logic releasing = 1'b0;
  logic grant_on = 1'b1;
  logic draining = 1'b0;
  int wanted = TAKEN;
  int errors = 0;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      alloc_access_grant[b] = alloc_access[b].valid && (b != TARGET || grant_on);
    end
    for (int o = 0; o < 2; o++) begin
      offer_take[o] = taking && !enough && offer_valid[o] && offer_block[o][10:8] == 3'(TARGET);
    end
  end

  // head side: ready registered from the hold, releases five edges after acceptance
  logic ready;
  logic ready_late [4];
  logic ready_seen;
  logic stage_valid [RELEASE_EDGES + 1][2];
  block_t stage_block [RELEASE_EDGES + 1][2];
  assign rel_valid = stage_valid[RELEASE_EDGES];
  assign rel_block = stage_block[RELEASE_EDGES];
  assign ready_seen = late == 0 ? ready : ready_late[late - 1];

  // bookkeeping, counted at every edge
  desc_word_t memory [8][256];
  int edge_count = 0;
  int bank_writes = 0;
  int list_head = 0;
  int pushes = 0;
  int releases = 0;
  int arrivals = 0;
  int takes = 0;
  int refused_edge = -1;
  int resumed_edge = -1;
  bit pending [256];
  bit in_use [256];
  int source [$];
  int pushed [$];

  always @(posedge clk) begin
    edge_count++;

    // descriptor memories and the target's free list
    for (int b = 0; b < 8; b++) begin
      alloc_read_valid[b] <= 1'b0;
      if (alloc_access_grant[b]) begin
        if (alloc_access[b].write) begin
          memory[b][alloc_access[b].row] <= desc_encode(alloc_access[b].desc);
        end else begin
          alloc_read_valid[b] <= 1'b1;
          alloc_read_desc[b] <= memory[b][alloc_access[b].row];
        end
      end
    end
    if (alloc_access_grant[TARGET]) begin
      int row;
      row = int'(alloc_access[TARGET].row);
      if (!alloc_access[TARGET].write) begin
        desc_t desc;
        desc = memory[TARGET][row][31:6];
        if (row != list_head) begin
          $display("ERROR %0t: pop of row %0d, list head is %0d", $time, row, list_head);
          errors++;
        end
        list_head = int'(desc.next[7:0]);
      end else if (bank_writes < 256) begin
        bank_writes++;
      end else begin
        if (!pending[row]) begin
          $display("ERROR %0t: row %0d pushed without a waiting release", $time, row);
          errors++;
        end
        if (alloc_access[TARGET].desc.next != {3'(TARGET), 8'(list_head)}) begin
          $display("ERROR %0t: push of row %0d links to %0d, list head is %0d", $time, row,
                   alloc_access[TARGET].desc.next[7:0], list_head);
          errors++;
        end
        pending[row] = 1'b0;
        list_head = row;
        pushed.push_back(row);
        pushes++;
      end
    end

    // offers
    for (int o = 0; o < 2; o++) begin
      if (offer_take[o]) begin
        int row;
        row = int'(offer_block[o][7:0]);
        if (in_use[row] || pending[row]) begin
          $display("ERROR %0t: block %0d handed out twice", $time, offer_block[o]);
          errors++;
        end
        in_use[row] = 1'b1;
        source.push_back(row);
        takes++;
      end
    end
    enough <= takes >= wanted;

    // releases reaching the bank
    arrivals = 0;
    for (int p = 0; p < 2; p++) begin
      if (rel_valid[p]) begin
        in_use[rel_block[p][7:0]] = 1'b0;
        pending[rel_block[p][7:0]] = 1'b1;
        releases++;
        arrivals++;
      end
    end

    // dequeues on both lanes
    if (reset) begin
      ready <= 1'b0;
      ready_late <= '{default: 1'b0};
      for (int k = 0; k <= RELEASE_EDGES; k++) begin
        stage_valid[k] <= '{1'b0, 1'b0};
      end
    end else begin
      ready <= !release_hold;
      ready_late[0] <= ready;
      for (int k = 1; k < 4; k++) begin
        ready_late[k] <= ready_late[k - 1];
      end
      if (releasing && source.size() != 0) begin
        if (!ready_seen && refused_edge < 0) begin
          refused_edge = edge_count;
        end
        if (ready_seen && refused_edge >= 0 && resumed_edge < 0) begin
          resumed_edge = edge_count;
        end
      end
      for (int p = 0; p < 2; p++) begin
        logic accept;
        accept = releasing && ready_seen && source.size() != 0;
        stage_valid[0][p] <= accept;
        if (accept) begin
          stage_block[0][p] <= {3'(TARGET), 8'(source.pop_front())};
        end
        for (int k = 1; k <= RELEASE_EDGES; k++) begin
          stage_valid[k][p] <= stage_valid[k - 1][p];
          stage_block[k][p] <= stage_block[k - 1][p];
        end
      end
    end
  end

  // queue rows seen from the ports: released, less pushed, less the push waiting for its grant
  int rows = 0;
  int last_rows = 0;
  int peak = 0;
  int hold_edge = -1;
  int fall_edge = -1;
  int below_hold = 0;
  int from_hold = 0;
  int hold_cycles = 0;
  logic last_grant_on = 1'b1;
  logic last_draining = 1'b0;

  always @(negedge clk) begin
    if (init_done && bank_writes == 256) begin
      last_rows = rows;
      rows = releases - pushes - int'(alloc_access[TARGET].valid && alloc_access[TARGET].write);

      if (rows != int'(dut.g_bank[TARGET].u_bank.release_count)) begin
        $display("ERROR %0t: %0d rows released and not pushed, bank counts %0d", $time, rows,
                 dut.g_bank[TARGET].u_bank.release_count);
        errors++;
      end
      if (rows > DEPTH) begin
        $display("ERROR %0t: release queue overflow, %0d rows", $time, rows);
        errors++;
      end
      if (rows > peak) begin
        peak = rows;
      end

      // the hold follows the rows through the bank's and the allocator's registers
      if (release_hold != (last_rows >= HOLD_ROWS)) begin
        $display("ERROR %0t: hold %0b with %0d rows an edge ago", $time, release_hold, last_rows);
        errors++;
      end
      if (rows >= HOLD_ROWS && hold_edge < 0) begin
        hold_edge = edge_count;
        below_hold = last_rows;
      end
      if (hold_edge >= 0) begin
        from_hold += arrivals;
      end
      if (rows < HOLD_ROWS && hold_edge >= 0 && fall_edge < 0) begin
        fall_edge = edge_count;
      end
      if (release_hold) begin
        hold_cycles++;
      end

      // with a grant at every edge the queue loses one row an edge
      if (last_draining && last_grant_on && last_rows != 0 && rows != last_rows - 1 + arrivals) begin
        $display("ERROR %0t: queue went from %0d to %0d rows with %0d releases", $time, last_rows, rows,
                 arrivals);
        errors++;
      end
    end
    last_grant_on = grant_on;
    last_draining = draining;
  end

  function automatic bit in_flight();
    for (int k = 0; k <= RELEASE_EDGES; k++) begin
      if (stage_valid[k][0] || stage_valid[k][1]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  initial begin
    int lost;
    int walk;
    int held_peak;
    bit seen [256];
    control = $test$plusargs("control");
    void'($value$plusargs("late=%d", late));
    wanted = control ? BURST : TAKEN;

    repeat (4) @(posedge clk);
    reset <= 1'b0;
    wait (init_done);
    @(posedge clk);

    // blocks of the target bank from the offers
    taking <= 1'b1;
    wait (enough);
    @(posedge clk);
    taking <= 1'b0;
    repeat (20) @(posedge clk);
    $display("taken %0d blocks of bank %0d, free count %0d", takes, TARGET, free_blocks);
    check(int'(free_blocks) == BLOCKS - wanted, $sformatf("free count %0d after the takes", free_blocks));

    if (control) begin
      releasing <= 1'b1;
      draining <= 1'b1;
      wait (source.size() == 0);
    end else begin
      // the first release goes straight into the write held by the shut grant, so the queue counts
      // odd and crosses the threshold from seven, the worst case
      grant_on <= 1'b0;
      releasing <= 1'b1;
      wait (refused_edge >= 0);
      @(posedge clk);
      while (in_flight()) begin
        @(posedge clk);
      end
      repeat (10) @(posedge clk);
      held_peak = peak;
      $display("threshold reached at edge %0d from %0d rows, first refused dequeue at edge %0d, %0d releases from then on",
               hold_edge, below_hold, refused_edge, from_hold);
      $display("peak %0d rows with the grant shut, %0d rows now", held_peak, rows);
      check(hold_edge >= 0, "hold never rose");
      check(below_hold == HOLD_ROWS - 1, $sformatf("queue crossed the threshold from %0d rows", below_hold));
      check(refused_edge - hold_edge == READY_EDGES,
            $sformatf("ready fell %0d edges after the threshold", refused_edge - hold_edge));
      check(from_hold == LATE_RELEASES, $sformatf("%0d releases from the threshold on", from_hold));
      check(held_peak == DEPTH && rows == DEPTH, $sformatf("peak %0d rows, %0d rows held", held_peak, rows));
      check(release_hold && !ready, "hold or ready let go with the grant shut");

      @(posedge clk);
      grant_on <= 1'b1;
      draining <= 1'b1;
    end

    while (source.size() != 0 || in_flight() || rows != 0 || alloc_access[TARGET].valid) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    lost = 0;
    for (int row = 0; row < 256; row++) begin
      if (pending[row]) begin
        lost++;
      end
    end
    $display("releases %0d, pushes %0d, never pushed %0d, peak %0d rows, hold cycles %0d, free count %0d",
             releases, pushes, lost, peak, hold_cycles, free_blocks);
    check(lost == 0, $sformatf("%0d releases never pushed", lost));
    check(releases == wanted && pushes == wanted, $sformatf("%0d releases and %0d pushes", releases, pushes));
    check(int'(free_blocks) == BLOCKS, $sformatf("free count %0d once drained", free_blocks));

    // the pushes stand at the head of the list, newest first
    walk = list_head;
    for (int i = pushes - 1; i >= 0; i--) begin
      desc_t desc;
      if (seen[walk] || walk != pushed[i]) begin
        $display("ERROR: list entry %0d is row %0d, pushed row %0d", pushes - 1 - i, walk, pushed[i]);
        errors++;
      end
      seen[walk] = 1'b1;
      desc = memory[TARGET][walk][31:6];
      check(!desc.closed, $sformatf("free row %0d reads as closed", walk));
      walk = int'(desc.next[7:0]);
    end

    if (control) begin
      check(peak == BURST_ROWS, $sformatf("burst peaked at %0d rows", peak));
      check(hold_edge < 0 && hold_cycles == 0, "burst raised the hold");
    end else begin
      $display("below the threshold at edge %0d, dequeues resumed at edge %0d", fall_edge, resumed_edge);
      check(fall_edge >= 0, "queue never fell below the threshold");
      check(resumed_edge - fall_edge == READY_EDGES,
            $sformatf("ready rose %0d edges after the queue fell below the threshold", resumed_edge - fall_edge));
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
