// Crossing data register probe
`timescale 1ns/1ps

module frc_interp_crossing_tb;

  frc_interp_tb bench ();

  localparam logic [7:0] REG_CHECK = 8'h01;
  localparam logic [11:0] PROBE_CHECK = 12'h0F5;
  localparam int REPORT_LIMIT = 3;

  // Counts
  int config_loads = 0;
  int status_loads = 0;
  int config_violations = 0;
  int status_violations = 0;
  int register_resets = 0;
  int register_resets_in_flight = 0;
  int core_resets = 0;
  int core_resets_in_flight = 0;

  // Last edges and resets
  realtime register_edge_time = -1.0;
  bit register_edge_start = 1'b0;
  realtime core_edge_time = -1.0;
  bit core_edge_start = 1'b0;
  realtime status_clock_time = -1.0;
  realtime register_reset_time = -1.0;
  bit register_reset_in_flight = 1'b0;
  realtime core_reset_time = -1.0;
  bit core_reset_in_flight = 1'b0;
  logic [11:0] config_held;
  logic [103:0] status_held;

  initial begin
    config_held = bench.dut.u_handshake_sync.config_source;
    status_held = bench.dut.u_handshake_sync.status_source;
    $display("crossing probe: config_source may change only at a clk_reg edge with config_start high, status_source only at a status_clock edge with status_start high");
  end

  // The first few violations of each register fail the bench, the rest are counted
  // Each illegal change is seen twice, once when it happens and once at the
  // next edge, and the bench stops at ten errors.
  function automatic void violation(input bit status, input string message);
    int count;
    if (status) begin
      status_violations++;
      count = status_violations;
    end else begin
      config_violations++;
      count = config_violations;
    end
    if (count <= REPORT_LIMIT)
      bench.fail({"crossing probe: ", message});
    else
      $display("crossing probe: [%0t] %s", $time, message);
  endfunction

  function automatic string reset_note(input bit status);
    if (!status && $realtime == register_reset_time)
      return register_reset_in_flight ? ", as a register reset fell with the transfer in flight"
                                      : ", as a register reset fell";
    if (status && $realtime == core_reset_time)
      return core_reset_in_flight ? ", as a core reset fell with the transfer in flight"
                                  : ", as a core reset fell";
    return "";
  endfunction

  // Where each transfer stands
  function automatic string config_stage(output bit in_flight);
    logic toggle;
    logic request;
    logic seen;
    logic acknowledge;
    toggle = bench.dut.u_handshake_sync.config_toggle;
    request = bench.dut.u_handshake_sync.config_request;
    seen = bench.dut.u_handshake_sync.config_seen;
    acknowledge = bench.dut.u_handshake_sync.config_ack;
    in_flight = 1'b1;
    if (toggle !== request)
      return "the configuration toggle flipped and still in the core's synchronizer";
    if (request !== seen)
      return bench.dut.u_handshake_sync.core_ready ? "the core loading config_source at its next edge"
                                                   : "the toggle through to the core, which waits for its startup";
    if (seen !== acknowledge)
      return "the core loaded and the acknowledge in the register side's synchronizer";
    in_flight = 1'b0;
    return "no configuration transfer in flight";
  endfunction

  function automatic string status_stage(output bit in_flight);
    logic toggle;
    logic request;
    logic seen;
    logic acknowledge;
    toggle = bench.dut.u_handshake_sync.status_toggle;
    request = bench.dut.u_handshake_sync.status_request;
    seen = bench.dut.u_handshake_sync.status_seen;
    acknowledge = bench.dut.u_handshake_sync.status_ack;
    in_flight = 1'b1;
    if (toggle !== request)
      return "the status toggle flipped and still in the register side's synchronizer";
    if (request !== seen)
      return "the register side loading the snapshot at its next edge";
    if (seen !== acknowledge)
      return "the snapshot loaded and the acknowledge in the core's synchronizer";
    in_flight = 1'b0;
    return "no status transfer in flight";
  endfunction

  // Configuration word, register clock
  always @(posedge bench.clk_reg) begin
    if (bench.dut.u_handshake_sync.config_source !== config_held)
      violation(1'b0, $sformatf("config_source changed from %03h to %03h between clk_reg edges",
                                config_held, bench.dut.u_handshake_sync.config_source));
    config_held = bench.dut.u_handshake_sync.config_source;
    register_edge_time = $realtime;
    register_edge_start = bench.dut.u_handshake_sync.config_start;
  end

  initial forever begin
    @(bench.dut.u_handshake_sync.config_source);
    if ($realtime != register_edge_time)
      violation(1'b0, $sformatf("config_source changed to %03h at %0t, which is no clk_reg edge%s",
                                bench.dut.u_handshake_sync.config_source, $realtime, reset_note(1'b0)));
    else if (!register_edge_start)
      violation(1'b0, $sformatf("config_source changed to %03h at a clk_reg edge with config_start low",
                                bench.dut.u_handshake_sync.config_source));
    else
      config_loads++;
    if ($realtime == register_edge_time)
      config_held = bench.dut.u_handshake_sync.config_source;
  end

  // Status word, gated core clock
  // The start is sampled on clk_core itself, because the gated clock's
  // blocks may run after the core's registers have moved on.
  always @(posedge bench.clk_core) begin
    if (bench.dut.u_handshake_sync.status_source !== status_held)
      violation(1'b1, $sformatf("status_source changed from %026h to %026h between clk_core edges",
                                status_held, bench.dut.u_handshake_sync.status_source));
    status_held = bench.dut.u_handshake_sync.status_source;
    core_edge_time = $realtime;
    core_edge_start = bench.dut.u_handshake_sync.status_start;
  end

  always @(posedge bench.dut.u_handshake_sync.status_clock)
    status_clock_time = $realtime;

  initial forever begin
    @(bench.dut.u_handshake_sync.status_source);
    if ($realtime != status_clock_time || $realtime != core_edge_time)
      violation(1'b1, $sformatf("status_source changed to %026h at %0t, which is no status_clock edge%s",
                                bench.dut.u_handshake_sync.status_source, $realtime, reset_note(1'b1)));
    else if (!core_edge_start)
      violation(1'b1, $sformatf("status_source changed to %026h at a status_clock edge with status_start low",
                                bench.dut.u_handshake_sync.status_source));
    else
      status_loads++;
    if ($realtime == core_edge_time)
      status_held = bench.dut.u_handshake_sync.status_source;
  end

  // Report each reset with the state of its own domain's crossing
  // A reset before the domain's first edge finds only start-up values.
  always @(negedge bench.rst_reg_n) begin
    string stage;
    bit in_flight;
    register_reset_time = $realtime;
    if (register_edge_time < 0.0) begin
      register_reset_in_flight = 1'b0;
      $display("crossing probe: [%0t] register reset before the first clk_reg edge", $time);
    end else begin
      stage = config_stage(in_flight);
      register_reset_in_flight = in_flight;
      register_resets++;
      register_resets_in_flight += int'(in_flight);
      $display("crossing probe: [%0t] register reset %0d with %s (config_source %03h, check_config %03h)",
               $time, register_resets, stage, bench.dut.u_handshake_sync.config_source,
               bench.dut.u_handshake_sync.check_config);
    end
  end

  always @(negedge bench.rst_core_n) begin
    string stage;
    bit in_flight;
    core_reset_time = $realtime;
    if (core_edge_time < 0.0) begin
      core_reset_in_flight = 1'b0;
      $display("crossing probe: [%0t] core reset before the first clk_core edge", $time);
    end else begin
      stage = status_stage(in_flight);
      core_reset_in_flight = in_flight;
      core_resets++;
      core_resets_in_flight += int'(in_flight);
      $display("crossing probe: [%0t] core reset %0d with %s (status_source block count %0d, snapshot %0d)",
               $time, core_resets, stage, bench.dut.u_handshake_sync.status_source[31:0],
               bench.dut.u_handshake_sync.snapshot_block_count);
    end
  end

  // Reset the register side while a CHECK write is crossing
  // The write and the reset go in while the bench waits for pixel pairs, so
  // that its own register traffic never meets them. The reset falls half a
  // core cycle before the core loads the word.
  task automatic reset_during_write();
    int edges;
    wait (bench.pix_segment > 0 || bench.pix_index >= 1000);
    @(negedge bench.clk_reg);
    if (bench.pix_segment > 0 || bench.reg_req !== 1'b0) begin
      bench.fail("crossing probe: the bench left no quiet time for the register reset during a write");
      return;
    end
    $display("crossing probe: [%0t] CHECK write of %03h with a register reset in its transfer", $time, PROBE_CHECK);
    fork
      bench.reg_write_value(REG_CHECK, 32'(PROBE_CHECK));
      begin
        do @(posedge bench.clk_reg);
        while (!(bench.dut.u_handshake_sync.config_start && bench.dut.u_handshake_sync.check_value == PROBE_CHECK));
        do @(negedge bench.clk_core);
        while (!(bench.dut.u_handshake_sync.config_change && bench.dut.u_handshake_sync.core_ready));
        bench.rst_reg_n = 1'b0;
        @(negedge bench.clk_core);
        $display("crossing probe: [%0t] the core loaded check_config %03h at the edge after the reset fell", $time,
                 bench.dut.u_handshake_sync.check_config);
      end
    join
    repeat (4) @(negedge bench.clk_reg);
    @(posedge bench.clk_reg);
    #5.0;
    bench.rst_reg_n = 1'b1;
    $display("crossing probe: [%0t] rst_reg_n released", $time);

    // wait for the reset value to land and the snapshot to return
    edges = 0;
    while (!(bench.dut.u_handshake_sync.core_loaded && !bench.dut.u_handshake_sync.transfer_busy) && edges < 100) begin
      @(negedge bench.clk_reg);
      edges++;
    end
    repeat (20) @(negedge bench.clk_reg);
    $display("crossing probe: [%0t] core holds check_config %03h after the register reset", $time,
             bench.dut.u_handshake_sync.check_config);
    if (edges >= 100)
      bench.fail("crossing probe: no configuration landed after the register reset during a write");
    if (bench.pix_segment > 0 || bench.pix_index >= 2000)
      bench.fail("crossing probe: the register reset during a write ran into the bench's next step");
  endtask

  initial begin
    #1.0;
    if (bench.test_name == "domain_reset")
      reset_during_write();
  end

  // Summary for the make target
  final
    $display("crossing probe: %0d config_source loads, %0d status_source loads, %0d register resets (%0d in flight), %0d core resets (%0d in flight), %0d violations (config_source %0d, status_source %0d)",
             config_loads, status_loads, register_resets, register_resets_in_flight, core_resets,
             core_resets_in_flight, config_violations + status_violations, config_violations, status_violations);

endmodule
