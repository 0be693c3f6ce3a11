module qm_queue_state
  import qm_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  output logic state_init_done,

  input  state_read_t tail_state_read [2],
  output logic tail_state_read_grant [2],
  output logic tail_state_read_valid [2],
  output logic [63:0] tail_state_read_data [2],
  input  state_write_t tail_state_write [2],
  output logic tail_state_write_grant [2],

  input  state_read_t head_state_read,
  output logic head_state_read_grant,
  output logic head_state_read_valid,
  output logic [63:0] head_state_read_data,
  input  state_write_t head_state_write,
  output logic head_state_write_grant
);

  logic clearing;
  logic [6:0] clear_address;

  logic head_read_hit [4];
  logic tail_read_hit [4][2];
  logic head_write_hit [4];
  logic tail_write_hit [4][2];
  logic head_read_take [4];
  logic tail_read_take [4][2];
  logic head_write_take [4];
  logic tail_write_take [4][2];

  logic read_enable [4];
  logic [6:0] read_address [4];
  logic write_enable [4];
  logic [6:0] write_address [4];
  logic [63:0] write_data [4];
  logic [63:0] read_data [4];

  logic [1:0] head_macro;
  logic [1:0] tail_macro [2];

  // clear every word after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_address <= '0;
      state_init_done <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        clearing <= 1'b0;
        state_init_done <= 1'b1;
      end
    end
  end

  // per-macro arbitration, head side first
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      head_read_hit[s] = head_state_read.valid && head_state_read.queue[1:0] == 2'(s);
      head_write_hit[s] = head_state_write.valid && head_state_write.queue[1:0] == 2'(s);
      for (int c = 0; c < 2; c++) begin
        tail_read_hit[s][c] = tail_state_read[c].valid && tail_state_read[c].queue[1:0] == 2'(s);
        tail_write_hit[s][c] = tail_state_write[c].valid && tail_state_write[c].queue[1:0] == 2'(s);
      end

      head_read_take[s] = !clearing && head_read_hit[s];
      tail_read_take[s][0] = !clearing && !head_read_hit[s] && tail_read_hit[s][0];
      tail_read_take[s][1] = !clearing && !head_read_hit[s] && !tail_read_hit[s][0] && tail_read_hit[s][1];

      head_write_take[s] = !clearing && head_write_hit[s];
      tail_write_take[s][0] = !clearing && !head_write_hit[s] && tail_write_hit[s][0];
      tail_write_take[s][1] = !clearing && !head_write_hit[s] && !tail_write_hit[s][0] && tail_write_hit[s][1];
    end
  end

  always_comb begin
    head_state_read_grant = 1'b0;
    head_state_write_grant = 1'b0;
    for (int c = 0; c < 2; c++) begin
      tail_state_read_grant[c] = 1'b0;
      tail_state_write_grant[c] = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      head_state_read_grant = head_state_read_grant | head_read_take[s];
      head_state_write_grant = head_state_write_grant | head_write_take[s];
      for (int c = 0; c < 2; c++) begin
        tail_state_read_grant[c] = tail_state_read_grant[c] | tail_read_take[s][c];
        tail_state_write_grant[c] = tail_state_write_grant[c] | tail_write_take[s][c];
      end
    end
  end

  // macro pins
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      read_enable[s] = head_read_take[s] || tail_read_take[s][0] || tail_read_take[s][1];
      read_address[s] = '0;
      if (head_read_take[s]) begin
        read_address[s] = {head_state_read.head, head_state_read.queue[7:2]};
      end
      for (int c = 0; c < 2; c++) begin
        if (tail_read_take[s][c]) begin
          read_address[s] = read_address[s] | {tail_state_read[c].head, tail_state_read[c].queue[7:2]};
        end
      end

      write_enable[s] = clearing || head_write_take[s] || tail_write_take[s][0] || tail_write_take[s][1];
      write_address[s] = '0;
      write_data[s] = '0;
      if (clearing) begin
        write_address[s] = clear_address;
      end
      if (head_write_take[s]) begin
        write_address[s] = {head_state_write.head, head_state_write.queue[7:2]};
        write_data[s] = head_state_write.data;
      end
      for (int c = 0; c < 2; c++) begin
        if (tail_write_take[s][c]) begin
          write_address[s] = write_address[s] | {tail_state_write[c].head, tail_state_write[c].queue[7:2]};
          write_data[s] = write_data[s] | tail_state_write[c].data;
        end
      end
    end
  end

  // macros, write clock gated per macro
  for (genvar s = 0; s < 4; s++) begin : u_state
    logic write_clock;

    qm_clock_gate u_write_gate (
      .clock(clk),
      .enable(write_enable[s]),
      .scan_enable(scan_en),
      .gated_clock(write_clock)
    );

    qm_sram_state u_ram (
      .read_clock(clk),
      .read_enable(read_enable[s]),
      .read_address(read_address[s]),
      .read_data(read_data[s]),
      .write_clock(write_clock),
      .write_enable(write_enable[s]),
      .write_address(write_address[s]),
      .write_data(write_data[s])
    );
  end

  // read return
  always_ff @(posedge clk) begin
    if (reset) begin
      head_state_read_valid <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        tail_state_read_valid[c] <= 1'b0;
      end
    end else begin
      head_state_read_valid <= head_state_read_grant;
      for (int c = 0; c < 2; c++) begin
        tail_state_read_valid[c] <= tail_state_read_grant[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    head_macro <= head_state_read.queue[1:0];
    for (int c = 0; c < 2; c++) begin
      tail_macro[c] <= tail_state_read[c].queue[1:0];
    end
  end

  always_comb begin
    head_state_read_data = read_data[head_macro];
    for (int c = 0; c < 2; c++) begin
      tail_state_read_data[c] = read_data[tail_macro[c]];
    end
  end

endmodule
