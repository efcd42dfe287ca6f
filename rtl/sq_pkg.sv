// Store queue constants

package sq_pkg;

  // Store and load fields
  localparam int AGE_WIDTH = 10;
  localparam int ADDR_MSB = 43;
  localparam int ADDR_LSB = 3;
  localparam int MASK_WIDTH = 8;
  localparam int DATA_WIDTH = 64;

  // Level-two geometry
  localparam int BANKS = 2;
  localparam int SETS = 32;
  localparam int WAYS = 3;
  localparam int SET_WIDTH = 5;
  localparam int WAY_WIDTH = 2;
  localparam int TAG_LSB = 9;
  localparam int TAG_WIDTH = ADDR_MSB - TAG_LSB + 1;
  localparam int L2_STORES = BANKS * SETS * WAYS;

  // Filter
  localparam int FILTER_ENTRIES = 128;
  localparam int FILTER_INDEX_WIDTH = 7;
  localparam int FILTER_COUNT_WIDTH = 8;
  localparam int FILTER_GROUP_SIZE = 16;
  localparam int HASH_LSB = 4;
  localparam int HASH_MSB = 17;

  // Drain order memory, three records a word
  localparam int ORDER_WORD_WIDTH = 6;
  localparam int ORDER_POSITION_WIDTH = 8;
  localparam int ORDER_RECORD_WIDTH = 17;
  localparam int DRAIN_QUEUE_DEPTH = 4;
  localparam int FREE_DELAY = 4;

  // Forward status codes
  localparam logic [1:0] STATUS_MISS = 2'd0;
  localparam logic [1:0] STATUS_HIT = 2'd1;
  localparam logic [1:0] STATUS_REPLAY = 2'd2;
  localparam logic [1:0] STATUS_PROBE = 2'd3;

  typedef logic [AGE_WIDTH-1:0] age_t;
  typedef logic [ADDR_MSB:ADDR_LSB] address_t;
  typedef logic [MASK_WIDTH-1:0] mask_t;
  typedef logic [DATA_WIDTH-1:0] data_t;
  typedef logic [TAG_WIDTH-1:0] tag_t;
  typedef logic [HASH_MSB:HASH_LSB] hash_bits_t;
  typedef logic [FILTER_INDEX_WIDTH-1:0] filter_index_t;

  // Order record: bank, set, way and address bits 17:9
  typedef struct packed {
    logic bank;
    logic [SET_WIDTH-1:0] set;
    logic [WAY_WIDTH-1:0] way;
    logic [HASH_MSB:TAG_LSB] high_bits;
  } order_record_t;

  // Store strictly older than the load
  function automatic logic is_older(age_t store_age, age_t load_age);
    age_t distance;
    distance = load_age - store_age;
    return (distance != '0) && !distance[AGE_WIDTH-1];
  endfunction

  // Age at or after a boundary, such as a squash age
  function automatic logic at_or_after(age_t age, age_t boundary);
    age_t distance;
    distance = age - boundary;
    return !distance[AGE_WIDTH-1];
  endfunction

  // Filter table indexes
  function automatic filter_index_t filter_index(hash_bits_t address, logic [FILTER_INDEX_WIDTH-1:0] select);
    filter_index_t index;
    for (int k = 0; k < FILTER_INDEX_WIDTH; k++) begin
      index[k] = address[HASH_LSB + k] ^ (address[HASH_MSB - k] & select[k]);
    end
    return index;
  endfunction

  // Table 1 uses 0xAA, which keeps bits 1, 3 and 5 of the 7-bit field.
  localparam logic [FILTER_INDEX_WIDTH-1:0] FILTER_SELECT_0 = 7'h55;
  localparam logic [FILTER_INDEX_WIDTH-1:0] FILTER_SELECT_1 = 7'h2A;

endpackage
