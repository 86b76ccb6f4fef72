VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frcc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - u_dma_pass.stage1\[5\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1000 1000 ) N ;
    - u_dma_pass.stage2\[5\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 9000 1000 ) N ;
    - u_handler.state\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1000 6440 ) N ;
    - u_engine.u_poc.state\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 9000 6440 ) N ;
    - u_engine.u_poc.state\[1\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1000 9160 ) FS ;
    - u_ring_node.settings\[3\]$_DFFE_PN0P_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 9000 9160 ) FS ;
    - scan_lockup_0_1 sky130_fd_sc_hd__dlxtn_1 + PLACED ( 5000 11880 ) N ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + SOURCE TIMING + PLACED ( 1000 3720 ) FS ;
    - port_buffer1 sky130_fd_sc_hd__buf_4 + PLACED ( 5000 3720 ) FS ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 500 1000 ) N ;
    - FILLER_1 sky130_fd_sc_hd__fill_2 + PLACED ( 8000 3720 ) FS ;
    - g_mram\[0\].u_mram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
