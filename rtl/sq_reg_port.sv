// Register port bridge

module sq_reg_port #(
  parameter int L1_DEPTH = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  input  logic       reg_req,
  input  logic       reg_write,
  input  logic [3:0] reg_addr,
  input  logic [7:0] reg_wdata,
  output logic       reg_ack,
  output logic [7:0] reg_rdata,
  output logic [7:0] watermark
);

  localparam logic [7:0] WATERMARK_RESET = 8'((2 * L1_DEPTH) / 3);
  localparam logic [7:0] DEPTH_VALUE = 8'(L1_DEPTH);
  localparam logic [3:0] WATERMARK_ADDRESS = 4'd0;
  localparam logic [3:0] DEPTH_ADDRESS = 4'd1;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGE,
    RELEASE
  } request_state_t;

  // Requester side (reg_clk)
  request_state_t request_state;
  logic request_level;
  logic hold_write;
  logic [3:0] hold_address;
  logic [7:0] hold_wdata;
  logic acknowledge_synced;
  logic core_ready_synced;
  logic accept;
  logic complete;

  // Register side (clk)
  logic request_synced;
  logic acknowledge_level;
  logic core_ready;
  logic [4:0] hold_off_count;
  logic serve_enable;
  logic perform;
  logic [7:0] read_value;
  logic [7:0] hold_rdata;

  // Bring the clk side's ack and reset state into reg_clk
  synchronizer acknowledge_synchronizer (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_synced)
  );

  synchronizer core_ready_synchronizer (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (core_ready),
    .data_out (core_ready_synced)
  );

  // Take a new request only once the clk side is out of reset and has dropped its ack.
  // Both synchronizers restart at 0 after reg_rst_n, so the ack is known again by the time
  // core_ready_synced rises.
  assign accept = (request_state == IDLE) & reg_req & core_ready_synced & ~acknowledge_synced;
  assign complete = (request_state == REQUEST) & acknowledge_synced & core_ready_synced;

  // Step the requester handshake
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_state <= IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 8'd0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= 8'd0;
      case (request_state)
        IDLE: begin
          if (accept) begin
            request_state <= REQUEST;
            request_level <= 1'b1;
          end
        end
        REQUEST: begin
          if (complete) begin
            request_state <= ACKNOWLEDGE;
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= hold_rdata;
          end
        end
        ACKNOWLEDGE: begin
          request_state <= RELEASE;
        end
        RELEASE: begin
          if (!acknowledge_synced) begin
            request_state <= IDLE;
          end
        end
        default: begin
          request_state <= IDLE;
        end
      endcase
    end
  end

  // Hold the request fields for the clk side.
  // These registers have no reset on purpose: clearing them on reg_rst_n could change them
  // while the clk side still sees the old request and is capturing them.
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      hold_write <= reg_write;
      hold_address <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Bring the request level into clk
  synchronizer request_synchronizer (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_level),
    .data_out (request_synced)
  );

  // Hold off serving for 24 clk cycles (28 ns) after rst_n.
  // The reg_clk side can still complete a request on an ack raised just before rst_n, up to two
  // reg_clk cycles later, and samples hold_rdata then. By the end of the wait that request level
  // has dropped, so the request is not served again and hold_rdata stays stable.
  localparam logic [4:0] HOLD_OFF_CYCLES = 5'd24;

  assign serve_enable = (hold_off_count == HOLD_OFF_CYCLES);

  // Serve the request once per request level
  assign perform = request_synced & ~acknowledge_level & serve_enable;

  always_comb begin
    case (hold_address)
      WATERMARK_ADDRESS: read_value = watermark;
      DEPTH_ADDRESS: read_value = DEPTH_VALUE;
      default: read_value = 8'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      hold_off_count <= 5'd0;
      acknowledge_level <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      if (!serve_enable) begin
        hold_off_count <= hold_off_count + 5'd1;
      end
      if (perform) begin
        acknowledge_level <= 1'b1;
      end else if (!request_synced) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  // Capture the read value.
  // This register has no reset because rst_n could otherwise change it while the reg_clk side
  // samples it.
  always_ff @(posedge clk) begin
    if (perform) begin
      hold_rdata <= hold_write ? 8'd0 : read_value;
    end
  end

  // Update WATERMARK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watermark <= WATERMARK_RESET;
    end else if (perform & hold_write & (hold_address == WATERMARK_ADDRESS)) begin
      watermark <= hold_wdata;
    end
  end

endmodule
