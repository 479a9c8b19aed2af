module chest_formal (
    input  wire         clk,
    input  wire         aclk_enable,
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

    // aclk rises on the clk edges that aclk_enable selects, so that its
    // registers become clk registers with an enable
    wire aclk;

    ICGx1_ASAP7_75t_L u_aclk_divider (
        .CLK  (clk),
        .ENA  (aclk_enable),
        .SE   (1'b0),
        .GCLK (aclk)
    );

    chest u_chest (
        .clk           (clk),
        .aclk          (aclk),
        .rst_n         (rst_n),
        .aresetn       (aresetn),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .tone_valid    (tone_valid),
        .tone_ready    (tone_ready),
        .tone_data     (tone_data),
        .tone_symbol   (tone_symbol),
        .tone_index    (tone_index),
        .tone_last     (tone_last),
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .desc_data     (desc_data),
        .desc_last     (desc_last),
        .est_valid     (est_valid),
        .est_ready     (est_ready),
        .est_data      (est_data),
        .est_last      (est_last),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awprot  (s_axi_awprot),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arprot  (s_axi_arprot),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp)
    );

endmodule
