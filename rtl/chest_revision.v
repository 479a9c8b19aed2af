// The revision field of PARAMETERS (bits 7:4). Each bit has a kit tie-high
// and a kit tie-low cell of its own, placed side by side by the layout, and is
// wired to one of them, so that a change in metal alone can set the field. The
// read path takes the bits as signals: synthesis cannot fold them into its
// logic, and keeps both cells of each pair although one of them drives nothing.
module chest_revision #(
    parameter [3:0] REVISION = 4'd1
) (
    output wire [3:0] revision
);

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : field
            wire high;
            wire low;
            (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H(high));
            (* keep *) TIELOx1_ASAP7_75t_L u_low (.L(low));
            assign revision[index] = REVISION[index] ? high : low;
        end
    endgenerate

endmodule
