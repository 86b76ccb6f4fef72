`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;

  logic clk_sys = 0;
  logic clk_smp = 0;
  logic clk_ring = 0;
  logic clk_scan = 0;
  logic rst_sys_n = 0;
  logic rst_smp_n = 0;
  logic rst_ring_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [63:0] dma_in_data = '0;
  logic [7:0] dma_in_ecc = '0;
  logic dma_in_valid = 0;
  logic [63:0] dma_out_data;
  logic [7:0] dma_out_ecc;
  logic dma_out_valid;
  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = '0;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic ahb_hmastlock = 0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [1:0] irq;
  logic ring_in_valid = 0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic fr_a_rxd = 1;
  logic fr_a_txd;
  logic fr_a_txen_n;
  logic fr_b_rxd = 1;
  logic fr_b_txd;
  logic fr_b_txen_n;

  frcc dut (.*);

  int cycles;
  int longest;
  bit [CHAINS-1:0][31:0] lfsr;
  string sent [CHAINS];
  string seen [CHAINS];

  // one bit a cycle and chain: alternating, then a single one, then pseudo-random
  function automatic bit pattern(int chain, int cycle);
    int phase_length = longest + 16;
    bit feedback;
    if (cycle < phase_length) begin
      return cycle[0] ^ chain[0];
    end
    if (cycle < 2 * phase_length) begin
      return cycle == phase_length + 3 * chain;
    end
    feedback = lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0];
    lfsr[chain] = {lfsr[chain][30:0], feedback};
    return lfsr[chain][0];
  endfunction

  function automatic string level(logic value);
    case (value)
      1'b0: return "0";
      1'b1: return "1";
      1'bz: return "z";
      default: return "x";
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("longest=%d", longest) || longest < 1) begin
      $display("SCAN ERROR no +longest=N");
      $finish;
    end
    cycles = 3 * (longest + 16) + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5679 + 32'h0101_0101 * chain;
    end

    // scan_mode rises only while every reset is asserted
    #(2 * PERIOD);
    scan_mode = 1;
    scan_en = 1;
    #(2 * PERIOD);

    // in scan mode the tester drives the resets, and shifting needs them released
    rst_sys_n = 1;
    rst_smp_n = 1;
    rst_ring_n = 1;
    #(2 * PERIOD);

    // each cycle: drive the next input bit, pulse the clock, then sample the outputs
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = pattern(chain, cycle);
        scan_in[chain] = value;
        sent[chain] = {sent[chain], value ? "1" : "0"};
      end
      #(PERIOD / 2);
      clk_scan = 1;
      #(PERIOD / 2);
      clk_scan = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain] = {seen[chain], level(scan_out[chain])};
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d in %s", chain, sent[chain]);
      $display("SCAN chain %0d out %s", chain, seen[chain]);
    end
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
