module qm_enqueue
  import qm_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // port side
  input  logic port_valid,
  input  queue_t port_queue,
  input  slot_t port_slot,
  input  logic port_ready,
  output logic skid_next,
  output logic port_cell_valid,
  output cell_t port_cell,

  // tail cache side
  input  logic advance,
  output logic lane_valid,
  output queue_t lane_queue,
  output slot_t lane_slot,
  input  logic result_valid,
  input  cell_t result_cell,

  output logic count_enqueue
);

  logic take;
  logic skid_valid;
  queue_t skid_queue;
  slot_t skid_slot;
  slot_t held_slot;

  assign take = port_valid && port_ready;
  assign skid_next = !advance && (skid_valid || take);

  // input register with one skid entry, so that a stalled lookup loses no request behind the registered ready
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (advance) begin
        lane_valid <= skid_valid || take;
      end
      skid_valid <= skid_next;
    end

    if (advance) begin
      if (skid_valid) begin
        lane_queue <= skid_queue;
        held_slot <= skid_slot;
      end else if (take) begin
        lane_queue <= port_queue;
        held_slot <= port_slot;
      end
    end
    if (take && !advance) begin
      skid_queue <= port_queue;
      skid_slot <= port_slot;
    end
  end

  // parity of the slot entry
  always_comb begin
    lane_slot = held_slot;
    lane_slot.parity = slot_parity(held_slot);
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      port_cell_valid <= 1'b0;
      port_cell <= '0;
    end else begin
      port_cell_valid <= result_valid;
      port_cell <= result_cell;
    end
  end

  assign count_enqueue = port_cell_valid;

endmodule
