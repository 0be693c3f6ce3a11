module qm_allocator
  import qm_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic state_init_done,
  output logic init_done,
  output logic [11:0] free_blocks,

  // two offers a cycle, in different banks
  output logic offer_valid [2],
  output block_t offer_block [2],
  input  logic offer_take [2],

  // releases from the head side
  input  logic rel_valid [2],
  input  block_t rel_block [2],
  output logic release_hold,

  // descriptor channels, one per bank
  output alloc_access_t alloc_access [8],
  input  logic alloc_access_grant [8],
  input  logic alloc_read_valid [8],
  input  desc_word_t alloc_read_desc [8],

  output logic error_desc_corrected,
  output logic error_desc_uncorrectable
);

  logic [BANKS-1:0] init_complete;
  logic [1:0] ready_count [BANKS];
  logic [7:0] ready_row [BANKS];
  logic take [BANKS];
  logic release_valid [BANKS][2];
  logic [7:0] release_row [BANKS][2];
  logic corrected [BANKS];
  logic uncorrectable [BANKS];
  logic [8:0] dropped [BANKS];
  logic [BANKS-1:0] bank_hold;
  logic offer_present [2];
  logic [2:0] offer_bank [2];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_comb begin
      take[b] = 1'b0;
      for (int o = 0; o < 2; o++) begin
        if (offer_present[o] && offer_take[o] && offer_bank[o] == 3'(b)) begin
          take[b] = 1'b1;
        end
        release_valid[b][o] = rel_valid[o] && rel_block[o][10:8] == 3'(b);
        release_row[b][o] = rel_block[o][7:0];
      end
    end

    qm_alloc_bank #(
      .BANK(3'(b))
    ) u_bank (
      .clk,
      .reset,
      .init_complete(init_complete[b]),
      .ready_count(ready_count[b]),
      .ready_row(ready_row[b]),
      .take(take[b]),
      .release_valid(release_valid[b]),
      .release_row(release_row[b]),
      .release_hold(bank_hold[b]),
      .access(alloc_access[b]),
      .access_grant(alloc_access_grant[b]),
      .read_valid(alloc_read_valid[b]),
      .read_desc(alloc_read_desc[b]),
      .corrected(corrected[b]),
      .uncorrectable(uncorrectable[b]),
      .dropped(dropped[b])
    );
  end

  // offers
  always_comb begin
    for (int o = 0; o < 2; o++) begin
      offer_valid[o] = offer_present[o];
      offer_block[o] = {offer_bank[o], ready_row[offer_bank[o]]};
    end
  end

  // a bank offered now with one ready block may lose it this cycle, so it sits out the next draw
  logic [15:0] lfsr;
  logic [BANKS-1:0] eligible;
  logic [BANKS-1:0] pick [2];

  always_comb begin
    logic [BANKS-1:0] remaining;
    logic [BANKS-1:0] upper;
    logic [2:0] start;
    for (int b = 0; b < BANKS; b++) begin
      logic offered;
      offered = (offer_present[0] && offer_bank[0] == 3'(b)) || (offer_present[1] && offer_bank[1] == 3'(b));
      eligible[b] = init_done && (ready_count[b] >= 2'd2 || (ready_count[b] == 2'd1 && !offered));
    end
    start = lfsr[2:0];
    remaining = eligible;
    for (int o = 0; o < 2; o++) begin
      for (int b = 0; b < BANKS; b++) begin
        upper[b] = remaining[b] && b >= int'(start);
      end
      pick[o] = (upper != '0) ? (upper & (~upper + 1'b1)) : (remaining & (~remaining + 1'b1));
      remaining = remaining & ~pick[o];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lfsr <= 16'hACE1;
      for (int o = 0; o < 2; o++) begin
        offer_present[o] <= 1'b0;
        offer_bank[o] <= '0;
      end
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      for (int o = 0; o < 2; o++) begin
        logic [2:0] bank;
        bank = '0;
        for (int b = 0; b < BANKS; b++) begin
          if (pick[o][b]) begin
            bank = 3'(b);
          end
        end
        offer_present[o] <= pick[o] != '0;
        offer_bank[o] <= bank;
      end
    end
  end

  // free count, a bank's blocks join once its list is chained
  logic [BANKS-1:0] init_counted;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_blocks <= '0;
      init_counted <= '0;
    end else begin
      logic [11:0] count;
      count = free_blocks;
      init_counted <= init_complete;
      for (int b = 0; b < BANKS; b++) begin
        if (init_complete[b] && !init_counted[b]) begin
          count = count + 12'd256;
        end
        count = count - 12'(dropped[b]);
      end
      for (int o = 0; o < 2; o++) begin
        if (rel_valid[o]) begin
          count = count + 1'b1;
        end
        if (offer_present[o] && offer_take[o]) begin
          count = count - 1'b1;
        end
      end
      free_blocks <= count;
    end
  end

  // release hold for the head side
  always_ff @(posedge clk) begin
    if (reset) begin
      release_hold <= 1'b0;
    end else begin
      release_hold <= bank_hold != '0;
    end
  end

  // initialisation and errors
  always_ff @(posedge clk) begin
    if (reset) begin
      init_done <= 1'b0;
      error_desc_corrected <= 1'b0;
      error_desc_uncorrectable <= 1'b0;
    end else begin
      logic any_corrected;
      logic any_uncorrectable;
      any_corrected = 1'b0;
      any_uncorrectable = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        any_corrected = any_corrected | corrected[b];
        any_uncorrectable = any_uncorrectable | uncorrectable[b];
      end
      init_done <= init_done || (init_complete == '1 && state_init_done);
      error_desc_corrected <= any_corrected;
      error_desc_uncorrectable <= any_uncorrectable;
    end
  end

endmodule
