// Level-two probe

module sq_probe
  import sq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] request_valid,
  input  address_t [1:0] request_addr,
  input  mask_t [1:0] request_mask,
  input  age_t [1:0] request_age,

  input  logic drain_request,
  input  logic drain_bank,
  input  logic [SET_WIDTH-1:0] drain_set,
  input  logic drain_urgent,
  output logic drain_grant,

  input  logic boundary_active,
  input  age_t boundary_age,

  output logic [BANKS-1:0] bank_read_enable,
  output logic [BANKS-1:0][SET_WIDTH-1:0] bank_read_set,
  input  logic [BANKS-1:0][WAYS-1:0] bank_read_valid,
  input  tag_t [BANKS-1:0][WAYS-1:0] bank_read_tag,
  input  mask_t [BANKS-1:0][WAYS-1:0] bank_read_mask,
  input  data_t [BANKS-1:0][WAYS-1:0] bank_read_data,
  input  age_t [BANKS-1:0][WAYS-1:0] bank_read_age,

  output logic [1:0] l2_valid,
  output logic [1:0][1:0] l2_status,
  output data_t [1:0] l2_data
);

  // Candidate order for equal ages: retry 0, new 0, retry 1, new 1
  localparam int CANDIDATES = 4;

  logic [1:0] new_valid;
  address_t [1:0] new_addr;
  mask_t [1:0] new_mask;
  age_t [1:0] new_age;
  logic [1:0] new_boundary_active;
  age_t [1:0] new_boundary_age;
  logic [1:0] retry_valid;
  address_t [1:0] retry_addr;
  mask_t [1:0] retry_mask;
  age_t [1:0] retry_age;
  logic [1:0] retry_boundary_active;
  age_t [1:0] retry_boundary_age;

  // Register new probes with the squash boundary that their search saw
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        new_valid[p] <= 1'b0;
        new_boundary_active[p] <= 1'b0;
      end else begin
        new_valid[p] <= request_valid[p];
        new_boundary_active[p] <= boundary_active;
      end
      new_addr[p] <= request_addr[p];
      new_mask[p] <= request_mask[p];
      new_age[p] <= request_age[p];
      new_boundary_age[p] <= boundary_age;
    end
  end

  logic [CANDIDATES-1:0] candidate_valid;
  address_t [CANDIDATES-1:0] candidate_addr;
  mask_t [CANDIDATES-1:0] candidate_mask;
  age_t [CANDIDATES-1:0] candidate_age;
  logic [CANDIDATES-1:0] candidate_boundary_active;
  age_t [CANDIDATES-1:0] candidate_boundary_age;

  assign candidate_valid = {new_valid[1], retry_valid[1], new_valid[0], retry_valid[0]};
  assign candidate_addr = {new_addr[1], retry_addr[1], new_addr[0], retry_addr[0]};
  assign candidate_mask = {new_mask[1], retry_mask[1], new_mask[0], retry_mask[0]};
  assign candidate_age = {new_age[1], retry_age[1], new_age[0], retry_age[0]};
  assign candidate_boundary_active = {new_boundary_active[1], retry_boundary_active[1], new_boundary_active[0], retry_boundary_active[0]};
  assign candidate_boundary_age = {new_boundary_age[1], retry_boundary_age[1], new_boundary_age[0], retry_boundary_age[0]};

  // Rank every pair of candidates by load age
  logic [CANDIDATES-1:0][CANDIDATES-1:0] beats;
  logic [CANDIDATES-1:0] candidate_bank;
  logic [CANDIDATES-1:0][SET_WIDTH-1:0] candidate_set;
  tag_t [CANDIDATES-1:0] candidate_tag;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < CANDIDATES; i++) begin : gen_candidate
      assign candidate_bank[i] = candidate_addr[i][3];
      assign candidate_set[i] = candidate_addr[i][8:4];
      assign candidate_tag[i] = candidate_addr[i][ADDR_MSB:TAG_LSB];

      for (j = 0; j < CANDIDATES; j++) begin : gen_rank
        if (i < j) begin : gen_earlier
          assign beats[i][j] = !is_older(candidate_age[j], candidate_age[i]);
        end else if (i > j) begin : gen_later
          assign beats[i][j] = is_older(candidate_age[i], candidate_age[j]);
        end else begin : gen_self
          assign beats[i][j] = 1'b1;
        end
      end
    end
  endgenerate

  // Arbitrate each bank's read port
  logic [BANKS-1:0][CANDIDATES-1:0] probe_grant;
  logic [BANKS-1:0] drain_wins;
  logic [CANDIDATES-1:0] granted;

  genvar b;
  generate
    for (b = 0; b < BANKS; b++) begin : gen_arbiter
      logic [CANDIDATES-1:0] requests;
      logic [CANDIDATES-1:0] winner;
      logic [SET_WIDTH-1:0] probe_set;

      assign requests = candidate_valid & (b == 0 ? ~candidate_bank : candidate_bank);

      for (i = 0; i < CANDIDATES; i++) begin : gen_winner
        assign winner[i] = requests[i] && ((requests & ~beats[i]) == '0);
      end

      assign drain_wins[b] = drain_request && (drain_bank == 1'(b)) && (drain_urgent || requests == '0);
      assign probe_grant[b] = drain_wins[b] ? '0 : winner;

      always_comb begin
        probe_set = '0;
        for (int k = 0; k < CANDIDATES; k++) begin
          probe_set = probe_set | (candidate_set[k] & {SET_WIDTH{winner[k]}});
        end
      end

      assign bank_read_enable[b] = drain_wins[b] || (winner != '0);
      assign bank_read_set[b] = drain_wins[b] ? drain_set : probe_set;
    end
  endgenerate

  assign granted = probe_grant[0] | probe_grant[1];
  assign drain_grant = drain_wins != '0;

  // Keep a losing new probe for one retry
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        retry_valid[p] <= 1'b0;
        retry_boundary_active[p] <= 1'b0;
      end else begin
        retry_valid[p] <= new_valid[p] && !granted[2 * p + 1];
        retry_boundary_active[p] <= new_boundary_active[p];
      end
      retry_addr[p] <= new_addr[p];
      retry_mask[p] <= new_mask[p];
      retry_age[p] <= new_age[p];
      retry_boundary_age[p] <= new_boundary_age[p];
    end
  end

  // Register the granted probe with the read address
  // Way valid bits are sampled at this edge inside the bank.
  logic [BANKS-1:0] read_probe;
  logic [BANKS-1:0] read_pipe;
  logic [BANKS-1:0] read_retry;
  logic [BANKS-1:0][1:0] compare_status;
  data_t [BANKS-1:0] compare_data;

  generate
    for (b = 0; b < BANKS; b++) begin : gen_compare
      logic [1:0] index;
      tag_t read_tag;
      mask_t read_mask;
      age_t read_age;
      logic read_boundary_active;
      age_t read_boundary_age;

      always_comb begin
        index = '0;
        for (int k = 0; k < CANDIDATES; k++) begin
          if (probe_grant[b][k]) begin
            index = 2'(k);
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          read_probe[b] <= 1'b0;
          read_boundary_active <= 1'b0;
        end else begin
          read_probe[b] <= (probe_grant[b] != '0);
          read_boundary_active <= candidate_boundary_active[index];
        end
        read_pipe[b] <= index[1];
        read_retry[b] <= !index[0];
        read_tag <= candidate_tag[index];
        read_mask <= candidate_mask[index];
        read_age <= candidate_age[index];
        read_boundary_age <= candidate_boundary_age[index];
      end

      // Compare the three ways in the cycle after the read
      logic [WAYS-1:0] hit;
      logic [WAYS-1:0] covers;
      age_t [WAYS-1:0] distance;
      tag_t [WAYS-1:0] way_tag;
      mask_t [WAYS-1:0] way_mask;
      data_t [WAYS-1:0] way_data;
      age_t [WAYS-1:0] way_age;
      logic [WAYS-1:0][WAYS-1:0] younger;
      logic [WAYS-1:0] select;
      logic [WAYS-1:0] forward;
      logic [WAYS-1:0] replay;

      assign way_tag = bank_read_tag[b];
      assign way_mask = bank_read_mask[b];
      assign way_data = bank_read_data[b];
      assign way_age = bank_read_age[b];

      for (j = 0; j < WAYS; j++) begin : gen_way
        logic squashed;

        assign squashed = read_boundary_active && at_or_after(way_age[j], read_boundary_age);
        assign hit[j] = bank_read_valid[b][j] && !squashed
          && (way_tag[j] == read_tag)
          && is_older(way_age[j], read_age)
          && ((way_mask[j] & read_mask) != '0);
        assign covers[j] = ((way_mask[j] & read_mask) == read_mask);
        assign distance[j] = read_age - way_age[j];
      end

      // Order the ways by age alone, in parallel with the hit terms
      // An equal distance ranks the lower way as younger, so ties go to way 0, then way 1.
      for (i = 0; i < WAYS; i++) begin : gen_order
        for (j = 0; j < WAYS; j++) begin : gen_pair
          if (i < j) begin : gen_lower
            assign younger[i][j] = distance[i] <= distance[j];
          end else if (i > j) begin : gen_higher
            assign younger[i][j] = !younger[j][i];
          end else begin : gen_self
            assign younger[i][j] = 1'b1;
          end
        end
      end

      // Select the youngest older way
      for (j = 0; j < WAYS; j++) begin : gen_select
        assign select[j] = hit[j] && ((hit & ~younger[j]) == '0);
      end

      // Forward a covering way, replay any other
      assign forward = select & covers;
      assign replay = select & ~covers;

      // Gather status and data
      // The OR of the way terms relies on a one-hot select and on STATUS_MISS being zero.
      always_comb begin
        compare_status[b] = STATUS_MISS;
        compare_data[b] = '0;
        for (int k = 0; k < WAYS; k++) begin
          compare_status[b] = compare_status[b] | ({2{forward[k]}} & STATUS_HIT) | ({2{replay[k]}} & STATUS_REPLAY);
          compare_data[b] = compare_data[b] | ({DATA_WIDTH{forward[k]}} & way_data[k]);
        end
      end
    end
  endgenerate

  // Register each bank's answer beside the bank
  logic [BANKS-1:0] result_valid;
  logic [BANKS-1:0] result_pipe;
  logic [BANKS-1:0] result_retry;
  logic [BANKS-1:0][1:0] result_status;
  data_t [BANKS-1:0] result_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
      result_status <= '0;
      result_data <= '0;
    end else begin
      result_valid <= read_probe;
      result_status <= compare_status;
      result_data <= compare_data;
    end
    result_pipe <= read_pipe;
    result_retry <= read_retry;
  end

  // Route answers to the pipes, delaying first-try reads by one cycle
  logic [1:0] delay_valid;
  logic [1:0][1:0] delay_status;
  data_t [1:0] delay_data;
  logic [1:0] lost_first;
  logic [1:0] lost_second;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [BANKS-1:0] first_try;
      logic [BANKS-1:0] retried;
      logic [1:0] retry_status;
      data_t retry_data;

      for (int bank = 0; bank < BANKS; bank++) begin
        first_try[bank] = result_valid[bank] && (result_pipe[bank] == 1'(p)) && !result_retry[bank];
        retried[bank] = result_valid[bank] && (result_pipe[bank] == 1'(p)) && result_retry[bank];
      end
      retry_status = retried[1] ? result_status[1] : result_status[0];
      retry_data = retried[1] ? result_data[1] : result_data[0];

      if (!rst_n) begin
        delay_valid[p] <= 1'b0;
        delay_status[p] <= STATUS_MISS;
        delay_data[p] <= '0;
        lost_first[p] <= 1'b0;
        lost_second[p] <= 1'b0;
        l2_valid[p] <= 1'b0;
        l2_status[p] <= STATUS_MISS;
        l2_data[p] <= '0;
      end else begin
        delay_valid[p] <= first_try != '0;
        delay_status[p] <= first_try[1] ? result_status[1] : first_try[0] ? result_status[0] : STATUS_MISS;
        delay_data[p] <= first_try[1] ? result_data[1] : first_try[0] ? result_data[0] : '0;
        lost_first[p] <= retry_valid[p] && !granted[2 * p];
        lost_second[p] <= lost_first[p];
        if (delay_valid[p]) begin
          l2_valid[p] <= 1'b1;
          l2_status[p] <= delay_status[p];
          l2_data[p] <= delay_data[p];
        end else if (retried != '0) begin
          l2_valid[p] <= 1'b1;
          l2_status[p] <= retry_status;
          l2_data[p] <= retry_data;
        end else if (lost_second[p]) begin
          l2_valid[p] <= 1'b1;
          l2_status[p] <= STATUS_REPLAY;
          l2_data[p] <= '0;
        end else begin
          l2_valid[p] <= 1'b0;
          l2_status[p] <= STATUS_MISS;
          l2_data[p] <= '0;
        end
      end
    end
  end

endmodule
