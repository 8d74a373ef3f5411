module magpie_l2 (clk,
    core_req_ready,
    core_req_valid,
    err_corrected,
    fab_req_valid,
    fab_rsp_valid,
    rst_n,
    scan_en,
    scan_out);
 input clk;
 output core_req_ready;
 input core_req_valid;
 output err_corrected;
 output fab_req_valid;
 input fab_rsp_valid;
 input rst_n;
 input scan_en;
 output [1:0] scan_out;

 sky130_fd_sc_hd__buf_4 input1 (.A(core_req_valid),
    .X(net1));
 sky130_fd_sc_hd__buf_4 input2 (.A(fab_rsp_valid),
    .X(net2));
 sky130_fd_sc_hd__buf_4 input3 (.A(scan_en),
    .X(net3));
 sky130_fd_sc_hd__buf_4 input4 (.A(rst_n),
    .X(net4));
 sky130_fd_sc_hd__sdfrtp_1 request (.CLK(clk),
    .D(net1),
    .RESET_B(net4),
    .SCD(net2),
    .SCE(net3),
    .Q(net5));
 sky130_fd_sc_hd__buf_4 output1 (.A(net5),
    .X(core_req_ready));
 sky130_fd_sc_hd__buf_4 output2 (.A(net5),
    .X(err_corrected));
 sky130_fd_sc_hd__buf_4 output3 (.A(net5),
    .X(fab_req_valid));
 sky130_fd_sc_hd__buf_4 output4 (.A(net5),
    .X(scan_out[0]));
 sky130_fd_sc_hd__buf_4 output5 (.A(net5),
    .X(scan_out[1]));
endmodule
