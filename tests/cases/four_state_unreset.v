// Bad input for scripts/four_state.py: trig_ready comes from a flop that no reset reaches
module cloister_srp (clk, clk_csr, rst_n, rst_csr_n, snap_tdata, snap_tvalid, snap_tready, snap_tlast, snap_tdest,
    cand_tdata, cand_tvalid, cand_tready, cand_tlast, cand_tdest, trig_valid, trig_ready, trig_data, res_valid,
    res_ready, res_data, csr_awvalid, csr_awready, csr_awaddr, csr_wvalid, csr_wready, csr_wdata, csr_wstrb,
    csr_bvalid, csr_bready, csr_bresp, csr_arvalid, csr_arready, csr_araddr, csr_rvalid, csr_rready, csr_rdata,
    csr_rresp, scan_en, scan_in, scan_out);
 input clk;
 input clk_csr;
 input rst_n;
 input rst_csr_n;
 input [63:0] snap_tdata;
 input snap_tvalid;
 output snap_tready;
 input snap_tlast;
 input [2:0] snap_tdest;
 input [127:0] cand_tdata;
 input cand_tvalid;
 output cand_tready;
 input cand_tlast;
 input [1:0] cand_tdest;
 input trig_valid;
 output trig_ready;
 input [31:0] trig_data;
 output res_valid;
 input res_ready;
 output [31:0] res_data;
 input csr_awvalid;
 output csr_awready;
 input [7:0] csr_awaddr;
 input csr_wvalid;
 output csr_wready;
 input [31:0] csr_wdata;
 input [3:0] csr_wstrb;
 output csr_bvalid;
 input csr_bready;
 output [1:0] csr_bresp;
 input csr_arvalid;
 output csr_arready;
 input [7:0] csr_araddr;
 output csr_rvalid;
 input csr_rready;
 output [31:0] csr_rdata;
 output [1:0] csr_rresp;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire ready_next;
 wire zero;

 DFFHQNx1_ASAP7_75t_L ready_flop (.CLK(clk),
    .D(ready_next),
    .QN(trig_ready));
 INVx1_ASAP7_75t_L ready_inverter (.A(trig_ready),
    .Y(ready_next));
 TIELOx1_ASAP7_75t_L zero_tie (.L(zero));

 assign snap_tready = zero;
 assign cand_tready = zero;
 assign res_valid = zero;
 assign res_data = 32'b0;
 assign csr_awready = zero;
 assign csr_wready = zero;
 assign csr_bvalid = zero;
 assign csr_bresp = 2'b0;
 assign csr_arready = zero;
 assign csr_rvalid = zero;
 assign csr_rdata = 32'b0;
 assign csr_rresp = 2'b0;
 assign scan_out = 16'b0;
endmodule
