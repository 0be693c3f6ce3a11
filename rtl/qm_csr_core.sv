module qm_csr_core (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic request,
  input  logic request_write,
  input  logic [9:0] request_address,
  input  logic [2:0] request_data,
  output logic acknowledge,
  output logic [31:0] response_data,
  output logic response_error,
  output logic ready,

  input  logic init_done,
  input  logic [11:0] free_blocks,
  output logic event_enable,

  output logic inject_slot_parity,
  output logic inject_desc_single,
  output logic inject_desc_double,
  input  logic inject_slot_parity_used,
  input  logic inject_desc_single_used,
  input  logic inject_desc_double_used,

  input  logic count_enqueue [2],
  input  logic count_dequeue [2],
  input  logic count_empty [2],
  input  logic error_slot_parity,
  input  logic error_desc_corrected [2],
  input  logic error_desc_uncorrectable [2]
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h002;
  localparam logic [9:0] ADDRESS_INJECT = 10'h003;
  localparam logic [9:0] COUNTER_ADDRESS [9] = '{
    10'h004,
    10'h005,
    10'h006,
    10'h008,
    10'h009,
    10'h00A,
    10'h00B,
    10'h00C,
    10'h00D
  };
  localparam logic [23:0] ID_VALUE = 24'h514D_00;

  logic request_sync;
  logic pending;
  logic write;
  logic [9:0] address;
  logic [2:0] data;
  logic take;
  logic write_strobe;
  logic known;
  logic [31:0] read_value;
  logic [7:0] revision;
  logic [2:0] inject;
  logic [31:0] counter_value [9];
  logic counter_clear [9];
  logic [1:0] counter_increment [9];

  qm_sync u_request_sync (
    .clock(clk),
    .reset(reset),
    .data_in(request),
    .data_out(request_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= init_done;
    end
  end

  // handshake
  assign take = request_sync && !acknowledge && !pending && ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      pending <= take;
      if (pending) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // request and response registers have no reset because a core reset must
  // not change a response that the reg_clk side may still be sampling.
  always_ff @(posedge clk) begin
    if (take) begin
      write <= request_write;
      address <= request_address;
      data <= request_data;
    end
  end

  qm_revision u_revision (
    .revision(revision)
  );

  // address decode
  always_comb begin
    known = 1'b1;
    read_value = '0;
    case (address)
      ADDRESS_ID: read_value = {ID_VALUE, revision};
      ADDRESS_STATUS: read_value = {4'd0, free_blocks, 15'd0, init_done};
      ADDRESS_CONTROL: read_value = {31'd0, event_enable};
      ADDRESS_INJECT: read_value = {29'd0, inject};
      default: known = 1'b0;
    endcase
    for (int i = 0; i < 9; i++) begin
      if (address == COUNTER_ADDRESS[i]) begin
        known = 1'b1;
        read_value = counter_value[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      response_data <= write ? 32'd0 : read_value;
      response_error <= !known;
    end
  end

  assign write_strobe = pending && write && known;

  // configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      event_enable <= 1'b1;
    end else if (write_strobe && address == ADDRESS_CONTROL) begin
      event_enable <= data[0];
    end
  end

  // one-shot injection requests
  always_ff @(posedge clk) begin
    if (reset) begin
      inject <= '0;
    end else if (write_strobe && address == ADDRESS_INJECT) begin
      inject <= data[2:0];
    end else begin
      inject <= inject & ~{inject_desc_double_used, inject_desc_single_used, inject_slot_parity_used};
    end
  end

  assign inject_slot_parity = inject[0];
  assign inject_desc_single = inject[1];
  assign inject_desc_double = inject[2];

  // counters, saturating errors first
  always_comb begin
    counter_increment[0] = {1'b0, error_slot_parity};
    counter_increment[1] = {1'b0, error_desc_corrected[0]} + {1'b0, error_desc_corrected[1]};
    counter_increment[2] = {1'b0, error_desc_uncorrectable[0]} + {1'b0, error_desc_uncorrectable[1]};
    counter_increment[3] = {1'b0, count_enqueue[0]};
    counter_increment[4] = {1'b0, count_enqueue[1]};
    counter_increment[5] = {1'b0, count_dequeue[0]};
    counter_increment[6] = {1'b0, count_dequeue[1]};
    counter_increment[7] = {1'b0, count_empty[0]};
    counter_increment[8] = {1'b0, count_empty[1]};
    for (int i = 0; i < 9; i++) begin
      counter_clear[i] = write_strobe && address == COUNTER_ADDRESS[i];
    end
  end

  for (genvar i = 0; i < 9; i++) begin : u_counter
    qm_csr_counter #(
      .SATURATE(i < 3)
    ) u_count (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .clear(counter_clear[i]),
      .increment(counter_increment[i]),
      .value(counter_value[i])
    );
  end

endmodule
