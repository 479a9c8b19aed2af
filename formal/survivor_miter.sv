module survivor_miter (
    input wire clk
);

    (* anyseq *) wire rst_n;
    (* anyseq *) wire aresetn;
    (* anyseq *) wire aclk_enable;
    wire trigger;

    // both copies share every input, the exposed ports of removed logic and
    // the power-on state of every flop
    miter u_miter (
        .in_clk              (clk),
        .in_aclk_enable      (aclk_enable),
        .in_rst_n            (rst_n),
        .in_aresetn          (aresetn),
        .in_scan_en          (1'b0),
        .in_scan_mode        (1'b0),
        .in_power_on_select  ($initstate),
        .trigger             (trigger)
    );

    // aclk rises on alternate clk edges, in either phase
    reg aclk_previous;

    always @(posedge clk) begin
        aclk_previous <= aclk_enable;
    end

    always @(*) begin
        if (!$initstate) begin
            assume (aclk_enable != aclk_previous);
        end
    end

    // each reset low for at least four samples of its own clock, first at power-on
    reg [2:0] core_low = 3'd0;
    reg       core_done = 1'b0;
    reg [2:0] axi_low = 3'd0;
    reg       axi_done = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_low <= core_low == 3'd4 ? 3'd4 : core_low + 3'd1;
            core_done <= core_done | core_low == 3'd3;
        end else begin
            core_low <= 3'd0;
        end
        if (aclk_enable) begin
            if (!aresetn) begin
                axi_low <= axi_low == 3'd4 ? 3'd4 : axi_low + 3'd1;
                axi_done <= axi_done | axi_low == 3'd3;
            end else begin
                axi_low <= 3'd0;
            end
        end
    end

    always @(*) begin
        if (!core_done || core_low != 3'd0 && core_low != 3'd4) begin
            assume (!rst_n);
        end
        if (aclk_enable && (!axi_done || axi_low != 3'd0 && axi_low != 3'd4)) begin
            assume (!aresetn);
        end
    end

    // every output of the scope agrees in every cycle
    always @(*) begin
        assert (!trigger);
    end

endmodule
