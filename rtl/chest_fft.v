module chest_fft #(
    parameter FFT_WIDTH = 12,
    parameter TAG_WIDTH = 4
) (
    input  wire                 clk,
    input  wire                 reset_n,
    input  wire                 scan_en,

    input  wire                 in_valid,
    input  wire                 in_first,
    input  wire                 in_inverse,
    input  wire [TAG_WIDTH-1:0] in_tag,
    input  wire [8:0]           in_schedule,
    input  wire [FFT_WIDTH-1:0] in_real,
    input  wire [FFT_WIDTH-1:0] in_imag,

    output reg                  out_valid,
    output reg                  out_first,
    output reg  [8:0]           out_position,
    output reg                  out_inverse,
    output reg  [TAG_WIDTH-1:0] out_tag,
    output reg  [FFT_WIDTH-1:0] out_real,
    output reg  [FFT_WIDTH-1:0] out_imag,
    output reg                  saturation
);

    localparam W = FFT_WIDTH;

    // in_first to out_first in cycles, counting the input register, the stages, the twiddles and the output register
    localparam D_ENGINE = 530;

    // stage outputs
    wire                 stage1_token, stage2_token, stage3_token, stage4_token, stage5_token;
    wire                 stage6_token, stage7_token, stage8_token, stage9_token;
    wire                 stage1_inverse, stage2_inverse, stage3_inverse, stage4_inverse, stage5_inverse;
    wire                 stage6_inverse, stage7_inverse, stage8_inverse, stage9_inverse;
    wire [TAG_WIDTH-1:0] stage1_tag, stage2_tag, stage3_tag, stage4_tag, stage5_tag;
    wire [TAG_WIDTH-1:0] stage6_tag, stage7_tag, stage8_tag, stage9_tag;
    wire [8:0]           stage1_schedule;
    wire [7:0]           stage2_schedule;
    wire [6:0]           stage3_schedule;
    wire [5:0]           stage4_schedule;
    wire [4:0]           stage5_schedule;
    wire [3:0]           stage6_schedule;
    wire [2:0]           stage7_schedule;
    wire [1:0]           stage8_schedule;
    wire                 stage9_schedule;
    wire [W-1:0]         stage1_real, stage2_real, stage3_real, stage4_real, stage5_real;
    wire [W-1:0]         stage6_real, stage7_real, stage8_real, stage9_real;
    wire [W-1:0]         stage1_imag, stage2_imag, stage3_imag, stage4_imag, stage5_imag;
    wire [W-1:0]         stage6_imag, stage7_imag, stage8_imag, stage9_imag;
    wire [W-1:0]         stage1_delay_real, stage2_delay_real, stage3_delay_real, stage4_delay_real, stage5_delay_real;
    wire [W-1:0]         stage6_delay_real, stage7_delay_real, stage8_delay_real, stage9_delay_real;
    wire [W-1:0]         stage1_delay_imag, stage2_delay_imag, stage3_delay_imag, stage4_delay_imag, stage5_delay_imag;
    wire [W-1:0]         stage6_delay_imag, stage7_delay_imag, stage8_delay_imag, stage9_delay_imag;
    wire [W-1:0]         stage1_feedback_real, stage2_feedback_real, stage3_feedback_real, stage4_feedback_real, stage5_feedback_real;
    wire [W-1:0]         stage6_feedback_real, stage7_feedback_real, stage8_feedback_real, stage9_feedback_real;
    wire [W-1:0]         stage1_feedback_imag, stage2_feedback_imag, stage3_feedback_imag, stage4_feedback_imag, stage5_feedback_imag;
    wire [W-1:0]         stage6_feedback_imag, stage7_feedback_imag, stage8_feedback_imag, stage9_feedback_imag;
    wire [9:1]           stage_saturation;
    wire [9:1]           stage_active;

    // twiddle outputs
    wire                 twiddle2_token, twiddle4_token, twiddle6_token, twiddle8_token;
    wire [W-1:0]         twiddle2_real, twiddle4_real, twiddle6_real, twiddle8_real;
    wire [W-1:0]         twiddle2_imag, twiddle4_imag, twiddle6_imag, twiddle8_imag;
    wire [3:0]           twiddle_saturation;
    wire [3:0]           twiddle_active;

    // a block is in the engine
    wire busy = (|stage_active) | (|twiddle_active) | out_valid;

    // input register, with I and Q swapped for the inverse direction
    wire         start_token = in_valid & in_first;
    wire         input_swap = in_first ? in_inverse : stage1_inverse;
    reg  [W-1:0] input_real;
    reg  [W-1:0] input_imag;

    always @(posedge clk) begin
        input_real <= input_swap ? in_imag : in_real;
        input_imag <= input_swap ? in_real : in_imag;
    end

    // stage 1
    chest_fft_stage #(
        .WIDTH          (W),
        .TAG_WIDTH      (TAG_WIDTH),
        .DEPTH          (256),
        .ROTATE         (0),
        .SCHEDULE_WIDTH (9)
    ) u_stage1 (
        .clk            (clk),
        .reset_n        (reset_n),
        .in_token       (start_token),
        .in_inverse     (in_inverse),
        .in_tag         (in_tag),
        .in_schedule    (in_schedule),
        .in_real        (input_real),
        .in_imag        (input_imag),
        .feedback_real  (stage1_feedback_real),
        .feedback_imag  (stage1_feedback_imag),
        .delay_real     (stage1_delay_real),
        .delay_imag     (stage1_delay_imag),
        .out_token      (stage1_token),
        .block_inverse  (stage1_inverse),
        .block_tag      (stage1_tag),
        .block_schedule (stage1_schedule),
        .out_real       (stage1_real),
        .out_imag       (stage1_imag),
        .saturation     (stage_saturation[1]),
        .active         (stage_active[1])
    );

    // stage 2
    chest_fft_stage #(
        .WIDTH          (W),
        .TAG_WIDTH      (TAG_WIDTH),
        .DEPTH          (128),
        .ROTATE         (1),
        .SCHEDULE_WIDTH (8)
    ) u_stage2 (
        .clk            (clk),
        .reset_n        (reset_n),
        .in_token       (stage1_token),
        .in_inverse     (stage1_inverse),
        .in_tag         (stage1_tag),
        .in_schedule    (stage1_schedule[8:1]),
        .in_real        (stage1_real),
        .in_imag        (stage1_imag),
        .feedback_real  (stage2_feedback_real),
        .feedback_imag  (stage2_feedback_imag),
        .delay_real     (stage2_delay_real),
        .delay_imag     (stage2_delay_imag),
        .out_token      (stage2_token),
        .block_inverse  (stage2_inverse),
        .block_tag      (stage2_tag),
        .block_schedule (stage2_schedule),
        .out_real       (stage2_real),
        .out_imag       (stage2_imag),
        .saturation     (stage_saturation[2]),
        .active         (stage_active[2])
    );

    chest_fft_twiddle #(
        .WIDTH (W),
        .BLOCK (512)
    ) u_twiddle2 (
        .clk        (clk),
        .reset_n    (reset_n),
        .in_token   (stage2_token),
        .in_real    (stage2_real),
        .in_imag    (stage2_imag),
        .out_token  (twiddle2_token),
        .out_real   (twiddle2_real),
        .out_imag   (twiddle2_imag),
        .saturation (twiddle_saturation[0]),
        .active     (twiddle_active[0])
    );

    // stage 3
    chest_fft_stage #(
        .WIDTH          (W),
        .TAG_WIDTH      (TAG_WIDTH),
        .DEPTH          (64),
        .ROTATE         (0),
        .SCHEDULE_WIDTH (7)
    ) u_stage3 (
        .clk            (clk),
        .reset_n        (reset_n),
        .in_token       (twiddle2_token),
        .in_inverse     (stage2_inverse),
        .in_tag         (stage2_tag),
        .in_schedule    (stage2_schedule[7:1]),
        .in_real        (twiddle2_real),
        .in_imag        (twiddle2_imag),
        .feedback_real  (stage3_feedback_real),
        .feedback_imag  (stage3_feedback_imag),
        .delay_real     (stage3_delay_real),
        .delay_imag     (stage3_delay_imag),
        .out_token      (stage3_token),
        .block_inverse  (stage3_inverse),
        .block_tag      (stage3_tag),
        .block_schedule (stage3_schedule),
        .out_real       (stage3_real),
        .out_imag       (stage3_imag),
        .saturation     (stage_saturation[3]),
        .active         (stage_active[3])
    );

    // stage 4
    chest_fft_stage #(
        .WIDTH          (W),
        .TAG_WIDTH      (TAG_WIDTH),
        .DEPTH          (32),
        .ROTATE         (1),
        .SCHEDULE_WIDTH (6)
    ) u_stage4 (
        .clk            (clk),
        .reset_n        (reset_n),
        .in_token       (stage3_token),
        .in_inverse     (stage3_inverse),
        .in_tag         (stage3_tag),
        .in_schedule    (stage3_schedule[6:1]),
        .in_real        (stage3_real),
        .in_imag        (stage3_imag),
        .feedback_real  (stage4_feedback_real),
        .feedback_imag  (stage4_feedback_imag),
        .delay_real     (stage4_delay_real),
        .delay_imag     (stage4_delay_imag),
        .out_token      (stage4_token),
        .block_inverse  (stage4_inverse),
        .block_tag      (stage4_tag),
        .block_schedule (stage4_schedule),
        .out_real       (stage4_real),
        .out_imag       (stage4_imag),
        .saturation     (stage_saturation[4]),
        .active         (stage_active[4])
    );

    chest_fft_twiddle #(
        .WIDTH (W),
        .BLOCK (128)
    ) u_twiddle4 (
        .clk        (clk),
        .reset_n    (reset_n),
        .in_token   (stage4_token),
        .in_real    (stage4_real),
        .in_imag    (stage4_imag),
        .out_token  (twiddle4_token),
        .out_real   (twiddle4_real),
        .out_imag   (twiddle4_imag),
        .saturation (twiddle_saturation[1]),
        .active     (twiddle_active[1])
    );

    // stage 5
    chest_fft_stage #(
        .WIDTH          (W),
        .TAG_WIDTH      (TAG_WIDTH),
        .DEPTH          (16),
        .ROTATE         (0),
        .SCHEDULE_WIDTH (5)
    ) u_stage5 (
        .clk            (clk),
        .reset_n        (reset_n),
        .in_token       (twiddle4_token),
        .in_inverse     (stage4_inverse),
        .in_tag         (stage4_tag),
        .in_schedule    (stage4_schedule[5:1]),
        .in_real        (twiddle4_real),
        .in_imag        (twiddle4_imag),
        .feedback_real  (stage5_feedback_real),
        .feedback_imag  (stage5_feedback_imag),
        .delay_real     (stage5_delay_real),
        .delay_imag     (stage5_delay_imag),
        .out_token      (stage5_token),
        .block_inverse  (stage5_inverse),
        .block_tag      (stage5_tag),
        .block_schedule (stage5_schedule),
        .out_real       (stage5_real),
        .out_imag       (stage5_imag),
        .saturation     (stage_saturation[5]),
        .active         (stage_active[5])
    );

    // stage 6
    chest_fft_stage #(
        .WIDTH          (W),
        .TAG_WIDTH      (TAG_WIDTH),
        .DEPTH          (8),
        .ROTATE         (1),
        .SCHEDULE_WIDTH (4)
    ) u_stage6 (
        .clk            (clk),
        .reset_n        (reset_n),
        .in_token       (stage5_token),
        .in_inverse     (stage5_inverse),
        .in_tag         (stage5_tag),
        .in_schedule    (stage5_schedule[4:1]),
        .in_real        (stage5_real),
        .in_imag        (stage5_imag),
        .feedback_real  (stage6_feedback_real),
        .feedback_imag  (stage6_feedback_imag),
        .delay_real     (stage6_delay_real),
        .delay_imag     (stage6_delay_imag),
        .out_token      (stage6_token),
        .block_inverse  (stage6_inverse),
        .block_tag      (stage6_tag),
        .block_schedule (stage6_schedule),
        .out_real       (stage6_real),
        .out_imag       (stage6_imag),
        .saturation     (stage_saturation[6]),
        .active         (stage_active[6])
    );

    chest_fft_twiddle #(
        .WIDTH (W),
        .BLOCK (32)
    ) u_twiddle6 (
        .clk        (clk),
        .reset_n    (reset_n),
        .in_token   (stage6_token),
        .in_real    (stage6_real),
        .in_imag    (stage6_imag),
        .out_token  (twiddle6_token),
        .out_real   (twiddle6_real),
        .out_imag   (twiddle6_imag),
        .saturation (twiddle_saturation[2]),
        .active     (twiddle_active[2])
    );

    // stage 7
    chest_fft_stage #(
        .WIDTH          (W),
        .TAG_WIDTH      (TAG_WIDTH),
        .DEPTH          (4),
        .ROTATE         (0),
        .SCHEDULE_WIDTH (3)
    ) u_stage7 (
        .clk            (clk),
        .reset_n        (reset_n),
        .in_token       (twiddle6_token),
        .in_inverse     (stage6_inverse),
        .in_tag         (stage6_tag),
        .in_schedule    (stage6_schedule[3:1]),
        .in_real        (twiddle6_real),
        .in_imag        (twiddle6_imag),
        .feedback_real  (stage7_feedback_real),
        .feedback_imag  (stage7_feedback_imag),
        .delay_real     (stage7_delay_real),
        .delay_imag     (stage7_delay_imag),
        .out_token      (stage7_token),
        .block_inverse  (stage7_inverse),
        .block_tag      (stage7_tag),
        .block_schedule (stage7_schedule),
        .out_real       (stage7_real),
        .out_imag       (stage7_imag),
        .saturation     (stage_saturation[7]),
        .active         (stage_active[7])
    );

    // stage 8
    chest_fft_stage #(
        .WIDTH          (W),
        .TAG_WIDTH      (TAG_WIDTH),
        .DEPTH          (2),
        .ROTATE         (1),
        .SCHEDULE_WIDTH (2)
    ) u_stage8 (
        .clk            (clk),
        .reset_n        (reset_n),
        .in_token       (stage7_token),
        .in_inverse     (stage7_inverse),
        .in_tag         (stage7_tag),
        .in_schedule    (stage7_schedule[2:1]),
        .in_real        (stage7_real),
        .in_imag        (stage7_imag),
        .feedback_real  (stage8_feedback_real),
        .feedback_imag  (stage8_feedback_imag),
        .delay_real     (stage8_delay_real),
        .delay_imag     (stage8_delay_imag),
        .out_token      (stage8_token),
        .block_inverse  (stage8_inverse),
        .block_tag      (stage8_tag),
        .block_schedule (stage8_schedule),
        .out_real       (stage8_real),
        .out_imag       (stage8_imag),
        .saturation     (stage_saturation[8]),
        .active         (stage_active[8])
    );

    chest_fft_twiddle #(
        .WIDTH (W),
        .BLOCK (8)
    ) u_twiddle8 (
        .clk        (clk),
        .reset_n    (reset_n),
        .in_token   (stage8_token),
        .in_real    (stage8_real),
        .in_imag    (stage8_imag),
        .out_token  (twiddle8_token),
        .out_real   (twiddle8_real),
        .out_imag   (twiddle8_imag),
        .saturation (twiddle_saturation[3]),
        .active     (twiddle_active[3])
    );

    // stage 9
    chest_fft_stage #(
        .WIDTH          (W),
        .TAG_WIDTH      (TAG_WIDTH),
        .DEPTH          (1),
        .ROTATE         (0),
        .SCHEDULE_WIDTH (1)
    ) u_stage9 (
        .clk            (clk),
        .reset_n        (reset_n),
        .in_token       (twiddle8_token),
        .in_inverse     (stage8_inverse),
        .in_tag         (stage8_tag),
        .in_schedule    (stage8_schedule[1:1]),
        .in_real        (twiddle8_real),
        .in_imag        (twiddle8_imag),
        .feedback_real  (stage9_feedback_real),
        .feedback_imag  (stage9_feedback_imag),
        .delay_real     (stage9_delay_real),
        .delay_imag     (stage9_delay_imag),
        .out_token      (stage9_token),
        .block_inverse  (stage9_inverse),
        .block_tag      (stage9_tag),
        .block_schedule (stage9_schedule),
        .out_real       (stage9_real),
        .out_imag       (stage9_imag),
        .saturation     (stage_saturation[9]),
        .active         (stage_active[9])
    );
    // stage 1 delay, two samples a word
    wire        stage1_write_enable;
    wire [6:0]  stage1_write_address;
    wire [63:0] stage1_write_data;
    wire        stage1_read_enable;
    wire [6:0]  stage1_read_address;
    wire [63:0] stage1_read_data;

    chest_fft_memory_port #(
        .SAMPLE_WIDTH  (2 * W),
        .ADDRESS_WIDTH (7),
        .PAIRED        (1)
    ) u_stage1_port (
        .clk             (clk),
        .reset_n         (reset_n),
        .enable          (busy),
        .delay_sample    ({stage1_delay_real, stage1_delay_imag}),
        .feedback_sample ({stage1_feedback_real, stage1_feedback_imag}),
        .write_enable    (stage1_write_enable),
        .write_address   (stage1_write_address),
        .write_data      (stage1_write_data),
        .read_enable     (stage1_read_enable),
        .read_address    (stage1_read_address),
        .read_data       (stage1_read_data)
    );

    chest_rf_128x64 u_stage1_delay (
        .clk           (clk),
        .read_enable   (stage1_read_enable),
        .read_address  (stage1_read_address),
        .read_data     (stage1_read_data),
        .write_enable  (stage1_write_enable),
        .write_address (stage1_write_address),
        .write_data    (stage1_write_data)
    );

    // stage 2 delay
    wire        stage2_write_enable;
    wire [6:0]  stage2_write_address;
    wire [63:0] stage2_write_data;
    wire        stage2_read_enable;
    wire [6:0]  stage2_read_address;
    wire [63:0] stage2_read_data;

    chest_fft_memory_port #(
        .SAMPLE_WIDTH  (2 * W),
        .ADDRESS_WIDTH (7),
        .PAIRED        (0)
    ) u_stage2_port (
        .clk             (clk),
        .reset_n         (reset_n),
        .enable          (busy),
        .delay_sample    ({stage2_delay_real, stage2_delay_imag}),
        .feedback_sample ({stage2_feedback_real, stage2_feedback_imag}),
        .write_enable    (stage2_write_enable),
        .write_address   (stage2_write_address),
        .write_data      (stage2_write_data),
        .read_enable     (stage2_read_enable),
        .read_address    (stage2_read_address),
        .read_data       (stage2_read_data)
    );

    chest_rf_128x64 u_stage2_delay (
        .clk           (clk),
        .read_enable   (stage2_read_enable),
        .read_address  (stage2_read_address),
        .read_data     (stage2_read_data),
        .write_enable  (stage2_write_enable),
        .write_address (stage2_write_address),
        .write_data    (stage2_write_data)
    );

    // stage 3 delay
    wire        stage3_write_enable;
    wire [5:0]  stage3_write_address;
    wire [63:0] stage3_write_data;
    wire        stage3_read_enable;
    wire [5:0]  stage3_read_address;
    wire [63:0] stage3_read_data;

    chest_fft_memory_port #(
        .SAMPLE_WIDTH  (2 * W),
        .ADDRESS_WIDTH (6),
        .PAIRED        (0)
    ) u_stage3_port (
        .clk             (clk),
        .reset_n         (reset_n),
        .enable          (busy),
        .delay_sample    ({stage3_delay_real, stage3_delay_imag}),
        .feedback_sample ({stage3_feedback_real, stage3_feedback_imag}),
        .write_enable    (stage3_write_enable),
        .write_address   (stage3_write_address),
        .write_data      (stage3_write_data),
        .read_enable     (stage3_read_enable),
        .read_address    (stage3_read_address),
        .read_data       (stage3_read_data)
    );

    chest_rf_64x64 u_stage3_delay (
        .clk           (clk),
        .read_enable   (stage3_read_enable),
        .read_address  (stage3_read_address),
        .read_data     (stage3_read_data),
        .write_enable  (stage3_write_enable),
        .write_address (stage3_write_address),
        .write_data    (stage3_write_data)
    );

    // flop delays of stages 4 to 8, clocked only while a block is in the engine
    wire delay_clk;

    chest_clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (busy | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
    );

    chest_fft_delay #(
        .WIDTH (2 * W),
        .DEPTH (31)
    ) u_stage4_delay (
        .clk        (delay_clk),
        .in_sample  ({stage4_delay_real, stage4_delay_imag}),
        .out_sample ({stage4_feedback_real, stage4_feedback_imag})
    );

    chest_fft_delay #(
        .WIDTH (2 * W),
        .DEPTH (15)
    ) u_stage5_delay (
        .clk        (delay_clk),
        .in_sample  ({stage5_delay_real, stage5_delay_imag}),
        .out_sample ({stage5_feedback_real, stage5_feedback_imag})
    );

    chest_fft_delay #(
        .WIDTH (2 * W),
        .DEPTH (7)
    ) u_stage6_delay (
        .clk        (delay_clk),
        .in_sample  ({stage6_delay_real, stage6_delay_imag}),
        .out_sample ({stage6_feedback_real, stage6_feedback_imag})
    );

    chest_fft_delay #(
        .WIDTH (2 * W),
        .DEPTH (3)
    ) u_stage7_delay (
        .clk        (delay_clk),
        .in_sample  ({stage7_delay_real, stage7_delay_imag}),
        .out_sample ({stage7_feedback_real, stage7_feedback_imag})
    );

    chest_fft_delay #(
        .WIDTH (2 * W),
        .DEPTH (1)
    ) u_stage8_delay (
        .clk        (delay_clk),
        .in_sample  ({stage8_delay_real, stage8_delay_imag}),
        .out_sample ({stage8_feedback_real, stage8_feedback_imag})
    );

    // stage 9 needs no more than its own delay register
    assign stage9_feedback_real = stage9_delay_real;
    assign stage9_feedback_imag = stage9_delay_imag;

    // output register, with I and Q swapped back for the inverse direction
    reg output_swap;
    reg output_token;

    always @(posedge clk) begin
        if (stage9_token) begin
            output_swap <= stage9_inverse;
        end
    end

    always @(posedge clk) begin
        out_real <= output_swap ? stage9_imag : stage9_real;
        out_imag <= output_swap ? stage9_real : stage9_imag;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            output_token <= 1'b0;
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_position <= 9'd0;
        end else begin
            output_token <= stage9_token;
            out_valid <= output_token | (out_valid & (out_position != 9'd511));
            out_first <= output_token;
            out_position <= output_token ? 9'd0 : out_position + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (output_token) begin
            out_inverse <= stage9_inverse;
            out_tag <= stage9_tag;
        end
    end

    // saturation anywhere in the engine
    always @(posedge clk) begin
        if (!reset_n) begin
            saturation <= 1'b0;
        end else begin
            saturation <= (|stage_saturation) | (|twiddle_saturation);
        end
    end

endmodule
