package qm_pkg;

  // sizes
  localparam int QUEUES = 256;
  localparam int BANKS = 8;
  localparam int ROWS = 256;
  localparam int SLOTS = 8;
  localparam int BLOCKS = BANKS * ROWS;
  localparam int STATE_RAMS = 4;

  typedef logic [7:0] queue_t;
  typedef logic [10:0] block_t;
  typedef logic [13:0] cell_t;
  typedef logic [15:0] count_t;
  typedef logic [3:0] fill_t;

  // dequeues taken at one edge share a stamp, which counts the edges that took a dequeue
  typedef logic [5:0] stamp_t;

  // slot entry, eight to a row
  typedef struct packed {
    logic [7:0] length;
    logic sop;
    logic eop;
    logic [3:0] flags;
    logic [1:0] parity;
  } slot_t;

  typedef logic [127:0] row_t;

  // descriptor fields below the check bits
  typedef struct packed {
    block_t next;
    fill_t fill;
    queue_t queue;
    logic closed;
    logic [1:0] spare;
  } desc_t;

  typedef logic [31:0] desc_word_t;

  // queue state words
  typedef struct packed {
    logic valid;
    block_t block;
    fill_t fill;
    count_t count;
    logic [31:0] spare;
  } tail_word_t;

  typedef struct packed {
    logic valid;
    block_t block;
    logic [2:0] slot;
    count_t count;
    logic [32:0] spare;
  } head_word_t;

  // dequeue response status
  localparam logic [1:0] STATUS_CELL = 2'd0;
  localparam logic [1:0] STATUS_EMPTY = 2'd1;
  localparam logic [1:0] STATUS_PARITY = 2'd2;
  localparam logic [1:0] STATUS_DESC = 2'd3;

  // ordered stream from the tail side to the head side
  typedef struct packed {
    logic valid;
    queue_t queue;
    block_t block;
    logic [2:0] slot;
    slot_t word;
  } notice_t;

  typedef struct packed {
    logic valid;
    queue_t queue;
    block_t block;
    fill_t fill;
    block_t next;
  } close_t;

  localparam logic [1:0] ANSWER_FIRST = 2'd0;
  localparam logic [1:0] ANSWER_NO_CELL = 2'd1;
  localparam logic [1:0] ANSWER_COUNT = 2'd2;

  typedef struct packed {
    logic valid;
    logic [1:0] kind;
    queue_t queue;
    block_t block;
    count_t count;
  } answer_t;

  // requests from the head side to the tail side
  localparam logic REQUEST_CLOSE = 1'b0;
  localparam logic REQUEST_COUNT = 1'b1;

  typedef struct packed {
    logic valid;
    logic kind;
    queue_t queue;
    block_t block;
  } request_t;

  // bank channels
  typedef struct packed {
    logic valid;
    logic first;
    block_t block;
    logic write_row;
    row_t row;
    logic write_desc;
    desc_t desc;
  } bank_write_t;

  typedef struct packed {
    logic valid;
    logic urgent;
    block_t block;
  } bank_read_t;

  typedef struct packed {
    logic valid;
    logic write;
    logic [7:0] row;
    desc_t desc;
  } alloc_access_t;

  // queue state channels
  typedef struct packed {
    logic valid;
    logic head;
    queue_t queue;
  } state_read_t;

  typedef struct packed {
    logic valid;
    logic head;
    queue_t queue;
    logic [63:0] data;
  } state_write_t;

  function automatic logic [1:0] slot_parity(slot_t slot);
    slot_parity[0] = ^slot.length;
    slot_parity[1] = ^{slot.sop, slot.eop, slot.flags};
  endfunction

  // hamming (32,26) check bits over the 26 descriptor bits, then overall parity
  function automatic logic [5:0] desc_check(desc_t desc);
    logic [30:0] code;
    logic [4:0] syndrome;
    int data_index;
    code = '0;
    data_index = 0;
    for (int position = 1; position <= 31; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position - 1] = desc[data_index];
        data_index++;
      end
    end
    syndrome = '0;
    for (int position = 1; position <= 31; position++) begin
      if (code[position - 1]) begin
        syndrome = syndrome ^ position[4:0];
      end
    end
    desc_check[4:0] = syndrome;
    desc_check[5] = ^{desc, syndrome};
  endfunction

  function automatic desc_word_t desc_encode(desc_t desc);
    desc_encode = {desc, desc_check(desc)};
  endfunction

  typedef struct packed {
    desc_t desc;
    logic corrected;
    logic uncorrectable;
  } desc_decoded_t;

  function automatic desc_decoded_t desc_decode(desc_word_t word);
    desc_t data;
    logic [5:0] stored;
    logic [5:0] fresh;
    logic [4:0] syndrome;
    logic overall;
    int data_index;
    data = word[31:6];
    stored = word[5:0];
    fresh = desc_check(data);
    syndrome = stored[4:0] ^ fresh[4:0];
    overall = ^word;
    desc_decode.corrected = 1'b0;
    desc_decode.uncorrectable = 1'b0;
    if (syndrome != 5'd0 && overall) begin
      data_index = 0;
      for (int position = 1; position <= 31; position++) begin
        if ((position & (position - 1)) != 0) begin
          if (syndrome == position[4:0]) begin
            data[data_index] = ~data[data_index];
          end
          data_index++;
        end
      end
      desc_decode.corrected = 1'b1;
    end else if (syndrome == 5'd0 && overall) begin
      desc_decode.corrected = 1'b1;
    end else if (syndrome != 5'd0) begin
      desc_decode.uncorrectable = 1'b1;
    end
    desc_decode.desc = data;
  endfunction

endpackage
