module chest_carry_save #(
    parameter COUNT = 16,
    parameter WIDTH = 31
) (
    input  wire [COUNT*WIDTH-1:0] operands,
    output wire [WIDTH-1:0]       sum,
    output wire [WIDTH-1:0]       carry
);

    // operands left after a number of full adder levels, each turning three into two; the sum is
    // kept modulo 2^WIDTH
    function integer remaining;
        input integer count;
        input integer levels;
        integer level;
        begin
            remaining = count;
            for (level = 0; level < levels; level = level + 1) begin
                remaining = remaining - remaining / 3;
            end
        end
    endfunction

    function integer depth;
        input integer count;
        begin
            depth = 0;
            while (remaining(count, depth) > 2) begin
                depth = depth + 1;
            end
        end
    endfunction

    localparam LEVELS = depth(COUNT);

    genvar level;
    genvar group;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
            localparam ROWS = remaining(COUNT, level);
            wire [ROWS*WIDTH-1:0] row;

            if (level == 0) begin : g_input
                assign row = operands;
            end else begin : g_adders
                localparam ABOVE = remaining(COUNT, level - 1);
                localparam GROUPS = ABOVE / 3;
                localparam LEFT = ABOVE % 3;

                for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                    wire [WIDTH-1:0] a = g_level[level-1].row[3 * group * WIDTH +: WIDTH];
                    wire [WIDTH-1:0] b = g_level[level-1].row[(3 * group + 1) * WIDTH +: WIDTH];
                    wire [WIDTH-1:0] c = g_level[level-1].row[(3 * group + 2) * WIDTH +: WIDTH];
                    wire [WIDTH-2:0] majority = a[WIDTH-2:0] & b[WIDTH-2:0] | a[WIDTH-2:0] & c[WIDTH-2:0] | b[WIDTH-2:0] & c[WIDTH-2:0];

                    assign row[2 * group * WIDTH +: WIDTH] = a ^ b ^ c;
                    assign row[(2 * group + 1) * WIDTH +: WIDTH] = {majority, 1'b0};
                end

                if (LEFT != 0) begin : g_left
                    assign row[2 * GROUPS * WIDTH +: LEFT * WIDTH] = g_level[level-1].row[3 * GROUPS * WIDTH +: LEFT * WIDTH];
                end
            end
        end
    endgenerate

    assign sum = g_level[LEVELS].row[WIDTH-1:0];
    assign carry = g_level[LEVELS].row[2*WIDTH-1:WIDTH];

endmodule
