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

// tie cells of the revision field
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

module qm_csr_counter_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic request = 1'b0;
  logic request_write = 1'b0;
  logic [9:0] request_address = '0;
  logic acknowledge;
  logic [31:0] response_data;
  logic response_error;
  logic ready;
  logic event_enable;
  logic inject_slot_parity;
  logic inject_desc_single;
  logic inject_desc_double;
  logic count_enqueue [2];
  logic count_dequeue [2];
  logic count_empty [2];
  logic error_slot_parity;
  logic error_desc_corrected [2];
  logic error_desc_uncorrectable [2];

  qm_csr_core dut (
    .clk, .reset, .scan_en(1'b0),
    .request, .request_write, .request_address, .request_data(3'd0),
    .acknowledge, .response_data, .response_error, .ready,
    .init_done(1'b1), .free_blocks(12'd2048), .event_enable,
    .inject_slot_parity, .inject_desc_single, .inject_desc_double,
    .inject_slot_parity_used(1'b0), .inject_desc_single_used(1'b0), .inject_desc_double_used(1'b0),
    .count_enqueue, .count_dequeue, .count_empty,
    .error_slot_parity, .error_desc_corrected, .error_desc_uncorrectable
  );

  always #1 clk = ~clk;

  localparam logic [9:0] ADDRESS [9] = '{10'h004, 10'h005, 10'h006, 10'h008, 10'h009, 10'h00A, 10'h00B,
                                          10'h00C, 10'h00D};

  int bits = 32;
  int errors = 0;

  task automatic register_read(input logic [9:0] address, output logic [31:0] data);
    @(negedge clk);
    request = 1'b1;
    request_write = 1'b0;
    request_address = address;
    while (!acknowledge) begin
      @(negedge clk);
    end
    data = response_data;
    if (response_error) begin
      $display("ERROR: read of %h refused", address);
      errors++;
    end
    request = 1'b0;
    while (acknowledge) begin
      @(negedge clk);
    end
  endtask

  // the counter register is loaded from the bench, because reaching the top by counting takes 2^31 cycles
  task automatic preload(int counter, logic [31:0] value);
    @(negedge clk);
    case (counter)
      0: dut.u_counter[0].u_count.value = value;
      1: dut.u_counter[1].u_count.value = value;
      2: dut.u_counter[2].u_count.value = value;
      3: dut.u_counter[3].u_count.value = value;
      4: dut.u_counter[4].u_count.value = value;
      5: dut.u_counter[5].u_count.value = value;
      6: dut.u_counter[6].u_count.value = value;
      7: dut.u_counter[7].u_count.value = value;
      default: dut.u_counter[8].u_count.value = value;
    endcase
  endtask

  // events on one counter's inputs, two a cycle where the counter has two sources
  task automatic count(int counter, int events);
    int left;
    left = events;
    while (left > 0) begin
      bit two;
      @(negedge clk);
      two = counter inside {1, 2} && left >= 2;
      case (counter)
        0: error_slot_parity = 1'b1;
        1: begin
          error_desc_corrected[0] = 1'b1;
          error_desc_corrected[1] = two;
        end
        2: begin
          error_desc_uncorrectable[0] = 1'b1;
          error_desc_uncorrectable[1] = two;
        end
        3: count_enqueue[0] = 1'b1;
        4: count_enqueue[1] = 1'b1;
        5: count_dequeue[0] = 1'b1;
        6: count_dequeue[1] = 1'b1;
        7: count_empty[0] = 1'b1;
        default: count_empty[1] = 1'b1;
      endcase
      left -= two ? 2 : 1;
      @(negedge clk);
      quiet();
    end
  endtask

  function automatic void quiet();
    error_slot_parity = 1'b0;
    for (int p = 0; p < 2; p++) begin
      count_enqueue[p] = 1'b0;
      count_dequeue[p] = 1'b0;
      count_empty[p] = 1'b0;
      error_desc_corrected[p] = 1'b0;
      error_desc_uncorrectable[p] = 1'b0;
    end
  endfunction

  // expected value after events from a start, wrapping at 2^bits or saturating at the top
  function automatic logic [31:0] expected(int counter, logic [31:0] start, int events);
    longint top;
    longint sum;
    top = (longint'(1) << bits) - 1;
    sum = longint'(start) + events;
    if (counter < 3) begin
      return sum > top ? 32'(top) : 32'(sum);
    end
    return 32'(sum & top);
  endfunction

  task automatic check(int counter, logic [31:0] start, int events);
    logic [31:0] data;
    preload(counter, start);
    count(counter, events);
    register_read(ADDRESS[counter], data);
    if (data != expected(counter, start, events)) begin
      $display("ERROR: counter at %h reads %h after %0d events from %h, expected %h", ADDRESS[counter], data,
               events, start, expected(counter, start, events));
      errors++;
    end
  endtask

  initial begin
    void'($value$plusargs("bits=%d", bits));
    quiet();
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    wait (ready);

    for (int counter = 0; counter < 9; counter++) begin
      check(counter, 32'h3FFF_FFFE, 3);
      check(counter, 32'h7FFF_FFFF, 1);
      check(counter, 32'hBFFF_FFFF, 2);
      check(counter, 32'hFFFF_FFFC, 3);
      check(counter, 32'hFFFF_FFFE, 4);
      check(counter, 32'hFFFF_FFFF, 1);
    end
    $display("nine counters checked across bits 30 and 31 and the top");
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
