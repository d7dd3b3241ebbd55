// Register bus

module reg_bus
  import imgpipe_pkg::*;
(
  input  logic        bus_clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        bus_req,
  output logic        bus_ready,
  input  logic        bus_we,
  input  logic [4:0]  bus_addr,
  input  logic [15:0] bus_wdata,
  output logic        bus_rvalid,
  output logic [15:0] bus_rdata,

  output settings_t   held,
  output logic        apply_req,
  input  logic        apply_ack
);

  localparam logic [4:0] ADDR_CTRL         = 5'h00;
  localparam logic [4:0] ADDR_LINE_LEN     = 5'h01;
  localparam logic [4:0] ADDR_SMOOTH_SHIFT = 5'h02;
  localparam logic [4:0] ADDR_SHARP_SHIFT  = 5'h03;
  localparam logic [4:0] ADDR_EDGE_THRESH  = 5'h04;
  localparam logic [4:0] ADDR_SMOOTH_COEF  = 5'h08;
  localparam logic [4:0] ADDR_SHARP_COEF   = 5'h10;
  localparam logic [4:0] ADDR_STATUS       = 5'h1e;
  localparam logic [4:0] ADDR_APPLY        = 5'h1f;

  logic [3:0]      ctrl_q, smooth_shift_q, sharp_shift_q;
  logic [7:0]      line_len_q;
  logic [10:0]     edge_thresh_q;
  logic [5:0][7:0] smooth_coef_q, sharp_coef_q;
  settings_t   regs;
  settings_t   held_q;
  logic        bus_ready_q, bus_rvalid_q, apply_req_q, clear_q;
  logic [15:0] bus_rdata_q;
  logic        ack_sync, take, write, read, apply, req_next, status;
  logic [15:0] read_value;

  sync_chain ack_synchroniser (
    .clk  (bus_clk),
    .rst_n(link_rst_n),
    .d    (apply_ack),
    .q    (ack_sync)
  );

  assign take     = bus_req & bus_ready_q;
  assign write    = take & bus_we;
  assign read     = take & ~bus_we;
  assign apply    = write && bus_addr == ADDR_APPLY;
  assign req_next = apply | (apply_req_q & ~ack_sync);
  assign status   = apply_req_q | ack_sync;

  // The bus domain's reset is synchronous, because the held set and the handshake run on through it
  // and sample the registers and bus_ready. The registers clear one edge after the reset is seen, so
  // an access taken at the edge where bus_ready falls completes. A reset held for a single cycle
  // still clears them, because the clear does not wait on bus_ready.
  always_ff @(posedge bus_clk) begin
    clear_q <= ~rst_n;
  end

  always_ff @(posedge bus_clk) begin
    if (clear_q) begin
      {ctrl_q, line_len_q, smooth_shift_q, sharp_shift_q, edge_thresh_q,
       smooth_coef_q, sharp_coef_q} <= SETTINGS_RESET;
    end else if (write) begin
      case (bus_addr)
        ADDR_CTRL:         ctrl_q         <= bus_wdata[3:0];
        ADDR_LINE_LEN:     line_len_q     <= bus_wdata[7:0];
        ADDR_SMOOTH_SHIFT: smooth_shift_q <= bus_wdata[3:0];
        ADDR_SHARP_SHIFT:  sharp_shift_q  <= bus_wdata[3:0];
        ADDR_EDGE_THRESH:  edge_thresh_q  <= bus_wdata[10:0];
        default: begin
          for (int k = 0; k < 6; k++) begin
            if (bus_addr == ADDR_SMOOTH_COEF + 5'(k))
              smooth_coef_q[k] <= bus_wdata[7:0];
            if (bus_addr == ADDR_SHARP_COEF + 5'(k))
              sharp_coef_q[k] <= bus_wdata[7:0];
          end
        end
      endcase
    end
  end

  // handshake and port flags
  // The handshake is reset only with the core's side of it, so a reset of one side alone never
  // leaves a request or an acknowledge that the other side has not seen.
  always_ff @(posedge bus_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      apply_req_q  <= 1'b0;
      bus_ready_q  <= 1'b0;
      bus_rvalid_q <= 1'b0;
    end else begin
      apply_req_q  <= req_next;
      bus_ready_q  <= rst_n & ~(req_next | ack_sync);
      bus_rvalid_q <= read;
    end
  end

  // The held set has no reset, and changes only with an APPLY taken while the handshake is idle.
  always_ff @(posedge bus_clk) begin
    if (apply)
      held_q <= regs;
  end

  assign regs = {ctrl_q, line_len_q, smooth_shift_q, sharp_shift_q, edge_thresh_q, smooth_coef_q, sharp_coef_q};

  // read data
  always_comb begin
    read_value = '0;
    case (bus_addr)
      ADDR_CTRL:         read_value[3:0]  = ctrl_q;
      ADDR_LINE_LEN:     read_value[7:0]  = line_len_q;
      ADDR_SMOOTH_SHIFT: read_value[3:0]  = smooth_shift_q;
      ADDR_SHARP_SHIFT:  read_value[3:0]  = sharp_shift_q;
      ADDR_EDGE_THRESH:  read_value[10:0] = edge_thresh_q;
      ADDR_STATUS:       read_value[0]    = status;
      default: begin
        for (int k = 0; k < 6; k++) begin
          if (bus_addr == ADDR_SMOOTH_COEF + 5'(k))
            read_value[7:0] = smooth_coef_q[k];
          if (bus_addr == ADDR_SHARP_COEF + 5'(k))
            read_value[7:0] = sharp_coef_q[k];
        end
      end
    endcase
  end

  always_ff @(posedge bus_clk) begin
    if (read)
      bus_rdata_q <= read_value;
  end

  assign bus_ready  = bus_ready_q;
  assign bus_rvalid = bus_rvalid_q;
  assign bus_rdata  = bus_rdata_q;
  assign held       = held_q;
  assign apply_req  = apply_req_q;

endmodule
