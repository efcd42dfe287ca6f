// Level-two address filter

module sq_filter
  import sq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  hash_bits_t lookup0_addr,
  input  hash_bits_t lookup1_addr,
  output logic lookup0_hit,
  output logic lookup1_hit,

  input  logic increment_valid,
  input  hash_bits_t increment_addr,
  input  logic decrement_valid,
  input  hash_bits_t decrement_addr
);

  localparam int GROUPS = FILTER_ENTRIES / FILTER_GROUP_SIZE;

  logic [1:0][FILTER_ENTRIES-1:0] nonzero;

  genvar t;
  genvar g;
  genvar c;
  generate
    for (t = 0; t < 2; t++) begin : gen_table
      localparam logic [FILTER_INDEX_WIDTH-1:0] SELECT = (t == 0) ? FILTER_SELECT_0 : FILTER_SELECT_1;
      filter_index_t increment_index;
      filter_index_t decrement_index;
      logic [GROUPS-1:0] increment_group;
      logic [GROUPS-1:0] decrement_group;
      logic [FILTER_GROUP_SIZE-1:0] increment_member;
      logic [FILTER_GROUP_SIZE-1:0] decrement_member;

      // Hash both addresses for this table
      assign increment_index = filter_index(increment_addr, SELECT);
      assign decrement_index = filter_index(decrement_addr, SELECT);

      // Decode each index into a group and a member within the group
      always_comb begin
        for (int k = 0; k < GROUPS; k++) begin
          increment_group[k] = increment_valid && (increment_index[FILTER_INDEX_WIDTH-1:4] == 3'(k));
          decrement_group[k] = decrement_valid && (decrement_index[FILTER_INDEX_WIDTH-1:4] == 3'(k));
        end
        for (int k = 0; k < FILTER_GROUP_SIZE; k++) begin
          increment_member[k] = (increment_index[3:0] == 4'(k));
          decrement_member[k] = (decrement_index[3:0] == 4'(k));
        end
      end

      for (g = 0; g < GROUPS; g++) begin : gen_group
        logic group_enable;
        logic group_clk;

        // Open the group's gate for any update that lands in it
        assign group_enable = !rst_n || increment_group[g] || decrement_group[g];

        clock_gate u_group_gate (
          .clk(clk),
          .enable(group_enable),
          .test_enable(scan_en),
          .gated_clk(group_clk)
        );

        for (c = 0; c < FILTER_GROUP_SIZE; c++) begin : gen_counter
          logic [FILTER_COUNT_WIDTH-1:0] counter;
          logic counter_nonzero;
          logic up;
          logic down;
          logic [FILTER_COUNT_WIDTH-1:0] toggle;

          // Count up on a spill and down on a free, and hold when both land together
          assign up = increment_group[g] && increment_member[c] && !(decrement_group[g] && decrement_member[c]);
          assign down = decrement_group[g] && decrement_member[c] && !(increment_group[g] && increment_member[c]);

          // Toggle each bit whose lower bits are all ones going up, or all zeros going down
          always_comb begin
            logic ones;
            logic zeros;
            ones = 1'b1;
            zeros = 1'b1;
            for (int k = 0; k < FILTER_COUNT_WIDTH; k++) begin
              toggle[k] = (up && ones) || (down && zeros);
              ones = ones && counter[k];
              zeros = zeros && !counter[k];
            end
          end

          always_ff @(posedge group_clk) begin
            if (!rst_n) begin
              counter <= '0;
              counter_nonzero <= 1'b0;
            end else begin
              counter <= counter ^ toggle;
              counter_nonzero <= up || (down ? (counter != FILTER_COUNT_WIDTH'(1)) : counter_nonzero);
            end
          end

          assign nonzero[t][g * FILTER_GROUP_SIZE + c] = counter_nonzero;
        end
      end
    end
  endgenerate

  // Look up both pipes
  assign lookup0_hit = nonzero[0][filter_index(lookup0_addr, FILTER_SELECT_0)] && nonzero[1][filter_index(lookup0_addr, FILTER_SELECT_1)];
  assign lookup1_hit = nonzero[0][filter_index(lookup1_addr, FILTER_SELECT_0)] && nonzero[1][filter_index(lookup1_addr, FILTER_SELECT_1)];

endmodule
