module survivor_miter (
    input wire clk
);

    (* anyseq *) wire aclk_start;
    (* anyseq *) wire core_request_n;
    (* anyseq *) wire axi_request_n;
    wire aclk_enable;
    wire rst_n;
    wire aresetn;
    wire trigger;

`ifdef STAGE3_ATTRIBUTES
    wire       gold_inverse;
    wire [3:0] gold_tag;
    wire [6:0] gold_schedule;
    wire       gold_active;
    wire       gold_combine;
    wire       gold_token;
    wire       gate_inverse;
    wire [3:0] gate_tag;
    wire [6:0] gate_schedule;
    wire       gate_active;
    wire       gate_combine;
    wire       gate_token;
`endif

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
`ifdef STAGE3_ATTRIBUTES
        .\gold.u_chest.u_fft.u_stage3.block_inverse  (gold_inverse),
        .\gold.u_chest.u_fft.u_stage3.block_tag      (gold_tag),
        .\gold.u_chest.u_fft.u_stage3.block_schedule (gold_schedule),
        .\gold.u_chest.u_fft.u_stage3.active         (gold_active),
        .\gold.u_chest.u_fft.u_stage3.combine        (gold_combine),
        .\gold.u_chest.u_fft.u_stage3.out_token      (gold_token),
        .\gate.u_chest.u_fft.u_stage3.block_inverse  (gate_inverse),
        .\gate.u_chest.u_fft.u_stage3.block_tag      (gate_tag),
        .\gate.u_chest.u_fft.u_stage3.block_schedule (gate_schedule),
        .\gate.u_chest.u_fft.u_stage3.active         (gate_active),
        .\gate.u_chest.u_fft.u_stage3.combine        (gate_combine),
        .\gate.u_chest.u_fft.u_stage3.out_token      (gate_token),
`endif
        .trigger             (trigger)
    );

    // The legal inputs are generated rather than assumed. The engine folds
    // assumptions into the property before signal correspondence runs, so
    // merges found there would otherwise have to hold after illegal resets.

    // aclk rises on alternate clk edges, in either phase
    reg aclk_previous;

    assign aclk_enable = $initstate ? aclk_start : ~aclk_previous;

    always @(posedge clk) begin
        aclk_previous <= aclk_enable;
    end

    // each reset low for at least four samples of its own clock, first at power-on
    reg [2:0] core_low = 3'd0;
    reg       core_done = 1'b0;
    reg [2:0] axi_low = 3'd0;
    reg       axi_done = 1'b0;

    wire core_held = !core_done || core_low != 3'd0 && core_low != 3'd4;
    wire axi_held = aclk_enable && (!axi_done || axi_low != 3'd0 && axi_low != 3'd4);

    assign rst_n = core_request_n && !core_held;
    assign aresetn = axi_request_n && !axi_held;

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

    // every output of the scope agrees in every cycle
    always @(*) begin
        assert (!trigger);
    end

`ifdef STAGE3_ATTRIBUTES
    // Stage 3 of the engine may hold different block attributes in the two
    // copies, but only while it is idle. The check also gives signal
    // correspondence the fact that keeps its datapath equal in both copies.
    wire attributes_equal = {gold_inverse, gold_tag, gold_schedule} == {gate_inverse, gate_tag, gate_schedule};
    wire stage_idle = !gold_active && !gold_combine && !gold_token && !gate_active && !gate_combine && !gate_token;

    always @(*) begin
        assert (attributes_equal || stage_idle);
    end
`endif

endmodule
