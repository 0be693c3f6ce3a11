module qm_allocator_release_tb;
  import qm_pkg::*;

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

  localparam int TARGET = 3;

  qm_allocator dut (
    .clk, .reset, .state_init_done(1'b1), .init_done, .free_blocks,
    .offer_valid, .offer_block, .offer_take,
    .rel_valid, .rel_block,
    .release_hold,
    .alloc_access, .alloc_access_grant, .alloc_read_valid, .alloc_read_desc,
    .error_desc_corrected, .error_desc_uncorrectable
  );

  always #1 clk = ~clk;

  // descriptor memories and grants
  desc_word_t memory [8][256];
  int phase = 0;
  int rate = 12;
  int want = 100;
  int errors = 0;
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      alloc_access_grant[b] = alloc_access[b].valid;
      if (init_done && b == TARGET && phase == 2) begin
        alloc_access_grant[b] = alloc_access[b].valid && ($urandom % rate == 0);
      end
    end
  end

  // bookkeeping per block
  bit in_use [2048];
  bit pending [2048];
  int listed [$];
  int pushes = 0;
  int releases = 0;
  int takes = 0;
  int max_count = 0;
  int hold_cycles = 0;

  always @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      alloc_read_valid[b] <= 1'b0;
      if (alloc_access_grant[b]) begin
        if (alloc_access[b].write) begin
          memory[b][alloc_access[b].row] <= desc_encode(alloc_access[b].desc);
          if (init_done && b == TARGET) begin
            int block;
            block = TARGET * 256 + int'(alloc_access[b].row);
            if (!pending[block]) begin
              $display("ERROR %0t: row %0d pushed without a waiting release", $time, alloc_access[b].row);
              errors++;
            end
            pending[block] = 1'b0;
            pushes++;
          end
        end else begin
          alloc_read_valid[b] <= 1'b1;
          alloc_read_desc[b] <= memory[b][alloc_access[b].row];
        end
      end
    end
  end

  // offers: bank-3 blocks are taken in phase 1 only
  always_comb begin
    for (int o = 0; o < 2; o++) begin
      offer_take[o] = phase == 1 && offer_valid[o] && offer_block[o][10:8] == 3'(TARGET);
    end
  end

  always @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      if (offer_take[o]) begin
        if (in_use[offer_block[o]] || pending[offer_block[o]]) begin
          $display("ERROR %0t: block %0d handed out twice", $time, offer_block[o]);
          errors++;
        end
        in_use[offer_block[o]] = 1'b1;
        listed.push_back(int'(offer_block[o]));
        takes++;
      end
    end
  end

  // head-side model: registered ready, then five edges from acceptance to rel_valid
  logic ready;
  logic stage_valid [6][2];
  block_t stage_block [6][2];
  assign rel_valid = stage_valid[5];
  assign rel_block = stage_block[5];

  always @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      for (int k = 0; k < 6; k++) begin
        stage_valid[k] <= '{1'b0, 1'b0};
      end
    end else begin
      ready <= !release_hold;
      for (int p = 0; p < 2; p++) begin
        logic accept;
        accept = phase == 2 && ready && listed.size() != 0 && $urandom % 100 < want;
        stage_valid[0][p] <= accept;
        if (accept) begin
          stage_block[0][p] <= 11'(listed.pop_front());
        end
        for (int k = 1; k < 6; k++) begin
          stage_valid[k][p] <= stage_valid[k - 1][p];
          stage_block[k][p] <= stage_block[k - 1][p];
        end
        if (rel_valid[p]) begin
          in_use[rel_block[p]] = 1'b0;
          pending[rel_block[p]] = 1'b1;
          releases++;
        end
      end
      if (int'(dut.g_bank[TARGET].u_bank.release_count) + int'(rel_valid[0]) + int'(rel_valid[1])
          > dut.g_bank[TARGET].u_bank.RELEASE_DEPTH) begin
        $display("ERROR %0t: release queue overflow", $time);
        errors++;
      end
      if (release_hold) begin
        hold_cycles++;
      end
      if (int'(dut.g_bank[TARGET].u_bank.release_count) > max_count) begin
        max_count = int'(dut.g_bank[TARGET].u_bank.release_count);
      end
    end
  end

  initial begin
    int lost;
    int burst;
    void'($value$plusargs("rate=%d", rate));
    void'($value$plusargs("want=%d", want));
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    wait (init_done);
    @(posedge clk);
    phase = 1;
    repeat (600) @(posedge clk);
    if ($value$plusargs("burst=%d", burst)) begin
      while (listed.size() > burst) begin
        void'(listed.pop_back());
      end
    end
    phase = 2;
    $display("taken %0d bank-%0d blocks, releasing %0d, free count %0d", takes, TARGET, listed.size(), free_blocks);
    wait (listed.size() == 0);
    repeat (40) @(posedge clk);
    phase = 3;
    repeat (2000) @(posedge clk);
    lost = 0;
    for (int b = 0; b < 2048; b++) begin
      if (pending[b]) begin
        lost++;
      end
    end
    $display("releases %0d, pushes %0d, never pushed %0d, max release count %0d, hold cycles %0d",
             releases, pushes, lost, max_count, hold_cycles);
    $display("free count %0d, expected %0d", free_blocks, 2048 - takes + releases);
    if (lost != 0) begin
      $display("ERROR: %0d releases lost", lost);
      errors++;
    end
    if (pushes != releases) begin
      $display("ERROR: %0d pushes for %0d releases", pushes, releases);
      errors++;
    end
    if (int'(free_blocks) != 2048 - takes + releases) begin
      $display("ERROR: free count %0d", free_blocks);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
