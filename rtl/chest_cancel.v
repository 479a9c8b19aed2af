module chest_cancel #(
    parameter FFT_WIDTH = 12
) (
    input  wire                 clk,
    input  wire                 reset_n,
    input  wire                 scan_en,

    input  wire                 read_valid,
    input  wire                 read_first,
    input  wire                 read_estimates,
    input  wire [1:0]           read_user,
    input  wire [1:0]           user_count,
    input  wire [383:0]         coefficients,

    input  wire [31:0]          despread_lane,
    input  wire [127:0]         bank_word,

    output wire                 x_valid,
    output wire                 x_first,
    output wire [1:0]           x_user,
    output wire [FFT_WIDTH-1:0] x_real,
    output wire [FFT_WIDTH-1:0] x_imag,
    output wire                 x_saturation
);

    localparam W = FFT_WIDTH;

    // control through the pipeline
    reg       fetch_valid;
    reg       fetch_first;
    reg       fetch_estimates;
    reg [1:0] fetch_user;
    reg       load_valid;
    reg       load_first;
    reg [1:0] load_user;
    reg       product_valid;
    reg       product_first;
    reg [1:0] product_user;
    reg       sum_valid;
    reg       sum_first;
    reg [1:0] sum_user;

    always @(posedge clk) begin
        if (!reset_n) begin
            fetch_valid <= 1'b0;
            load_valid <= 1'b0;
            product_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            fetch_valid <= read_valid;
            load_valid <= fetch_valid;
            product_valid <= load_valid;
            sum_valid <= product_valid;
        end
        fetch_first <= read_first;
        fetch_estimates <= read_estimates;
        fetch_user <= read_user;
        load_first <= fetch_first;
        load_user <= fetch_user;
        product_first <= load_first;
        product_user <= load_user;
        sum_first <= product_first;
        sum_user <= product_user;
    end

    // datapath registers run only while samples are in flight
    wire data_clk;

    chest_clock_gate u_gate (
        .clk         (clk),
        .enable      (fetch_valid | load_valid | product_valid | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    // The banks hold X * 2^(16 - W), so only the upper W bits of an estimate take part and the sum is
    // formed 2^(16 - W) smaller, which leaves the rounding shift at 14.
    wire [2*W-1:0] lane0 = {bank_word[31:32-W], bank_word[15:16-W]};
    wire [2*W-1:0] lane1 = {bank_word[63:64-W], bank_word[47:48-W]};
    wire [2*W-1:0] lane2 = {bank_word[95:96-W], bank_word[79:80-W]};
    wire [2*W-1:0] lane3 = {bank_word[127:128-W], bank_word[111:112-W]};
    wire [8*(16-W)-1:0] unused_fraction = {bank_word[31-W:16], bank_word[15-W:0], bank_word[63-W:48], bank_word[47-W:32],
                                          bank_word[95-W:80], bank_word[79-W:64], bank_word[127-W:112], bank_word[111-W:96]};

    // slot j holds user j below the own user and user j + 1 above it
    wire           other0 = fetch_estimates & (fetch_user != 2'd0 | user_count != 2'd0);
    wire           other1 = fetch_estimates & (fetch_user[1] | user_count[1]);
    wire           other2 = fetch_estimates & (fetch_user == 2'd3 | user_count == 2'd3);
    wire [2*W-1:0] slot0 = fetch_user == 2'd0 ? lane1 : lane0;
    wire [2*W-1:0] slot1 = fetch_user[1] ? lane1 : lane2;
    wire [2*W-1:0] slot2 = fetch_user == 2'd3 ? lane2 : lane3;

    // operands
    reg [31:0]    despread;
    reg [6*W-1:0] estimate;
    reg [95:0]    coefficient;

    always @(posedge data_clk) begin
        despread <= despread_lane;
        estimate <= {other2 ? slot2 : {2*W{1'b0}}, other1 ? slot1 : {2*W{1'b0}}, other0 ? slot0 : {2*W{1'b0}}};
        coefficient <= coefficients[96 * fetch_user +: 96];
    end

    // Complex products of each slot, from radix-4 Booth digits of the estimates, are kept in
    // carry-save form. Every partial product enters as an unsigned word with its sign bit
    // inverted, and BIAS takes back the 2^17 that this adds, twice at every digit. All sums
    // are exact modulo 2^S, which holds every result.
    localparam S = W + 19;
    localparam K = (W + 1) / 2;

    function [S-1:0] sign_bias;
        input integer digits;
        integer k;
        begin
            sign_bias = {S{1'b0}};
            for (k = 0; k < digits; k = k + 1) begin
                sign_bias = sign_bias - ({{(S-1){1'b0}}, 1'b1} << (18 + 2 * k));
            end
        end
    endfunction

    localparam [S-1:0] BIAS = sign_bias(K);

    // The bias leaves the top bits of every sum word at 1 and those of every carry word at 0 (proved
    // for widths 11 to 14), so they are not registered and the base takes back the sum words' share.
    localparam SUM_TOP = W > 13 ? 3 : 2;
    localparam CARRY_TOP = W > 13 ? 2 : 1;
    localparam [S-1:0] SUM_FIXED = {{SUM_TOP{1'b1}}, {(S-SUM_TOP){1'b0}}};
    localparam [S-1:0] BASE_OFFSET = {{(S-14){1'b0}}, 14'h2000} - SUM_FIXED - SUM_FIXED - SUM_FIXED;

    reg [31:0]     despread_held;
    wire [6*S-1:0] leak_i;
    wire [6*S-1:0] leak_q;
    wire [5:0]     unused_carry_lsb;
    wire [6*(SUM_TOP+CARRY_TOP)-1:0] unused_top;

    always @(posedge data_clk) begin
        despread_held <= despread;
    end

    genvar slot;
    genvar k;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_slot
            wire [15:0]          coefficient_i = coefficient[32 * slot + 31 -: 16];
            wire [15:0]          coefficient_q = coefficient[32 * slot + 15 -: 16];
            wire [W-1:0]         estimate_i = estimate[2 * W * slot + 2 * W - 1 -: W];
            wire [W-1:0]         estimate_q = estimate[2 * W * slot + W - 1 -: W];
            wire [2*K-1:0]       extended_i;
            wire [2*K-1:0]       extended_q;
            wire [2*K:0]         window_i = {extended_i, 1'b0};
            wire [2*K:0]         window_q = {extended_q, 1'b0};
            wire [(2*K+2)*S-1:0] operands_real;
            wire [(2*K+2)*S-1:0] operands_imag;
            wire [2*K-1:0]       negates_ii;
            wire [2*K-1:0]       negates_qq;
            wire [2*K-1:0]       negates_iq;
            wire [2*K-1:0]       negates_qi;

            // an odd width takes one more sign bit to fill the last digit
            if (2 * K > W) begin : g_odd
                assign extended_i = {estimate_i[W-1], estimate_i};
                assign extended_q = {estimate_q[W-1], estimate_q};
            end else begin : g_even
                assign extended_i = estimate_i;
                assign extended_q = estimate_q;
            end

            for (k = 0; k < K; k = k + 1) begin : g_digit
                wire [2:0]  code_i = window_i[2 * k + 2 -: 3];
                wire [2:0]  code_q = window_q[2 * k + 2 -: 3];
                wire        one_i = code_i[1] ^ code_i[0];
                wire        one_q = code_q[1] ^ code_q[0];
                wire        two_i = code_i == 3'b100 | code_i == 3'b011;
                wire        two_q = code_q == 3'b100 | code_q == 3'b011;
                wire [17:0] single_i = {{2{coefficient_i[15]}}, coefficient_i};
                wire [17:0] single_q = {{2{coefficient_q[15]}}, coefficient_q};
                wire [17:0] double_i = {coefficient_i[15], coefficient_i, 1'b0};
                wire [17:0] double_q = {coefficient_q[15], coefficient_q, 1'b0};

                // the product c_Q e_Q is subtracted, so its digits change sign
                wire        negate_ii = code_i[2];
                wire        negate_qq = ~code_q[2];
                wire        negate_iq = code_q[2];
                wire        negate_qi = code_i[2];
                wire [17:0] word_ii = ({18{one_i}} & single_i | {18{two_i}} & double_i) ^ {18{negate_ii}};
                wire [17:0] word_qq = ({18{one_q}} & single_q | {18{two_q}} & double_q) ^ {18{negate_qq}};
                wire [17:0] word_iq = ({18{one_q}} & single_i | {18{two_q}} & double_i) ^ {18{negate_iq}};
                wire [17:0] word_qi = ({18{one_i}} & single_q | {18{two_i}} & double_q) ^ {18{negate_qi}};

                assign operands_real[2 * k * S +: 2 * S] = {{{(S-18){1'b0}}, ~word_qq[17], word_qq[16:0]} << (2 * k), {{(S-18){1'b0}}, ~word_ii[17], word_ii[16:0]} << (2 * k)};
                assign operands_imag[2 * k * S +: 2 * S] = {{{(S-18){1'b0}}, ~word_qi[17], word_qi[16:0]} << (2 * k), {{(S-18){1'b0}}, ~word_iq[17], word_iq[16:0]} << (2 * k)};
                assign negates_ii[2 * k +: 2] = {1'b0, negate_ii};
                assign negates_qq[2 * k +: 2] = {1'b0, negate_qq};
                assign negates_iq[2 * k +: 2] = {1'b0, negate_iq};
                assign negates_qi[2 * k +: 2] = {1'b0, negate_qi};
            end

            // the bias has no bits below 18, where the negation bits of one product fit
            assign operands_real[2 * K * S +: 2 * S] = {{(S - 2 * K){1'b0}}, negates_qq, BIAS | {{(S - 2 * K){1'b0}}, negates_ii}};
            assign operands_imag[2 * K * S +: 2 * S] = {{(S - 2 * K){1'b0}}, negates_qi, BIAS | {{(S - 2 * K){1'b0}}, negates_iq}};

            wire [S-1:0] real_sum;
            wire [S-1:0] real_carry;
            wire [S-1:0] imag_sum;
            wire [S-1:0] imag_carry;

            chest_carry_save #(
                .COUNT (2 * K + 2),
                .WIDTH (S)
            ) u_real (
                .operands (operands_real),
                .sum      (real_sum),
                .carry    (real_carry)
            );

            chest_carry_save #(
                .COUNT (2 * K + 2),
                .WIDTH (S)
            ) u_imag (
                .operands (operands_imag),
                .sum      (imag_sum),
                .carry    (imag_carry)
            );

            // the carry word's lowest bit is always 0, so it is not registered
            reg [S-SUM_TOP-1:0]   real_sum_held;
            reg [S-CARRY_TOP-1:1] real_carry_held;
            reg [S-SUM_TOP-1:0]   imag_sum_held;
            reg [S-CARRY_TOP-1:1] imag_carry_held;

            always @(posedge data_clk) begin
                real_sum_held <= real_sum[S-SUM_TOP-1:0];
                real_carry_held <= real_carry[S-CARRY_TOP-1:1];
                imag_sum_held <= imag_sum[S-SUM_TOP-1:0];
                imag_carry_held <= imag_carry[S-CARRY_TOP-1:1];
            end

            assign leak_i[2 * S * slot +: 2 * S] = {{CARRY_TOP{1'b0}}, real_carry_held, 1'b0, {SUM_TOP{1'b0}}, real_sum_held};
            assign leak_q[2 * S * slot +: 2 * S] = {{CARRY_TOP{1'b0}}, imag_carry_held, 1'b0, {SUM_TOP{1'b0}}, imag_sum_held};
            assign unused_carry_lsb[2 * slot +: 2] = {real_carry[0], imag_carry[0]};
            assign unused_top[2 * (SUM_TOP + CARRY_TOP) * slot +: 2 * (SUM_TOP + CARRY_TOP)] = {real_sum[S-1:S-SUM_TOP], imag_sum[S-1:S-SUM_TOP],
                                                                                                real_carry[S-1:S-CARRY_TOP], imag_carry[S-1:S-CARRY_TOP]};
        end
    endgenerate

    // exact sum, rounded by 14 bits and saturated to the engine width
    wire [S-1:0] base_i = {{5{despread_held[31]}}, despread_held[31:16], {(W-2){1'b0}}} + BASE_OFFSET;
    wire [S-1:0] base_q = {{5{despread_held[15]}}, despread_held[15:0], {(W-2){1'b0}}} + BASE_OFFSET;
    wire [S-1:0] total_i = base_i - leak_i[0 +: S] - leak_i[S +: S] - leak_i[2 * S +: S] - leak_i[3 * S +: S] - leak_i[4 * S +: S] - leak_i[5 * S +: S];
    wire [S-1:0] total_q = base_q - leak_q[0 +: S] - leak_q[S +: S] - leak_q[2 * S +: S] - leak_q[3 * S +: S] - leak_q[4 * S +: S] - leak_q[5 * S +: S];
    wire [27:0]  unused_rounding = {total_i[13:0], total_q[13:0]};

    reg [W+4:0] shifted_i;
    reg [W+4:0] shifted_q;

    always @(posedge data_clk) begin
        shifted_i <= total_i[S-1:14];
        shifted_q <= total_q[S-1:14];
    end

    wire over_i = shifted_i[W+4:W-1] != {6{shifted_i[W+4]}};
    wire over_q = shifted_q[W+4:W-1] != {6{shifted_q[W+4]}};

    assign x_real = over_i ? {shifted_i[W+4], {(W-1){~shifted_i[W+4]}}} : shifted_i[W-1:0];
    assign x_imag = over_q ? {shifted_q[W+4], {(W-1){~shifted_q[W+4]}}} : shifted_q[W-1:0];
    assign x_valid = sum_valid;
    assign x_first = sum_first;
    assign x_user = sum_user;
    assign x_saturation = sum_valid & (over_i | over_q);

endmodule
