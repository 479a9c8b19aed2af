module chest_taps #(
    parameter FFT_WIDTH = 12
) (
    input  wire                 clk,
    input  wire                 reset_n,
    input  wire                 scan_en,

    input  wire [8:0]           window_start,
    input  wire [6:0]           window_length,

    input  wire                 out_valid,
    input  wire                 out_first,
    input  wire [8:0]           out_position,
    input  wire                 out_inverse,
    input  wire [3:0]           out_tag,
    input  wire [FFT_WIDTH-1:0] out_real,
    input  wire [FFT_WIDTH-1:0] out_imag,

    input  wire                 inverse_begin,
    input  wire [1:0]           inverse_user,
    input  wire                 forward_start,
    input  wire [1:0]           forward_user,

    output reg  [3:0]           taps_ready,
    output reg                  forward_valid,
    output reg                  forward_first,
    output reg  [FFT_WIDTH-1:0] forward_real,
    output reg  [FFT_WIDTH-1:0] forward_imag
);

    localparam W = FFT_WIDTH;

    // cycles from forward_start to the first forward sample
    localparam FORWARD_LEAD = 4;

    localparam ENTRY_WIDTH = 8 + 2 * W;
    localparam ENTRIES = 16;

    // window test on inverse outputs
    wire [8:0] tap_index = {out_position[0], out_position[1], out_position[2], out_position[3], out_position[4],
                            out_position[5], out_position[6], out_position[7], out_position[8]};
    wire [8:0] write_offset = tap_index - window_start;
    wire       write_hit = out_valid & out_inverse & (write_offset < {2'b00, window_length});

    reg                   candidate_valid;
    reg [ENTRY_WIDTH-1:0] candidate;
    reg                   block_end;
    reg [1:0]             block_end_user;

    always @(posedge clk) begin
        if (!reset_n) begin
            candidate_valid <= 1'b0;
            block_end <= 1'b0;
        end else begin
            candidate_valid <= write_hit;
            block_end <= out_valid & out_inverse & (out_position == 9'd511);
        end
    end

    always @(posedge clk) begin
        candidate <= {out_tag[1:0], write_offset[5:0], out_real, out_imag};
        block_end_user <= out_tag[1:0];
    end

    // forward read stream
    reg       read_active;
    reg [8:0] read_position;
    reg [1:0] read_user;

    wire [8:0] read_offset = read_position - window_start;
    wire       read_request = read_active & (read_offset < {2'b00, window_length});

    always @(posedge clk) begin
        if (!reset_n) begin
            read_active <= 1'b0;
            read_position <= 9'd0;
        end else begin
            read_active <= forward_start | (read_active & (read_position != 9'd511));
            read_position <= forward_start ? 9'd0 : read_position + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (forward_start) begin
            read_user <= forward_user;
        end
    end

    // write buffer
    reg  [ENTRIES-1:0]             entry_valid;
    reg  [3:0]                     push_pointer;
    reg  [3:0]                     pop_pointer;
    wire [ENTRIES*ENTRY_WIDTH-1:0] entries;

    wire [ENTRY_WIDTH-1:0] head = entries[pop_pointer*ENTRY_WIDTH +: ENTRY_WIDTH];
    wire                   buffer_empty = ~entry_valid[pop_pointer];
    wire                   buffer_full = entry_valid[push_pointer];

    // reads first, then the oldest buffered write, then a new write straight through
    wire write_buffered = ~read_request & ~buffer_empty;
    wire write_direct = ~read_request & buffer_empty & candidate_valid;
    wire buffer_push = candidate_valid & ~write_direct;
    wire buffer_pop = write_buffered;

    always @(posedge clk) begin
        if (!reset_n) begin
            entry_valid <= {ENTRIES{1'b0}};
            push_pointer <= 4'd0;
            pop_pointer <= 4'd0;
        end else begin
            if (buffer_push) begin
                push_pointer <= push_pointer + 4'd1;
            end
            if (buffer_pop) begin
                pop_pointer <= pop_pointer + 4'd1;
            end
            entry_valid <= (entry_valid | ({{(ENTRIES-1){1'b0}}, buffer_push} << push_pointer))
                           & ~({{(ENTRIES-1){1'b0}}, buffer_pop} << pop_pointer);
        end
    end

    genvar i;
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
            wire                  entry_clk;
            reg [ENTRY_WIDTH-1:0] stored;

            chest_clock_gate u_gate (
                .clk         (clk),
                .enable      ((buffer_push & (push_pointer == i)) | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                stored <= candidate;
            end

            assign entries[i*ENTRY_WIDTH +: ENTRY_WIDTH] = stored;
        end
    endgenerate

    // tap memory, one tap a word at 64 user + offset
    reg         port_enable;
    reg         port_write;
    reg  [7:0]  port_address;
    reg  [63:0] port_data;
    wire [63:0] port_read_data;

    wire [ENTRY_WIDTH-1:0] write_entry = write_buffered ? head : candidate;

    always @(posedge clk) begin
        if (!reset_n) begin
            port_enable <= 1'b0;
        end else begin
            port_enable <= read_request | write_buffered | write_direct;
        end
    end

    always @(posedge clk) begin
        port_write <= ~read_request;
        port_address <= read_request ? {read_user, read_offset[5:0]} : write_entry[ENTRY_WIDTH-1:2*W];
        port_data <= {{(64-2*W){1'b0}}, write_entry[2*W-1:0]};
    end

    chest_sram_256x64 u_tap_ram (
        .clk        (clk),
        .enable     (port_enable),
        .write      (port_write),
        .address    (port_address),
        .write_data (port_data),
        .read_data  (port_read_data)
    );

    // forward samples, zero outside the window
    reg       stream_valid;
    reg       stream_first;
    reg       stream_hit;
    reg       data_valid;
    reg       data_first;
    reg       data_hit;

    always @(posedge clk) begin
        if (!reset_n) begin
            stream_valid <= 1'b0;
            stream_first <= 1'b0;
            data_valid <= 1'b0;
            data_first <= 1'b0;
            forward_valid <= 1'b0;
            forward_first <= 1'b0;
        end else begin
            stream_valid <= read_active;
            stream_first <= read_active & (read_position == 9'd0);
            data_valid <= stream_valid;
            data_first <= stream_first;
            forward_valid <= data_valid;
            forward_first <= data_first;
        end
    end

    always @(posedge clk) begin
        stream_hit <= read_request;
        data_hit <= stream_hit;
        forward_real <= data_hit ? port_read_data[2*W-1:W] : {W{1'b0}};
        forward_imag <= data_hit ? port_read_data[W-1:0] : {W{1'b0}};
    end

    // taps ready once the last output of the user's inverse block has passed and its writes have left the buffer
    reg  [3:0] finished;
    wire [3:0] pending;
    wire [3:0] clearing = {4{inverse_begin}} & (4'b0001 << inverse_user);

    genvar u;
    generate
        for (u = 0; u < 4; u = u + 1) begin : g_user
            wire [ENTRIES-1:0] buffered;
            genvar k;

            for (k = 0; k < ENTRIES; k = k + 1) begin : g_check
                assign buffered[k] = entry_valid[k] & (entries[k*ENTRY_WIDTH+2*W+7 -: 2] == u);
            end

            assign pending[u] = (|buffered) | (candidate_valid & (candidate[ENTRY_WIDTH-1 -: 2] == u));
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            finished <= 4'd0;
            taps_ready <= 4'd0;
        end else begin
            finished <= (finished | {4{block_end}} & (4'b0001 << block_end_user)) & ~clearing;
            taps_ready <= finished & ~pending & ~clearing;
        end
    end

    // buffer bound and tap order
    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(buffer_push && buffer_full));
            assert (!(forward_start && !taps_ready[forward_user]));
        end
    end

endmodule
