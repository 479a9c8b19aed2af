module chest_fft_memory_port #(
    parameter SAMPLE_WIDTH = 24,
    parameter ADDRESS_WIDTH = 7,
    parameter PAIRED = 0
) (
    input  wire                     clk,
    input  wire                     reset_n,
    input  wire                     enable,

    input  wire [SAMPLE_WIDTH-1:0]  delay_sample,
    output reg  [SAMPLE_WIDTH-1:0]  feedback_sample,

    output wire                     write_enable,
    output reg  [ADDRESS_WIDTH-1:0] write_address,
    output wire [63:0]              write_data,
    output wire                     read_enable,
    output reg  [ADDRESS_WIDTH-1:0] read_address,
    input  wire [63:0]              read_data
);

    generate
        if (PAIRED) begin : g_paired
            // two samples a word, written and read on alternate cycles
            reg                    phase;
            reg [SAMPLE_WIDTH-1:0] earlier_sample;
            reg [SAMPLE_WIDTH-1:0] later_sample;

            always @(posedge clk) begin
                if (!reset_n) begin
                    phase <= 1'b0;
                    write_address <= {ADDRESS_WIDTH{1'b0}};
                    read_address <= {{(ADDRESS_WIDTH-2){1'b0}}, 2'b10};
                end else begin
                    phase <= ~phase;
                    if (phase) begin
                        write_address <= write_address + 1'b1;
                        read_address <= read_address + 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                earlier_sample <= delay_sample;
            end

            assign write_enable = enable & phase;
            assign read_enable = enable & phase;
            assign write_data = {{(64-2*SAMPLE_WIDTH){1'b0}}, delay_sample, earlier_sample};

            always @(posedge clk) begin
                if (phase) begin
                    feedback_sample <= later_sample;
                end else begin
                    feedback_sample <= read_data[SAMPLE_WIDTH-1:0];
                    later_sample <= read_data[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
                end
            end
        end else begin : g_single
            // the read runs three words ahead of the write, so the loop through both registers is the full depth
            always @(posedge clk) begin
                if (!reset_n) begin
                    write_address <= {ADDRESS_WIDTH{1'b0}};
                    read_address <= {{(ADDRESS_WIDTH-2){1'b0}}, 2'b11};
                end else begin
                    write_address <= write_address + 1'b1;
                    read_address <= read_address + 1'b1;
                end
            end

            assign write_enable = enable;
            assign read_enable = enable;
            assign write_data = {{(64-SAMPLE_WIDTH){1'b0}}, delay_sample};

            always @(posedge clk) begin
                feedback_sample <= read_data[SAMPLE_WIDTH-1:0];
            end
        end
    endgenerate

endmodule
