// Level-one forward search

module sq_l1_search
  import sq_pkg::*;
#(
  parameter int L1_DEPTH = 16,
  localparam int INDEX_WIDTH = 5
) (
  input  logic clk,
  input  logic rst_n,

  input  logic load_valid,
  input  address_t load_addr,
  input  mask_t load_mask,
  input  age_t load_age,
  input  logic filter_hit,

  input  logic [L1_DEPTH-1:0] entry_valid,
  input  logic [L1_DEPTH-1:0] entry_data_valid,
  input  address_t [L1_DEPTH-1:0] entry_addr,
  input  mask_t [L1_DEPTH-1:0] entry_mask,
  input  age_t [L1_DEPTH-1:0] entry_age,
  input  data_t [L1_DEPTH-1:0] entry_data,
  input  logic [INDEX_WIDTH-1:0] head,

  output logic probe_request,

  output logic forward_valid,
  output logic [1:0] forward_status,
  output data_t forward_data
);

  // Compare the load against every entry
  // The age test is is_older split into an inequality and a borrow from the low bits, because a
  // zero test on the full difference would put the whole subtraction ahead of the select.
  logic [L1_DEPTH-1:0] age_borrow;
  logic [L1_DEPTH-1:0] older;
  logic [L1_DEPTH-1:0] match;
  logic [L1_DEPTH-1:0] covers;
  logic [L1_DEPTH-1:0] upper_half;

  always_comb begin
    age_t store_age;
    for (int i = 0; i < L1_DEPTH; i++) begin
      store_age = entry_age[i];
      age_borrow[i] = (load_age[AGE_WIDTH-2:0] < store_age[AGE_WIDTH-2:0]);
      older[i] = (store_age != load_age) && ((load_age[AGE_WIDTH-1] ^ store_age[AGE_WIDTH-1]) == age_borrow[i]);
      match[i] = entry_valid[i] && older[i] && (entry_addr[i] == load_addr) && ((entry_mask[i] & load_mask) != '0);
      covers[i] = entry_data_valid[i] && ((entry_mask[i] & load_mask) == load_mask);
      upper_half[i] = (INDEX_WIDTH'(i) >= head);
    end
  end

  // Split the matches at the head
  logic [L1_DEPTH-1:0] upper_match;
  logic [L1_DEPTH-1:0] lower_match;
  logic lower_any;
  logic any_match;

  assign upper_match = match & upper_half;
  assign lower_match = match & ~upper_half;
  assign lower_any = (lower_match != '0);
  assign any_match = (match != '0);

  // Mark matches with a younger match in the same half
  logic [L1_DEPTH-1:0] upper_younger;
  logic [L1_DEPTH-1:0] lower_younger;

  always_comb begin
    upper_younger = upper_match >> 1;
    lower_younger = lower_match >> 1;
    for (int span = 1; span < L1_DEPTH; span *= 2) begin
      upper_younger = upper_younger | (upper_younger >> span);
      lower_younger = lower_younger | (lower_younger >> span);
    end
  end

  // Select the youngest covering match of each half
  logic [L1_DEPTH-1:0] upper_take;
  logic [L1_DEPTH-1:0] lower_take;

  assign upper_take = upper_match & ~upper_younger & covers;
  assign lower_take = lower_match & ~lower_younger & covers;

  // Gather the word of each half
  data_t upper_data;
  data_t lower_data;

  always_comb begin
    upper_data = '0;
    lower_data = '0;
    for (int i = 0; i < L1_DEPTH; i++) begin
      upper_data = upper_data | (entry_data[i] & {DATA_WIDTH{upper_take[i]}});
      lower_data = lower_data | (entry_data[i] & {DATA_WIDTH{lower_take[i]}});
    end
  end

  // Prefer the lower half, whose positions are younger
  // An OR takes the place of the data mux, because the lower word is zero without a lower match.
  data_t selected_data;
  logic selected_covers;

  assign selected_data = lower_data | (upper_data & {DATA_WIDTH{!lower_any}});
  assign selected_covers = lower_any ? (lower_take != '0) : (upper_take != '0);

  // Decide the status
  logic [1:0] status;

  always_comb begin
    if (any_match) begin
      status = selected_covers ? STATUS_HIT : STATUS_REPLAY;
    end else begin
      status = filter_hit ? STATUS_PROBE : STATUS_MISS;
    end
  end

  assign probe_request = load_valid && !any_match && filter_hit;

  // Register the answer
  always_ff @(posedge clk) begin
    if (!rst_n || !load_valid) begin
      forward_valid <= 1'b0;
      forward_status <= STATUS_MISS;
      forward_data <= '0;
    end else begin
      forward_valid <= 1'b1;
      forward_status <= status;
      forward_data <= selected_data;
    end
  end

endmodule
