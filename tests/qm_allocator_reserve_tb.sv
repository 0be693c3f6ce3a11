module qm_allocator_reserve_tb;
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

  localparam int RESERVE = 2 * 10 + QUEUES;
  localparam int CLOSE_LIMIT = 40;

  qm_allocator dut (
    .clk, .reset, .state_init_done(1'b1), .init_done, .free_blocks,
    .offer_valid, .offer_block, .offer_take,
    .rel_valid, .rel_block,
    .release_hold,
    .alloc_access, .alloc_access_grant, .alloc_read_valid, .alloc_read_desc,
    .error_desc_corrected, .error_desc_uncorrectable
  );

  always #1 clk = ~clk;

  // settings
  int bank = 5;
  bit withhold = 1'b0;
  bit strict = 1'b0;
  int phase = 0;
  int errors = 0;

  // descriptor memories, with the target bank's channel shut in the withheld configuration
  desc_word_t memory [8][256];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      alloc_access_grant[b] = alloc_access[b].valid && !(withhold && phase >= 2 && b == bank);
    end
  end

  always @(posedge clk) begin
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
  end

  // blocks handed out
  bit in_use [2048];
  int taken_in_bank [8];
  int takes = 0;
  int releases = 0;
  block_t held [$];

  // the requester: phase 1 takes every block outside the target bank, phase 2 closes early a queue whose
  // open block lies in the target bank and takes the offer outside that bank only where one is offered
  block_t open_block;
  bit close_wanted = 1'b0;
  int close_waited = 0;
  int closes = 0;
  logic choice;

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      offer_take[o] = 1'b0;
    end
    if (phase == 1) begin
      for (int o = 0; o < 2; o++) begin
        offer_take[o] = offer_valid[o] && offer_block[o][10:8] != 3'(bank);
      end
    end
    choice = !offer_valid[0]
             || (offer_valid[1] && offer_block[0][10:8] == open_block[10:8]
                 && offer_block[1][10:8] != open_block[10:8]);
    if (strict) begin
      choice = !(offer_valid[0] && offer_block[0][10:8] != open_block[10:8]);
    end
    if (phase == 2 && close_wanted && offer_valid[choice]) begin
      if (!strict || offer_block[choice][10:8] != open_block[10:8]) begin
        offer_take[choice] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      if (offer_take[o]) begin
        block_t block;
        block = offer_block[o];
        if (in_use[block]) begin
          $display("ERROR %0t: block %0d handed out twice", $time, block);
          errors++;
        end
        if (phase == 2 && block[10:8] != 3'(bank)) begin
          $display("ERROR %0t: block %0d outside bank %0d offered with every free block in that bank",
                   $time, block, bank);
          errors++;
        end
        in_use[block] = 1'b1;
        taken_in_bank[block[10:8]]++;
        takes++;
        held.push_back(block);
        if (phase == 2) begin
          open_block = block;
          close_wanted = 1'b0;
          closes++;
        end
      end
    end
    if (phase == 2 && close_wanted) begin
      close_waited++;
      if (close_waited > CLOSE_LIMIT) begin
        $display("ERROR %0t: early close %0d got no block in %0d cycles, free count %0d",
                 $time, closes + 1, CLOSE_LIMIT, free_blocks);
        $display("FAIL");
        $finish;
      end
    end
  end

  always @(negedge clk) begin
    if (init_done && int'(free_blocks) != 2048 - takes + releases) begin
      $display("ERROR %0t: free count %0d, expected %0d", $time, free_blocks, 2048 - takes + releases);
      errors++;
    end
  end

  // releases of target-bank blocks, one at a time
  task automatic release_block(block_t block);
    @(negedge clk);
    rel_valid[0] = 1'b1;
    rel_block[0] = block;
    @(negedge clk);
    rel_valid[0] = 1'b0;
    in_use[block] = 1'b0;
    releases++;
  endtask

  task automatic early_close();
    @(negedge clk);
    close_wanted = 1'b1;
    close_waited = 0;
    while (close_wanted) begin
      @(negedge clk);
    end
  endtask

  initial begin
    int kept;
    void'($value$plusargs("bank=%d", bank));
    withhold = $test$plusargs("withhold");
    strict = $test$plusargs("strict");
    for (int o = 0; o < 2; o++) begin
      rel_valid[o] = 1'b0;
      rel_block[o] = '0;
    end
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    wait (init_done);
    @(negedge clk);

    // empty every other bank
    phase = 1;
    for (int waited = 0; takes < 7 * 256 && waited < 20000; waited++) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    for (int b = 0; b < 8; b++) begin
      if (b != bank && taken_in_bank[b] != 256) begin
        $display("ERROR: %0d blocks taken from bank %0d", taken_in_bank[b], b);
        errors++;
      end
    end
    $display("phase 1: %0d blocks taken outside bank %0d, free count %0d", takes, bank, free_blocks);
    if (int'(free_blocks) > RESERVE) begin
      $display("ERROR: free count %0d above the reserve", free_blocks);
      errors++;
    end

    // early closes of queues whose open block lies in the target bank, a few of them back to back
    phase = 2;
    open_block = {3'(bank), 8'd0};
    kept = 200;
    while (int'(free_blocks) > kept) begin
      early_close();
      open_block = {3'(bank), 8'($urandom_range(255, 0))};
    end

    // blocks come back to the bank, and closes go on down to the last free block
    held = held.find(block) with (block[10:8] == 3'(bank));
    for (int k = 0; k < 24; k++) begin
      int index;
      index = $urandom_range(held.size() - 1, 0);
      release_block(held[index]);
      held.delete(index);
    end
    while (free_blocks != 0) begin
      early_close();
    end
    repeat (20) @(negedge clk);
    if (offer_valid[0] || offer_valid[1]) begin
      $display("ERROR: block %0d offered with no free block", offer_valid[0] ? offer_block[0] : offer_block[1]);
      errors++;
    end
    $display("early closes %0d, releases %0d, free count %0d", closes, releases, free_blocks);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
