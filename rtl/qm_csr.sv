module qm_csr (
  input  logic clk,
  input  logic reset,

  input  logic csr_req,
  input  logic csr_write,
  input  logic [9:0] csr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic csr_ack,
  output logic [31:0] csr_rdata,
  output logic csr_error,

  output logic request,
  output logic request_write,
  output logic [9:0] request_address,
  output logic [2:0] request_data,
  input  logic acknowledge,
  input  logic [31:0] response_data,
  input  logic response_error,
  input  logic core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    ANSWER
  } phase_t;

  phase_t phase;
  logic request_in;
  logic acknowledge_sync;
  logic ready_sync;
  logic answer;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_in <= 1'b0;
    end else begin
      request_in <= csr_req;
    end
  end

  // the acknowledge synchroniser resets to one, so after a reg_clk reset no
  // request starts until a stale acknowledge of the core has been seen to fall.
  qm_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clock(clk),
    .reset(reset),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  qm_sync u_ready_sync (
    .clock(clk),
    .reset(reset),
    .data_in(core_ready),
    .data_out(ready_sync)
  );

  // handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      request <= 1'b0;
      answer <= 1'b0;
      csr_rdata <= '0;
      csr_error <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (request_in && !acknowledge_sync) begin
            if (ready_sync) begin
              request <= 1'b1;
              phase <= CORE;
            end else begin
              answer <= 1'b1;
              csr_rdata <= '0;
              csr_error <= 1'b1;
              phase <= ANSWER;
            end
          end
        end
        CORE: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            answer <= 1'b1;
            csr_rdata <= response_data;
            csr_error <= response_error;
            phase <= ANSWER;
          end else if (!ready_sync) begin
            request <= 1'b0;
            answer <= 1'b1;
            csr_rdata <= '0;
            csr_error <= 1'b1;
            phase <= ANSWER;
          end
        end
        default: begin
          if (!request_in) begin
            answer <= 1'b0;
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // only the low three data bits reach the core because no register holds
  // more than that. the bus is held for the whole request.
  always_ff @(posedge clk) begin
    if (phase == IDLE && request_in && !acknowledge_sync && ready_sync) begin
      request_write <= csr_write;
      request_address <= csr_addr;
      request_data <= csr_wdata[2:0];
    end
  end

  assign csr_ack = answer && !reset;

endmodule
