// Two-flop synchronizer
module sync_2ff #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire data_in,
    output wire data_out
);

    reg sync_stage1;
    reg sync_stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_stage1 <= RESET_VALUE;
            sync_stage2 <= RESET_VALUE;
        end else begin
            sync_stage1 <= data_in;
            sync_stage2 <= sync_stage1;
        end
    end

    assign data_out = sync_stage2;

endmodule
