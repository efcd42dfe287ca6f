// Level-one to level-two migration

module sq_migration
  import sq_pkg::*;
#(
  localparam int COUNT_WIDTH = 6
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [COUNT_WIDTH-1:0] count,
  input  logic [7:0] watermark,
  input  logic pause,
  input  logic squash_valid,
  input  age_t squash_age,

  input  logic head_committed,
  input  logic head_data_valid,
  input  logic [8:3] head_addr,
  input  age_t head_age,

  input  logic head_pop,
  input  logic [8:3] next_addr,
  input  logic head_allocate,
  input  logic [8:3] allocate_addr,

  input  logic [BANKS-1:0][SETS-1:0][WAYS-1:0] way_valid,
  input  logic drain_free_valid,
  input  logic [8:3] drain_free_addr,
  input  logic [WAY_WIDTH-1:0] drain_free_way,
  input  logic squash_free_valid,
  input  logic [8:3] squash_free_addr,
  input  logic [WAY_WIDTH-1:0] squash_free_way,

  output logic spill,
  output logic spill_bank,
  output logic [SET_WIDTH-1:0] spill_set,
  output logic [WAY_WIDTH-1:0] spill_way
);

  function automatic logic [WAYS-1:0] way_bit(logic [WAY_WIDTH-1:0] way);
    return WAYS'(1) << way;
  endfunction

  assign spill_bank = head_addr[3];
  assign spill_set = head_addr[8:4];

  // Select the way a spill or free touches at a given location
  function automatic logic [WAYS-1:0] ways_at(logic valid, logic [8:3] where, logic [WAY_WIDTH-1:0] way, logic [8:3] location);
    return (valid && where == location) ? way_bit(way) : '0;
  endfunction

  // Track the valid bits of the head's set in a register, so the spill decision starts at flops
  logic [WAYS-1:0] set_valid;
  logic [WAYS-1:0] keep_valid;
  logic [WAYS-1:0] next_valid;
  logic [WAYS-1:0] allocate_valid;
  logic [SETS-1:0][WAYS-1:0] next_bank_valid;
  logic [SETS-1:0][WAYS-1:0] allocate_bank_valid;

  assign next_bank_valid = way_valid[next_addr[3]];
  assign allocate_bank_valid = way_valid[allocate_addr[3]];

  assign keep_valid = (set_valid
    & ~ways_at(drain_free_valid, drain_free_addr, drain_free_way, head_addr)
    & ~ways_at(squash_free_valid, squash_free_addr, squash_free_way, head_addr))
    | ways_at(spill, head_addr, spill_way, head_addr);

  assign next_valid = (next_bank_valid[next_addr[8:4]]
    & ~ways_at(drain_free_valid, drain_free_addr, drain_free_way, next_addr)
    & ~ways_at(squash_free_valid, squash_free_addr, squash_free_way, next_addr))
    | ways_at(spill, head_addr, spill_way, next_addr);

  assign allocate_valid = allocate_bank_valid[allocate_addr[8:4]]
    & ~ways_at(drain_free_valid, drain_free_addr, drain_free_way, allocate_addr)
    & ~ways_at(squash_free_valid, squash_free_addr, squash_free_way, allocate_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= '0;
    end else if (head_pop) begin
      set_valid <= next_valid;
    end else if (head_allocate) begin
      set_valid <= allocate_valid;
    end else begin
      set_valid <= keep_valid;
    end
  end

  // Take the lowest free way
  always_comb begin
    if (!set_valid[0]) begin
      spill_way = 2'd0;
    end else if (!set_valid[1]) begin
      spill_way = 2'd1;
    end else begin
      spill_way = 2'd2;
    end
  end

  // Spill the head when occupancy is above the watermark
  logic above_watermark;
  logic squashed;

  assign above_watermark = ({2'b00, count} > watermark);
  assign squashed = squash_valid && at_or_after(head_age, squash_age);
  assign spill = above_watermark && (count != '0) && !head_committed && head_data_valid && !pause && !squashed && (set_valid != '1);

endmodule
