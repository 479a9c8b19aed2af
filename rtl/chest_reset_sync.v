module chest_reset_sync (
    input  wire clk,
    input  wire async_reset_n,
    input  wire scan_mode,
    output wire reset_n
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= async_reset_n;
        second_stage <= first_stage;
    end

    // scan test drives the reset straight from its port
    assign reset_n = scan_mode ? async_reset_n : second_stage;

endmodule
