// Level-one entry array

module sq_level_one
  import sq_pkg::*;
#(
  parameter int L1_DEPTH = 16,
  localparam int INDEX_WIDTH = 5,
  localparam int COUNT_WIDTH = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic allocate_valid,
  input  address_t allocate_addr,
  input  mask_t allocate_mask,
  input  age_t allocate_age,
  input  logic store_handshake,

  input  logic write_valid,
  input  age_t write_age,
  input  data_t write_data,

  input  logic retire_valid,
  input  age_t retire_age,
  input  logic squash_valid,
  input  age_t squash_age,

  input  logic spill,
  input  logic drain_take,
  input  logic drain_free,

  output logic [L1_DEPTH-1:0] entry_valid,
  output logic [L1_DEPTH-1:0] entry_data_valid,
  output address_t [L1_DEPTH-1:0] entry_addr,
  output mask_t [L1_DEPTH-1:0] entry_mask,
  output age_t [L1_DEPTH-1:0] entry_age,
  output data_t [L1_DEPTH-1:0] entry_data,
  output logic [INDEX_WIDTH-1:0] head,
  output logic [COUNT_WIDTH-1:0] count,

  output logic head_committed,
  output logic head_data_valid,
  output address_t head_addr,
  output mask_t head_mask,
  output age_t head_age,
  output data_t head_data,
  output logic head_allocate,
  output logic [8:3] next_location,

  output logic drain_ready,
  output address_t drain_addr,
  output mask_t drain_mask,
  output data_t drain_data,

  output logic st_ready
);

  logic [L1_DEPTH-1:0] entry_committed;
  logic [INDEX_WIDTH-1:0] tail;
  logic [INDEX_WIDTH-1:0] head_plus;
  logic [INDEX_WIDTH-1:0] drain_pointer;
  logic [COUNT_WIDTH-1:0] sent_count;

  function automatic logic [INDEX_WIDTH-1:0] ring_next(logic [INDEX_WIDTH-1:0] index);
    return (index == INDEX_WIDTH'(L1_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // Drop an allocate that a squash at the same edge removes
  logic allocate;
  assign allocate = allocate_valid && !(squash_valid && at_or_after(allocate_age, squash_age));

  // Per-entry squash, allocate and data write
  logic [L1_DEPTH-1:0] kill;
  logic [L1_DEPTH-1:0] allocate_here;
  logic [L1_DEPTH-1:0] write_here;

  always_comb begin
    for (int i = 0; i < L1_DEPTH; i++) begin
      kill[i] = squash_valid && entry_valid[i] && at_or_after(entry_age[i], squash_age);
      allocate_here[i] = allocate && (tail == INDEX_WIDTH'(i));
      write_here[i] = write_valid && entry_valid[i] && (entry_age[i] == write_age);
    end
  end

  // Count the entries a squash keeps from the head age, because level-one ages are consecutive
  age_t squash_offset;
  logic any_kill;
  logic [COUNT_WIDTH-1:0] kept_count;

  assign squash_offset = squash_age - head_age;
  assign any_kill = squash_valid && (count != '0) && (squash_offset[AGE_WIDTH-1] || squash_offset < AGE_WIDTH'(count));
  assign kept_count = squash_offset[AGE_WIDTH-1] ? '0 : COUNT_WIDTH'(squash_offset);

  // Place the new tail after the kept entries
  logic [INDEX_WIDTH:0] kept_end;
  logic [INDEX_WIDTH-1:0] kept_tail;

  assign kept_end = {1'b0, head} + (INDEX_WIDTH + 1)'(kept_count);
  assign kept_tail = (kept_end >= (INDEX_WIDTH + 1)'(L1_DEPTH)) ? INDEX_WIDTH'(kept_end - (INDEX_WIDTH + 1)'(L1_DEPTH)) : INDEX_WIDTH'(kept_end);

  // Apply the late pop last, so a spill only selects between precomputed values
  logic pop;
  logic [COUNT_WIDTH-1:0] count_base;
  logic [COUNT_WIDTH-1:0] count_next;
  logic ready_without_pop;
  logic ready_with_pop;

  assign pop = spill || drain_free;
  assign count_base = any_kill ? kept_count : count + COUNT_WIDTH'(allocate);
  assign count_next = count_base - COUNT_WIDTH'(pop);
  assign ready_without_pop = store_handshake ? (count_base <= COUNT_WIDTH'(L1_DEPTH - 2)) : (count_base <= COUNT_WIDTH'(L1_DEPTH - 1));
  assign ready_with_pop = store_handshake ? (count_base <= COUNT_WIDTH'(L1_DEPTH - 1)) : (count_base <= COUNT_WIDTH'(L1_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      head_plus <= INDEX_WIDTH'(1);
      tail <= '0;
      count <= '0;
      drain_pointer <= '0;
      sent_count <= '0;
      st_ready <= 1'b0;
    end else begin
      if (pop) begin
        head <= head_plus;
        head_plus <= ring_next(head_plus);
      end
      if (any_kill) begin
        tail <= kept_tail;
      end else if (allocate) begin
        tail <= ring_next(tail);
      end
      count <= count_next;
      if (spill) begin
        drain_pointer <= head_plus;
      end else if (drain_take) begin
        drain_pointer <= ring_next(drain_pointer);
      end
      sent_count <= sent_count + COUNT_WIDTH'(drain_take) - COUNT_WIDTH'(drain_free);
      st_ready <= pop ? ready_with_pop : ready_without_pop;
    end
  end

  // Entry state bits
  always_ff @(posedge clk) begin
    for (int i = 0; i < L1_DEPTH; i++) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_data_valid[i] <= 1'b0;
        entry_committed[i] <= 1'b0;
      end else if (allocate_here[i]) begin
        entry_valid[i] <= 1'b1;
        entry_data_valid[i] <= 1'b0;
        entry_committed[i] <= 1'b0;
      end else begin
        if (kill[i] || (pop && head == INDEX_WIDTH'(i))) begin
          entry_valid[i] <= 1'b0;
        end
        if (write_here[i]) begin
          entry_data_valid[i] <= 1'b1;
        end
        if (retire_valid && at_or_after(retire_age, entry_age[i])) begin
          entry_committed[i] <= entry_valid[i];
        end
      end
    end
  end

  // Entry payload behind clock gates
  genvar g;
  generate
    for (g = 0; g < L1_DEPTH; g++) begin : gen_entry
      logic address_clk;
      logic data_clk;
      address_t stored_addr;
      mask_t stored_mask;
      age_t stored_age;
      data_t stored_data;

      clock_gate u_address_gate (
        .clk(clk),
        .enable(allocate_here[g] || !rst_n),
        .test_enable(scan_en),
        .gated_clk(address_clk)
      );

      clock_gate u_data_gate (
        .clk(clk),
        .enable(write_here[g] || !rst_n),
        .test_enable(scan_en),
        .gated_clk(data_clk)
      );

      always_ff @(posedge address_clk) begin
        stored_addr <= allocate_addr;
        stored_mask <= allocate_mask;
        stored_age <= allocate_age;
      end

      always_ff @(posedge data_clk) begin
        stored_data <= write_data;
      end

      assign entry_addr[g] = stored_addr;
      assign entry_mask[g] = stored_mask;
      assign entry_age[g] = stored_age;
      assign entry_data[g] = stored_data;
    end
  endgenerate

  // Keep a copy of the head entry, so the spill decision and the macro write start at flops
  logic allocate_at_head;
  logic write_at_head;
  logic retire_at_head;

  assign allocate_at_head = allocate && (count == '0);
  assign write_at_head = write_valid && (count != '0) && (head_age == write_age);
  assign retire_at_head = retire_valid && (count != '0) && at_or_after(retire_age, head_age);

  // Gather the entry behind the head as it will be after this edge
  logic allocate_at_next;
  logic write_at_next;
  logic retire_at_next;
  address_t next_addr;
  mask_t next_mask;
  age_t next_age;
  data_t next_data;
  logic next_data_valid;
  logic next_committed;

  // The 5-bit index covers depth 32, and its top bit is always 0 at depth 16
  /* verilator lint_off WIDTHTRUNC */
  assign allocate_at_next = allocate_here[head_plus];
  assign write_at_next = write_here[head_plus];
  assign retire_at_next = retire_valid && entry_valid[head_plus] && at_or_after(retire_age, entry_age[head_plus]);
  assign next_addr = allocate_at_next ? allocate_addr : entry_addr[head_plus];
  assign next_mask = allocate_at_next ? allocate_mask : entry_mask[head_plus];
  assign next_age = allocate_at_next ? allocate_age : entry_age[head_plus];
  assign next_data = write_at_next ? write_data : entry_data[head_plus];
  assign next_data_valid = !allocate_at_next && (write_at_next || entry_data_valid[head_plus]);
  assign next_committed = !allocate_at_next && (retire_at_next || entry_committed[head_plus]);
  /* verilator lint_on WIDTHTRUNC */
  assign next_location = next_addr[8:3];
  assign head_allocate = allocate_at_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_data_valid <= 1'b0;
      head_committed <= 1'b0;
    end else if (pop) begin
      head_data_valid <= next_data_valid;
      head_committed <= next_committed;
    end else if (allocate_at_head) begin
      head_data_valid <= 1'b0;
      head_committed <= 1'b0;
    end else begin
      head_data_valid <= head_data_valid || write_at_head;
      head_committed <= head_committed || retire_at_head;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_addr <= next_addr;
      head_mask <= next_mask;
      head_age <= next_age;
      head_data <= next_data;
    end else begin
      if (allocate_at_head) begin
        head_addr <= allocate_addr;
        head_mask <= allocate_mask;
        head_age <= allocate_age;
      end
      if (write_at_head) begin
        head_data <= write_data;
      end
    end
  end

  // Oldest unsent entry for the drain
  /* verilator lint_off WIDTHTRUNC */
  assign drain_ready = (count != sent_count) && entry_committed[drain_pointer] && entry_data_valid[drain_pointer];
  /* verilator lint_on WIDTHTRUNC */
  assign drain_addr = entry_addr[drain_pointer];
  assign drain_mask = entry_mask[drain_pointer];
  assign drain_data = entry_data[drain_pointer];

endmodule
