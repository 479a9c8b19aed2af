module chest_regs #(
    parameter FFT_WIDTH = 12
) (
    input  wire        aclk,
    input  wire        areset_n,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire [2:0]  s_axi_awprot,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    input  wire [2:0]  s_axi_arprot,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    input  wire [5:0]  status_sticky,
    input  wire [3:0]  status_state,
    input  wire [31:0] ppdu_count,
    input  wire [31:0] last_latency,
    output reg  [8:0]  config_window_start,
    output reg  [6:0]  config_window_length,
    output reg  [8:0]  config_scale_inverse,
    output reg  [8:0]  config_scale_forward,
    output reg         status_clear_toggle,
    output reg  [5:0]  status_clear_mask,
    output reg  [15:0] latency_limit
);

    // word addresses
    localparam [9:0] ADDRESS_ID = 10'd0;
    localparam [9:0] ADDRESS_PARAMETERS = 10'd1;
    localparam [9:0] ADDRESS_CONTROL = 10'd2;
    localparam [9:0] ADDRESS_TAP_WINDOW = 10'd3;
    localparam [9:0] ADDRESS_SCALE_INVERSE = 10'd4;
    localparam [9:0] ADDRESS_SCALE_FORWARD = 10'd5;
    localparam [9:0] ADDRESS_STATUS = 10'd6;
    localparam [9:0] ADDRESS_PPDU_COUNT = 10'd7;
    localparam [9:0] ADDRESS_LAST_LATENCY = 10'd8;
    localparam [9:0] ADDRESS_LATENCY_LIMIT = 10'd9;

    localparam [31:0] ID_VALUE = 32'h43484531;
    localparam [3:0] WIDTH_FIELD = FFT_WIDTH[3:0];
    localparam [15:0] LATENCY_LIMIT_RESET = 16'd15000;

    // revision field, from tie cells that a change in metal alone can rewire
    wire [3:0] revision;

    chest_revision #(
        .REVISION (4'd1)
    ) u_revision (
        .revision (revision)
    );

    // write handshake
    reg write_address_ready;
    reg write_data_ready;
    reg write_response_valid;

    assign s_axi_awready = write_address_ready & areset_n;
    assign s_axi_wready = write_data_ready & areset_n;
    assign s_axi_bvalid = write_response_valid & areset_n;
    assign s_axi_bresp = 2'b00;

    wire address_taken = s_axi_awvalid & s_axi_awready;
    wire data_taken = s_axi_wvalid & s_axi_wready;
    wire response_taken = s_axi_bvalid & s_axi_bready;
    wire write_now = ~write_address_ready & ~write_data_ready & ~write_response_valid;

    always @(posedge aclk) begin
        if (!areset_n) begin
            write_address_ready <= 1'b1;
            write_data_ready <= 1'b1;
            write_response_valid <= 1'b0;
        end
        else begin
            write_address_ready <= write_address_ready ? ~address_taken : response_taken;
            write_data_ready <= write_data_ready ? ~data_taken : response_taken;
            write_response_valid <= write_response_valid ? ~response_taken : write_now;
        end
    end

    // held address and data
    reg       select_control;
    reg       select_tap_window;
    reg       select_scale_inverse;
    reg       select_scale_forward;
    reg       select_status;
    reg       select_latency_limit;
    reg [15:0] write_low;
    reg [6:0] write_length;
    reg [2:0] write_strobe;

    always @(posedge aclk) begin
        if (address_taken) begin
            select_control <= s_axi_awaddr[11:2] == ADDRESS_CONTROL;
            select_tap_window <= s_axi_awaddr[11:2] == ADDRESS_TAP_WINDOW;
            select_scale_inverse <= s_axi_awaddr[11:2] == ADDRESS_SCALE_INVERSE;
            select_scale_forward <= s_axi_awaddr[11:2] == ADDRESS_SCALE_FORWARD;
            select_status <= s_axi_awaddr[11:2] == ADDRESS_STATUS;
            select_latency_limit <= s_axi_awaddr[11:2] == ADDRESS_LATENCY_LIMIT;
        end
        if (data_taken) begin
            write_low <= s_axi_wdata[15:0];
            write_length <= s_axi_wdata[22:16];
            write_strobe <= s_axi_wstrb[2:0];
        end
    end

    wire write_byte0 = write_now & write_strobe[0];
    wire write_byte1 = write_now & write_strobe[1];
    wire write_byte2 = write_now & write_strobe[2];
    wire commit = write_byte0 & select_control & write_low[0];
    wire [5:0] clear_bits = write_low[5:0];
    wire status_clear = write_byte0 & select_status & (clear_bits != 6'd0);

    // shadow configuration
    reg [8:0] window_start;
    reg [6:0] window_length;
    reg [8:0] scale_inverse;
    reg [8:0] scale_forward;

    always @(posedge aclk) begin
        if (!areset_n) begin
            window_start <= 9'd496;
            window_length <= 7'd64;
            scale_inverse <= 9'h1ff;
            scale_forward <= 9'h000;
        end
        else begin
            if (write_byte0 & select_tap_window) begin
                window_start[7:0] <= write_low[7:0];
            end
            if (write_byte1 & select_tap_window) begin
                window_start[8] <= write_low[8];
            end
            if (write_byte2 & select_tap_window) begin
                window_length <= write_length;
            end
            if (write_byte0 & select_scale_inverse) begin
                scale_inverse[7:0] <= write_low[7:0];
            end
            if (write_byte1 & select_scale_inverse) begin
                scale_inverse[8] <= write_low[8];
            end
            if (write_byte0 & select_scale_forward) begin
                scale_forward[7:0] <= write_low[7:0];
            end
            if (write_byte1 & select_scale_forward) begin
                scale_forward[8] <= write_low[8];
            end
        end
    end

    // pending configuration
    wire length_zero = window_length == 7'd0;
    wire length_over = window_length > 7'd64;
    wire [6:0] length_clamped = length_zero ? 7'd1 : length_over ? 7'd64 : window_length;

    always @(posedge aclk) begin
        if (!areset_n) begin
            config_window_start <= 9'd496;
            config_window_length <= 7'd64;
            config_scale_inverse <= 9'h1ff;
            config_scale_forward <= 9'h000;
        end
        else if (commit) begin
            config_window_start <= window_start;
            config_window_length <= length_clamped;
            config_scale_inverse <= scale_inverse;
            config_scale_forward <= scale_forward;
        end
    end

    // status clear request
    always @(posedge aclk) begin
        if (!areset_n) begin
            status_clear_toggle <= 1'b0;
            status_clear_mask <= 6'd0;
        end
        else if (status_clear) begin
            status_clear_toggle <= ~status_clear_toggle;
            status_clear_mask <= clear_bits;
        end
    end

    // latency limit
    always @(posedge aclk) begin
        if (!areset_n) begin
            latency_limit <= LATENCY_LIMIT_RESET;
        end
        else begin
            if (write_byte0 & select_latency_limit) begin
                latency_limit[7:0] <= write_low[7:0];
            end
            if (write_byte1 & select_latency_limit) begin
                latency_limit[15:8] <= write_low[15:8];
            end
        end
    end

    // read channel
    reg        read_address_ready;
    reg        read_data_valid;
    reg [31:0] read_data;
    reg [31:0] read_value;

    assign s_axi_arready = read_address_ready & areset_n;
    assign s_axi_rvalid = read_data_valid & areset_n;
    assign s_axi_rdata = read_data;
    assign s_axi_rresp = 2'b00;

    wire read_taken = s_axi_arvalid & s_axi_arready;
    wire read_done = s_axi_rvalid & s_axi_rready;

    always @(*) begin
        case (s_axi_araddr[11:2])
            ADDRESS_ID: read_value = ID_VALUE;
            ADDRESS_PARAMETERS: read_value = {24'd0, revision, WIDTH_FIELD};
            ADDRESS_TAP_WINDOW: read_value = {9'd0, window_length, 7'd0, window_start};
            ADDRESS_SCALE_INVERSE: read_value = {23'd0, scale_inverse};
            ADDRESS_SCALE_FORWARD: read_value = {23'd0, scale_forward};
            ADDRESS_STATUS: read_value = {20'd0, status_state, 2'd0, status_sticky};
            ADDRESS_PPDU_COUNT: read_value = ppdu_count;
            ADDRESS_LAST_LATENCY: read_value = last_latency;
            ADDRESS_LATENCY_LIMIT: read_value = {16'd0, latency_limit};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge aclk) begin
        if (!areset_n) begin
            read_address_ready <= 1'b1;
            read_data_valid <= 1'b0;
        end
        else begin
            read_address_ready <= read_address_ready ? ~read_taken : read_done;
            read_data_valid <= read_data_valid ? ~read_done : read_taken;
        end
    end

    // sample at the address handshake, which returns the value from before a write in the same cycle
    always @(posedge aclk) begin
        if (read_taken) begin
            read_data <= read_value;
        end
    end

endmodule
