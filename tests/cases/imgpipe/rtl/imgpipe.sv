// Image pipeline

module imgpipe
  import imgpipe_pkg::*;
#(
  parameter  int   LANES   = 4,
  parameter  logic SMOOTH  = 1'b1,
  parameter  logic EDGE    = 1'b1,
  parameter  logic MEDIAN  = 1'b1,
  parameter  logic SHARPEN = 1'b1,
  localparam int   W       = 8 * LANES
) (
  input  logic         pixel_clk,
  input  logic         pixel_rst_n,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic         pix_sof,
  input  logic [W-1:0] pix_data,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         clk_sel,
  output logic         out_valid,
  output logic         out_sof,
  output logic [W-1:0] out_data,

  input  logic         bus_clk,
  input  logic         bus_rst_n,
  input  logic         bus_req,
  output logic         bus_ready,
  input  logic         bus_we,
  input  logic [4:0]   bus_addr,
  input  logic [15:0]  bus_wdata,
  output logic         bus_rvalid,
  output logic [15:0]  bus_rdata
);

  logic clk;

  clock_mux core_clock (
    .core_clk (core_clk),
    .pixel_clk(pixel_clk),
    .clk_sel  (clk_sel),
    .clk_out  (clk)
  );

  // resets of one domain
  // The pixel and bus resets act at clock edges, because the FIFO and the APPLY handshake run on
  // through them. The core's own reset acts at once.
  logic core_rst_core_n, write_enable, bus_rst_bus_n;

  reset_sync core_reset_core   (.clk(clk),       .rst_in_n(core_rst_n),               .rst_out_n(core_rst_core_n));
  sync_reset pixel_reset_write (.clk(pixel_clk), .rst_in_n(pixel_rst_n & core_rst_n), .rst_out_n(write_enable));
  sync_reset bus_reset_bus     (.clk(bus_clk),   .rst_in_n(bus_rst_n),                .rst_out_n(bus_rst_bus_n));

  // resets of state that two domains share
  // These assert only while both domains are in reset, so no running logic ever sees them act.
  logic fifo_rst_pixel_n, fifo_rst_core_n, link_rst_bus_n, link_rst_core_n;

  reset_sync fifo_reset_pixel (.clk(pixel_clk), .rst_in_n(pixel_rst_n | core_rst_n), .rst_out_n(fifo_rst_pixel_n));
  reset_sync fifo_reset_core  (.clk(clk),       .rst_in_n(pixel_rst_n | core_rst_n), .rst_out_n(fifo_rst_core_n));
  reset_sync link_reset_bus   (.clk(bus_clk),   .rst_in_n(bus_rst_n | core_rst_n),   .rst_out_n(link_rst_bus_n));
  reset_sync link_reset_core  (.clk(clk),       .rst_in_n(bus_rst_n | core_rst_n),   .rst_out_n(link_rst_core_n));

  // register bus and settings
  settings_t held, settings;
  logic      apply_req, apply_ack;

  reg_bus registers (
    .bus_clk   (bus_clk),
    .rst_n     (bus_rst_bus_n),
    .link_rst_n(link_rst_bus_n),
    .bus_req   (bus_req),
    .bus_ready (bus_ready),
    .bus_we    (bus_we),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_rvalid(bus_rvalid),
    .bus_rdata (bus_rdata),
    .held      (held),
    .apply_req (apply_req),
    .apply_ack (apply_ack)
  );

  core_settings core_copy (
    .clk      (clk),
    .rst_n    (link_rst_core_n),
    .apply_req(apply_req),
    .held     (held),
    .settings (settings),
    .apply_ack(apply_ack)
  );

  // input FIFO
  logic [4:0]         stage_valid, stage_sof;
  logic [4:0][W-1:0]  stage_data;

  async_fifo #(.WIDTH(W + 1)) input_fifo (
    .wr_clk   (pixel_clk),
    .wr_rst_n (fifo_rst_pixel_n),
    .wr_enable(write_enable),
    .wr_valid (pix_valid),
    .wr_ready (pix_ready),
    .wr_data  ({pix_sof, pix_data}),
    .rd_clk   (clk),
    .rd_rst_n (fifo_rst_core_n),
    .rd_valid (stage_valid[0]),
    .rd_data  ({stage_sof[0], stage_data[0]})
  );

  // filter stages
  if (SMOOTH) begin : gen_smooth
    sym_filter #(.LANES(LANES), .SIGNED(1'b0)) smooth (
      .clk      (clk),
      .rst_n    (core_rst_core_n),
      .bypass   (settings.bypass[0]),
      .line_len (settings.line_len),
      .coef     (settings.smooth_coef),
      .shift    (settings.smooth_shift),
      .in_valid (stage_valid[0]),
      .in_sof   (stage_sof[0]),
      .in_data  (stage_data[0]),
      .out_valid(stage_valid[1]),
      .out_sof  (stage_sof[1]),
      .out_data (stage_data[1])
    );
  end else begin : gen_no_smooth
    assign stage_valid[1] = stage_valid[0];
    assign stage_sof[1]   = stage_sof[0];
    assign stage_data[1]  = stage_data[0];
  end

  if (EDGE) begin : gen_edge
    edge_filter #(.LANES(LANES)) edges (
      .clk      (clk),
      .rst_n    (core_rst_core_n),
      .bypass   (settings.bypass[1]),
      .line_len (settings.line_len),
      .thresh   (settings.edge_thresh),
      .in_valid (stage_valid[1]),
      .in_sof   (stage_sof[1]),
      .in_data  (stage_data[1]),
      .out_valid(stage_valid[2]),
      .out_sof  (stage_sof[2]),
      .out_data (stage_data[2])
    );
  end else begin : gen_no_edge
    assign stage_valid[2] = stage_valid[1];
    assign stage_sof[2]   = stage_sof[1];
    assign stage_data[2]  = stage_data[1];
  end

  if (MEDIAN) begin : gen_median
    median_filter #(.LANES(LANES)) median (
      .clk      (clk),
      .rst_n    (core_rst_core_n),
      .bypass   (settings.bypass[2]),
      .line_len (settings.line_len),
      .in_valid (stage_valid[2]),
      .in_sof   (stage_sof[2]),
      .in_data  (stage_data[2]),
      .out_valid(stage_valid[3]),
      .out_sof  (stage_sof[3]),
      .out_data (stage_data[3])
    );
  end else begin : gen_no_median
    assign stage_valid[3] = stage_valid[2];
    assign stage_sof[3]   = stage_sof[2];
    assign stage_data[3]  = stage_data[2];
  end

  if (SHARPEN) begin : gen_sharpen
    sym_filter #(.LANES(LANES), .SIGNED(1'b1)) sharpen (
      .clk      (clk),
      .rst_n    (core_rst_core_n),
      .bypass   (settings.bypass[3]),
      .line_len (settings.line_len),
      .coef     (settings.sharp_coef),
      .shift    (settings.sharp_shift),
      .in_valid (stage_valid[3]),
      .in_sof   (stage_sof[3]),
      .in_data  (stage_data[3]),
      .out_valid(stage_valid[4]),
      .out_sof  (stage_sof[4]),
      .out_data (stage_data[4])
    );
  end else begin : gen_no_sharpen
    assign stage_valid[4] = stage_valid[3];
    assign stage_sof[4]   = stage_sof[3];
    assign stage_data[4]  = stage_data[3];
  end

  // output register
  logic         out_valid_q, out_sof_q;
  logic [W-1:0] out_data_q;

  always_ff @(posedge clk or negedge core_rst_core_n) begin
    if (!core_rst_core_n) begin
      out_valid_q <= 1'b0;
      out_sof_q   <= 1'b0;
    end else begin
      out_valid_q <= stage_valid[4];
      out_sof_q   <= stage_valid[4] & stage_sof[4];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4])
      out_data_q <= stage_data[4];
  end

  assign out_valid = out_valid_q;
  assign out_sof   = out_sof_q;
  assign out_data  = out_data_q;

endmodule
