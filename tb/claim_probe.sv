module claim_probe
  import frcc_tb_pkg::*;
(
  input logic clk,
  input logic first_channel,
  input logic claim_request,
  input logic other_claim_request,
  input logic [frcc_pkg::BUFFER_BITS-1:0] claim_buffer,
  input logic [frcc_pkg::BUFFER_BITS-1:0] other_claim_buffer,
  input logic [1:0] read_kind
);

  initial claim_probe_bound = 1;

  // a job asks for its claim in its mark read (word 3 read kind) or in its decision
  always @(posedge clk) begin
    if (first_channel && claim_request && other_claim_request && claim_buffer == other_claim_buffer) begin
      claim_ties++;
      if (read_kind == 2'd2) claim_ties_marking++;
    end
  end

endmodule

bind receive_channel claim_probe u_claim_probe (
  .clk(clk),
  .first_channel(CHANNEL == 0),
  .claim_request(claim_request),
  .other_claim_request(other_claim_request),
  .claim_buffer(claim_buffer),
  .other_claim_buffer(other_claim_buffer),
  .read_kind(read_kind)
);
