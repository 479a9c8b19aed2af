# registers of release 1.0 whose next state the patch changes; the new
# registers are found by name
# read data: LATENCY_LIMIT at 0x024 on bits 15:0, the revision on bit 4 and
# LATENCY_OVER on bit 5
u_regs.s_axi_rdata[0]*
u_regs.s_axi_rdata[1]*
u_regs.s_axi_rdata[2]*
u_regs.s_axi_rdata[3]*
u_regs.s_axi_rdata[4]*
u_regs.s_axi_rdata[5]*
u_regs.s_axi_rdata[6]*
u_regs.s_axi_rdata[7]*
u_regs.s_axi_rdata[8]*
u_regs.s_axi_rdata[9]*
u_regs.s_axi_rdata[10]*
u_regs.s_axi_rdata[11]*
u_regs.s_axi_rdata[12]*
u_regs.s_axi_rdata[13]*
u_regs.s_axi_rdata[14]*
u_regs.s_axi_rdata[15]*
# the clear request, which now also goes out for bit 5 alone
u_regs.status_clear_toggle*
u_regs.status_clear_mask[0]*
u_regs.status_clear_mask[1]*
u_regs.status_clear_mask[2]*
u_regs.status_clear_mask[3]*
u_regs.status_clear_mask[4]*
