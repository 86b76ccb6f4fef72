module frcc (clk_sys,
    dma_in_valid,
    dma_out_valid,
    dma_in_data,
    dma_out_data);
 input clk_sys;
 input dma_in_valid;
 output dma_out_valid;
 input [1:0] dma_in_data;
 output [1:0] dma_out_data;

 wire \u_dma_pass.stage1[0] ;
 wire \u_dma_pass.stage1[1] ;
 wire \u_dma_pass.stage1[2] ;
 wire clknet_0_clk_sys;

 sky130_fd_sc_hd__clkbuf_4 clkbuf_0_clk_sys (.A(clk_sys),
    .X(clknet_0_clk_sys));
 sky130_fd_sc_hd__dfxtp_1 \u_dma_pass.first[0]  (.CLK(clknet_0_clk_sys),
    .D(dma_in_data[0]),
    .Q(\u_dma_pass.stage1[0] ));
 sky130_fd_sc_hd__dfxtp_1 \u_dma_pass.first[1]  (.CLK(clknet_0_clk_sys),
    .D(dma_in_data[1]),
    .Q(\u_dma_pass.stage1[1] ));
 sky130_fd_sc_hd__dfxtp_1 \u_dma_pass.first[2]  (.CLK(clknet_0_clk_sys),
    .D(dma_in_valid),
    .Q(\u_dma_pass.stage1[2] ));
 sky130_fd_sc_hd__dfxtp_1 \u_dma_pass.second[0]  (.CLK(clknet_0_clk_sys),
    .D(\u_dma_pass.stage1[0] ),
    .Q(dma_out_data[0]));
 sky130_fd_sc_hd__dfxtp_1 \u_dma_pass.second[1]  (.CLK(clknet_0_clk_sys),
    .D(\u_dma_pass.stage1[1] ),
    .Q(dma_out_data[1]));
 sky130_fd_sc_hd__dfxtp_1 \u_dma_pass.second[2]  (.CLK(clknet_0_clk_sys),
    .D(\u_dma_pass.stage1[2] ),
    .Q(dma_out_valid));
 sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_0 ();
endmodule
