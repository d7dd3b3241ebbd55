// Pixel to core FIFO

module async_fifo #(
  parameter int WIDTH = 33
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_enable,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 16;
  localparam int ABITS = 4;

  logic [DEPTH-1:0][WIDTH-1:0] storage_q;

  logic [ABITS:0] wr_bin_q, wr_gray_q, wr_bin_next, wr_gray_next;
  logic [ABITS:0] rd_bin_q, rd_gray_q, rd_bin_next, rd_gray_next;
  logic [ABITS:0] rd_gray_sync, wr_gray_sync;
  logic           wr_ready_q, rd_empty_q, rd_valid_q;
  logic [WIDTH-1:0] rd_data_q, rd_word;
  logic           push, pop;

  // write side
  assign push         = wr_valid & wr_ready_q;
  assign wr_bin_next  = wr_bin_q + (ABITS + 1)'(push);
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q   <= '0;
      wr_gray_q  <= '0;
      wr_ready_q <= 1'b0;
    end else begin
      wr_bin_q   <= wr_bin_next;
      wr_gray_q  <= wr_gray_next;
      wr_ready_q <= wr_enable && wr_gray_next != {~rd_gray_sync[ABITS:ABITS-1], rd_gray_sync[ABITS-2:0]};
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    always_ff @(posedge wr_clk) begin
      if (push && wr_bin_q[ABITS-1:0] == ABITS'(entry))
        storage_q[entry] <= wr_data;
    end
  end

  sync_chain #(.WIDTH(ABITS + 1)) rd_pointer_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray_q),
    .q    (rd_gray_sync)
  );

  // read side
  assign pop          = ~rd_empty_q;
  assign rd_bin_next  = rd_bin_q + (ABITS + 1)'(pop);
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q   <= '0;
      rd_gray_q  <= '0;
      rd_empty_q <= 1'b1;
      rd_valid_q <= 1'b0;
    end else begin
      rd_bin_q   <= rd_bin_next;
      rd_gray_q  <= rd_gray_next;
      rd_empty_q <= rd_gray_next == wr_gray_sync;
      rd_valid_q <= pop;
    end
  end

  // Storage is read as held data: an entry is only read once the
  // synchronised write pointer has passed it.
  assign rd_word = storage_q[rd_bin_q[ABITS-1:0]];

  always_ff @(posedge rd_clk) begin
    if (pop)
      rd_data_q <= rd_word;
  end

  // In mode pixel both sides share one clock and the read side's capture carries no hold check.
  // This is harmless only because no entry is read at the edge that writes it.
  always_ff @(posedge rd_clk) begin
    if (wr_rst_n && rd_rst_n && pop)
      assert (!(push && wr_bin_q[ABITS-1:0] == rd_bin_q[ABITS-1:0]));
  end

  sync_chain #(.WIDTH(ABITS + 1)) wr_pointer_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray_q),
    .q    (wr_gray_sync)
  );

  assign wr_ready = wr_ready_q;
  assign rd_valid = rd_valid_q;
  assign rd_data  = rd_data_q;

endmodule
