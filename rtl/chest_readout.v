module chest_readout #(
    parameter FFT_WIDTH = 12
) (
    input  wire                 clk,
    input  wire                 reset_n,
    input  wire                 scan_en,

    input  wire                 out_valid,
    input  wire                 out_inverse,
    input  wire [8:0]           out_position,
    input  wire [1:0]           out_user,
    input  wire [FFT_WIDTH-1:0] out_real,
    input  wire [FFT_WIDTH-1:0] out_imag,
    input  wire                 write_bank,
    output wire                 merge_last,
    output wire [1:0]           merge_user,

    input  wire                 read_valid,
    input  wire                 read_estimates,
    input  wire [8:0]           read_tone,
    output wire [127:0]         bank_word,

    input  wire                 readout_start,
    input  wire [1:0]           user_count,
    output reg                  readout_busy,
    output reg                  readout_last_taken,

    output wire                 est_valid,
    input  wire                 est_ready,
    output reg  [127:0]         est_data,
    output reg                  est_last
);

    localparam W = FFT_WIDTH;

    // lane merge, reading in the first stage and writing in the second
    reg         read_stage_valid;
    reg         read_stage_bank;
    reg [8:0]   read_stage_tone;
    reg [1:0]   read_stage_user;
    reg         read_stage_last;
    reg [2*W-1:0] read_stage_value;
    reg         write_stage_valid;
    reg         write_stage_bank;
    reg [8:0]   write_stage_tone;
    reg [1:0]   write_stage_user;
    reg [2*W-1:0] write_stage_value;

    wire [8:0] tone = {out_position[0], out_position[1], out_position[2], out_position[3], out_position[4], out_position[5], out_position[6], out_position[7], out_position[8]};

    always @(posedge clk) begin
        if (!reset_n) begin
            read_stage_valid <= 1'b0;
            write_stage_valid <= 1'b0;
        end else begin
            read_stage_valid <= out_valid & ~out_inverse;
            write_stage_valid <= read_stage_valid;
        end
        read_stage_bank <= write_bank;
        read_stage_tone <= tone;
        read_stage_user <= out_user;
        read_stage_last <= out_position == 9'd511;
        read_stage_value <= {out_real, out_imag};
        write_stage_bank <= read_stage_bank;
        write_stage_tone <= read_stage_tone;
        write_stage_user <= read_stage_user;
        write_stage_value <= read_stage_value;
    end

    // The last write of a block goes to the high macro, and the next round or the read-out starts
    // with tone 0 in the low macro, so those reads may begin in the cycle of that write.
    assign merge_last = read_stage_valid & read_stage_last;
    assign merge_user = read_stage_user;

    // read-out requests
    reg       output_active;
    reg       output_read;
    reg       output_bank;
    reg [1:0] output_users;
    reg [8:0] output_next;
    reg [8:0] output_tone;
    reg [2:0] pending;
    reg       taken;

    // bank macros x_lo, x_hi, y_lo, y_hi
    wire [127:0] macro_data [0:3];
    wire [3:0]   macro_enable;
    wire [3:0]   macro_write;
    wire [7:0]   macro_address [0:3];
    wire [3:0]   reader_hit;

    genvar macro;
    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : g_select
            localparam [0:0] BANK = macro >= 2;
            localparam [0:0] HIGH = macro % 2 == 1;

            wire merge_read_hit = read_stage_valid & read_stage_bank == BANK & read_stage_tone[8] == HIGH;
            wire merge_write_hit = write_stage_valid & write_stage_bank == BANK & write_stage_tone[8] == HIGH;
            wire cancel_hit = read_valid & read_estimates & write_bank != BANK & read_tone[8] == HIGH;
            wire output_hit = output_read & output_bank == BANK & output_tone[8] == HIGH;

            assign macro_enable[macro] = merge_read_hit | merge_write_hit | cancel_hit | output_hit;
            assign macro_write[macro] = merge_write_hit;
            assign macro_address[macro] = {8{merge_read_hit}} & read_stage_tone[7:0]
                                        | {8{merge_write_hit}} & write_stage_tone[7:0]
                                        | {8{cancel_hit}} & read_tone[7:0]
                                        | {8{output_hit}} & output_tone[7:0];
            assign reader_hit[macro] = cancel_hit | output_hit;

            always @(posedge clk) begin
                if (reset_n) begin
                    assert ({1'b0, merge_read_hit} + {1'b0, merge_write_hit} + {1'b0, cancel_hit} + {1'b0, output_hit} <= 2'd1) else $error("two accesses to bank macro %0d in one cycle", macro);
                end
            end
        end
    endgenerate

    // new lane into the word just read, one merge for each bank
    wire [31:0]  merge_lane = {write_stage_value[2*W-1:W], {(16-W){1'b0}}, write_stage_value[W-1:0], {(16-W){1'b0}}};
    wire [127:0] x_word = write_stage_tone[8] ? macro_data[1] : macro_data[0];
    wire [127:0] y_word = write_stage_tone[8] ? macro_data[3] : macro_data[2];
    wire [127:0] x_merged;
    wire [127:0] y_merged;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_merge
            localparam [1:0] USER = lane;

            assign x_merged[32 * lane + 31 -: 32] = write_stage_user == USER ? merge_lane : x_word[32 * lane + 31 -: 32];
            assign y_merged[32 * lane + 31 -: 32] = write_stage_user == USER ? merge_lane : y_word[32 * lane + 31 -: 32];
        end
    endgenerate

    chest_sram_256x128 u_bank_x_lo (
        .clk        (clk),
        .enable     (macro_enable[0]),
        .write      (macro_write[0]),
        .address    (macro_address[0]),
        .write_data (x_merged),
        .read_data  (macro_data[0])
    );

    chest_sram_256x128 u_bank_x_hi (
        .clk        (clk),
        .enable     (macro_enable[1]),
        .write      (macro_write[1]),
        .address    (macro_address[1]),
        .write_data (x_merged),
        .read_data  (macro_data[1])
    );

    chest_sram_256x128 u_bank_y_lo (
        .clk        (clk),
        .enable     (macro_enable[2]),
        .write      (macro_write[2]),
        .address    (macro_address[2]),
        .write_data (y_merged),
        .read_data  (macro_data[2])
    );

    chest_sram_256x128 u_bank_y_hi (
        .clk        (clk),
        .enable     (macro_enable[3]),
        .write      (macro_write[3]),
        .address    (macro_address[3]),
        .write_data (y_merged),
        .read_data  (macro_data[3])
    );

    // bank word for cancellation or read-out, which never read in the same cycle
    reg [3:0] reader_select;

    always @(posedge clk) begin
        if (!reset_n) begin
            reader_select <= 4'd0;
        end else begin
            reader_select <= reader_hit;
        end
    end

    assign bank_word = {128{reader_select[0]}} & macro_data[0]
                     | {128{reader_select[1]}} & macro_data[1]
                     | {128{reader_select[2]}} & macro_data[2]
                     | {128{reader_select[3]}} & macro_data[3];

    // read-out issue: words in flight and held never exceed the output register and the skid buffer
    wire [2:0] pending_left = pending - {2'd0, taken};
    wire       reading = output_active | readout_start;
    wire       issue = reading & pending_left != 3'd4;

    always @(posedge clk) begin
        if (!reset_n) begin
            output_active <= 1'b0;
            output_read <= 1'b0;
            output_next <= 9'd0;
            pending <= 3'd0;
        end else begin
            output_active <= reading & ~(issue & output_next == 9'd511);
            output_read <= issue;
            if (issue) begin
                output_next <= output_next + 9'd1;
            end
            pending <= pending_left + {2'd0, issue};
        end
        if (issue) begin
            output_tone <= output_next;
        end
        if (readout_start) begin
            output_bank <= write_bank;
            output_users <= user_count;
        end
    end

    // words land one cycle after their read, with lanes of absent users cleared
    reg land_valid;
    reg land_last;

    always @(posedge clk) begin
        if (!reset_n) begin
            land_valid <= 1'b0;
            land_last <= 1'b0;
        end else begin
            land_valid <= output_read;
            land_last <= output_read & output_tone == 9'd511;
        end
    end

    wire [127:0] land_data = {bank_word[127:96] & {32{output_users == 2'd3}}, bank_word[95:64] & {32{output_users[1]}}, bank_word[63:32] & {32{output_users != 2'd0}}, bank_word[31:0]};

    // skid buffer of three words behind the output register
    reg         est_valid_q;
    reg [1:0]   skid_count;
    reg [1:0]   skid_head;
    reg [1:0]   skid_tail;
    wire [128:0] skid_word [0:2];

    wire load = est_ready | ~est_valid_q;
    wire skid_empty = skid_count == 2'd0;
    wire skid_push = land_valid & ~(load & skid_empty);
    wire skid_pop = load & ~skid_empty;

    genvar entry;
    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : g_skid
            localparam [1:0] INDEX = entry;
            wire        entry_clk;
            reg [128:0] entry_word;

            chest_clock_gate u_gate (
                .clk         (clk),
                .enable      (skid_push & skid_tail == INDEX | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_word <= {land_last, land_data};
            end

            assign skid_word[entry] = entry_word;
        end
    endgenerate

    wire [128:0] head_word = skid_head == 2'd0 ? skid_word[0] : skid_head == 2'd1 ? skid_word[1] : skid_word[2];
    wire [128:0] next_word = skid_empty ? {land_last, land_data} : head_word;

    always @(posedge clk) begin
        if (!reset_n) begin
            est_valid_q <= 1'b0;
            est_last <= 1'b0;
            skid_count <= 2'd0;
            skid_head <= 2'd0;
            skid_tail <= 2'd0;
            taken <= 1'b0;
            readout_busy <= 1'b0;
            readout_last_taken <= 1'b0;
        end else begin
            if (load) begin
                est_valid_q <= land_valid | ~skid_empty;
                est_last <= next_word[128];
            end
            skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
            if (skid_push) begin
                skid_tail <= skid_tail == 2'd2 ? 2'd0 : skid_tail + 2'd1;
            end
            if (skid_pop) begin
                skid_head <= skid_head == 2'd2 ? 2'd0 : skid_head + 2'd1;
            end
            taken <= est_valid & est_ready;
            readout_busy <= readout_start | readout_busy & ~(est_valid & est_ready & est_last);
            readout_last_taken <= est_valid & est_ready & est_last;
        end
        if (load & (land_valid | ~skid_empty) | ~reset_n) begin
            est_data <= next_word[127:0];
        end
    end

    assign est_valid = est_valid_q & reset_n;

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(skid_push && !skid_pop && skid_count == 2'd3)) else $error("skid buffer overflow");
            assert ((reader_select & (reader_select - 4'd1)) == 4'd0) else $error("cancellation and read-out read the banks in one cycle");
        end
    end

endmodule
