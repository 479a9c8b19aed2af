`timescale 1ns/1ps

module chest_reset_x_tb;

    // the specification's minimum reset length, in cycles of each reset's own clock
    localparam integer RESET_CYCLES = 4;
    localparam integer IDLE_CYCLES = 32;
    localparam integer FEW_TONES = 16;
    localparam integer WAIT_LIMIT = 256;
    localparam integer RUN_LIMIT = 40000;

    localparam [11:0] ID = 12'h000;
    localparam [11:0] TAP_WINDOW = 12'h00C;
    localparam [11:0] SCALE_FORWARD = 12'h014;
    localparam [11:0] PPDU_COUNT = 12'h01C;
    localparam [31:0] ID_VALUE = 32'h4348_4531;

    reg          clk;
    reg          aclk;
    reg          rst_n;
    reg          aresetn;
    reg          scan_en;
    reg          scan_mode;
    reg  [7:0]   scan_in;
    wire [7:0]   scan_out;

    reg          tone_valid;
    wire         tone_ready;
    reg  [31:0]  tone_data;
    reg  [1:0]   tone_symbol;
    reg  [8:0]   tone_index;
    reg          tone_last;

    reg          desc_valid;
    wire         desc_ready;
    reg  [63:0]  desc_data;
    reg          desc_last;

    wire         est_valid;
    reg          est_ready;
    wire [127:0] est_data;
    wire         est_last;

    reg          s_axi_awvalid;
    wire         s_axi_awready;
    reg  [11:0]  s_axi_awaddr;
    reg  [2:0]   s_axi_awprot;
    reg          s_axi_wvalid;
    wire         s_axi_wready;
    reg  [31:0]  s_axi_wdata;
    reg  [3:0]   s_axi_wstrb;
    wire         s_axi_bvalid;
    reg          s_axi_bready;
    wire [1:0]   s_axi_bresp;
    reg          s_axi_arvalid;
    wire         s_axi_arready;
    reg  [11:0]  s_axi_araddr;
    reg  [2:0]   s_axi_arprot;
    wire         s_axi_rvalid;
    reg          s_axi_rready;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;

    chest dut (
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

    // clocks, with aclk rising on every other clk rising edge
    initial begin
        clk = 1'b0;
        aclk = 1'b0;
        forever begin
            #0.5;
            aclk = ~aclk;
            clk = 1'b1;
            #0.5;
            clk = 1'b0;
        end
    end

    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // results
    string  phase = "after power-up reset";
    integer unknown_samples = 0;
    integer errors = 0;
    integer samples = 0;
    reg [15:0] reported = 16'd0;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            $display("error: %s at %0.3f ns (%s)", message, $realtime, phase);
        end
    endtask

    task automatic enter(input string name);
        begin
            phase = name;
            $display("%s from %0.3f ns, cycle %0d", name, $realtime, cycle);
        end
    endtask

    task automatic finish_run;
        begin
            if (unknown_samples == 0 && errors == 0 && samples > 0) begin
                $display("reset_x PASS: %0d cycles sampled, no control output unknown after reset", samples);
                $finish;
            end
            $display("reset_x FAIL: %0d unknown samples of control outputs, %0d other errors", unknown_samples, errors);
            $fatal(1, "reset_x check failed");
        end
    endtask

    // Data outputs are left out until they carry a word, because est_data and s_axi_rdata are not
    // reset and the estimate macros read as X when they are not enabled.
    task automatic expect_known(input integer index, input string name, input integer width, input [127:0] value);
        string text;
        begin
            if (^value === 1'bx) begin
                unknown_samples = unknown_samples + 1;
                if (!reported[index]) begin
                    reported[index] = 1'b1;
                    text = $sformatf("%b", value);
                    $display("unknown %s = %s at %0.3f ns, cycle %0d (%s)", name, text.substr(128 - width, 127), $realtime, cycle, phase);
                end
            end
        end
    endtask

    // Sampling is in mid-cycle, where outputs of both clocks are settled. Each domain is checked
    // from the release of its own reset at power-up.
    reg core_checked = 1'b0;
    reg axi_checked = 1'b0;

    always @(negedge clk) begin
        if (core_checked) begin
            expect_known(0, "tone_ready", 1, tone_ready);
            expect_known(1, "desc_ready", 1, desc_ready);
            expect_known(2, "est_valid", 1, est_valid);
            expect_known(3, "est_last", 1, est_last);
            expect_known(4, "scan_out", 8, scan_out);
            if (est_valid === 1'b1) begin
                expect_known(5, "est_data", 128, est_data);
            end
        end
        if (axi_checked) begin
            expect_known(6, "s_axi_awready", 1, s_axi_awready);
            expect_known(7, "s_axi_wready", 1, s_axi_wready);
            expect_known(8, "s_axi_bvalid", 1, s_axi_bvalid);
            expect_known(9, "s_axi_bresp", 2, s_axi_bresp);
            expect_known(10, "s_axi_arready", 1, s_axi_arready);
            expect_known(11, "s_axi_rvalid", 1, s_axi_rvalid);
            expect_known(12, "s_axi_rresp", 2, s_axi_rresp);
            if (s_axi_rvalid === 1'b1) begin
                expect_known(13, "s_axi_rdata", 32, s_axi_rdata);
            end
        end
        if (core_checked & axi_checked) begin
            samples = samples + 1;
        end
    end

    always @(posedge clk) begin
        if (cycle > RUN_LIMIT) begin
            fail($sformatf("run passed %0d cycles", RUN_LIMIT));
            finish_run();
        end
    end

    // estimate sink, ready in one cycle of three under backpressure
    integer words = 0;
    integer last_words = 0;
    reg     backpressure = 1'b0;

    always @(posedge clk) begin
        #0.25;
        est_ready = ~backpressure | cycle % 3 == 0;
    end

    always @(posedge clk) begin
        if (est_valid === 1'b1 && est_ready === 1'b1) begin
            words = words + 1;
            if (est_last === 1'b1) begin
                last_words = last_words + 1;
                if (words != 512) begin
                    fail($sformatf("est_last on word %0d", words));
                end
                words = 0;
            end
        end
    end

    // inputs are driven a quarter cycle after the clk edge
    task automatic next_edge;
        begin
            @(posedge clk);
            #0.25;
        end
    endtask

    task automatic next_aclk_edge;
        begin
            @(posedge aclk);
            #0.25;
        end
    endtask

    // a transfer completes at the edge after a mid-cycle sample that sees ready
    task automatic send_descriptor(input [1:0] user_code, input [1:0] ltf_code);
        integer beat;
        integer waited;
        begin
            for (beat = 0; beat < 7; beat = beat + 1) begin
                desc_valid = 1'b1;
                desc_data = beat == 0 ? {60'd0, ltf_code, user_code} : {16'h0400, 16'hfc00, 16'h0200, 16'h0100} + beat;
                desc_last = beat == 6;
                waited = 0;
                @(negedge clk);
                while (desc_ready !== 1'b1 && waited < WAIT_LIMIT) begin
                    waited = waited + 1;
                    @(negedge clk);
                end
                if (waited == WAIT_LIMIT) begin
                    fail("desc_ready never rose");
                    finish_run();
                end
                next_edge();
            end
            desc_valid = 1'b0;
            desc_last = 1'b0;
        end
    endtask

    task automatic send_tones(input integer first, input integer count, input bit last);
        integer tone;
        integer waited;
        begin
            for (tone = first; tone < first + count; tone = tone + 1) begin
                tone_valid = 1'b1;
                tone_data = {16'd300 + tone[15:0], 16'd100 - tone[15:0]};
                tone_symbol = tone[10:9];
                tone_index = tone[8:0];
                tone_last = last && tone == first + count - 1;
                waited = 0;
                @(negedge clk);
                while (tone_ready !== 1'b1 && waited < WAIT_LIMIT) begin
                    waited = waited + 1;
                    @(negedge clk);
                end
                if (waited == WAIT_LIMIT) begin
                    fail("tone_ready never rose");
                    finish_run();
                end
                next_edge();
            end
            tone_valid = 1'b0;
            tone_last = 1'b0;
        end
    endtask

    // AXI samples fall at aclk's falling edge, which is mid-cycle for aclk
    task automatic axi_write(input [11:0] address, input [31:0] data);
        reg address_done;
        reg data_done;
        reg address_fire;
        reg data_fire;
        reg response_fire;
        integer waited;
        begin
            next_aclk_edge();
            s_axi_awvalid = 1'b1;
            s_axi_awaddr = address;
            s_axi_wvalid = 1'b1;
            s_axi_wdata = data;
            s_axi_wstrb = 4'hf;
            s_axi_bready = 1'b1;
            address_done = 1'b0;
            data_done = 1'b0;
            response_fire = 1'b0;
            waited = 0;
            while (!response_fire && waited < WAIT_LIMIT) begin
                @(negedge aclk);
                address_fire = s_axi_awvalid & s_axi_awready === 1'b1;
                data_fire = s_axi_wvalid & s_axi_wready === 1'b1;
                response_fire = address_done & data_done & s_axi_bvalid === 1'b1;
                next_aclk_edge();
                if (address_fire) begin
                    s_axi_awvalid = 1'b0;
                    address_done = 1'b1;
                end
                if (data_fire) begin
                    s_axi_wvalid = 1'b0;
                    data_done = 1'b1;
                end
                waited = waited + 1;
            end
            s_axi_bready = 1'b0;
            if (!response_fire) begin
                fail($sformatf("write of 0x%03h got no response", address));
                finish_run();
            end
        end
    endtask

    task automatic axi_read(input [11:0] address, output [31:0] data);
        reg address_done;
        reg address_fire;
        reg data_fire;
        integer waited;
        begin
            next_aclk_edge();
            s_axi_arvalid = 1'b1;
            s_axi_araddr = address;
            s_axi_rready = 1'b1;
            address_done = 1'b0;
            data_fire = 1'b0;
            waited = 0;
            while (!data_fire && waited < WAIT_LIMIT) begin
                @(negedge aclk);
                address_fire = s_axi_arvalid & s_axi_arready === 1'b1;
                data_fire = address_done & s_axi_rvalid === 1'b1;
                data = s_axi_rdata;
                next_aclk_edge();
                if (address_fire) begin
                    s_axi_arvalid = 1'b0;
                    address_done = 1'b1;
                end
                waited = waited + 1;
            end
            s_axi_rready = 1'b0;
            if (!data_fire) begin
                fail($sformatf("read of 0x%03h got no data", address));
                finish_run();
            end
        end
    endtask

    task automatic check_read(input [11:0] address, input [31:0] expected);
        reg [31:0] value;
        begin
            axi_read(address, value);
            if (value !== expected) begin
                fail($sformatf("read of 0x%03h gave %h, expected %h", address, value, expected));
            end
        end
    endtask

    // idle inputs
    initial begin
        rst_n = 1'b0;
        aresetn = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 8'd0;
        tone_valid = 1'b0;
        tone_data = 32'd0;
        tone_symbol = 2'd0;
        tone_index = 9'd0;
        tone_last = 1'b0;
        desc_valid = 1'b0;
        desc_data = 64'd0;
        desc_last = 1'b0;
        est_ready = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'd0;
        s_axi_awprot = 3'd0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 32'd0;
        s_axi_wstrb = 4'd0;
        s_axi_bready = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 12'd0;
        s_axi_arprot = 3'd0;
        s_axi_rready = 1'b0;
    end

    // power-up resets, each released after its own clock's fourth edge
    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.25;
        rst_n = 1'b1;
        core_checked = 1'b1;
    end

    initial begin
        repeat (RESET_CYCLES) @(posedge aclk);
        #0.25;
        aresetn = 1'b1;
        axi_checked = 1'b1;
    end

    initial begin
        wait (core_checked & axi_checked);
        enter("idle after power-up reset");
        repeat (IDLE_CYCLES) next_edge();

        // one transfer on each port
        enter("first transfers");
        axi_write(SCALE_FORWARD, 32'h0000_0155);
        check_read(SCALE_FORWARD, 32'h0000_0155);
        check_read(ID, ID_VALUE);
        send_descriptor(2'd0, 2'd0);
        send_tones(0, FEW_TONES, 1'b0);

        // core reset alone while a tone is offered and the PPDU is partly captured
        enter("core reset alone");
        tone_valid = 1'b1;
        tone_index = FEW_TONES;
        rst_n = 1'b0;
        repeat (RESET_CYCLES) next_edge();
        rst_n = 1'b1;
        tone_valid = 1'b0;
        enter("after core reset");
        repeat (IDLE_CYCLES) next_edge();
        check_read(SCALE_FORWARD, 32'h0000_0155);
        check_read(PPDU_COUNT, 32'd0);

        // one whole PPDU of one user and one symbol, so that the estimate port carries words
        enter("whole PPDU");
        send_descriptor(2'd0, 2'd0);
        send_tones(0, 512, 1'b1);

        // register file reset alone while a write response waits and the PPDU is in its rounds
        enter("register file reset alone");
        next_aclk_edge();
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = TAP_WINDOW;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = 32'h0020_0010;
        s_axi_wstrb = 4'hf;
        repeat (3) next_aclk_edge();
        if (s_axi_bvalid !== 1'b1) begin
            fail("write response did not wait before the register file reset");
        end
        aresetn = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        repeat (RESET_CYCLES) next_aclk_edge();
        aresetn = 1'b1;
        enter("after register file reset");
        axi_write(TAP_WINDOW, 32'h0040_0000);
        check_read(TAP_WINDOW, 32'h0040_0000);
        check_read(SCALE_FORWARD, 32'h0000_0000);

        // read-out of the PPDU
        enter("read-out");
        while (last_words == 0) begin
            next_edge();
        end
        repeat (IDLE_CYCLES) next_edge();
        check_read(PPDU_COUNT, 32'd1);

        // core reset alone while estimate words wait in the skid buffer
        enter("second PPDU");
        send_descriptor(2'd0, 2'd0);
        send_tones(0, 512, 1'b1);
        backpressure = 1'b1;
        while (words < 100) begin
            next_edge();
        end
        enter("core reset in read-out");
        rst_n = 1'b0;
        repeat (RESET_CYCLES) next_edge();
        rst_n = 1'b1;
        backpressure = 1'b0;
        words = 0;
        enter("after core reset in read-out");
        repeat (IDLE_CYCLES) next_edge();
        check_read(PPDU_COUNT, 32'd0);
        finish_run();
    end

endmodule
