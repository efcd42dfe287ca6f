// Level-two bank

module sq_l2_bank
  import sq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic read_enable,
  input  logic [SET_WIDTH-1:0] read_set,

  input  logic spill_valid,
  input  logic [SET_WIDTH-1:0] spill_set,
  input  logic [WAY_WIDTH-1:0] spill_way,
  input  tag_t spill_tag,
  input  mask_t spill_mask,
  input  data_t spill_data,
  input  age_t spill_age,

  input  logic drain_free_valid,
  input  logic [SET_WIDTH-1:0] drain_free_set,
  input  logic [WAY_WIDTH-1:0] drain_free_way,
  input  logic squash_free_valid,
  input  logic [SET_WIDTH-1:0] squash_free_set,
  input  logic [WAY_WIDTH-1:0] squash_free_way,

  output logic [SETS-1:0][WAYS-1:0] way_valid,

  output logic [WAYS-1:0] read_valid,
  output tag_t [WAYS-1:0] read_tag,
  output mask_t [WAYS-1:0] read_mask,
  output data_t [WAYS-1:0] read_data,
  output age_t [WAYS-1:0] read_age
);

  localparam int DATA_LOW_WIDTH = 46;
  localparam int DATA_HIGH_WIDTH = DATA_WIDTH - DATA_LOW_WIDTH;

  // Way valid bits
  logic [SETS-1:0][WAYS-1:0] valid_next;

  genvar s;
  genvar v;
  generate
    for (s = 0; s < SETS; s++) begin : gen_set
      for (v = 0; v < WAYS; v++) begin : gen_valid
        logic spill_here;
        logic free_here;

        assign spill_here = spill_valid && (spill_set == SET_WIDTH'(s)) && (spill_way == WAY_WIDTH'(v));
        assign free_here = (drain_free_valid && (drain_free_set == SET_WIDTH'(s)) && (drain_free_way == WAY_WIDTH'(v)))
          || (squash_free_valid && (squash_free_set == SET_WIDTH'(s)) && (squash_free_way == WAY_WIDTH'(v)));
        assign valid_next[s][v] = spill_here || (way_valid[s][v] && !free_here);
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_valid <= '0;
    end else begin
      way_valid <= valid_next;
    end
  end

  // Sample the set's valid bits with the read address, so a way spilled at that edge reads as empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else if (read_enable) begin
      read_valid <= way_valid[read_set];
    end
  end

  // Three macros a way
  genvar w;
  generate
    for (w = 0; w < WAYS; w++) begin : gen_way
      logic write_enable;
      logic [45:0] low_word;

      // The tag macro has 3 spare bits and the high macro 18
      /* verilator lint_off UNUSEDSIGNAL */
      logic [45:0] tag_word;
      logic [45:0] high_word;
      /* verilator lint_on UNUSEDSIGNAL */

      assign write_enable = spill_valid && (spill_way == WAY_WIDTH'(w));

      ram_32x46 u_tag_ram (
        .clk(clk),
        .read_enable(read_enable),
        .read_address(read_set),
        .write_enable(write_enable),
        .write_address(spill_set),
        .write_data({3'b000, spill_mask, spill_tag}),
        .write_mask({46{1'b1}}),
        .read_data(tag_word)
      );

      ram_32x46 u_data_low_ram (
        .clk(clk),
        .read_enable(read_enable),
        .read_address(read_set),
        .write_enable(write_enable),
        .write_address(spill_set),
        .write_data(spill_data[DATA_LOW_WIDTH-1:0]),
        .write_mask({46{1'b1}}),
        .read_data(low_word)
      );

      ram_32x46 u_data_high_ram (
        .clk(clk),
        .read_enable(read_enable),
        .read_address(read_set),
        .write_enable(write_enable),
        .write_address(spill_set),
        .write_data({18'b0, spill_age, spill_data[DATA_WIDTH-1:DATA_LOW_WIDTH]}),
        .write_mask({46{1'b1}}),
        .read_data(high_word)
      );

      assign read_tag[w] = tag_word[TAG_WIDTH-1:0];
      assign read_mask[w] = tag_word[TAG_WIDTH+MASK_WIDTH-1:TAG_WIDTH];
      assign read_data[w] = {high_word[DATA_HIGH_WIDTH-1:0], low_word};
      assign read_age[w] = high_word[DATA_HIGH_WIDTH+AGE_WIDTH-1:DATA_HIGH_WIDTH];
    end
  endgenerate

endmodule
