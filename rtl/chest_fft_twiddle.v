module chest_fft_twiddle #(
    parameter WIDTH = 12,
    parameter BLOCK = 512
) (
    input  wire             clk,
    input  wire             reset_n,

    input  wire             in_token,
    input  wire [WIDTH-1:0] in_real,
    input  wire [WIDTH-1:0] in_imag,

    output reg              out_token,
    output reg  [WIDTH-1:0] out_real,
    output reg  [WIDTH-1:0] out_imag,

    output reg              saturation,
    output reg              active
);

    // position of the block sample at the input
    reg  [8:0] position;
    reg        product_valid;

    wire [8:0] position_next = in_token ? 9'd0 : position + 9'd1;
    wire       active_next = in_token | (active & (position != 9'd511));

    always @(posedge clk) begin
        if (!reset_n) begin
            position <= 9'd0;
            active <= 1'b0;
            product_valid <= 1'b0;
            out_token <= 1'b0;
        end else begin
            position <= position_next;
            active <= active_next;
            product_valid <= active;
            out_token <= active_next & (position_next == 9'd1);
        end
    end

    // coefficient of the next sample
    wire [29:0] twiddle;

    chest_fft_twiddle_rom #(
        .BLOCK (BLOCK)
    ) u_rom (
        .index   (position_next),
        .twiddle (twiddle)
    );

    reg signed [14:0] coefficient_real;
    reg signed [14:0] coefficient_imag;

    always @(posedge clk) begin
        coefficient_real <= twiddle[29:15];
        coefficient_imag <= twiddle[14:0];
    end

    // partial products, with each coefficient split at bit 7 so that the first cycle holds half a multiplier
    wire signed [WIDTH-1:0] sample_real = in_real;
    wire signed [WIDTH-1:0] sample_imag = in_imag;
    wire signed [7:0]       coefficient_real_high = coefficient_real[14:7];
    wire signed [7:0]       coefficient_real_low = {1'b0, coefficient_real[6:0]};
    wire signed [7:0]       coefficient_imag_high = coefficient_imag[14:7];
    wire signed [7:0]       coefficient_imag_low = {1'b0, coefficient_imag[6:0]};

    reg signed [WIDTH+7:0] real_by_real_high;
    reg signed [WIDTH+7:0] real_by_real_low;
    reg signed [WIDTH+7:0] imag_by_imag_high;
    reg signed [WIDTH+7:0] imag_by_imag_low;
    reg signed [WIDTH+7:0] real_by_imag_high;
    reg signed [WIDTH+7:0] real_by_imag_low;
    reg signed [WIDTH+7:0] imag_by_real_high;
    reg signed [WIDTH+7:0] imag_by_real_low;

    always @(posedge clk) begin
        real_by_real_high <= sample_real * coefficient_real_high;
        real_by_real_low <= sample_real * coefficient_real_low;
        imag_by_imag_high <= sample_imag * coefficient_imag_high;
        imag_by_imag_low <= sample_imag * coefficient_imag_low;
        real_by_imag_high <= sample_real * coefficient_imag_high;
        real_by_imag_low <= sample_real * coefficient_imag_low;
        imag_by_real_high <= sample_imag * coefficient_real_high;
        imag_by_real_low <= sample_imag * coefficient_real_low;
    end

    // sums, rounding by 13 bits and saturation
    wire signed [WIDTH+15:0] product_real = ((real_by_real_high - imag_by_imag_high) <<< 7) + real_by_real_low - imag_by_imag_low + 4096;
    wire signed [WIDTH+15:0] product_imag = ((real_by_imag_high + imag_by_real_high) <<< 7) + real_by_imag_low + imag_by_real_low + 4096;

    wire signed [WIDTH+2:0] scaled_real = product_real[WIDTH+15:13];
    wire signed [WIDTH+2:0] scaled_imag = product_imag[WIDTH+15:13];

    wire real_high = ~scaled_real[WIDTH+2] & (|scaled_real[WIDTH+1:WIDTH-1]);
    wire real_low = scaled_real[WIDTH+2] & ~(&scaled_real[WIDTH+1:WIDTH-1]);
    wire imag_high = ~scaled_imag[WIDTH+2] & (|scaled_imag[WIDTH+1:WIDTH-1]);
    wire imag_low = scaled_imag[WIDTH+2] & ~(&scaled_imag[WIDTH+1:WIDTH-1]);

    always @(posedge clk) begin
        out_real <= real_high ? {1'b0, {(WIDTH-1){1'b1}}} : real_low ? {1'b1, {(WIDTH-1){1'b0}}} : scaled_real[WIDTH-1:0];
        out_imag <= imag_high ? {1'b0, {(WIDTH-1){1'b1}}} : imag_low ? {1'b1, {(WIDTH-1){1'b0}}} : scaled_imag[WIDTH-1:0];
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            saturation <= 1'b0;
        end else begin
            saturation <= product_valid & (real_high | real_low | imag_high | imag_low);
        end
    end

endmodule
