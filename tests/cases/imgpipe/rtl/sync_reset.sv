// Synchronous reset synchroniser

module sync_reset (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic       caught_q;
  logic [1:0] sync_q;

  // catch a pulse of any width
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      caught_q <= 1'b0;
    else
      caught_q <= 1'b1;
  end

  // assert and release on clock edges
  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], caught_q};
  end

  assign rst_out_n = sync_q[1];

endmodule
