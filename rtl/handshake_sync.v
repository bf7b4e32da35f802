// Configuration and status crossings
module handshake_sync (
    // Register side
    input  wire        clk_reg,
    input  wire        rst_reg_n,
    input  wire [11:0] check_value,
    input  wire        check_written,
    output wire        core_loaded,
    output wire        transfer_busy,
    output reg  [31:0] snapshot_block_count,
    output reg  [31:0] snapshot_work_cycles,
    output reg  [31:0] snapshot_held_cycles,
    output reg  [7:0]  snapshot_frame_count,

    // Core side
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        scan_en,
    input  wire [31:0] block_count,
    input  wire [31:0] work_cycles,
    input  wire [31:0] held_cycles,
    input  wire [7:0]  frame_count,
    output reg         config_loaded,
    output reg  [11:0] check_config
);

    reg          config_toggle;
    reg  [11:0]  config_source;
    reg          write_pending;
    reg          reset_pending;
    reg          busy_previous;
    reg  [1:0]   register_startup;
    reg          config_seen;
    reg  [1:0]   core_startup;
    reg          status_toggle;
    reg  [103:0] status_source;
    reg          status_seen;
    wire         config_ack;
    wire         config_request;
    wire         config_start;
    wire         config_change;
    wire         register_ready;
    wire         core_ready;
    wire         status_ack;
    wire         status_request;
    wire         status_start;
    wire         status_change;
    wire         status_clock;
    wire         snapshot_load;
    wire         snapshot_clock;

    // Configuration source, register clock
    sync_2ff u_config_ack_sync (
        .clk(clk_reg),
        .rst_n(rst_reg_n),
        .data_in(config_seen),
        .data_out(config_ack)
    );

    sync_2ff u_loaded_sync (
        .clk(clk_reg),
        .rst_n(rst_reg_n),
        .data_in(config_loaded),
        .data_out(core_loaded)
    );

    assign transfer_busy = config_toggle ^ config_ack;
    assign register_ready = &register_startup;

    // Start nothing until the synchronizers have filled after a reset, and
    // wait one edge after an acknowledge because the loaded flag may resolve
    // one edge later than the acknowledge.
    assign config_start = register_ready & ~transfer_busy & ~busy_previous & (write_pending | reset_pending | ~core_loaded);

    always @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            register_startup <= 2'd0;
            busy_previous <= 1'b0;
            write_pending <= 1'b0;
            reset_pending <= 1'b1;
            config_toggle <= 1'b0;
        end else begin
            if (!register_ready)
                register_startup <= register_startup + 2'd1;
            busy_previous <= transfer_busy;
            if (check_written)
                write_pending <= 1'b1;
            else if (config_start)
                write_pending <= 1'b0;
            if (config_start) begin
                reset_pending <= 1'b0;
                config_toggle <= ~config_toggle;
            end
        end
    end

    // Keep the data register out of reset. The core may be loading it when
    // the register reset falls, so it changes only where a transfer starts.
    always @(posedge clk_reg) begin
        if (config_start)
            config_source <= check_value;
    end

    // Configuration destination, core clock
    sync_2ff u_config_request_sync (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .data_in(config_toggle),
        .data_out(config_request)
    );

    assign core_ready = &core_startup;
    assign config_change = config_request ^ config_seen;

    // Follow the toggle without taking data for three edges after a core
    // reset. The register side may still believe the old acknowledge then, so
    // its data register is not known to be stable.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_startup <= 2'd0;
            config_seen <= 1'b0;
            config_loaded <= 1'b0;
        end else begin
            if (!core_ready)
                core_startup <= core_startup + 2'd1;
            config_seen <= config_request;
            if (config_change & core_ready)
                config_loaded <= 1'b1;
        end
    end

    always @(posedge clk_core) begin
        if (config_change & core_ready)
            check_config <= config_source;
    end

    // Status source, core clock
    sync_2ff u_status_ack_sync (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .data_in(status_seen),
        .data_out(status_ack)
    );

    assign status_start = core_ready & ~(status_toggle ^ status_ack);

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            status_toggle <= 1'b0;
        else if (status_start)
            status_toggle <= ~status_toggle;
    end

    clock_gate u_status_source_gate (
        .clk(clk_core),
        .enable(status_start),
        .test_enable(scan_en),
        .gated_clock(status_clock)
    );

    // Keep the data register out of reset, because the register side may
    // be loading it when the core reset falls.
    always @(posedge status_clock) begin
        status_source <= {frame_count, held_cycles, work_cycles, block_count};
    end

    // Status destination, register clock
    sync_2ff u_status_request_sync (
        .clk(clk_reg),
        .rst_n(rst_reg_n),
        .data_in(status_toggle),
        .data_out(status_request)
    );

    assign status_change = status_request ^ status_seen;

    always @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n)
            status_seen <= 1'b0;
        else
            status_seen <= status_request;
    end

    // Clear the snapshot while the core has no configuration
    assign snapshot_load = status_change | ~core_loaded;

    clock_gate u_snapshot_gate (
        .clk(clk_reg),
        .enable(snapshot_load),
        .test_enable(scan_en),
        .gated_clock(snapshot_clock)
    );

    always @(posedge snapshot_clock) begin
        if (core_loaded) begin
            snapshot_block_count <= status_source[31:0];
            snapshot_work_cycles <= status_source[63:32];
            snapshot_held_cycles <= status_source[95:64];
            snapshot_frame_count <= status_source[103:96];
        end else begin
            snapshot_block_count <= 32'd0;
            snapshot_work_cycles <= 32'd0;
            snapshot_held_cycles <= 32'd0;
            snapshot_frame_count <= 8'd0;
        end
    end

endmodule
