module chest_fft_delay #(
    parameter WIDTH = 24,
    parameter DEPTH = 31
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in_sample,
    output wire [WIDTH-1:0] out_sample
);

    reg [WIDTH*DEPTH-1:0] line;

    generate
        if (DEPTH == 1) begin : g_single
            always @(posedge clk) begin
                line <= in_sample;
            end
        end else begin : g_shift
            always @(posedge clk) begin
                line <= {line[WIDTH*(DEPTH-1)-1:0], in_sample};
            end
        end
    endgenerate

    assign out_sample = line[WIDTH*DEPTH-1:WIDTH*(DEPTH-1)];

endmodule
