// simulation model of the kit's tie-low cell, for the project's own RTL runs
module TIELOx1_ASAP7_75t_L (
    output wire L
);

    assign L = 1'b0;

endmodule
