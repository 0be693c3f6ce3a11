--- a/tb/qm_tb.sv
+++ b/tb/qm_tb.sv
@@ -38,6 +38,7 @@
   localparam logic [9:0] ADDR_ERR_SLOT_PARITY = 10'h004;
   localparam logic [9:0] ADDR_ERR_DESC_CORRECTED = 10'h005;
   localparam logic [9:0] ADDR_ERR_DESC_UNCORRECTABLE = 10'h006;
+  localparam logic [9:0] ADDR_FREE_LOW = 10'h007;
   localparam logic [9:0] ADDR_ENQ_CELLS0 = 10'h008;
   localparam logic [9:0] ADDR_DEQ_CELLS0 = 10'h00A;
   localparam logic [9:0] ADDR_DEQ_EMPTY0 = 10'h00C;
@@ -2288,7 +2289,7 @@
     watchdog_cycles = 30000;
 
     // identity, status, control
-    csr_expect(ADDR_ID, 32'h514D_0001, "ID");
+    csr_expect(ADDR_ID, 32'h514D_0002, "ID");
     csr_expect(ADDR_STATUS, 32'h0800_0001, "STATUS after reset");
     csr_expect(ADDR_CONTROL, 32'h1, "CONTROL reset value");
     csr_expect(ADDR_INJECT, 32'h0, "INJECT reset value");
@@ -2298,7 +2299,7 @@
       end
     end
     csr_write_word(ADDR_ID, 32'h1234_5678);
-    csr_expect(ADDR_ID, 32'h514D_0001, "ID after a write");
+    csr_expect(ADDR_ID, 32'h514D_0002, "ID after a write");
     csr_write_word(ADDR_STATUS, 32'h0);
     csr_expect(ADDR_STATUS, 32'h0800_0001, "STATUS after a write");
     csr_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
@@ -2308,7 +2309,7 @@
     end
     csr_write_word(ADDR_CONTROL, 32'h1);
     csr_expect(ADDR_CONTROL, 32'h1, "CONTROL written back");
-    csr_expect_refused(1'b0, 10'h007, "read of an unmapped address");
+    csr_expect_refused(1'b0, 10'h00E, "read of an unmapped address");
     csr_expect_refused(1'b1, 10'h3FF, "write of an unmapped address");
     csr_expect_refused(1'b0, 10'h010, "read of an unmapped address");
     csr_expect(ADDR_CONTROL, 32'h1, "CONTROL after refused writes");
@@ -2434,7 +2435,7 @@
     dequeue_cells(queue, 9, 1'b1);
     dequeue_once(1, queue);
     csr_access(1'b0, ADDR_ID, '0, CSR_ACK_LIMIT, data, error);
-    if (error || data != 32'h514D_0001) begin
+    if (error || data != 32'h514D_0002) begin
       fail("ID read after the error run");
     end
   endtask
@@ -2548,8 +2549,8 @@
 
       // ID alternates with INJECT, which a core reset clears
       if (step % 2 == 0) begin
-        csr_expect(ADDR_ID, 32'h514D_0001, "ID before a core reset");
-        expected = 32'h514D_0001;
+        csr_expect(ADDR_ID, 32'h514D_0002, "ID before a core reset");
+        expected = 32'h514D_0002;
         address = ADDR_ID;
       end else begin
         csr_write_word(ADDR_INJECT, 32'h6);
@@ -2650,7 +2651,7 @@
 
       // first reg_clk cycle after the release
       csr_access(1'b0, ADDR_ID, '0, 64, data, error);
-      if (error || data != 32'h514D_0001) begin
+      if (error || data != 32'h514D_0002) begin
         fail($sformatf("first register read after a register-port reset: error %b data %h", error, data));
       end
     end
@@ -3740,6 +3741,203 @@
     end
   endtask
 
+  // free blocks as the bench counts them with no transfer in flight: blocks that hold cells, and the open block of
+  // every used queue that holds none of its cells. exact while no block closed early still holds cells
+  function automatic int free_count();
+    int count;
+    count = BLOCKS - blocks_in_use();
+    for (int q = 0; q < QUEUES; q++) begin
+      if (last_cell[q] >= 0 && (slot_of(last_cell[q]) == 7 || block_live[block_of(last_cell[q])] == 0)) begin
+        count--;
+      end
+    end
+    return count;
+  endfunction
+
+  task automatic free_low_expect(int expected, string what);
+    logic [31:0] data;
+    csr_read(ADDR_FREE_LOW, data);
+    if ((data & ~32'h0FFF_0000) != 0) begin
+      fail($sformatf("%s: FREE_LOW reads %h, bits outside [27:16] set", what, data));
+    end
+    if (data[27:16] != expected) begin
+      fail($sformatf("%s: FREE_LOW %0d, expected %0d", what, data[27:16], expected));
+    end
+  endtask
+
+  // at a quiet point STATUS shows the bench's count, and FREE_LOW the lowest count since the last write
+  task automatic free_low_point(inout int low, input string what);
+    logic [31:0] status;
+    int free;
+    wait_quiet(3000);
+    cycles(64);
+    free = free_count();
+    csr_read(ADDR_STATUS, status);
+    if (status[27:16] != free) begin
+      fail($sformatf("%s: STATUS free blocks %0d, expected %0d", what, status[27:16], free));
+    end
+    if (free < low) begin
+      low = free;
+    end
+    $display("%s: %0d blocks free, low point %0d", what, free, low);
+    free_low_expect(low, what);
+  endtask
+
+  // a write with no traffic loads the count, whatever its data
+  task automatic free_low_write(input logic [31:0] data, output int low, input string what);
+    logic [31:0] status;
+    csr_write_word(ADDR_FREE_LOW, data);
+    low = free_count();
+    csr_read(ADDR_STATUS, status);
+    if (status[27:16] != low) begin
+      fail($sformatf("%s: STATUS free blocks %0d, expected %0d", what, status[27:16], low));
+    end
+    free_low_expect(low, what);
+  endtask
+
+  // enqueues over all queues until the bench's count falls to the target, which stays above the reserve
+  task automatic fill_to(int target);
+    int open [QUEUES];
+    int free;
+    int queue;
+    free = free_count();
+    for (int q = 0; q < QUEUES; q++) begin
+      open[q] = last_cell[q] < 0 ? -1 : (slot_of(last_cell[q]) + 1) % 8;
+    end
+    enq_list.delete();
+    while (free > target) begin
+      queue = $urandom_range(QUEUES - 1, 0);
+      enq_list.push_back(queue);
+      if (open[queue] < 0) begin
+        free--;
+        open[queue] = 0;
+      end
+      open[queue]++;
+      if (open[queue] == 8) begin
+        free--;
+        open[queue] = 0;
+      end
+    end
+    enq_budget = enq_list.size();
+    enq_pick = PICK_LIST;
+    enq_on = 1'b1;
+    wait_enqueue_done(4 * enq_budget + 2000);
+  endtask
+
+  // whole closed blocks from the heads of queues, each followed by another closed block: a dequeue that reaches the
+  // block before an open one may have the open block closed early
+  task automatic release_blocks(int blocks);
+    int taken [QUEUES];
+    int count;
+    int start;
+    int queue;
+    bit more;
+    deq_list.delete();
+    count = 0;
+    start = $urandom_range(QUEUES - 1, 0);
+    for (int q = 0; q < QUEUES; q++) begin
+      taken[q] = 0;
+      if (queue_cells[q].size() > 0 && slot_of(cell_records[queue_cells[q][0]].address) != 0) begin
+        fail($sformatf("queue %0d head cell not in slot 0 before releases", q));
+      end
+    end
+    more = 1'b1;
+    while (count < blocks && more) begin
+      more = 1'b0;
+      for (int k = 0; k < QUEUES && count < blocks; k++) begin
+        queue = (start + k) % QUEUES;
+        if (last_cell[queue] >= 0 &&
+            queue_cells[queue].size() - 8 * (taken[queue] + 1) >= 8 + (slot_of(last_cell[queue]) + 1) % 8) begin
+          repeat (8) deq_list.push_back(queue);
+          taken[queue]++;
+          count++;
+          more = 1'b1;
+        end
+      end
+    end
+    if (count < blocks) begin
+      fail($sformatf("%0d closed blocks to release, %0d wanted", count, blocks));
+    end
+    deq_budget = deq_list.size();
+    deq_mode = DEQ_LIST;
+    deq_on = 1'b1;
+    wait_dequeue_progress("releases for FREE_LOW", 2000);
+  endtask
+
+  // the low point is checked only at quiet points, where the bench's count is exact. each phase only enqueues or
+  // only dequeues, so the count moves one way in it and its lowest value is the one at a quiet point at an end
+  task automatic test_free_low();
+    int low;
+    watchdog_cycles = cycle + 60000;
+
+    // identity, and the low point after the initialisation
+    csr_expect(ADDR_ID, 32'h514D_0002, "ID");
+    csr_expect(ADDR_STATUS, 32'h0800_0001, "STATUS after the initialisation");
+    low = BLOCKS;
+    free_low_expect(low, "FREE_LOW after the initialisation");
+    free_low_write(32'hFFFF_FFFF, low, "FREE_LOW after a write with no traffic");
+
+    // a fill, then releases: the low point stays until written
+    fill_to(1000 + $urandom_range(200, 0));
+    free_low_point(low, "FREE_LOW after a fill");
+    release_blocks(150);
+    free_low_point(low, "FREE_LOW after releases");
+    free_low_write(32'h0, low, "FREE_LOW after a write");
+
+    // a refill down near the reserve, with a write during it, which takes a count no lower than the fill's end
+    fork
+      fill_to(RESERVE + 10 + $urandom_range(40, 0));
+      begin
+        cycles(1000 + $urandom_range(1000, 0));
+        csr_write_word(ADDR_FREE_LOW, $urandom());
+      end
+    join
+    low = BLOCKS;
+    free_low_point(low, "FREE_LOW after a refill");
+    release_blocks(500);
+    free_low_point(low, "FREE_LOW after releases from a low point");
+
+    // after a write, a dip that stays above the earlier low point
+    free_low_write($urandom(), low, "FREE_LOW after a write");
+    fill_to(low - 150 - $urandom_range(50, 0));
+    free_low_point(low, "FREE_LOW after a shallow fill");
+
+    // a register-side reset leaves FREE_LOW as it is
+    release_blocks(100);
+    free_low_point(low, "FREE_LOW after releases");
+    @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    repeat (5) @(negedge reg_clk);
+    #2.1;
+    reg_rst_n = 1'b1;
+    free_low_expect(low, "FREE_LOW after a register-side reset");
+    free_low_write(32'h0800_0000, low, "FREE_LOW after a write");
+
+    // a core reset with cells held
+    core_reset_pulse(6);
+    csr_expect_refused(1'b0, ADDR_FREE_LOW, "FREE_LOW during the initialisation");
+    wait_init(1'b0);
+    wait_register_side();
+    csr_expect(ADDR_STATUS, 32'h0800_0001, "STATUS after a core reset");
+    low = BLOCKS;
+    free_low_expect(low, "FREE_LOW after a core reset");
+
+    // whole blocks in a few queues, so that the drain asks for no early close
+    set_random_enqueue(12, 100);
+    enq_list.delete();
+    foreach (enq_set[k]) begin
+      repeat (8 * (1 + k % 3)) enq_list.push_back(enq_set[k]);
+    end
+    enq_budget = enq_list.size();
+    enq_pick = PICK_LIST;
+    enq_on = 1'b1;
+    wait_enqueue_done(4000);
+    free_low_point(low, "FREE_LOW after enqueues that follow a core reset");
+    drain_all(8000);
+    free_low_expect(low, "FREE_LOW after the drain");
+    free_low_write($urandom(), low, "FREE_LOW after the last write");
+  endtask
+
   function automatic string_queue_t split_tests(string list);
     string_queue_t names;
     int start;
@@ -3807,6 +4005,7 @@
         "skew": test_skew();
         "writeback": test_writeback();
         "release_burst": test_release_burst();
+        "free_low": test_free_low();
         default: fail($sformatf("unknown test %s", test));
       endcase
 
