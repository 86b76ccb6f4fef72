module reset_link (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_up,
  input  logic peer_sees,
  output logic up,
  output logic sees,
  output logic live
);

  logic seen;

  // this side sees the peer up
  sync_bit u_up_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(peer_up),
    .data_out(sees)
  );

  // the peer sees this side up; taken as still true after a reset of this side until the peer
  // has been seen to drop it, since the peer may not have noticed a short reset yet
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_sees_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(peer_sees),
    .data_out(seen)
  );

  // up rises only once the peer has seen this side down, so the peer has cleared its side of
  // every crossing before either side takes a word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up <= 1'b0;
    end else if (!seen) begin
      up <= 1'b1;
    end
  end

  assign live = up && seen && sees;

endmodule
