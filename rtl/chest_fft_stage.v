module chest_fft_stage #(
    parameter WIDTH = 12,
    parameter TAG_WIDTH = 4,
    parameter DEPTH = 256,
    parameter ROTATE = 0,
    parameter SCHEDULE_WIDTH = 9
) (
    input  wire                      clk,
    input  wire                      reset_n,

    input  wire                      in_token,
    input  wire                      in_inverse,
    input  wire [TAG_WIDTH-1:0]      in_tag,
    input  wire [SCHEDULE_WIDTH-1:0] in_schedule,
    input  wire [WIDTH-1:0]          in_real,
    input  wire [WIDTH-1:0]          in_imag,

    input  wire [WIDTH-1:0]          feedback_real,
    input  wire [WIDTH-1:0]          feedback_imag,
    output reg  [WIDTH-1:0]          delay_real,
    output reg  [WIDTH-1:0]          delay_imag,

    output reg                       out_token,
    output reg                       block_inverse,
    output reg  [TAG_WIDTH-1:0]      block_tag,
    output reg  [SCHEDULE_WIDTH-1:0] block_schedule,
    output reg  [WIDTH-1:0]          out_real,
    output reg  [WIDTH-1:0]          out_imag,

    output reg                       saturation,
    output reg                       active
);

    localparam SHIFT = $clog2(DEPTH);

    // position of the block sample at the input
    reg  [8:0] position;
    reg        combine;

    wire [8:0] position_next = in_token ? 9'd0 : position + 9'd1;
    wire       active_next = in_token | (active & (position != 9'd511));

    always @(posedge clk) begin
        if (!reset_n) begin
            position <= 9'd0;
            active <= 1'b0;
            combine <= 1'b0;
            out_token <= 1'b0;
        end else begin
            position <= position_next;
            active <= active_next;
            combine <= active_next & position_next[SHIFT];
            out_token <= active_next & (position_next == DEPTH);
        end
    end

    wire rotate;

    generate
        if (ROTATE) begin : g_rotate
            reg rotate_register;

            always @(posedge clk) begin
                rotate_register <= position_next[SHIFT + 1];
            end

            assign rotate = rotate_register;
        end else begin : g_plain
            assign rotate = 1'b0;
        end
    endgenerate

    // block attributes
    always @(posedge clk) begin
        if (in_token) begin
            block_inverse <= in_inverse;
            block_tag <= in_tag;
            block_schedule <= in_schedule;
        end
    end

    // butterfly: a difference adds the inverted operand and a carry, the -j rotation swaps and negates
    // the later sample, and halving rounds with the earlier operand's lsb as a carry in the same sum,
    // because halves rounded up would bias the output towards tone 0
    wire halve = block_schedule[0];

    wire [WIDTH-1:0] sum_real_operand = rotate ? in_imag : in_real;
    wire [WIDTH-1:0] sum_imag_operand = rotate ? ~in_real : in_imag;
    wire [WIDTH-1:0] difference_real_operand = rotate ? ~in_imag : ~in_real;
    wire [WIDTH-1:0] difference_imag_operand = rotate ? in_real : ~in_imag;

    wire signed [1:0] halve_carry_real = {1'b0, halve & feedback_real[0]};
    wire signed [1:0] halve_carry_imag = {1'b0, halve & feedback_imag[0]};
    wire signed [1:0] rotate_carry = {1'b0, rotate};
    wire signed [1:0] difference_carry = {1'b0, ~rotate};

    wire signed [WIDTH+1:0] sum_real = $signed(feedback_real) + $signed(sum_real_operand) + halve_carry_real;
    wire signed [WIDTH+1:0] sum_imag = $signed(feedback_imag) + $signed(sum_imag_operand) + rotate_carry + halve_carry_imag;
    wire signed [WIDTH+1:0] difference_real = $signed(feedback_real) + $signed(difference_real_operand) + 2'sd1 + halve_carry_real;
    wire signed [WIDTH+1:0] difference_imag = $signed(feedback_imag) + $signed(difference_imag_operand) + difference_carry + halve_carry_imag;

    wire [WIDTH-1:0] sum_real_limited;
    wire [WIDTH-1:0] sum_imag_limited;
    wire [WIDTH-1:0] difference_real_limited;
    wire [WIDTH-1:0] difference_imag_limited;
    wire [3:0]       limited;

    chest_fft_limit #(.WIDTH(WIDTH)) u_sum_real (
        .value     (sum_real),
        .halve     (halve),
        .result    (sum_real_limited),
        .saturated (limited[0])
    );

    chest_fft_limit #(.WIDTH(WIDTH)) u_sum_imag (
        .value     (sum_imag),
        .halve     (halve),
        .result    (sum_imag_limited),
        .saturated (limited[1])
    );

    chest_fft_limit #(.WIDTH(WIDTH)) u_difference_real (
        .value     (difference_real),
        .halve     (halve),
        .result    (difference_real_limited),
        .saturated (limited[2])
    );

    chest_fft_limit #(.WIDTH(WIDTH)) u_difference_imag (
        .value     (difference_imag),
        .halve     (halve),
        .result    (difference_imag_limited),
        .saturated (limited[3])
    );

    // sums leave, differences wait one depth in the delay line
    always @(posedge clk) begin
        if (combine) begin
            out_real <= sum_real_limited;
            out_imag <= sum_imag_limited;
            delay_real <= difference_real_limited;
            delay_imag <= difference_imag_limited;
        end else begin
            out_real <= feedback_real;
            out_imag <= feedback_imag;
            delay_real <= in_real;
            delay_imag <= in_imag;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            saturation <= 1'b0;
        end else begin
            saturation <= combine & (|limited);
        end
    end

endmodule
