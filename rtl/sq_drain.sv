// Drain to the data cache

module sq_drain
  import sq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic spill_valid,
  input  order_record_t spill_record,
  input  age_t spill_age,

  input  logic squash_valid,
  input  age_t squash_age,
  input  logic [ORDER_POSITION_WIDTH-1:0] squash_count,

  input  logic commit_valid,
  input  age_t commit_age,

  output logic drain_request,
  output logic drain_bank,
  output logic [SET_WIDTH-1:0] drain_set,
  output logic drain_urgent,
  input  logic drain_grant,

  input  tag_t [BANKS-1:0][WAYS-1:0] bank_read_tag,
  input  mask_t [BANKS-1:0][WAYS-1:0] bank_read_mask,
  input  data_t [BANKS-1:0][WAYS-1:0] bank_read_data,

  input  logic level_one_ready,
  input  address_t level_one_addr,
  input  mask_t level_one_mask,
  input  data_t level_one_data,
  output logic level_one_take,
  output logic level_one_free,

  output logic drain_free_valid,
  output logic drain_free_bank,
  output logic [SET_WIDTH-1:0] drain_free_set,
  output logic [WAY_WIDTH-1:0] drain_free_way,
  output hash_bits_t drain_free_addr,

  output logic squash_free_valid,
  output logic squash_free_bank,
  output logic [SET_WIDTH-1:0] squash_free_set,
  output logic [WAY_WIDTH-1:0] squash_free_way,
  output hash_bits_t squash_free_addr,

  output logic walk_busy,
  output logic [ORDER_POSITION_WIDTH-1:0] order_count,
  output age_t order_next_age,

  input  logic dc_ready,
  output logic dc_valid,
  output address_t dc_addr,
  output mask_t dc_mask,
  output data_t dc_data
);

  localparam int QUEUE_INDEX_WIDTH = 2;
  localparam int QUEUE_COUNT_WIDTH = 3;

  typedef struct packed {
    logic [ORDER_WORD_WIDTH-1:0] word;
    logic [1:0] slot;
  } position_t;

  function automatic position_t position_next(position_t position);
    position_t result;
    if (position.slot == 2'd2) begin
      result.word = position.word + 1'b1;
      result.slot = 2'd0;
    end else begin
      result.word = position.word;
      result.slot = position.slot + 1'b1;
    end
    return result;
  endfunction

  function automatic position_t position_previous(position_t position);
    position_t result;
    if (position.slot == 2'd0) begin
      result.word = position.word - 1'b1;
      result.slot = 2'd2;
    end else begin
      result.word = position.word;
      result.slot = position.slot - 1'b1;
    end
    return result;
  endfunction

  function automatic position_t position_back(position_t position, logic [ORDER_POSITION_WIDTH-1:0] distance);
    logic [ORDER_POSITION_WIDTH:0] linear;
    position_t result;
    linear = {1'b0, position.word, 1'b0} + {3'b000, position.word} + {7'b0, position.slot};
    if (linear < {1'b0, distance}) begin
      linear = linear + (ORDER_POSITION_WIDTH + 1)'(L2_STORES);
    end
    linear = linear - {1'b0, distance};
    result.word = ORDER_WORD_WIDTH'(linear / 3);
    result.slot = 2'(linear % 3);
    return result;
  endfunction

  function automatic order_record_t record_in_word(logic [3*ORDER_RECORD_WIDTH-1:0] word, logic [1:0] slot);
    case (slot)
      2'd0: return word[ORDER_RECORD_WIDTH-1:0];
      2'd1: return word[2*ORDER_RECORD_WIDTH-1:ORDER_RECORD_WIDTH];
      default: return word[3*ORDER_RECORD_WIDTH-1:2*ORDER_RECORD_WIDTH];
    endcase
  endfunction

  position_t tail;
  position_t read_position;
  position_t walk_end;
  logic [ORDER_POSITION_WIDTH-1:0] walk_count;
  logic walk_pending;

  logic first_valid;
  logic first_from_hold;
  logic [1:0] first_slot;
  order_record_t first_hold;
  order_record_t first_record;

  logic second_valid;
  logic second_bank;
  logic [SET_WIDTH-1:0] second_set;
  logic [WAY_WIDTH-1:0] second_way;

  logic [QUEUE_COUNT_WIDTH-1:0] queue_count;
  logic [QUEUE_INDEX_WIDTH-1:0] queue_write;
  logic [QUEUE_INDEX_WIDTH-1:0] queue_read;

  // The top 13 bits of an order word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] order_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic walk_stage_valid;
  logic [1:0] walk_stage_slot;
  logic [FREE_DELAY-1:0] free_level_two;

  // Check that the oldest unread record is committed
  age_t next_record_age;
  logic next_record_committed;

  assign next_record_age = order_next_age - AGE_WIDTH'(order_count);
  assign next_record_committed = commit_valid && at_or_after(commit_age, next_record_age);

  // Issue order reads, alternating with the squash walk while both need the port
  // A walk read also waits for a cycle with no drain free, so the filter sees one decrement a cycle.
  logic [QUEUE_COUNT_WIDTH-1:0] in_flight;
  logic issue;
  logic walk_read;
  position_t walk_position;

  assign walk_pending = (walk_count != '0);
  assign walk_position = position_previous(walk_end);
  assign in_flight = queue_count + QUEUE_COUNT_WIDTH'(first_valid) + QUEUE_COUNT_WIDTH'(second_valid);
  assign issue = (!walk_pending || walk_stage_valid) && (order_count != '0) && next_record_committed
    && (in_flight < QUEUE_COUNT_WIDTH'(DRAIN_QUEUE_DEPTH)) && (!first_valid || drain_grant);
  assign walk_read = walk_pending && !issue && !free_level_two[FREE_DELAY-2];

  // Order memory
  logic [63:0] append_data;
  logic [63:0] append_mask;

  assign append_data = {13'b0, spill_record, spill_record, spill_record};
  assign append_mask = {13'b0, {ORDER_RECORD_WIDTH{tail.slot == 2'd2}}, {ORDER_RECORD_WIDTH{tail.slot == 2'd1}}, {ORDER_RECORD_WIDTH{tail.slot == 2'd0}}};

  ram_64x64 u_order_ram (
    .clk(clk),
    .read_enable(walk_read || issue),
    .read_address(walk_read ? walk_position.word : read_position.word),
    .write_enable(spill_valid),
    .write_address(tail.word),
    .write_data(append_data),
    .write_mask(append_mask),
    .read_data(order_word)
  );

  // Order pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      read_position <= '0;
      order_count <= '0;
      order_next_age <= '0;
      walk_end <= '0;
      walk_count <= '0;
      walk_stage_valid <= 1'b0;
      walk_stage_slot <= '0;
    end else begin
      if (squash_valid) begin
        tail <= position_back(tail, squash_count);
        order_next_age <= squash_age;
      end else if (spill_valid) begin
        tail <= position_next(tail);
        order_next_age <= spill_age + 1'b1;
      end
      if (issue) begin
        read_position <= position_next(read_position);
      end
      order_count <= order_count + ORDER_POSITION_WIDTH'(spill_valid) - ORDER_POSITION_WIDTH'(issue) - (squash_valid ? squash_count : '0);
      if (squash_valid && !walk_pending) begin
        walk_end <= tail;
      end else if (walk_read) begin
        walk_end <= walk_position;
      end
      walk_count <= walk_count - ORDER_POSITION_WIDTH'(walk_read) + (squash_valid ? squash_count : '0);
      walk_stage_valid <= walk_read;
      walk_stage_slot <= walk_position.slot;
    end
  end

  assign walk_busy = walk_pending || walk_stage_valid;

  // Free squashed ways one record a cycle
  order_record_t walk_record;
  assign walk_record = record_in_word(order_word[3*ORDER_RECORD_WIDTH-1:0], walk_stage_slot);
  assign squash_free_valid = walk_stage_valid;
  assign squash_free_bank = walk_record.bank;
  assign squash_free_set = walk_record.set;
  assign squash_free_way = walk_record.way;
  assign squash_free_addr = {walk_record.high_bits, walk_record.set};

  // Hold the record while its bank read waits
  assign first_record = first_from_hold ? first_hold : record_in_word(order_word[3*ORDER_RECORD_WIDTH-1:0], first_slot);
  assign drain_request = first_valid;
  assign drain_bank = first_record.bank;
  assign drain_set = first_record.set;
  assign drain_urgent = (queue_count < QUEUE_COUNT_WIDTH'(2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_from_hold <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (issue) begin
        first_valid <= 1'b1;
        first_from_hold <= 1'b0;
      end else if (first_valid && !drain_grant) begin
        first_from_hold <= 1'b1;
      end else begin
        first_valid <= 1'b0;
      end
      second_valid <= first_valid && drain_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      first_slot <= read_position.slot;
    end
    if (!first_from_hold) begin
      first_hold <= first_record;
    end
    second_bank <= first_record.bank;
    second_set <= first_record.set;
    second_way <= first_record.way;
  end

  // Read-ahead queue
  logic queue_clk;
  address_t [DRAIN_QUEUE_DEPTH-1:0] queue_addr;
  mask_t [DRAIN_QUEUE_DEPTH-1:0] queue_mask;
  data_t [DRAIN_QUEUE_DEPTH-1:0] queue_data;
  logic [DRAIN_QUEUE_DEPTH-1:0][WAY_WIDTH-1:0] queue_way;

  clock_gate u_queue_gate (
    .clk(clk),
    .enable(second_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  tag_t [WAYS-1:0] second_tag;
  mask_t [WAYS-1:0] second_mask;
  data_t [WAYS-1:0] second_data;

  assign second_tag = bank_read_tag[second_bank];
  assign second_mask = bank_read_mask[second_bank];
  assign second_data = bank_read_data[second_bank];

  always_ff @(posedge queue_clk) begin
    queue_addr[queue_write] <= {second_tag[second_way], second_set, second_bank};
    queue_mask[queue_write] <= second_mask[second_way];
    queue_data[queue_write] <= second_data[second_way];
    queue_way[queue_write] <= second_way;
  end

  // Load the output register when it is empty or taken
  logic load;
  logic from_queue;
  logic level_two_empty;
  logic dc_from_level_two;
  logic [WAY_WIDTH-1:0] dc_way;

  assign load = !dc_valid || dc_ready;
  assign from_queue = (queue_count != '0);
  assign level_two_empty = (order_count == '0) && !first_valid && !second_valid && !from_queue;
  assign level_one_take = load && level_two_empty && level_one_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      queue_count <= queue_count + QUEUE_COUNT_WIDTH'(second_valid) - QUEUE_COUNT_WIDTH'(load && from_queue);
      if (second_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (load && from_queue) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dc_valid <= 1'b0;
      dc_addr <= '0;
      dc_mask <= '0;
      dc_data <= '0;
      dc_from_level_two <= 1'b0;
      dc_way <= '0;
    end else if (load) begin
      if (from_queue) begin
        dc_valid <= 1'b1;
        dc_addr <= queue_addr[queue_read];
        dc_mask <= queue_mask[queue_read];
        dc_data <= queue_data[queue_read];
        dc_from_level_two <= 1'b1;
        dc_way <= queue_way[queue_read];
      end else if (level_one_take) begin
        dc_valid <= 1'b1;
        dc_addr <= level_one_addr;
        dc_mask <= level_one_mask;
        dc_data <= level_one_data;
        dc_from_level_two <= 1'b0;
        dc_way <= '0;
      end else begin
        dc_valid <= 1'b0;
        dc_addr <= '0;
        dc_mask <= '0;
        dc_data <= '0;
        dc_from_level_two <= 1'b0;
        dc_way <= '0;
      end
    end
  end

  // Free the drained store four edges after the handshake
  logic [FREE_DELAY-1:0] free_level_one;
  logic [FREE_DELAY-1:0][HASH_MSB:ADDR_LSB] free_addr;
  logic [FREE_DELAY-1:0][WAY_WIDTH-1:0] free_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_level_two <= '0;
      free_level_one <= '0;
    end else begin
      free_level_two <= {free_level_two[FREE_DELAY-2:0], dc_valid && dc_ready && dc_from_level_two};
      free_level_one <= {free_level_one[FREE_DELAY-2:0], dc_valid && dc_ready && !dc_from_level_two};
    end
    free_addr <= {free_addr[FREE_DELAY-2:0], dc_addr[HASH_MSB:ADDR_LSB]};
    free_way <= {free_way[FREE_DELAY-2:0], dc_way};
  end

  assign level_one_free = free_level_one[FREE_DELAY-1];
  assign drain_free_valid = free_level_two[FREE_DELAY-1];
  assign drain_free_bank = free_addr[FREE_DELAY-1][3];
  assign drain_free_set = free_addr[FREE_DELAY-1][8:4];
  assign drain_free_way = free_way[FREE_DELAY-1];
  assign drain_free_addr = free_addr[FREE_DELAY-1][HASH_MSB:HASH_LSB];

endmodule
