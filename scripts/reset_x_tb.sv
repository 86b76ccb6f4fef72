`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RING_RESET_CYCLES = 8;
  localparam int RUN_NS = 6000;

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

  // data and qualifiers that an idle bus leaves open stay unknown
  logic [63:0] dma_in_data = 'x;
  logic [7:0] dma_in_ecc = 'x;
  logic dma_in_valid = 0;
  logic [63:0] dma_out_data;
  logic [7:0] dma_out_ecc;
  logic dma_out_valid;
  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 'x;
  logic [2:0] ahb_hsize = 'x;
  logic [2:0] ahb_hburst = 'x;
  logic [3:0] ahb_hprot = 'x;
  logic ahb_hmastlock = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic ahb_hready = 1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [1:0] irq;
  logic ring_in_valid = 0;
  logic [7:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic fr_a_rxd = 1;
  logic fr_a_txd;
  logic fr_a_txen_n;
  logic fr_b_rxd = 1;
  logic fr_b_txd;
  logic fr_b_txen_n;

  frcc dut (.*);

  // clocks, asynchronous to each other
  initial begin
    #1.7;
    forever #6.6665 clk_sys = ~clk_sys;
  end

  initial begin
    #0.9;
    forever #6.25 clk_smp = ~clk_smp;
  end

  initial begin
    #3.3;
    forever #20 clk_ring = ~clk_ring;
  end

  // checks start once every domain has had its reset for at least two of its own cycles
  bit checking;
  realtime released_ns;

  initial begin
    repeat (2) @(posedge clk_ring);
    checking = 1;
    $display("RESET checking from %0.1f ns", $realtime);
  end

  // rst_sys_n and rst_ring_n are released on their own clocks, rst_smp_n at any time
  initial begin
    repeat (RING_RESET_CYCLES) @(posedge clk_ring);
    #7.1 rst_smp_n = 1;
    @(posedge clk_sys);
    #1 rst_sys_n = 1;
    @(posedge clk_ring);
    #1 rst_ring_n = 1;
    released_ns = $realtime;
    $display("RESET released at %0.1f ns", released_ns);
  end

  // each control output is sampled at both edges of its own clock
  typedef struct {
    int samples;
    int unknown;
    realtime first;
  } tally_t;

  tally_t tally [string];

  function automatic void sample(string name, logic [7:0] value);
    if (!checking) return;
    if (!tally.exists(name)) tally[name] = '{0, 0, -1.0};
    tally[name].samples++;
    if ($isunknown(value)) begin
      if (tally[name].unknown == 0) tally[name].first = $realtime;
      tally[name].unknown++;
    end
  endfunction

  always @(clk_sys) begin
    sample("ahb_hreadyout", ahb_hreadyout);
    sample("ahb_hresp", ahb_hresp);
    sample("irq", irq);
    sample("dma_out_valid", dma_out_valid);
    sample("scan_out", scan_out);
  end

  always @(clk_ring) begin
    sample("ring_out_valid", ring_out_valid);
  end

  always @(clk_smp) begin
    sample("fr_a_txen_n", fr_a_txen_n);
    sample("fr_b_txen_n", fr_b_txen_n);
    sample("fr_a_txd", fr_a_txd);
    sample("fr_b_txd", fr_b_txd);
  end

  initial begin
    #(RUN_NS);
    foreach (tally[name]) begin
      $display("RESET output %s samples %0d unknown %0d first_ns %0.1f", name, tally[name].samples,
               tally[name].unknown, tally[name].first);
    end
    $display("RESET DONE at %0.1f ns", $realtime);
    $finish;
  end

endmodule
