module chest_fft_limit #(
    parameter WIDTH = 12
) (
    input  wire [WIDTH+1:0] value,
    input  wire             halve,
    output wire [WIDTH-1:0] result,
    output wire             saturated
);

    // the rounding bit is already in value when halving
    wire [WIDTH:0] scaled = halve ? value[WIDTH+1:1] : value[WIDTH:0];

    wire high = ~scaled[WIDTH] & scaled[WIDTH-1];
    wire low = scaled[WIDTH] & ~scaled[WIDTH-1];

    assign saturated = high | low;
    assign result = high ? {1'b0, {(WIDTH-1){1'b1}}} : low ? {1'b1, {(WIDTH-1){1'b0}}} : scaled[WIDTH-1:0];

endmodule
