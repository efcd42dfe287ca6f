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
  logic [L1_DEPTH-1:0] match;
  logic [L1_DEPTH-1:0] covers;
  logic [L1_DEPTH-1:0] upper_half;

  always_comb begin
    for (int i = 0; i < L1_DEPTH; i++) begin
      match[i] = entry_valid[i] && is_older(entry_age[i], load_age) && (entry_addr[i] == load_addr) && ((entry_mask[i] & load_mask) != '0);
      covers[i] = entry_data_valid[i] && ((entry_mask[i] & load_mask) == load_mask);
      upper_half[i] = (INDEX_WIDTH'(i) >= head);
    end
  end

  // Pick the youngest match, counting positions below the head as younger
  logic [L1_DEPTH-1:0] lower_match;
  logic [L1_DEPTH-1:0] candidates;
  logic [L1_DEPTH-1:0] select;

  assign lower_match = match & ~upper_half;
  assign candidates = (lower_match != '0) ? lower_match : match;

  always_comb begin
    logic younger_seen;
    younger_seen = 1'b0;
    for (int i = L1_DEPTH - 1; i >= 0; i--) begin
      select[i] = candidates[i] && !younger_seen;
      younger_seen = younger_seen || candidates[i];
    end
  end

  // Gather the selected data word
  data_t selected_data;
  logic selected_covers;

  always_comb begin
    selected_data = '0;
    for (int i = 0; i < L1_DEPTH; i++) begin
      selected_data = selected_data | (entry_data[i] & {DATA_WIDTH{select[i]}});
    end
  end

  assign selected_covers = ((select & covers) != '0);

  // Decide the status
  logic any_match;
  logic hit;
  logic [1:0] status;

  assign any_match = (match != '0);
  assign hit = any_match && selected_covers;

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
      forward_data <= selected_data & {DATA_WIDTH{hit}};
    end
  end

endmodule
