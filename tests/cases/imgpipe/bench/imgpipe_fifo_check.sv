// FIFO read-side check

// The FIFO's read side feeds the running core. Its outputs, read pointer and empty flag may change
// only at an edge of the core clock, or while pixel_rst_n and core_rst_n are both asserted, when the
// FIFO is emptied. This reaches inside the design, so run.sh binds it into RTL builds only: the
// design file's bench also runs on netlists, where these names are gone.
module imgpipe_fifo_check (
  input logic        clk,
  input logic        pixel_rst_n,
  input logic        core_rst_n,
  input logic        read_valid,
  input logic [63:0] read_data,
  input logic [4:0]  read_pointer,
  input logic        read_empty
);
  timeunit 1ns;
  timeprecision 1ps;

  realtime edge_time = -1.0;

  initial
    imgpipe_check_pkg::fifo_check_bound = 1'b1;

  always @(posedge clk)
    edge_time = $realtime;

  always @(read_valid or read_data or read_pointer or read_empty) begin
    if ($realtime > 0.0) begin
      imgpipe_check_pkg::fifo_check_events++;
      if ($realtime != edge_time && (pixel_rst_n || core_rst_n)) begin
        imgpipe_check_pkg::fifo_check_errors++;
        if (imgpipe_check_pkg::fifo_check_errors <= 10)
          $display("[fifo check] ERROR at %0.3f ns: the FIFO read side changed between core clock edges (rd_valid %b, read pointer %h, empty %b, pixel_rst_n %b, core_rst_n %b)",
                   $realtime, read_valid, read_pointer, read_empty, pixel_rst_n, core_rst_n);
      end
    end
  end
endmodule

bind imgpipe imgpipe_fifo_check fifo_check (
  .clk         (clk),
  .pixel_rst_n (pixel_rst_n),
  .core_rst_n  (core_rst_n),
  .read_valid  (input_fifo.rd_valid),
  .read_data   (64'(input_fifo.rd_data)),
  .read_pointer(input_fifo.rd_gray_q),
  .read_empty  (input_fifo.rd_empty_q)
);
