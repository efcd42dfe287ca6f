// Register port host

  int reg_edge_count = 0;
  bit reg_reset_request = 1'b1;
  bit reg_reset_seen = 1'b0;
  realtime reg_reset_end_time = 0.0;

  // Request in flight
  bit reg_busy = 1'b0;
  realtime reg_busy_time = 0.0;
  bit reg_busy_write = 1'b0;
  logic [3:0] reg_busy_addr = '0;
  logic [7:0] reg_busy_wdata = '0;
  int reg_wait_cycles = 0;
  bit reg_late_reported = 1'b0;
  bit reg_just_acked = 1'b0;

  // Command from the cases
  bit reg_command_valid = 1'b0;
  bit reg_command_write = 1'b0;
  logic [3:0] reg_command_addr = '0;
  logic [7:0] reg_command_wdata = '0;
  bit reg_command_done = 1'b0;
  bit reg_command_abandoned = 1'b0;
  logic [7:0] reg_command_rdata = '0;
  int reg_acks = 0;
  realtime last_ack_crossing = 0.0;
  realtime latest_ack_crossing = 0.0;

  // Tell whether a time lies between R, the edge that first samples rst_n low, and the first edge after the reset
  function automatic bit core_reset_at(realtime moment);
    if (core_reset_start_time > moment)
      return 1'b0;
    return core_in_reset || core_reset_end_time > moment;
  endfunction

  // Tell whether a reg_clk edge comes late enough after R to carry an ack raised before R.
  // The clk side clears its ack level at R + 1, and the last reg_clk edge that can sample it high
  // raises reg_ack two reg_clk cycles later, so the latest such ack is 20 ns after R + 1. Edge times
  // are whole picoseconds, and the half picosecond absorbs the rounding of the subtraction.
  function automatic bit ack_within_crossing(realtime edge_time);
    return edge_time - core_reset_start_time <= period_ns + 20.0 + 0.0005;
  endfunction

  // Tell whether an ack may have been raised on the clk side before rst_n fell and crossed after it
  function automatic bit ack_crossed_reset(realtime edge_time);
    return core_reset_start_time > reg_busy_time && edge_time > core_reset_start_time
           && ack_within_crossing(edge_time);
  endfunction

  // Check a completed access against the register model
  function automatic void reg_complete(logic [7:0] rdata, realtime edge_time);
    string what;
    bit crossed;
    bit overtaken;
    what = $sformatf("%s of address %0d", reg_busy_write ? "write" : "read", reg_busy_addr);
    crossed = ack_crossed_reset(edge_time);
    if (crossed) begin
      reg_acks_across_reset++;
      last_ack_crossing = edge_time - core_reset_start_time;
      if (last_ack_crossing > latest_ack_crossing)
        latest_ack_crossing = last_ack_crossing;
    end

    // rst_n can fall between the ack edge and this check half a reg_clk cycle later
    overtaken = core_reset_start_time > edge_time;
    if (reg_busy_write) begin
      if (rdata != 0)
        fail($sformatf("reg_rdata %h on the ack of a write", rdata));
      if (reg_busy_addr == 0 && overtaken) begin
        watermark_write_outstanding = 1'b0;
      end else if (reg_busy_addr == 0) begin
        watermark_known = 1'b1;
        watermark_value = reg_busy_wdata;
        watermark_uncertain = 1'b0;
        watermark_write_outstanding = 1'b0;

        // A write acknowledged while rst_n crosses may have been applied before the reset
        if (crossed && depth_known) begin
          watermark_uncertain = 1'b1;
          watermark_alternative = watermark_reset_value();
        end
      end
    end else begin
      case (reg_busy_addr)
        4'd0: begin
          if (overtaken) begin
            if (watermark_before_reset_known && rdata != watermark_before_reset[7:0]
                && rdata != watermark_before_alternative[7:0])
              fail($sformatf("WATERMARK read %0d just before rst_n, expected %0d", rdata, watermark_before_reset));
          end else if (crossed && watermark_before_reset_known
              && (rdata == watermark_before_reset[7:0] || rdata == watermark_before_alternative[7:0])) begin
            // Read on the clk side before the reset, acknowledged after it
          end else if (!watermark_known) begin
            watermark_known = 1'b1;
            watermark_value = rdata;
          end else if (watermark_uncertain && (rdata == watermark_value || rdata == watermark_alternative)) begin
            watermark_value = rdata;
            watermark_uncertain = 1'b0;
          end else if (rdata != watermark_value[7:0]) begin
            fail($sformatf("WATERMARK read %0d, expected %0d%s", rdata, watermark_value,
                           watermark_uncertain ? $sformatf(" or %0d", watermark_alternative) : ""));
            watermark_value = rdata;
            watermark_uncertain = 1'b0;
          end
        end
        4'd1: begin
          if (!depth_known) begin
            if (rdata < 16 || rdata > 32)
              fail($sformatf("DEPTH read %0d, outside 16 to 32", rdata));
            else begin
              depth_known = 1'b1;
              depth_value = rdata;
            end
          end else if (rdata != depth_value[7:0]) begin
            fail($sformatf("DEPTH read %0d, expected %0d", rdata, depth_value));
          end
        end
        default:
          if (rdata != 0)
            fail($sformatf("address %0d read %h, expected 0", reg_busy_addr, rdata));
      endcase
    end
    reg_command_rdata = rdata;
    reg_command_done = 1'b1;
    reg_busy = 1'b0;
    reg_just_acked = 1'b1;
  endfunction

  // Check the register outputs after the last reg_clk edge
  function automatic void reg_check_outputs();
    realtime edge_time;
    bit qualified;
    edge_time = $realtime - 5.0;
    if (!reg_reset_seen) begin
      if (reg_rst_n === 1'b0)
        reg_reset_seen = 1'b1;
      return;
    end
    if (reg_rst_n === 1'b0) begin
      if (reg_ack !== 1'b0 || reg_rdata != 0)
        fail($sformatf("register outputs not 0 in reg_rst_n reset (ack %b rdata %h)", reg_ack, reg_rdata));
      return;
    end
    if (reg_ack === 1'b1) begin
      reg_acks++;
      if (!reg_busy) begin
        fail($sformatf("reg_ack without a request (rdata %h)", reg_rdata));
      end else begin
        if (core_reset_at(edge_time) && !ack_within_crossing(edge_time))
          fail($sformatf("reg_ack %0.3f ns after R while rst_n holds the clk domain in reset, limit %0.3f ns",
                         edge_time - core_reset_start_time, period_ns + 20.0));
        else if (!ack_within_crossing(edge_time) && edge_time < core_reset_end_time + 24.0 * period_ns)
          fail($sformatf("reg_ack %0.1f ns after the clk domain left reset, inside its 24-cycle wait",
                         edge_time - core_reset_end_time));
        reg_complete(reg_rdata, edge_time);
      end
      return;
    end
    if (reg_ack !== 1'b0)
      fail("reg_ack unknown");
    if (reg_rdata != 0)
      fail($sformatf("reg_rdata %h without reg_ack", reg_rdata));

    // Count the cycles of a request in which neither domain is in reset. Allow 30 ns after rst_n
    // for the reset state to cross into reg_clk.
    if (reg_busy) begin
      qualified = !core_reset_at(edge_time) && edge_time > core_reset_end_time + 30.0
                  && edge_time > reg_reset_end_time;
      if (qualified)
        reg_wait_cycles++;
      if (reg_wait_cycles > 10 && !reg_late_reported) begin
        reg_late_reported = 1'b1;
        fail($sformatf("no reg_ack within 10 reg_clk cycles for the %s of address %0d",
                       reg_busy_write ? "write" : "read", reg_busy_addr));
      end
    end
  endfunction

  // Drive the register inputs for the next reg_clk edge
  function automatic void reg_drive_inputs();
    logic [63:0] word;
    word = random_word();
    if (reg_reset_request) begin
      reg_rst_n = 1'b0;
      if (reg_busy) begin
        if (reg_busy_write && reg_busy_addr == 0) begin
          watermark_uncertain = 1'b1;
          watermark_alternative = reg_busy_wdata;
          watermark_write_outstanding = 1'b0;
        end
        reg_busy = 1'b0;
        reg_command_abandoned = 1'b1;
        reg_command_done = 1'b1;
      end
      reg_req = 1'b0;
      reg_write = word[0];
      reg_addr = word[4:1];
      reg_wdata = word[12:5];
      reg_just_acked = 1'b0;
      return;
    end
    // A waiting request is raised at the first edge that samples reg_rst_n high
    if (reg_rst_n === 1'b0) begin
      reg_rst_n = 1'b1;
      reg_reset_end_time = $realtime + 5.0;
    end
    if (reg_busy)
      return;
    if (reg_just_acked || reg_req === 1'b1) begin
      reg_just_acked = 1'b0;
      reg_req = 1'b0;
      return;
    end
    if (reg_command_valid) begin
      reg_command_valid = 1'b0;
      reg_busy = 1'b1;
      reg_busy_time = $realtime + 5.0;
      reg_busy_write = reg_command_write;
      reg_busy_addr = reg_command_addr;
      reg_busy_wdata = reg_command_wdata;
      reg_wait_cycles = 0;
      reg_late_reported = 1'b0;
      reg_req = 1'b1;
      reg_write = reg_command_write;
      reg_addr = reg_command_addr;
      reg_wdata = reg_command_wdata;
      if (reg_command_write && reg_command_addr == 0) begin
        watermark_write_outstanding = 1'b1;
        watermark_write_value = reg_command_wdata;
      end
      return;
    end
    reg_write = word[0];
    reg_addr = word[4:1];
    reg_wdata = word[12:5];
  endfunction

  task automatic reg_start(bit write, logic [3:0] addr, logic [7:0] wdata);
    while (reg_command_valid || reg_busy)
      @(cycle_done);
    reg_command_write = write;
    reg_command_addr = addr;
    reg_command_wdata = wdata;
    reg_command_done = 1'b0;
    reg_command_abandoned = 1'b0;
    reg_command_valid = 1'b1;
  endtask

  task automatic reg_finish(output logic [7:0] rdata);
    int guard;
    guard = 0;
    while (!reg_command_done && guard < 4000) begin
      @(cycle_done);
      guard++;
    end
    if (!reg_command_done)
      fail("register access never completed");
    rdata = reg_command_rdata;
  endtask

  task automatic reg_access(bit write, logic [3:0] addr, logic [7:0] wdata, output logic [7:0] rdata);
    reg_start(write, addr, wdata);
    reg_finish(rdata);
  endtask

  task automatic write_watermark(int value);
    logic [7:0] rdata;
    reg_access(1'b1, 4'd0, 8'(value), rdata);
    reg_access(1'b0, 4'd0, 8'd0, rdata);
    $display("  WATERMARK now %0d", rdata);
  endtask

  task automatic wait_reg_edges(int count);
    int target;
    target = reg_edge_count + count;
    while (reg_edge_count < target)
      @(cycle_done);
  endtask
