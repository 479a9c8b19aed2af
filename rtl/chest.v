module chest #(
    parameter FFT_WIDTH = 11
) (
    input  wire         clk,
    input  wire         aclk,
    input  wire         rst_n,
    input  wire         aresetn,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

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

    output wire         est_valid,
    input  wire         est_ready,
    output wire [127:0] est_data,
    output wire         est_last,

    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [11:0]  s_axi_awaddr,
    input  wire [2:0]   s_axi_awprot,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [11:0]  s_axi_araddr,
    input  wire [2:0]   s_axi_arprot,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp
);

    localparam W = FFT_WIDTH;

    // forward_start to the first forward sample, as chest_taps gives it
    localparam FORWARD_LEAD = 4;

    // scan chains are stitched after synthesis
    wire [7:0] unused_scan_in = scan_in;

    assign scan_out = 8'd0;

    // resets
    wire reset_n;
    wire areset_n;

    chest_reset_sync u_core_reset (
        .clk           (clk),
        .async_reset_n (rst_n),
        .scan_mode     (scan_mode),
        .reset_n       (reset_n)
    );

    chest_reset_sync u_axi_reset (
        .clk           (aclk),
        .async_reset_n (aresetn),
        .scan_mode     (scan_mode),
        .reset_n       (areset_n)
    );

    // capture
    wire         desc_full;
    wire [1:0]   next_user_count;
    wire [383:0] next_coefficients;
    wire         round_one_start;
    wire         captured;
    wire         capture_busy;
    wire         despread_release;
    wire         tone_last_taken;
    wire         read_valid;
    wire         read_first;
    wire         read_estimates;
    wire [1:0]   read_user;
    wire [8:0]   read_tone;
    wire [31:0]  despread_lane;
    wire         despread_saturation;
    wire         tone_count_error;
    wire         symbol_index_error;
    wire         desc_framing_error;

    chest_capture u_capture (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .tone_valid          (tone_valid),
        .tone_ready          (tone_ready),
        .tone_data           (tone_data),
        .tone_symbol         (tone_symbol),
        .tone_index          (tone_index),
        .tone_last           (tone_last),
        .desc_valid          (desc_valid),
        .desc_ready          (desc_ready),
        .desc_data           (desc_data),
        .desc_last           (desc_last),
        .desc_full           (desc_full),
        .next_user_count     (next_user_count),
        .next_coefficients   (next_coefficients),
        .next_take           (round_one_start),
        .captured            (captured),
        .capture_busy        (capture_busy),
        .despread_release    (despread_release),
        .tone_last_taken     (tone_last_taken),
        .read_valid          (read_valid),
        .read_tone           (read_tone),
        .read_user           (read_user),
        .read_lane           (despread_lane),
        .despread_saturation (despread_saturation),
        .tone_count_error    (tone_count_error),
        .symbol_index_error  (symbol_index_error),
        .desc_framing_error  (desc_framing_error)
    );

    // cancellation
    wire [1:0]   user_count;
    wire [383:0] coefficients;
    wire [127:0] bank_word;
    wire         cancel_valid;
    wire         cancel_first;
    wire [1:0]   cancel_user;
    wire [W-1:0] cancel_real;
    wire [W-1:0] cancel_imag;
    wire         cancel_saturation;

    chest_cancel #(
        .FFT_WIDTH (W)
    ) u_cancel (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .read_valid     (read_valid),
        .read_first     (read_first),
        .read_estimates (read_estimates),
        .read_user      (read_user),
        .user_count     (user_count),
        .coefficients   (coefficients),
        .despread_lane  (despread_lane),
        .bank_word      (bank_word),
        .x_valid        (cancel_valid),
        .x_first        (cancel_first),
        .x_user         (cancel_user),
        .x_real         (cancel_real),
        .x_imag         (cancel_imag),
        .x_saturation   (cancel_saturation)
    );

    // transform engine
    wire         in_valid;
    wire         in_first;
    wire         in_inverse;
    wire [3:0]   in_tag;
    wire [8:0]   in_schedule;
    wire [W-1:0] in_real;
    wire [W-1:0] in_imag;
    wire         out_valid;
    wire         out_first;
    wire [8:0]   out_position;
    wire         out_inverse;
    wire [3:0]   out_tag;
    wire [W-1:0] out_real;
    wire [W-1:0] out_imag;
    wire         engine_saturation;

    chest_fft #(
        .FFT_WIDTH (W),
        .TAG_WIDTH (4)
    ) u_fft (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .in_valid     (in_valid),
        .in_first     (in_first),
        .in_inverse   (in_inverse),
        .in_tag       (in_tag),
        .in_schedule  (in_schedule),
        .in_real      (in_real),
        .in_imag      (in_imag),
        .out_valid    (out_valid),
        .out_first    (out_first),
        .out_position (out_position),
        .out_inverse  (out_inverse),
        .out_tag      (out_tag),
        .out_real     (out_real),
        .out_imag     (out_imag),
        .saturation   (engine_saturation)
    );

    // tap truncation
    wire [8:0]   window_start;
    wire [6:0]   window_length;
    wire         inverse_begin;
    wire [1:0]   inverse_user;
    wire         forward_start;
    wire [1:0]   forward_user;
    wire [3:0]   taps_ready;
    wire         forward_valid;
    wire         forward_first;
    wire [W-1:0] forward_real;
    wire [W-1:0] forward_imag;

    chest_taps #(
        .FFT_WIDTH (W)
    ) u_taps (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .window_start  (window_start),
        .window_length (window_length),
        .out_valid     (out_valid),
        .out_first     (out_first),
        .out_position  (out_position),
        .out_inverse   (out_inverse),
        .out_tag       (out_tag),
        .out_real      (out_real),
        .out_imag      (out_imag),
        .inverse_begin (inverse_begin),
        .inverse_user  (inverse_user),
        .forward_start (forward_start),
        .forward_user  (forward_user),
        .taps_ready    (taps_ready),
        .forward_valid (forward_valid),
        .forward_first (forward_first),
        .forward_real  (forward_real),
        .forward_imag  (forward_imag)
    );

    // sequencer
    wire         write_bank;
    wire         merge_last;
    wire [1:0]   merge_user;
    wire         readout_start;
    wire         readout_busy;
    wire         readout_last_taken;
    wire [8:0]   config_window_start;
    wire [6:0]   config_window_length;
    wire [8:0]   config_scale_inverse;
    wire [8:0]   config_scale_forward;
    wire         status_clear_toggle;
    wire [5:0]   status_clear_mask;
    wire [5:0]   status_sticky;
    wire [15:0]  latency_limit;
    wire [3:0]   status_state;
    wire [31:0]  ppdu_count;
    wire [31:0]  last_latency;

    chest_sequencer #(
        .FFT_WIDTH    (W),
        .FORWARD_LEAD (FORWARD_LEAD)
    ) u_sequencer (
        .clk                  (clk),
        .reset_n              (reset_n),
        .scan_en              (scan_en),
        .captured             (captured),
        .round_one_start      (round_one_start),
        .despread_release     (despread_release),
        .next_user_count      (next_user_count),
        .next_coefficients    (next_coefficients),
        .user_count           (user_count),
        .coefficients         (coefficients),
        .read_valid           (read_valid),
        .read_first           (read_first),
        .read_estimates       (read_estimates),
        .read_user            (read_user),
        .read_tone            (read_tone),
        .write_bank           (write_bank),
        .cancel_valid         (cancel_valid),
        .cancel_first         (cancel_first),
        .cancel_user          (cancel_user),
        .cancel_real          (cancel_real),
        .cancel_imag          (cancel_imag),
        .cancel_saturation    (cancel_saturation),
        .window_start         (window_start),
        .window_length        (window_length),
        .inverse_begin        (inverse_begin),
        .inverse_user         (inverse_user),
        .forward_start        (forward_start),
        .forward_user         (forward_user),
        .taps_ready           (taps_ready),
        .forward_valid        (forward_valid),
        .forward_first        (forward_first),
        .forward_real         (forward_real),
        .forward_imag         (forward_imag),
        .in_valid             (in_valid),
        .in_first             (in_first),
        .in_inverse           (in_inverse),
        .in_tag               (in_tag),
        .in_schedule          (in_schedule),
        .in_real              (in_real),
        .in_imag              (in_imag),
        .engine_saturation    (engine_saturation),
        .merge_last           (merge_last),
        .merge_user           (merge_user),
        .readout_start        (readout_start),
        .readout_busy         (readout_busy),
        .readout_last_taken   (readout_last_taken),
        .config_window_start  (config_window_start),
        .config_window_length (config_window_length),
        .config_scale_inverse (config_scale_inverse),
        .config_scale_forward (config_scale_forward),
        .despread_saturation  (despread_saturation),
        .tone_count_error     (tone_count_error),
        .symbol_index_error   (symbol_index_error),
        .desc_framing_error   (desc_framing_error),
        .tone_last_taken      (tone_last_taken),
        .capture_busy         (capture_busy),
        .desc_full            (desc_full),
        .status_clear_toggle  (status_clear_toggle),
        .status_clear_mask    (status_clear_mask),
        .latency_limit        (latency_limit),
        .status_sticky        (status_sticky),
        .status_state         (status_state),
        .ppdu_count           (ppdu_count),
        .last_latency         (last_latency)
    );

    // read-out
    chest_readout #(
        .FFT_WIDTH (W)
    ) u_readout (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .out_valid          (out_valid),
        .out_inverse        (out_inverse),
        .out_position       (out_position),
        .out_user           (out_tag[1:0]),
        .out_real           (out_real),
        .out_imag           (out_imag),
        .write_bank         (write_bank),
        .merge_last         (merge_last),
        .merge_user         (merge_user),
        .read_valid         (read_valid),
        .read_estimates     (read_estimates),
        .read_tone          (read_tone),
        .bank_word          (bank_word),
        .readout_start      (readout_start),
        .user_count         (user_count),
        .readout_busy       (readout_busy),
        .readout_last_taken (readout_last_taken),
        .est_valid          (est_valid),
        .est_ready          (est_ready),
        .est_data           (est_data),
        .est_last           (est_last)
    );

    // registers
    chest_regs #(
        .FFT_WIDTH (W)
    ) u_regs (
        .aclk                 (aclk),
        .areset_n             (areset_n),
        .s_axi_awvalid        (s_axi_awvalid),
        .s_axi_awready        (s_axi_awready),
        .s_axi_awaddr         (s_axi_awaddr),
        .s_axi_awprot         (s_axi_awprot),
        .s_axi_wvalid         (s_axi_wvalid),
        .s_axi_wready         (s_axi_wready),
        .s_axi_wdata          (s_axi_wdata),
        .s_axi_wstrb          (s_axi_wstrb),
        .s_axi_bvalid         (s_axi_bvalid),
        .s_axi_bready         (s_axi_bready),
        .s_axi_bresp          (s_axi_bresp),
        .s_axi_arvalid        (s_axi_arvalid),
        .s_axi_arready        (s_axi_arready),
        .s_axi_araddr         (s_axi_araddr),
        .s_axi_arprot         (s_axi_arprot),
        .s_axi_rvalid         (s_axi_rvalid),
        .s_axi_rready         (s_axi_rready),
        .s_axi_rdata          (s_axi_rdata),
        .s_axi_rresp          (s_axi_rresp),
        .status_sticky        (status_sticky),
        .status_state         (status_state),
        .ppdu_count           (ppdu_count),
        .last_latency         (last_latency),
        .config_window_start  (config_window_start),
        .config_window_length (config_window_length),
        .config_scale_inverse (config_scale_inverse),
        .config_scale_forward (config_scale_forward),
        .status_clear_toggle  (status_clear_toggle),
        .status_clear_mask    (status_clear_mask),
        .latency_limit        (latency_limit)
    );

endmodule
