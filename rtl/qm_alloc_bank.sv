module qm_alloc_bank
  import qm_pkg::*;
#(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic clk,
  input  logic reset,
  output logic init_complete,

  // ready blocks, the first one is offered
  output logic [1:0] ready_count,
  output logic [7:0] ready_row,
  input  logic take,

  // released blocks of this bank
  input  logic release_valid [2],
  input  logic [7:0] release_row [2],
  output logic release_hold,

  // descriptor channel
  output alloc_access_t access,
  input  logic access_grant,
  input  logic read_valid,
  input  desc_word_t read_desc,

  output logic corrected,
  output logic uncorrectable,
  output logic [8:0] dropped
);

  // eight releases at two a cycle behind a refill read in flight leave seven rows, so the hold starts
  // at eight. from a count below the threshold, up to eighteen releases still arrive before the hold
  // has stopped every dequeue that can release a block, even with no push between, so the queue holds
  // the threshold plus seventeen
  localparam int RELEASE_THRESHOLD = 8;
  localparam int RELEASE_DEPTH = RELEASE_THRESHOLD + 17;
  localparam int COUNT_BITS = $clog2(RELEASE_DEPTH + 1);

  typedef enum logic [1:0] {
    POP_IDLE,
    POP_REQUEST,
    POP_DATA,
    POP_DECODE
  } pop_state_t;

  logic [8:0] init_row;
  logic [7:0] list_head;
  logic [8:0] list_length;
  logic [7:0] ready_rows [2];
  logic [7:0] release_rows [RELEASE_DEPTH];
  logic [COUNT_BITS-1:0] release_count;
  pop_state_t pop_state;
  desc_word_t return_desc;
  desc_decoded_t decoded;
  logic access_valid;
  logic access_write;
  logic [7:0] access_row;
  logic [7:0] access_next;

  assign init_complete = init_row[8];
  assign ready_row = ready_rows[0];
  assign decoded = desc_decode(return_desc);

  // only the successor row is held in a register, so the bank's check bits see constants elsewhere
  assign access = '{valid: access_valid, write: access_write, row: access_row,
                    desc: '{next: {BANK, access_next}, fill: '0, queue: '0, closed: 1'b0, spare: '0}};

  always_ff @(posedge clk) begin
    if (reset) begin
      init_row <= '0;
      list_head <= '0;
      list_length <= '0;
      ready_rows[0] <= '0;
      ready_rows[1] <= '0;
      ready_count <= '0;
      release_count <= '0;
      release_hold <= 1'b0;
      pop_state <= POP_IDLE;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_row <= '0;
      access_next <= '0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
      dropped <= '0;
    end else begin
      logic [7:0] queue_rows [RELEASE_DEPTH + 1];
      logic [COUNT_BITS-1:0] queue_count;
      logic [7:0] stack [3];
      logic [1:0] stack_count;
      logic move;
      logic channel_free;
      logic [7:0] head_row;

      corrected <= 1'b0;
      uncorrectable <= 1'b0;
      dropped <= '0;

      // ready blocks after the take
      stack[0] = ready_rows[0];
      stack[1] = ready_rows[1];
      stack[2] = '0;
      stack_count = ready_count;
      if (take) begin
        stack[0] = ready_rows[1];
        stack_count = stack_count - 1'b1;
      end

      // releases join the queue behind the ones waiting
      for (int i = 0; i < RELEASE_DEPTH; i++) begin
        queue_rows[i] = release_rows[i];
      end
      queue_rows[RELEASE_DEPTH] = '0;
      queue_count = release_count;
      for (int r = 0; r < 2; r++) begin
        if (release_valid[r]) begin
          for (int i = 0; i < RELEASE_DEPTH; i++) begin
            if (queue_count == COUNT_BITS'(i)) begin
              queue_rows[i] = release_row[r];
            end
          end
          queue_count = queue_count + 1'b1;
        end
      end

      // descriptor channel
      if (!init_complete) begin
        if (!access_valid || access_grant) begin
          logic [8:0] row;
          row = access_valid ? init_row + 1'b1 : init_row;
          if (access_valid) begin
            init_row <= row;
          end
          if (!row[8]) begin
            access_valid <= 1'b1;
            access_write <= 1'b1;
            access_row <= row[7:0];
            access_next <= row[7:0] + 8'd1;
          end else begin
            access_valid <= 1'b0;
            access_write <= 1'b0;
            access_row <= '0;
            list_head <= '0;
            list_length <= 9'd256;
          end
        end
      end else begin
        head_row = list_head;
        channel_free = !access_valid;
        if (access_valid && access_grant) begin
          access_valid <= 1'b0;
          if (access_write) begin
            // the next push links to the row written now, so pushes can follow at every grant
            head_row = access_row;
            channel_free = 1'b1;
            list_head <= access_row;
            list_length <= list_length + 1'b1;
          end else begin
            pop_state <= POP_DATA;
          end
        end
        if (pop_state == POP_DATA && read_valid) begin
          return_desc <= read_desc;
          pop_state <= POP_DECODE;
        end

        // a decoded pop joins the ready blocks
        if (pop_state == POP_DECODE) begin
          stack[stack_count] = list_head;
          stack_count = stack_count + 1'b1;
          pop_state <= POP_IDLE;
          corrected <= decoded.corrected;
          uncorrectable <= decoded.uncorrectable;
          if (decoded.uncorrectable) begin
            // the chain past a broken descriptor cannot be trusted, so the rest of the list is given up
            list_length <= '0;
            dropped <= list_length - 1'b1;
          end else begin
            list_head <= decoded.desc.next[7:0];
            list_length <= list_length - 1'b1;
          end
        end

        // every release goes onto the list through a descriptor write with closed clear, so that a reused
        // block never reads as the closed block it was
        move = 1'b0;
        if (queue_count != '0 && pop_state == POP_IDLE && channel_free) begin
          access_valid <= 1'b1;
          access_write <= 1'b1;
          access_row <= queue_rows[0];
          access_next <= head_row;
          move = 1'b1;
        end
        if (move) begin
          for (int i = 0; i < RELEASE_DEPTH; i++) begin
            queue_rows[i] = queue_rows[i + 1];
          end
          queue_count = queue_count - 1'b1;
        end

        // refill from the list
        if (queue_count == '0 && !move && pop_state == POP_IDLE && !access_valid
            && 2'(stack_count) < 2'd2 && list_length != '0) begin
          access_valid <= 1'b1;
          access_write <= 1'b0;
          access_row <= list_head;
          pop_state <= POP_REQUEST;
        end
      end

      ready_rows[0] <= stack[0];
      ready_rows[1] <= stack[1];
      ready_count <= stack_count;
      for (int i = 0; i < RELEASE_DEPTH; i++) begin
        release_rows[i] <= queue_rows[i];
      end
      release_count <= queue_count;
      release_hold <= queue_count >= COUNT_BITS'(RELEASE_THRESHOLD);
    end
  end

endmodule
