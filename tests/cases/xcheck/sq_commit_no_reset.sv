// Commit and squash control with commit_valid left out of reset

module sq_commit
  import sq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic retire_valid,
  input  age_t retire_age,
  input  logic squash_valid,
  input  age_t squash_age,

  input  logic [ORDER_POSITION_WIDTH-1:0] order_count,
  input  age_t order_next_age,
  input  logic walk_busy,

  output logic commit_valid,
  output age_t commit_age,

  output logic squash_level_two,
  output logic [ORDER_POSITION_WIDTH-1:0] squash_count,

  output logic boundary_active,
  output age_t boundary_age
);

  // Youngest committed store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_age <= '0;
    end else if (retire_valid) begin
      commit_valid <= 1'b1;
      commit_age <= retire_age;
    end
  end

  // Count the level-two stores at or after the squash age
  // Level-two ages are consecutive, so the distance from the next age is the count. Records the
  // drain has read are committed and always older than the squash age.
  age_t distance;

  assign distance = order_next_age - squash_age;
  assign squash_level_two = squash_valid && (order_count != '0) && (distance != '0) && !distance[AGE_WIDTH-1];
  assign squash_count = squash_level_two ? ORDER_POSITION_WIDTH'(distance) : '0;

  // Hold the boundary through the walk and one cycle after it
  logic walk_guard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_guard <= 1'b0;
      boundary_age <= '0;
    end else begin
      walk_guard <= walk_busy;
      if (squash_level_two) begin
        boundary_age <= squash_age;
      end
    end
  end

  assign boundary_active = walk_busy || walk_guard;

endmodule
