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

module qm_head_entry_capture_tb;
  import qm_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic hit0;
  logic hit1;
  logic go0;
  logic go1;
  logic frozen;
  logic lookup_hit0;
  logic lookup_hit1;
  close_t close [2];
  logic close_row;
  logic close_clean;
  answer_t answer;
  notice_t notice [2];
  logic return_valid;
  logic [1:0] return_tag;
  logic return_early;
  logic return_closed;
  fill_t return_fill;
  block_t return_next;
  logic return_uncorrectable;
  row_t return_row;
  logic retag;
  queue_t retag_queue;
  logic head_load;
  logic head_valid_word;
  block_t head_block;
  logic [2:0] head_slot;
  logic [14:0] head_count;
  logic count_load;
  logic [14:0] count_available;
  logic read_taken;
  logic read_dropped;
  logic close_taken;
  logic release_grant;
  logic used_clear;

  logic valid;
  queue_t queue;
  logic used;
  logic busy;
  logic hold [2];
  logic [1:0] status [2];
  block_t cur_block;
  block_t cur_next;
  logic [3:0] slot;
  logic pointer;
  logic beyond [2];
  logic beyond_offset;
  logic last [2];
  logic shift;
  logic shift_twice;
  logic read_want;
  logic read_due;
  logic read_near;
  block_t read_block;
  logic [1:0] read_tag;
  logic read_early;
  logic chain_want;
  logic close_want;
  block_t close_block;
  logic release_want;
  block_t release_block;
  logic writeback_valid;
  head_word_t writeback_word;
  row_t rows [2];

  qm_head_entry dut (
    .clk, .reset, .scan_en(1'b0),
    .hit0, .hit1, .go0, .go1, .frozen, .lookup_hit0, .lookup_hit1,
    .close, .close_row, .close_clean, .answer, .notice,
    .return_valid, .return_tag, .return_early, .return_closed, .return_fill, .return_next,
    .return_uncorrectable, .return_row,
    .retag, .retag_queue, .head_load, .head_valid_word, .head_block, .head_slot, .head_count,
    .count_load, .count_available,
    .read_taken, .read_dropped, .close_taken, .release_grant, .used_clear,
    .valid, .queue, .used, .busy,
    .hold, .status, .cur_block, .cur_next, .slot, .pointer, .beyond, .beyond_offset, .last, .shift, .shift_twice,
    .read_want, .read_due, .read_near, .read_block, .read_tag, .read_early, .chain_want,
    .close_want, .close_block,
    .release_want, .release_block,
    .writeback_valid, .writeback_word,
    .rows
  );

  always #5 clk = ~clk;

  localparam queue_t QUEUE = 8'd37;
  localparam block_t FULL_BLOCK = 11'd605;
  localparam block_t SUCCESSOR = 11'd1370;

  string scenario;
  int cycle;
  int errors = 0;
  int released [2048];

  function automatic slot_t cell_word(int position);
    slot_t word;
    word = '0;
    word.length = 8'(64 + position);
    word.sop = 1'b1;
    word.eop = 1'b1;
    word.flags = 4'(position);
    word.parity = slot_parity(word);
    return word;
  endfunction

  function automatic notice_t notice_of(block_t block, int position);
    notice_t message;
    message.valid = 1'b1;
    message.queue = QUEUE;
    message.block = block;
    message.slot = 3'(position);
    message.word = cell_word(position);
    return message;
  endfunction

  function automatic slot_t row_word(int position);
    return rows[pointer][16*position +: 16];
  endfunction

  task automatic check(bit condition, string what);
    if (!condition) begin
      $display("ERROR %s, cycle %0d after the retag: %s", scenario, cycle, what);
      errors++;
    end
  endtask

  // inputs at rest
  task automatic quiet();
    hit0 = 1'b0;
    hit1 = 1'b0;
    go0 = 1'b1;
    go1 = 1'b1;
    frozen = 1'b0;
    lookup_hit0 = 1'b0;
    lookup_hit1 = 1'b0;
    close = '{default: '0};
    close_row = 1'b0;
    close_clean = 1'b1;
    answer = '0;
    notice = '{default: '0};
    return_valid = 1'b0;
    return_tag = '0;
    return_early = 1'b0;
    return_closed = 1'b0;
    return_fill = '0;
    return_next = '0;
    return_uncorrectable = 1'b0;
    return_row = '0;
    retag = 1'b0;
    retag_queue = '0;
    head_load = 1'b0;
    head_valid_word = 1'b0;
    head_block = '0;
    head_slot = '0;
    head_count = '0;
    count_load = 1'b0;
    count_available = '0;
    read_taken = 1'b0;
    read_dropped = 1'b0;
    close_taken = 1'b0;
    release_grant = 1'b0;
    used_clear = 1'b0;
  endtask

  task automatic send_close(block_t block);
    close[0] = '{valid: 1'b1, queue: QUEUE, block: block, fill: 4'd8, next: SUCCESSOR};
    close_row = 1'b1;
    close_clean = 1'b1;
  endtask

  // the one-block release register of the head cache, taken as always free
  task automatic settle();
    #1;
    release_grant = release_want;
    #1;
  endtask

  // releases on port 0's lane and through the register, counted at the edge
  task automatic finish_cycle();
    if (hit0 && shift) begin
      released[cur_block]++;
    end
    if (release_want && release_grant) begin
      released[release_block]++;
    end
    @(negedge clk);
    cycle++;
    quiet();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      settle();
      finish_cycle();
    end
  endtask

  task automatic take(block_t block, int position, bit final_cell, bit leaves);
    hit0 = 1'b1;
    settle();
    check(!hold[0], $sformatf("port 0 held at the take of slot %0d", position));
    check(status[0] == STATUS_CELL, $sformatf("status %0d at the take of slot %0d", status[0], position));
    check(cur_block == block, $sformatf("current block %0d at the take of slot %0d, expected %0d", cur_block, position,
                                        block));
    check(slot == 4'(position), $sformatf("head slot %0d, expected %0d", slot, position));
    check(row_word(position) == cell_word(position), $sformatf("row holds %h at slot %0d, expected %h",
                                                               row_word(position), position, cell_word(position)));
    if (block == FULL_BLOCK) begin
      check(cur_next == SUCCESSOR, $sformatf("successor %0d of the full block, expected %0d from its close", cur_next,
                                             SUCCESSOR));
    end
    check(last[0] == final_cell, $sformatf("last %0b at the take of slot %0d", last[0], position));
    check(shift == leaves, $sformatf("shift %0b at the take of slot %0d of block %0d, expected %0b", shift, position,
                                     block, leaves));
    finish_cycle();
  endtask

  task automatic run(string name, bit late_close);
    scenario = name;
    foreach (released[b]) begin
      released[b] = 0;
    end

    // reset
    quiet();
    reset = 1'b1;
    repeat (2) @(negedge clk);
    reset = 1'b0;
    idle(1);

    // retag after a miss
    cycle = 0;
    retag = 1'b1;
    retag_queue = QUEUE;
    idle(1);

    // the last two cells of the full block in the first cycle after the retag
    notice[0] = notice_of(FULL_BLOCK, 6);
    notice[1] = notice_of(FULL_BLOCK, 7);
    if (!late_close) begin
      send_close(FULL_BLOCK);
    end
    settle();
    check(valid && queue == QUEUE, "entry not tagged with the queue after the retag");
    check(hold[0] && hold[1], "ports not held while the entry fills");
    finish_cycle();

    // head word at slot 6, fourteen cells dequeued before
    head_load = 1'b1;
    head_valid_word = 1'b1;
    head_block = FULL_BLOCK;
    head_slot = 3'd6;
    head_count = 15'd14;
    if (late_close) begin
      send_close(FULL_BLOCK);
    end
    idle(2);

    // count answer: sixteen cells enqueued, two available
    count_load = 1'b1;
    count_available = 15'd2;
    answer = '{valid: 1'b1, kind: ANSWER_COUNT, queue: QUEUE, block: SUCCESSOR, count: 16'd16};
    idle(1);

    // both cells dequeued on port 0
    lookup_hit0 = 1'b1;
    idle(1);
    lookup_hit0 = 1'b1;
    take(FULL_BLOCK, 6, 1'b0, 1'b0);
    take(FULL_BLOCK, 7, 1'b1, 1'b1);

    idle(3);
    check(!busy, "entry still busy after the last cell of the closed block was taken");
    check(released[FULL_BLOCK] == 1, $sformatf("full block released %0d times after its last take, expected once",
                                               released[FULL_BLOCK]));

    // first cell of the successor, then its dequeue
    notice[0] = notice_of(SUCCESSOR, 0);
    idle(10);
    lookup_hit0 = 1'b1;
    idle(1);
    take(SUCCESSOR, 0, 1'b1, 1'b0);

    // the successor is open, so nothing more may be released
    idle(10);
    check(!busy, "entry busy after the successor's cell was taken");
    check(!release_want, "entry still asks to release a block");
    check(released[FULL_BLOCK] == 1, $sformatf("full block released %0d times, expected once", released[FULL_BLOCK]));
    check(released[SUCCESSOR] == 0, $sformatf("open successor released %0d times", released[SUCCESSOR]));
    $display("%s: full block released %0d times, successor %0d times", name, released[FULL_BLOCK],
             released[SUCCESSOR]);
  endtask

  initial begin
    quiet();
    @(negedge clk);
    run("case", 1'b0);
    run("control", 1'b1);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL (%0d errors)", errors);
      $fatal(1, "%0d checks failed", errors);
    end
  end

endmodule
