module chest_sequencer #(
    parameter FFT_WIDTH = 12,
    parameter FORWARD_LEAD = 2
) (
    input  wire                 clk,
    input  wire                 reset_n,
    input  wire                 scan_en,

    input  wire                 captured,
    output wire                 round_one_start,
    output wire                 despread_release,
    input  wire [1:0]           next_user_count,
    input  wire [383:0]         next_coefficients,

    output reg  [1:0]           user_count,
    output reg  [383:0]         coefficients,

    output reg                  read_valid,
    output reg                  read_first,
    output reg                  read_estimates,
    output reg  [1:0]           read_user,
    output reg  [8:0]           read_tone,
    output reg                  write_bank,

    input  wire                 cancel_valid,
    input  wire                 cancel_first,
    input  wire [1:0]           cancel_user,
    input  wire [FFT_WIDTH-1:0] cancel_real,
    input  wire [FFT_WIDTH-1:0] cancel_imag,
    input  wire                 cancel_saturation,

    output reg  [8:0]           window_start,
    output reg  [6:0]           window_length,
    output wire                 inverse_begin,
    output wire [1:0]           inverse_user,
    output reg                  forward_start,
    output reg  [1:0]           forward_user,
    input  wire [3:0]           taps_ready,
    input  wire                 forward_valid,
    input  wire                 forward_first,
    input  wire [FFT_WIDTH-1:0] forward_real,
    input  wire [FFT_WIDTH-1:0] forward_imag,

    output reg                  in_valid,
    output reg                  in_first,
    output reg                  in_inverse,
    output reg  [3:0]           in_tag,
    output reg  [8:0]           in_schedule,
    output reg  [FFT_WIDTH-1:0] in_real,
    output reg  [FFT_WIDTH-1:0] in_imag,
    input  wire                 engine_saturation,

    input  wire                 merge_last,
    input  wire [1:0]           merge_user,
    output wire                 readout_start,
    input  wire                 readout_busy,
    input  wire                 readout_last_taken,

    input  wire [8:0]           config_window_start,
    input  wire [6:0]           config_window_length,
    input  wire [8:0]           config_scale_inverse,
    input  wire [8:0]           config_scale_forward,

    input  wire                 despread_saturation,
    input  wire                 tone_count_error,
    input  wire                 symbol_index_error,
    input  wire                 desc_framing_error,
    input  wire                 tone_last_taken,
    input  wire                 capture_busy,
    input  wire                 desc_full,
    input  wire                 status_clear_toggle,
    input  wire [5:0]           status_clear_mask,
    input  wire [15:0]          latency_limit,
    output reg  [5:0]           status_sticky,
    output wire [3:0]           status_state,
    output reg  [31:0]          ppdu_count,
    output reg  [31:0]          last_latency
);

    localparam W = FFT_WIDTH;

    // cycles from a read request, or from forward_start, to the engine input
    localparam [11:0] READ_DELAY = 12'd5;
    localparam [11:0] FORWARD_DELAY = FORWARD_LEAD + 1;

    // rounds
    reg       engine_busy;
    reg [1:0] round;
    reg       round_waiting;
    reg       forward_pending;
    reg [1:0] forward_next;
    reg [11:0] input_claim;

    wire round_done = engine_busy & ~round_waiting & merge_last & merge_user == user_count;
    wire round_two_go = (round_done & round == 2'd1 | round_waiting) & ~readout_busy;
    wire round_three_go = round_done & round == 2'd2;
    wire round_start = round_one_start | round_two_go | round_three_go;
    wire stream_end = read_valid & read_tone == 9'd511 & read_user == user_count;
    wire forward_go = forward_pending & input_claim <= FORWARD_DELAY & taps_ready[forward_next];

    assign readout_start = round_done & round == 2'd3;
    assign round_one_start = captured & (~engine_busy | readout_start);

    always @(posedge clk) begin
        if (!reset_n) begin
            engine_busy <= 1'b0;
            round <= 2'd1;
            round_waiting <= 1'b0;
            write_bank <= 1'b0;
            read_valid <= 1'b0;
            read_first <= 1'b0;
            read_estimates <= 1'b0;
            read_user <= 2'd0;
            read_tone <= 9'd0;
            forward_pending <= 1'b0;
            forward_next <= 2'd0;
            forward_start <= 1'b0;
            forward_user <= 2'd0;
            input_claim <= 12'd0;
        end else begin
            engine_busy <= round_one_start | engine_busy & ~readout_start;
            round_waiting <= (round_done & round == 2'd1 | round_waiting) & readout_busy;
            if (round_one_start) begin
                round <= 2'd1;
            end else if (round_two_go | round_three_go) begin
                round <= round + 2'd1;
            end
            if (round_start) begin
                write_bank <= ~write_bank;
            end

            // natural-order read stream of the inverse blocks
            if (round_start) begin
                read_valid <= 1'b1;
                read_first <= 1'b1;
                read_estimates <= ~round_one_start;
                read_user <= 2'd0;
                read_tone <= 9'd0;
            end else begin
                read_valid <= read_valid & ~stream_end;
                read_first <= read_valid & read_tone == 9'd511 & ~stream_end;
                if (read_valid) begin
                    read_tone <= read_tone + 9'd1;
                end
                if (read_valid & read_tone == 9'd511) begin
                    read_user <= read_user + 2'd1;
                end
            end

            // A forward block is started once every engine input cycle already claimed falls before its
            // first sample, so blocks follow one another without a gap.
            if (round_start) begin
                input_claim <= {1'b0, round_one_start ? next_user_count : user_count, 9'h1ff} + READ_DELAY;
            end else if (forward_go) begin
                input_claim <= 12'd511 + FORWARD_DELAY;
            end else if (input_claim != 12'd0) begin
                input_claim <= input_claim - 12'd1;
            end
            if (round_start) begin
                forward_pending <= 1'b1;
                forward_next <= 2'd0;
            end else if (forward_go) begin
                forward_pending <= forward_next != user_count;
                forward_next <= forward_next + 2'd1;
            end
            forward_start <= forward_go;
            if (forward_go) begin
                forward_user <= forward_next;
            end
        end
    end

    // the last read of round 3 frees the despread memory for the next PPDU
    assign despread_release = stream_end & round == 2'd3;

    assign inverse_begin = read_valid & read_first;
    assign inverse_user = read_user;

    // active descriptor set and configuration, taken at round 1
    reg [8:0] scale_inverse;
    reg [8:0] scale_forward;
    wire      active_clk;

    chest_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (round_one_start | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always @(posedge active_clk) begin
        user_count <= next_user_count;
        coefficients <= next_coefficients;
        window_start <= config_window_start;
        window_length <= config_window_length;
        scale_inverse <= config_scale_inverse;
        scale_forward <= config_scale_forward;
    end

    // engine input
    always @(posedge clk) begin
        if (!reset_n) begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
        end else begin
            in_valid <= cancel_valid | forward_valid;
            in_first <= cancel_valid & cancel_first | forward_valid & forward_first;
        end
        in_inverse <= cancel_valid;
        in_tag <= {round, cancel_valid ? cancel_user : forward_user};
        in_schedule <= cancel_valid ? scale_inverse : scale_forward;
        in_real <= {W{cancel_valid}} & cancel_real | {W{forward_valid}} & forward_real;
        in_imag <= {W{cancel_valid}} & cancel_imag | {W{forward_valid}} & forward_imag;
    end

    // the forward stream must arrive exactly where its engine input cycles were claimed
    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(cancel_valid && forward_valid)) else $error("cancellation and forward samples collide at the engine input");
            assert (!(forward_valid && forward_first) || input_claim == 12'd512) else $error("forward stream off its claimed cycles, FORWARD_LEAD differs from chest_taps");
        end
    end

    // latency over the limit: the last word is accepted in cycle A, readout_last_taken
    // and LAST_LATENCY follow at the end of A+1, and the comparison runs in A+2
    reg  latency_check;
    wire latency_over = latency_check & (last_latency > {16'd0, latency_limit});

    always @(posedge clk) begin
        if (!reset_n) begin
            latency_check <= 1'b0;
        end else begin
            latency_check <= readout_last_taken;
        end
    end

    // sticky status, cleared for one cycle per toggle, with a set in that cycle winning
    reg        toggle_seen;
    wire [5:0] status_clear = {6{status_clear_toggle != toggle_seen}} & status_clear_mask;
    wire [5:0] status_set = {latency_over, desc_framing_error, symbol_index_error, tone_count_error, cancel_saturation | engine_saturation, despread_saturation};

    always @(posedge clk) begin
        toggle_seen <= status_clear_toggle;
        if (!reset_n) begin
            status_sticky <= 6'd0;
        end else begin
            status_sticky <= status_sticky & ~status_clear | status_set;
        end
    end

    assign status_state = {desc_full, readout_busy, engine_busy, capture_busy};

    // latency from the last tone, kept for two PPDUs
    reg [31:0] cycle;
    reg [31:0] stamp_even;
    reg [31:0] stamp_odd;
    reg        stamp_write;
    reg        stamp_read;

    always @(posedge clk) begin
        if (!reset_n) begin
            cycle <= 32'd0;
            stamp_write <= 1'b0;
            stamp_read <= 1'b0;
            ppdu_count <= 32'd0;
            last_latency <= 32'd0;
        end else begin
            cycle <= cycle + 32'd1;
            if (tone_last_taken) begin
                stamp_write <= ~stamp_write;
            end
            if (readout_last_taken) begin
                stamp_read <= ~stamp_read;
                ppdu_count <= ppdu_count + 32'd1;
                last_latency <= cycle - (stamp_read ? stamp_odd : stamp_even);
            end
        end
        if (tone_last_taken & ~stamp_write) begin
            stamp_even <= cycle;
        end
        if (tone_last_taken & stamp_write) begin
            stamp_odd <= cycle;
        end
    end

endmodule
