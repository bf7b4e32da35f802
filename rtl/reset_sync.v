// Reset synchronizer
module reset_sync (
    input  wire clk,
    input  wire reset_pin_n,
    input  wire scan_mode,
    output wire reset_n
);

    wire released;

    // Assert at once, release two edges after the pin
    sync_2ff u_release_sync (
        .clk(clk),
        .rst_n(reset_pin_n),
        .data_in(1'b1),
        .data_out(released)
    );

    // Pass the pin reset in scan mode
    assign reset_n = scan_mode ? reset_pin_n : released;

endmodule
