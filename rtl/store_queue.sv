// Store queue top level

module store_queue
  import sq_pkg::*;
#(
  parameter int L1_DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  input  logic ld0_valid,
  input  logic [43:3] ld0_addr,
  input  logic [7:0] ld0_mask,
  input  logic [9:0] ld0_age,
  input  logic ld1_valid,
  input  logic [43:3] ld1_addr,
  input  logic [7:0] ld1_mask,
  input  logic [9:0] ld1_age,

  output logic fw0_valid,
  output logic [1:0] fw0_status,
  output logic [63:0] fw0_data,
  output logic fw0_wait,
  output logic [4:0] fw0_wait_index,
  output logic fw0_l2_valid,
  output logic [1:0] fw0_l2_status,
  output logic [63:0] fw0_l2_data,
  output logic fw1_valid,
  output logic [1:0] fw1_status,
  output logic [63:0] fw1_data,
  output logic fw1_wait,
  output logic [4:0] fw1_wait_index,
  output logic fw1_l2_valid,
  output logic [1:0] fw1_l2_status,
  output logic [63:0] fw1_l2_data,

  input  logic st_valid,
  output logic st_ready,
  input  logic [43:3] st_addr,
  input  logic [7:0] st_mask,
  input  logic [9:0] st_age,

  input  logic sd_valid,
  output logic sd_ready,
  input  logic [9:0] sd_age,
  input  logic [63:0] sd_data,

  output logic dc_valid,
  input  logic dc_ready,
  output logic [43:3] dc_addr,
  output logic [7:0] dc_mask,
  output logic [63:0] dc_data,

  input  logic rob_retire_valid,
  input  logic [9:0] rob_retire_age,
  input  logic rob_squash_valid,
  input  logic [9:0] rob_squash_age,

  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [3:0] reg_addr,
  input  logic [7:0] reg_wdata,
  output logic [7:0] reg_rdata,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0] scan_out
);

  localparam int INDEX_WIDTH = 5;
  localparam int COUNT_WIDTH = 6;

  // Port registers
  logic port_rst_n;
  logic [1:0] load_valid;
  address_t [1:0] load_addr;
  mask_t [1:0] load_mask;
  age_t [1:0] load_age;

  logic store_handshake;
  logic store_valid;
  address_t store_addr;
  mask_t store_mask;
  age_t store_age;

  logic data_handshake;
  logic data_valid;
  age_t data_age;
  data_t data_word;

  logic retire_valid;
  age_t retire_age;
  logic squash_valid;
  age_t squash_age;

  // Register rst_n at the port like the other inputs, so the reset tree has a whole cycle.
  // The clk domain is then reset at the edge after the one that samples rst_n low.
  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  assign store_handshake = port_rst_n && st_valid && st_ready;
  assign data_handshake = port_rst_n && sd_valid && sd_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      load_valid <= '0;
      store_valid <= 1'b0;
      data_valid <= 1'b0;
      retire_valid <= 1'b0;
      squash_valid <= 1'b0;
      sd_ready <= 1'b0;
    end else begin
      load_valid <= {ld1_valid, ld0_valid};
      store_valid <= store_handshake;
      data_valid <= data_handshake;
      retire_valid <= rob_retire_valid;
      squash_valid <= rob_squash_valid;
      sd_ready <= 1'b1;
    end
    load_addr <= {ld1_addr, ld0_addr};
    load_mask <= {ld1_mask, ld0_mask};
    load_age <= {ld1_age, ld0_age};
    retire_age <= rob_retire_age;
    squash_age <= rob_squash_age;
    if (store_handshake) begin
      store_addr <= st_addr;
      store_mask <= st_mask;
      store_age <= st_age;
    end
    if (data_handshake) begin
      data_age <= sd_age;
      data_word <= sd_data;
    end
  end

  // Level one
  logic [L1_DEPTH-1:0] entry_valid;
  logic [L1_DEPTH-1:0] entry_data_valid;
  address_t [L1_DEPTH-1:0] entry_addr;
  mask_t [L1_DEPTH-1:0] entry_mask;
  age_t [L1_DEPTH-1:0] entry_age;
  data_t [L1_DEPTH-1:0] entry_data;
  logic [INDEX_WIDTH-1:0] head;
  logic [COUNT_WIDTH-1:0] count;
  logic head_committed;
  logic head_data_valid;
  address_t head_addr;
  mask_t head_mask;
  age_t head_age;
  data_t head_data;
  logic head_allocate;
  logic [8:3] next_location;
  logic level_one_ready;
  address_t level_one_addr;
  mask_t level_one_mask;
  data_t level_one_data;
  logic level_one_take;
  logic level_one_free;
  logic spill;

  sq_level_one #(
    .L1_DEPTH(L1_DEPTH)
  ) u_level_one (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .allocate_valid(store_valid),
    .allocate_addr(store_addr),
    .allocate_mask(store_mask),
    .allocate_age(store_age),
    .store_handshake(store_handshake),
    .write_valid(data_valid),
    .write_age(data_age),
    .write_data(data_word),
    .retire_valid(retire_valid),
    .retire_age(retire_age),
    .squash_valid(squash_valid),
    .squash_age(squash_age),
    .spill(spill),
    .drain_take(level_one_take),
    .drain_free(level_one_free),
    .entry_valid(entry_valid),
    .entry_data_valid(entry_data_valid),
    .entry_addr(entry_addr),
    .entry_mask(entry_mask),
    .entry_age(entry_age),
    .entry_data(entry_data),
    .head(head),
    .count(count),
    .head_committed(head_committed),
    .head_data_valid(head_data_valid),
    .head_addr(head_addr),
    .head_mask(head_mask),
    .head_age(head_age),
    .head_data(head_data),
    .head_allocate(head_allocate),
    .next_location(next_location),
    .drain_ready(level_one_ready),
    .drain_addr(level_one_addr),
    .drain_mask(level_one_mask),
    .drain_data(level_one_data),
    .st_ready(st_ready)
  );

  // Filter
  logic [1:0] filter_hit;
  logic drain_free_valid;
  logic drain_free_bank;
  logic [SET_WIDTH-1:0] drain_free_set;
  logic [WAY_WIDTH-1:0] drain_free_way;
  hash_bits_t drain_free_addr;
  logic squash_free_valid;
  logic squash_free_bank;
  logic [SET_WIDTH-1:0] squash_free_set;
  logic [WAY_WIDTH-1:0] squash_free_way;
  hash_bits_t squash_free_addr;

  sq_filter u_filter (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .lookup0_addr(load_addr[0][HASH_MSB:HASH_LSB]),
    .lookup1_addr(load_addr[1][HASH_MSB:HASH_LSB]),
    .lookup0_hit(filter_hit[0]),
    .lookup1_hit(filter_hit[1]),
    .increment_valid(spill),
    .increment_addr(head_addr[HASH_MSB:HASH_LSB]),
    .decrement_valid(drain_free_valid || squash_free_valid),
    .decrement_addr(squash_free_valid ? squash_free_addr : drain_free_addr)
  );

  // Level-one search, one per load pipe
  logic [1:0] probe_request;
  logic [1:0] forward_valid;
  logic [1:0][1:0] forward_status;
  data_t [1:0] forward_data;

  genvar p;
  generate
    for (p = 0; p < 2; p++) begin : gen_search
      sq_l1_search #(
        .L1_DEPTH(L1_DEPTH)
      ) u_search (
        .clk(clk),
        .rst_n(port_rst_n),
        .load_valid(load_valid[p]),
        .load_addr(load_addr[p]),
        .load_mask(load_mask[p]),
        .load_age(load_age[p]),
        .filter_hit(filter_hit[p]),
        .entry_valid(entry_valid),
        .entry_data_valid(entry_data_valid),
        .entry_addr(entry_addr),
        .entry_mask(entry_mask),
        .entry_age(entry_age),
        .entry_data(entry_data),
        .head(head),
        .probe_request(probe_request[p]),
        .forward_valid(forward_valid[p]),
        .forward_status(forward_status[p]),
        .forward_data(forward_data[p])
      );
    end
  endgenerate

  // Migration
  logic [7:0] watermark;
  logic boundary_active;
  age_t boundary_age;
  logic [BANKS-1:0][SETS-1:0][WAYS-1:0] way_valid;
  logic spill_bank;
  logic [SET_WIDTH-1:0] spill_set;
  logic [WAY_WIDTH-1:0] spill_way;

  sq_migration u_migration (
    .clk(clk),
    .rst_n(port_rst_n),
    .count(count),
    .watermark(watermark),
    .pause(boundary_active),
    .squash_valid(squash_valid),
    .squash_age(squash_age),
    .head_committed(head_committed),
    .head_data_valid(head_data_valid),
    .head_addr(head_addr[8:3]),
    .head_age(head_age),
    .head_pop(spill || level_one_free),
    .next_addr(next_location),
    .head_allocate(head_allocate),
    .allocate_addr(store_addr[8:3]),
    .way_valid(way_valid),
    .drain_free_valid(drain_free_valid),
    .drain_free_addr({drain_free_set, drain_free_bank}),
    .drain_free_way(drain_free_way),
    .squash_free_valid(squash_free_valid),
    .squash_free_addr({squash_free_set, squash_free_bank}),
    .squash_free_way(squash_free_way),
    .spill(spill),
    .spill_bank(spill_bank),
    .spill_set(spill_set),
    .spill_way(spill_way)
  );

  // Level-two banks
  logic [BANKS-1:0] bank_read_enable;
  logic [BANKS-1:0][SET_WIDTH-1:0] bank_read_set;
  logic [BANKS-1:0][WAYS-1:0] bank_read_valid;
  tag_t [BANKS-1:0][WAYS-1:0] bank_read_tag;
  mask_t [BANKS-1:0][WAYS-1:0] bank_read_mask;
  data_t [BANKS-1:0][WAYS-1:0] bank_read_data;
  age_t [BANKS-1:0][WAYS-1:0] bank_read_age;

  genvar b;
  generate
    for (b = 0; b < BANKS; b++) begin : gen_bank
      sq_l2_bank u_bank (
        .clk(clk),
        .rst_n(port_rst_n),
        .read_enable(bank_read_enable[b]),
        .read_set(bank_read_set[b]),
        .spill_valid(spill && spill_bank == 1'(b)),
        .spill_set(spill_set),
        .spill_way(spill_way),
        .spill_tag(head_addr[ADDR_MSB:TAG_LSB]),
        .spill_mask(head_mask),
        .spill_data(head_data),
        .spill_age(head_age),
        .drain_free_valid(drain_free_valid && drain_free_bank == 1'(b)),
        .drain_free_set(drain_free_set),
        .drain_free_way(drain_free_way),
        .squash_free_valid(squash_free_valid && squash_free_bank == 1'(b)),
        .squash_free_set(squash_free_set),
        .squash_free_way(squash_free_way),
        .way_valid(way_valid[b]),
        .read_valid(bank_read_valid[b]),
        .read_tag(bank_read_tag[b]),
        .read_mask(bank_read_mask[b]),
        .read_data(bank_read_data[b]),
        .read_age(bank_read_age[b])
      );
    end
  endgenerate

  // Probe
  logic drain_request;
  logic drain_bank;
  logic [SET_WIDTH-1:0] drain_set;
  logic drain_urgent;
  logic drain_grant;
  logic [1:0] l2_valid;
  logic [1:0][1:0] l2_status;
  data_t [1:0] l2_data;

  sq_probe u_probe (
    .clk(clk),
    .rst_n(port_rst_n),
    .request_valid(probe_request),
    .request_addr(load_addr),
    .request_mask(load_mask),
    .request_age(load_age),
    .drain_request(drain_request),
    .drain_bank(drain_bank),
    .drain_set(drain_set),
    .drain_urgent(drain_urgent),
    .drain_grant(drain_grant),
    .boundary_active(boundary_active),
    .boundary_age(boundary_age),
    .bank_read_enable(bank_read_enable),
    .bank_read_set(bank_read_set),
    .bank_read_valid(bank_read_valid),
    .bank_read_tag(bank_read_tag),
    .bank_read_mask(bank_read_mask),
    .bank_read_data(bank_read_data),
    .bank_read_age(bank_read_age),
    .l2_valid(l2_valid),
    .l2_status(l2_status),
    .l2_data(l2_data)
  );

  // Commit control
  logic commit_valid;
  age_t commit_age;
  logic squash_level_two;
  logic [ORDER_POSITION_WIDTH-1:0] squash_count;
  logic [ORDER_POSITION_WIDTH-1:0] order_count;
  age_t order_next_age;
  logic walk_busy;

  sq_commit u_commit (
    .clk(clk),
    .rst_n(port_rst_n),
    .retire_valid(retire_valid),
    .retire_age(retire_age),
    .squash_valid(squash_valid),
    .squash_age(squash_age),
    .order_count(order_count),
    .order_next_age(order_next_age),
    .walk_busy(walk_busy),
    .commit_valid(commit_valid),
    .commit_age(commit_age),
    .squash_level_two(squash_level_two),
    .squash_count(squash_count),
    .boundary_active(boundary_active),
    .boundary_age(boundary_age)
  );

  // Drain
  order_record_t spill_record;

  assign spill_record.bank = spill_bank;
  assign spill_record.set = spill_set;
  assign spill_record.way = spill_way;
  assign spill_record.high_bits = head_addr[HASH_MSB:TAG_LSB];

  sq_drain u_drain (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .spill_valid(spill),
    .spill_record(spill_record),
    .spill_age(head_age),
    .squash_valid(squash_level_two),
    .squash_age(squash_age),
    .squash_count(squash_count),
    .commit_valid(commit_valid),
    .commit_age(commit_age),
    .drain_request(drain_request),
    .drain_bank(drain_bank),
    .drain_set(drain_set),
    .drain_urgent(drain_urgent),
    .drain_grant(drain_grant),
    .bank_read_tag(bank_read_tag),
    .bank_read_mask(bank_read_mask),
    .bank_read_data(bank_read_data),
    .level_one_ready(level_one_ready),
    .level_one_addr(level_one_addr),
    .level_one_mask(level_one_mask),
    .level_one_data(level_one_data),
    .level_one_take(level_one_take),
    .level_one_free(level_one_free),
    .drain_free_valid(drain_free_valid),
    .drain_free_bank(drain_free_bank),
    .drain_free_set(drain_free_set),
    .drain_free_way(drain_free_way),
    .drain_free_addr(drain_free_addr),
    .squash_free_valid(squash_free_valid),
    .squash_free_bank(squash_free_bank),
    .squash_free_set(squash_free_set),
    .squash_free_way(squash_free_way),
    .squash_free_addr(squash_free_addr),
    .walk_busy(walk_busy),
    .order_count(order_count),
    .order_next_age(order_next_age),
    .dc_ready(dc_ready),
    .dc_valid(dc_valid),
    .dc_addr(dc_addr),
    .dc_mask(dc_mask),
    .dc_data(dc_data)
  );

  // Register port
  sq_reg_port #(
    .L1_DEPTH(L1_DEPTH)
  ) u_reg_port (
    .clk(clk),
    .rst_n(port_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .watermark(watermark)
  );

  // Forward outputs
  assign fw0_valid = forward_valid[0];
  assign fw0_status = forward_status[0];
  assign fw0_data = forward_data[0];
  assign fw1_valid = forward_valid[1];
  assign fw1_status = forward_status[1];
  assign fw1_data = forward_data[1];
  assign fw0_l2_valid = l2_valid[0];
  assign fw0_l2_status = l2_status[0];
  assign fw0_l2_data = l2_data[0];
  assign fw1_l2_valid = l2_valid[1];
  assign fw1_l2_status = l2_status[1];
  assign fw1_l2_data = l2_data[1];

  // Wait-on-store outputs are tied off in this stepping
  assign fw0_wait = 1'b0;
  assign fw0_wait_index = '0;
  assign fw1_wait = 1'b0;
  assign fw1_wait_index = '0;

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
