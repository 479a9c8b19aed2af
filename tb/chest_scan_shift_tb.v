`timescale 1ns/1ps

module chest_scan_shift_tb;

    localparam integer CHAINS = 8;
    localparam integer MAX_CYCLES = 4096;
    localparam integer EXTRA_CYCLES = 64;
    // a latency is accepted only over this many compared bits, so that a
    // pseudo-random stream cannot match a wrong one by chance
    localparam integer MIN_OVERLAP = 64;
    localparam [31:0] TAPS = 32'h8020_0003;

    reg          clk = 1'b0;
    reg          aclk = 1'b0;
    reg  [7:0]   scan_in = 8'd0;
    wire [7:0]   scan_out;

    chest dut (
        .clk           (clk),
        .aclk          (aclk),
        .rst_n         (1'b1),
        .aresetn       (1'b1),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .tone_valid    (1'b0),
        .tone_ready    (),
        .tone_data     (32'd0),
        .tone_symbol   (2'd0),
        .tone_index    (9'd0),
        .tone_last     (1'b0),
        .desc_valid    (1'b0),
        .desc_ready    (),
        .desc_data     (64'd0),
        .desc_last     (1'b0),
        .est_valid     (),
        .est_ready     (1'b0),
        .est_data      (),
        .est_last      (),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_awaddr  (12'd0),
        .s_axi_awprot  (3'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_araddr  (12'd0),
        .s_axi_arprot  (3'd0),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (),
        .s_axi_rresp   ()
    );

    // shift mode: both clocks at 10 ns, in phase
    always #5 begin
        clk = ~clk;
        aclk = ~aclk;
    end

    reg [31:0] traced [0:2*CHAINS-1];
    reg [31:0] lfsr [0:CHAINS-1];
    reg [MAX_CYCLES-1:0] sent [0:CHAINS-1];
    reg [MAX_CYCLES-1:0] seen [0:CHAINS-1];
    reg [8*512-1:0] chains_file;

    integer chain;
    integer cycle;
    integer cycles;
    integer longest;
    integer length;
    integer polarity;
    integer checked;
    integer mismatches;
    integer first_mismatch;
    integer latency;
    integer measured_polarity;
    integer delay;
    integer good;
    integer failed;

    function known;
        input bit_value;
        known = (bit_value === 1'b0) || (bit_value === 1'b1);
    endfunction

    initial begin
        failed = 0;

        // traced lengths and inversions
        if (!$value$plusargs("chains=%s", chains_file)) begin
            $display("shift FAIL no +chains= file");
            $finish;
        end
        $readmemh(chains_file, traced);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (traced[2*chain] === 32'bx) begin
                $display("shift FAIL %0s has no entry for chain %0d", chains_file, chain);
                $finish;
            end
            if (traced[2*chain] > longest) begin
                longest = traced[2*chain];
            end
        end
        cycles = 2 * longest + EXTRA_CYCLES;
        if (cycles > MAX_CYCLES) begin
            $display("shift FAIL %0d cycles needed, the testbench holds %0d", cycles, MAX_CYCLES);
            $finish;
        end

        // a different pseudo-random stream into every chain
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain] = 32'h1357_9BDF ^ (32'h9E37_79B9 * (chain + 1));
            sent[chain] = {MAX_CYCLES{1'b0}};
            seen[chain] = {MAX_CYCLES{1'bx}};
        end

        // drive 1 ns before each rising edge and sample what the last edge shifted out
        #4;
        for (cycle = 0; cycle <= cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle > 0) begin
                    seen[chain][cycle-1] = scan_out[chain];
                end
                if (cycle < cycles) begin
                    sent[chain][cycle] = lfsr[chain][0];
                    scan_in[chain] = lfsr[chain][0];
                    lfsr[chain] = lfsr[chain][0] ? (lfsr[chain] >> 1) ^ TAPS : lfsr[chain] >> 1;
                end
            end
            #10;
        end
        $display("shift: %0d cycles at 10 ns, longest traced chain %0d flops", cycles, longest);

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = traced[2*chain];
            polarity = traced[2*chain+1] % 2;

            // against the traced length and inversions
            checked = 0;
            mismatches = 0;
            first_mismatch = -1;
            if (length > 0) begin
                for (cycle = length - 1; cycle < cycles; cycle = cycle + 1) begin
                    checked = checked + 1;
                    if (seen[chain][cycle] !== (sent[chain][cycle-length+1] ^ polarity[0])) begin
                        mismatches = mismatches + 1;
                        if (first_mismatch < 0) begin
                            first_mismatch = cycle;
                        end
                    end
                end
            end

            // latency and polarity as seen at the port, whatever the trace says
            latency = 0;
            measured_polarity = 0;
            for (delay = 1; delay <= cycles - MIN_OVERLAP + 1 && latency == 0; delay = delay + 1) begin
                good = known(seen[chain][delay-1]);
                measured_polarity = seen[chain][delay-1] ^ sent[chain][0];
                for (cycle = delay; cycle < cycles && good; cycle = cycle + 1) begin
                    good = seen[chain][cycle] === (sent[chain][cycle-delay+1] ^ measured_polarity[0]);
                end
                if (good) begin
                    latency = delay;
                end
            end

            if (length == 0) begin
                $display("chain %0d: not traced, latency %0d", chain, latency);
                failed = 1;
            end
            else if (mismatches > 0) begin
                $display("chain %0d: %0d of %0d bits wrong for %0d flops and %0s output, first after edge %0d, latency %0d",
                         chain, mismatches, checked, length, polarity ? "inverted" : "true", first_mismatch, latency);
                failed = 1;
            end
            else if (latency != length || measured_polarity != polarity) begin
                $display("chain %0d: latency %0d with %0s output, traced %0d flops with %0s output",
                         chain, latency, measured_polarity ? "inverted" : "true",
                         length, polarity ? "inverted" : "true");
                failed = 1;
            end
            else begin
                $display("chain %0d: %0d flops, %0s output, %0d bits checked, latency %0d",
                         chain, length, polarity ? "inverted" : "true", checked, latency);
            end
        end

        if (failed) begin
            $display("shift FAIL");
        end
        else begin
            $display("shift PASS");
        end
        $finish;
    end

endmodule
