module chest_capture (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         tone_valid,
    output wire         tone_ready,
    input  wire [31:0]  tone_data,
    input  wire [1:0]   tone_symbol,
    input  wire [8:0]   tone_index,
    input  wire         tone_last,

    input  wire         desc_valid,
    output wire         desc_ready,
    input  wire [63:0]  desc_data,
    input  wire         desc_last,

    output reg          desc_full,
    output reg  [1:0]   next_user_count,
    output wire [383:0] next_coefficients,
    input  wire         next_take,

    output wire         captured,
    output reg          capture_busy,
    input  wire         despread_release,
    output reg          tone_last_taken,

    input  wire         read_valid,
    input  wire [8:0]   read_tone,
    input  wire [1:0]   read_user,
    output wire [31:0]  read_lane,

    output reg          despread_saturation,
    output reg          tone_count_error,
    output reg          symbol_index_error,
    output reg          desc_framing_error
);

    // descriptor framing
    reg  [2:0] desc_beat;
    reg        desc_discard;
    reg  [1:0] next_ltf_code;

    wire desc_take = desc_valid & desc_ready;
    wire desc_counted = desc_take & ~desc_discard;
    wire desc_seventh = desc_beat == 3'd6;
    wire ltf_bad = next_ltf_code == 2'd3 | (next_ltf_code == 2'd0 & next_user_count != 2'd0) | (next_ltf_code == 2'd1 & next_user_count[1]);
    wire desc_fill = desc_counted & desc_seventh & desc_last & ~ltf_bad;
    wire desc_error = desc_counted & (desc_seventh ? ~desc_last | ltf_bad : desc_last);
    wire full_next = desc_full & ~next_take | desc_fill;

    always @(posedge clk) begin
        if (!reset_n) begin
            desc_full <= 1'b0;
            desc_beat <= 3'd0;
            desc_discard <= 1'b0;
            desc_framing_error <= 1'b0;
        end else begin
            desc_full <= full_next;
            desc_framing_error <= desc_error;
            if (desc_take) begin
                if (desc_discard) begin
                    desc_discard <= ~desc_last;
                end else if (desc_seventh) begin
                    desc_beat <= 3'd0;
                    desc_discard <= ~desc_last;
                end else if (desc_last) begin
                    desc_beat <= 3'd0;
                end else begin
                    desc_beat <= desc_beat + 3'd1;
                end
            end
        end
    end

    assign desc_ready = ~desc_full & reset_n;

    // next-PPDU set
    always @(posedge clk) begin
        if (desc_counted & desc_beat == 3'd0) begin
            next_user_count <= desc_data[1:0];
            next_ltf_code <= desc_data[3:2];
        end
    end

    genvar beat;
    generate
        for (beat = 1; beat < 7; beat = beat + 1) begin : g_beat
            localparam [2:0] BEAT = beat;
            wire       beat_clk;
            reg [63:0] coefficient_pair;

            chest_clock_gate u_gate (
                .clk         (clk),
                .enable      (desc_counted & desc_beat == BEAT | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (beat_clk)
            );

            always @(posedge beat_clk) begin
                coefficient_pair <= desc_data;
            end

            assign next_coefficients[64 * beat - 1 -: 64] = coefficient_pair;
        end
    endgenerate

    // tone port
    reg        tone_ready_q;
    reg        despread_free;
    reg        tone_taken;
    reg [31:0] tone_data_q;
    reg [1:0]  tone_symbol_q;
    reg [8:0]  tone_index_q;
    reg        tone_last_q;

    wire tone_take = tone_valid & tone_ready;
    wire free_next = despread_free & ~(tone_take & tone_last) | despread_release;

    always @(posedge clk) begin
        if (!reset_n) begin
            tone_ready_q <= 1'b0;
            despread_free <= 1'b1;
            tone_taken <= 1'b0;
            tone_last_taken <= 1'b0;
        end else begin
            tone_ready_q <= free_next & full_next & ~tone_take;
            despread_free <= free_next;
            tone_taken <= tone_take;
            tone_last_taken <= tone_take & tone_last;
        end
        tone_data_q <= tone_data;
        tone_symbol_q <= tone_symbol;
        tone_index_q <= tone_index;
        tone_last_q <= tone_last;
    end

    assign tone_ready = tone_ready_q & reset_n;

    // tone checks
    reg [11:0] tone_count;

    wire symbol_dropped = next_ltf_code == 2'd0 ? tone_symbol_q != 2'd0 : next_ltf_code == 2'd1 & tone_symbol_q[1];
    wire symbol_wrong = {1'b0, tone_symbol_q} != tone_count[11:9] | symbol_dropped;
    wire [11:0] count_expected = {1'b0, next_ltf_code == 2'd2, next_ltf_code != 2'd0, 9'h1ff};

    always @(posedge clk) begin
        if (!reset_n) begin
            tone_count <= 12'd0;
            tone_count_error <= 1'b0;
            symbol_index_error <= 1'b0;
            capture_busy <= 1'b0;
        end else begin
            if (tone_taken) begin
                if (tone_last_q) begin
                    tone_count <= 12'd0;
                end else if (tone_count != 12'hfff) begin
                    tone_count <= tone_count + 12'd1;
                end
            end
            tone_count_error <= tone_taken & tone_last_q & tone_count != count_expected;
            symbol_index_error <= tone_taken & symbol_wrong;
            capture_busy <= (capture_busy | tone_taken) & ~despread_release;
        end
    end

    // pre-shift by log2 of the symbol count, rounding half up
    wire [15:0] shift_i = next_ltf_code == 2'd0 ? tone_data_q[31:16] : next_ltf_code == 2'd1 ? {tone_data_q[31], tone_data_q[31:17]} : {{2{tone_data_q[31]}}, tone_data_q[31:18]};
    wire [15:0] shift_q = next_ltf_code == 2'd0 ? tone_data_q[15:0] : next_ltf_code == 2'd1 ? {tone_data_q[15], tone_data_q[15:1]} : {{2{tone_data_q[15]}}, tone_data_q[15:2]};
    wire        half_i = next_ltf_code == 2'd1 ? tone_data_q[16] : next_ltf_code == 2'd2 & tone_data_q[17];
    wire        half_q = next_ltf_code == 2'd1 ? tone_data_q[0] : next_ltf_code == 2'd2 & tone_data_q[1];
    wire [15:0] scaled_i = shift_i + {15'd0, half_i};
    wire [15:0] scaled_q = shift_q + {15'd0, half_q};

    // Accumulation takes four stages: read, capture of the old word, sum, and a write in the first
    // cycle after the sum without a read. A tone read while an earlier tone of the same index waits
    // in the sum or write stage takes that sum instead of the stale macro word.
    reg        read_stage_valid;
    reg        read_stage_write;
    reg        read_stage_fresh;
    reg        read_stage_last;
    reg [8:0]  read_stage_index;
    reg [15:0] read_stage_i;
    reg [15:0] read_stage_q;
    reg [3:0]  read_stage_negate;
    reg [3:1]  read_stage_users;
    reg        data_stage_valid;
    reg        data_stage_write;
    reg        data_stage_fresh;
    reg        data_stage_last;
    reg        data_stage_bypass;
    reg [8:0]  data_stage_index;
    reg [15:0] data_stage_i;
    reg [15:0] data_stage_q;
    reg [3:0]  data_stage_negate;
    reg [3:1]  data_stage_users;
    reg        sum_stage_valid;
    reg        sum_stage_write;
    reg        sum_stage_last;
    reg [8:0]  sum_stage_index;
    reg [15:0] sum_stage_i;
    reg [15:0] sum_stage_q;
    reg [3:0]  sum_stage_negate;
    reg [3:1]  sum_stage_users;
    reg [127:0] sum_stage_old;
    reg        write_pending;
    reg        write_enable;
    reg        write_last;
    reg [8:0]  write_index;
    reg [127:0] write_word;
    wire [127:0] sum_word;

    wire read_stage_read = read_stage_valid & read_stage_write & ~read_stage_fresh;
    wire write_now = write_pending & ~read_stage_read;
    wire hazard = sum_stage_valid & sum_stage_write & sum_stage_index == read_stage_index
                | write_pending & write_enable & write_index == read_stage_index;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_stage_valid <= 1'b0;
            data_stage_valid <= 1'b0;
            sum_stage_valid <= 1'b0;
            write_pending <= 1'b0;
        end else begin
            read_stage_valid <= tone_taken;
            data_stage_valid <= read_stage_valid;
            sum_stage_valid <= data_stage_valid;
            write_pending <= sum_stage_valid | write_pending & ~write_now;
        end
        if (tone_taken) begin
            read_stage_write <= ~symbol_dropped;
            read_stage_fresh <= tone_symbol_q == 2'd0;
            read_stage_last <= tone_last_q;
            read_stage_index <= tone_index_q;
            read_stage_i <= scaled_i;
            read_stage_q <= scaled_q;
            read_stage_negate <= {tone_symbol_q == 2'd0, tone_symbol_q == 2'd3, tone_symbol_q == 2'd2, tone_symbol_q == 2'd1};
            read_stage_users <= {next_user_count == 2'd3, next_user_count[1], next_user_count != 2'd0};
        end
        if (read_stage_valid) begin
            data_stage_write <= read_stage_write;
            data_stage_fresh <= read_stage_fresh;
            data_stage_last <= read_stage_last;
            data_stage_bypass <= hazard;
            data_stage_index <= read_stage_index;
            data_stage_i <= read_stage_i;
            data_stage_q <= read_stage_q;
            data_stage_negate <= read_stage_negate;
            data_stage_users <= read_stage_users;
        end
        if (sum_stage_valid) begin
            write_enable <= sum_stage_write;
            write_last <= sum_stage_last;
            write_index <= sum_stage_index;
            write_word <= sum_word;
        end
    end

    // despread macros
    wire [127:0] lo_data;
    wire [127:0] hi_data;

    wire       write_store = write_now & write_enable;
    wire [7:0] address = read_valid ? read_tone[7:0] : read_stage_read ? read_stage_index[7:0] : write_index[7:0];

    chest_sram_256x128 u_despread_lo (
        .clk        (clk),
        .enable     (read_stage_read & ~read_stage_index[8] | write_store & ~write_index[8] | read_valid & ~read_tone[8]),
        .write      (write_now),
        .address    (address),
        .write_data (write_word),
        .read_data  (lo_data)
    );

    chest_sram_256x128 u_despread_hi (
        .clk        (clk),
        .enable     (read_stage_read & read_stage_index[8] | write_store & write_index[8] | read_valid & read_tone[8]),
        .write      (write_now),
        .address    (address),
        .write_data (write_word),
        .read_data  (hi_data)
    );

    // old word, taken from the pending sum on a hazard
    wire [127:0] macro_word = data_stage_index[8] ? hi_data : lo_data;

    always @(posedge clk) begin
        if (data_stage_valid) begin
            sum_stage_write <= data_stage_write;
            sum_stage_last <= data_stage_last;
            sum_stage_index <= data_stage_index;
            sum_stage_i <= data_stage_i;
            sum_stage_q <= data_stage_q;
            sum_stage_negate <= data_stage_negate;
            sum_stage_users <= data_stage_users;
            sum_stage_old <= data_stage_fresh ? 128'd0 : data_stage_bypass ? write_word : macro_word;
        end
    end

    // accumulate with saturation
    wire [16:0]  add_i = {sum_stage_i[15], sum_stage_i};
    wire [16:0]  add_q = {sum_stage_q[15], sum_stage_q};
    wire [16:0]  sub_i = 17'd0 - add_i;
    wire [16:0]  sub_q = 17'd0 - add_q;
    wire [3:0]   lanes = {sum_stage_users, 1'b1};
    wire [7:0]   saturated;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [15:0] old_i = sum_stage_old[32 * lane + 31 -: 16];
            wire [15:0] old_q = sum_stage_old[32 * lane + 15 -: 16];
            wire [17:0] sum_i = {{2{old_i[15]}}, old_i} + {sum_stage_negate[lane] ? sub_i[16] : add_i[16], sum_stage_negate[lane] ? sub_i : add_i};
            wire [17:0] sum_q = {{2{old_q[15]}}, old_q} + {sum_stage_negate[lane] ? sub_q[16] : add_q[16], sum_stage_negate[lane] ? sub_q : add_q};
            wire        over_i = sum_i[17:15] != 3'b000 & sum_i[17:15] != 3'b111;
            wire        over_q = sum_q[17:15] != 3'b000 & sum_q[17:15] != 3'b111;
            wire [15:0] lane_i = over_i ? {sum_i[17], {15{~sum_i[17]}}} : sum_i[15:0];
            wire [15:0] lane_q = over_q ? {sum_q[17], {15{~sum_q[17]}}} : sum_q[15:0];

            assign sum_word[32 * lane + 31 -: 32] = lanes[lane] ? {lane_i, lane_q} : 32'd0;
            assign saturated[2 * lane + 1 -: 2] = lanes[lane] ? {over_i, over_q} : 2'b00;
        end
    endgenerate

    // the PPDU counts as captured from the cycle of its last write, so round 1 can read the next cycle
    reg held;

    always @(posedge clk) begin
        if (!reset_n) begin
            despread_saturation <= 1'b0;
            held <= 1'b0;
        end else begin
            despread_saturation <= sum_stage_valid & sum_stage_write & |saturated;
            held <= captured & ~next_take;
        end
    end

    assign captured = held | write_now & write_last;

    // natural-order read for cancellation
    reg       read_hi;
    reg [1:0] read_user_q;

    always @(posedge clk) begin
        read_hi <= read_tone[8];
        read_user_q <= read_user;
    end

    wire [127:0] read_word = read_hi ? hi_data : lo_data;

    assign read_lane = read_word[32 * read_user_q +: 32];

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(read_valid && (read_stage_valid || data_stage_valid || sum_stage_valid || write_pending))) else $error("despread read while a tone is accumulated");
            assert (!(sum_stage_valid && write_pending && !write_now)) else $error("despread sum overtakes a pending write");
        end
    end

endmodule
