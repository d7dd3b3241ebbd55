// Image pipeline stimulus and checker

// Counters of the RTL-only checks, which run.sh binds into the design
package imgpipe_check_pkg;
  bit fifo_check_bound  = 1'b0;
  int fifo_check_errors = 0;
  int fifo_check_events = 0;
endpackage

module imgpipe_bench #(
  parameter int         LANES  = 4,
  parameter logic [3:0] STAGES = 4'b1111,
  parameter string      NAME   = "imgpipe_tb",
  parameter int         W      = 8 * LANES
) (
  output logic         pixel_clk,
  output logic         pixel_rst_n,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic         pix_sof,
  output logic [W-1:0] pix_data,
  output logic         core_clk,
  output logic         core_rst_n,
  output logic         clk_sel,
  input  logic         out_valid,
  input  logic         out_sof,
  input  logic [W-1:0] out_data,
  output logic         bus_clk,
  output logic         bus_rst_n,
  output logic         bus_req,
  input  logic         bus_ready,
  output logic         bus_we,
  output logic [4:0]   bus_addr,
  output logic [15:0]  bus_wdata,
  input  logic         bus_rvalid,
  input  logic [15:0]  bus_rdata
);
  timeunit 1ns;
  timeprecision 1ps;

  `include "imgpipe_model.svh"

  localparam int BUS_WAIT_LIMIT   = 400;
  localparam int DRAIN_LIMIT      = 3000;
  localparam int ERROR_PRINTS     = 20;
  localparam int ERROR_STOP       = 200;
  localparam int PIXEL_PORT       = 0;
  localparam int BUS_PORT         = 1;

  // Run options
  string test_name = "func";
  int    seed      = 1;
  int    core_ps   = 500;
  int    pixel_ps  = 550;
  int    bus_ps    = 1000;
  int    core_side_ps = 500;
  real   period_ns = 0.0;
  bit    trace     = 1'b0;
  bit    fifo_check_wanted = 1'b0;

  // Results
  int    errors           = 0;
  bit    checking         = 1'b0;
  bit    counting_cycles  = 1'b0;
  int    core_cycles      = 0;
  int    frames_sent      = 0;
  int    frames_checked   = 0;
  int    words_checked    = 0;
  int    no_frame_words   = 0;
  int    reads_checked    = 0;
  int    pixel_held_off   = 0;
  int    latency_checks   = 0;
  int    applies_taken    = 0;
  int    applies_completed = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("[%s] ERROR at %0.3f ns: %s", NAME, $realtime, message);
    if (errors == ERROR_STOP)
      finish_bench("too many errors");
  endfunction

  function automatic void note(string message);
    $display("[%s %s] %0.1f ns: %s", NAME, test_name, $realtime, message);
  endfunction

  function automatic void finish_bench(string reason);
    // Count this one here, because error() calls this function, and Verilator's split output
    // cannot declare the two as mutually recursive.
    if (fifo_check_wanted && !imgpipe_check_pkg::fifo_check_bound) begin
      errors++;
      $display("[%s] ERROR at %0.3f ns: the FIFO read-side check is not built into this bench", NAME, $realtime);
    end
    errors += imgpipe_check_pkg::fifo_check_errors;
    if (reason != "")
      $display("[%s] stopped: %s", NAME, reason);
    $display("[%s %s] %0d frames sent, %0d checked, %0d words checked, %0d words of no frame, %0d reads, %0d cycles held off by pix_ready, %0d latencies, %0d of %0d APPLYs completed, %0d FIFO read-side changes, %0d errors",
             NAME, test_name, frames_sent, frames_checked, words_checked, no_frame_words,
             reads_checked, pixel_held_off, latency_checks, applies_completed, applies_taken,
             imgpipe_check_pkg::fifo_check_events, errors);
    if (errors == 0 && reason == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Clocks and phase events
  wire core_side_clk = clk_sel ? pixel_clk : core_clk;

  event pixel_act, pixel_early, pixel_drive, pixel_sample;
  event core_act, core_early, core_drive, core_sample;
  event bus_act, bus_early, bus_drive, bus_sample;

  realtime pixel_early_time = 0.0;
  realtime core_early_time = 0.0;
  realtime bus_early_time = 0.0;

  initial begin
    pixel_clk = 1'b0;
    core_clk = 1'b0;
    bus_clk = 1'b0;
    pixel_rst_n = 1'b1;
    core_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_data = '0;
    bus_req = 1'b0;
    bus_we = 1'b0;
    bus_addr = '0;
    bus_wdata = '0;
    clk_sel = 1'b0;

    // Read run options; an explicit +core_ps wins over +period_ns
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    fifo_check_wanted = $test$plusargs("fifo_check");
    void'($value$plusargs("pixel_ps=%d", pixel_ps));
    void'($value$plusargs("bus_ps=%d", bus_ps));
    if ($value$plusargs("period_ns=%f", period_ns))
      core_ps = int'(period_ns * 1000.0);
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($urandom(seed));
    if (test_name != "func" && test_name != "pixel" && test_name != "resets"
        && test_name != "apply_bus_reset" && test_name != "apply_core_reset"
        && test_name != "bus_reset_short")
      finish_bench({"unknown test ", test_name});
    if (core_ps < 100 || pixel_ps < 100 || bus_ps < 100)
      finish_bench("clock period below 100 ps");
    note($sformatf("lanes %0d, stages %b, core %0d ps, pixel %0d ps, bus %0d ps, seed %0d",
                   LANES, STAGES, core_ps, pixel_ps, bus_ps, seed));

    fork
      // Free-running clocks with unrelated phases
      begin
        #(0.13);
        forever #(pixel_ps / 2000.0) pixel_clk = ~pixel_clk;
      end
      forever #(core_ps / 2000.0) core_clk = ~core_clk;
      begin
        #(0.31);
        forever #(bus_ps / 2000.0) bus_clk = ~bus_clk;
      end

      // Phases: act 1/16, early sample 1/8, drive 1/4, sample 3/4
      forever begin
        @(posedge pixel_clk);
        #(pixel_ps / 16000.0) -> pixel_act;
        #(pixel_ps / 16000.0) -> pixel_early;
        #(pixel_ps / 8000.0) -> pixel_drive;
        #(pixel_ps / 2000.0) -> pixel_sample;
      end
      forever begin
        @(posedge core_side_clk);
        core_side_ps = clk_sel ? pixel_ps : core_ps;
        #(core_side_ps / 16000.0) -> core_act;
        #(core_side_ps / 16000.0) -> core_early;
        #(core_side_ps / 8000.0) -> core_drive;
        #(core_side_ps / 2000.0) -> core_sample;
      end
      forever begin
        @(posedge bus_clk);
        #(bus_ps / 16000.0) -> bus_act;
        #(bus_ps / 16000.0) -> bus_early;
        #(bus_ps / 8000.0) -> bus_drive;
        #(bus_ps / 2000.0) -> bus_sample;
      end

      pixel_driver();
      pixel_monitor();
      bus_driver();
      core_monitor();
      bus_monitor();
      watchdog();
    join_none

    run_test();
  end

  task automatic watchdog();
    int slowest_ps = core_ps > bus_ps ? core_ps : bus_ps;
    if (pixel_ps > slowest_ps)
      slowest_ps = pixel_ps;

    // Allow roughly ten times the length of a passing run
    #(10_000.0 * slowest_ps / 1000.0);
    error("watchdog: the run did not end");
    finish_bench("watchdog");
  endtask

  // Clock edges
  int core_edges = 0;
  realtime core_edge_times [$];
  realtime pixel_edge_time = -1.0;
  realtime bus_edge_time = -1.0;

  always @(posedge core_side_clk) begin
    core_edges++;
    core_edge_times.push_back($realtime);
    if (core_edge_times.size() > 16)
      void'(core_edge_times.pop_front());
  end

  always @(posedge pixel_clk)
    pixel_edge_time = $realtime;

  // Count the core edges up to a time; in mode pixel the core edge at a pixel edge counts too
  function automatic int core_edges_until(realtime time_limit);
    int later = 0;
    foreach (core_edge_times[k])
      if (core_edge_times[k] > time_limit)
        later++;
    return core_edges - later;
  endfunction

  always @(posedge bus_clk)
    bus_edge_time = $realtime;

  // Port resets
  // The pixel port's write side is held by pixel_rst_n and core_rst_n alike, the bus port by bus_rst_n.
  // Edges are counted from each assertion and release, an edge at the same instant included, so that
  // the third edge is the one named by the specification and the fourth stands for an assertion too
  // close to an edge. An overlap with core_rst_n resets the shared side at once.
  wire pixel_port_reset = !(pixel_rst_n && core_rst_n);
  wire bus_port_reset = !bus_rst_n;
  wire fifo_overlap = !pixel_rst_n && !core_rst_n;
  wire link_overlap = !bus_rst_n && !core_rst_n;

  bit      port_window [2] = '{1'b0, 1'b0};
  bit      port_asserted [2] = '{1'b0, 1'b0};
  bit      port_overlap [2] = '{1'b0, 1'b0};
  bit      port_low_seen [2] = '{1'b0, 1'b0};
  int      port_after_assert [2] = '{0, 0};
  int      port_after_release [2] = '{-1, -1};
  realtime port_overlap_time [2] = '{-1.0, -1.0};
  realtime core_reset_time = -1.0;
  bit      bus_model_reset = 1'b0;

  function automatic realtime port_edge_time(int port);
    return port == PIXEL_PORT ? pixel_edge_time : bus_edge_time;
  endfunction

  function automatic void port_reset_change(int port, bit asserted, bit overlap);
    if ($realtime == 0.0)
      return;
    if (asserted) begin
      if (!port_window[port]) begin
        port_window[port] = 1'b1;
        port_overlap[port] = overlap;
        port_low_seen[port] = 1'b0;
        port_after_assert[port] = port_edge_time(port) == $realtime ? 1 : 0;
        if (port == BUS_PORT)
          bus_model_reset = 1'b0;
      end
      port_asserted[port] = 1'b1;
      port_after_release[port] = -1;
    end else begin
      port_asserted[port] = 1'b0;
      port_after_release[port] = port_edge_time(port) == $realtime ? 1 : 0;
    end
    if (trace)
      note($sformatf("%s port reset %0d, window %0d, edges %0d and %0d, overlap %0d",
                     port == PIXEL_PORT ? "pixel" : "bus", asserted, port_window[port],
                     port_after_assert[port], port_after_release[port], port_overlap[port]));
  endfunction

  function automatic void port_edge(int port);
    if (port_window[port])
      port_after_assert[port]++;
    if (port_after_release[port] >= 0)
      port_after_release[port]++;
  endfunction

  // 0: the port works as outside a reset, 1: either, 2: the port must be held
  function automatic int port_state(int port);
    if (!port_window[port])
      return 0;
    if (!port_asserted[port] && port_after_release[port] >= 5)
      return 0;
    if (!port_asserted[port] && port_after_release[port] == 4)
      return 1;
    if (port_after_assert[port] >= 4)
      return 2;
    if (port_after_assert[port] == 3 || port_overlap[port])
      return 1;
    return 0;
  endfunction

  function automatic void port_close(int port, logic ready);
    if (port_window[port] && !ready && (port_after_assert[port] >= 3 || port_overlap[port]))
      port_low_seen[port] = 1'b1;
    if (port_window[port] && !port_asserted[port] && port_after_release[port] >= 5) begin
      port_window[port] = 1'b0;
      port_overlap[port] = 1'b0;
      port_low_seen[port] = 1'b0;
    end
  endfunction

  function automatic string port_edges_text(int port);
    if (port_asserted[port])
      return $sformatf("edge %0d after the assertion", port_after_assert[port]);
    return $sformatf("edge %0d after the assertion, %0d after the release", port_after_assert[port],
                     port_after_release[port]);
  endfunction

  always @(pixel_port_reset)
    port_reset_change(PIXEL_PORT, pixel_port_reset, fifo_overlap);
  always @(bus_port_reset)
    port_reset_change(BUS_PORT, bus_port_reset, link_overlap);
  always @(posedge pixel_clk)
    port_edge(PIXEL_PORT);
  always @(posedge bus_clk)
    port_edge(BUS_PORT);

  always @(posedge fifo_overlap) begin
    port_overlap[PIXEL_PORT] = 1'b1;
    port_overlap_time[PIXEL_PORT] = $realtime;
  end

  // Both sides of the handshake reset: an APPLY in progress is lost and the core returns to reset values
  always @(posedge link_overlap) begin
    port_overlap[BUS_PORT] = 1'b1;
    port_overlap_time[BUS_PORT] = $realtime;
    if (apply_pending && $realtime > 0.0)
      note("APPLY lost in the reset of both bus and core");
    apply_pending = 1'b0;
    core_settings = reset_settings();
  end

  always @(negedge core_rst_n)
    core_reset_time = $realtime;

  task automatic wait_port_held(int port);
    int cycles = 0;
    while (!port_low_seen[port] && cycles < 8) begin
      if (port == PIXEL_PORT)
        @(pixel_sample);
      else
        @(bus_sample);
      cycles++;
    end
    if (!port_low_seen[port])
      error($sformatf("%s did not fall within 8 cycles of the reset",
                      port == PIXEL_PORT ? "pix_ready" : "bus_ready"));
  endtask

  // Pixel port
  typedef struct packed {
    logic [15:0]  frame;
    logic [15:0]  word;
    logic         sof;
    logic         last;
    logic [W-1:0] data;
  } expected_word_t;

  typedef struct packed {
    logic [W:0]     word;
    expected_word_t expected;
  } pixel_word_t;

  pixel_word_t pixel_queue [$];
  pixel_word_t pixel_offer = '0;
  bit pixel_offering = 1'b0;
  bit pixel_offer_dummy = 1'b0;
  bit pixel_taken = 1'b0;
  bit pixel_dummy_mode = 1'b0;
  bit pixel_withdraw = 1'b0;
  bit pixel_offer_now = 1'b0;
  bit pixel_lost = 1'b0;
  bit pixel_lost_counted = 1'b0;
  int pixel_stall_percent = 25;
  int pixel_words_taken = 0;
  logic pix_ready_early = 1'b0;

  // Latency from the pixel edge that takes a word to out_valid
  bit latency_pending = 1'b0;
  int latency_base = 0;
  int latency_cycles = 0;

  function automatic int core_latency(settings_t settings);
    int stage_cycles [0:3] = '{11, 8, 13, 11};
    int cycles = 1;
    for (int stage = 0; stage < 4; stage++)
      if (STAGES[stage] && !settings.bypass[stage])
        cycles += stage_cycles[stage];
    return cycles;
  endfunction

  // A word taken with nothing ahead of it in the FIFO or the filters times the pipeline
  function automatic void take_word(pixel_word_t word);
    if (pixel_lost && word.word[W])
      pixel_lost = 1'b0;
    if (pixel_lost) begin
      if (pixel_lost_counted)
        no_frame_allowance++;
      return;
    end
    if (expected_queue.size() == 0 && !discarding && !latency_pending && !port_window[PIXEL_PORT]
        && core_rst_n) begin
      latency_pending = 1'b1;
      latency_base = core_edges_until(pixel_edge_time);
      latency_cycles = core_latency(core_settings);
    end
    expected_queue.push_back(word.expected);
  endfunction

  task automatic pixel_driver();
    forever begin
      @(pixel_drive);
      if (pixel_taken) begin
        pixel_taken = 1'b0;
        pixel_offering = 1'b0;
        if (pixel_offer_dummy)
          error("pixel word taken while the pixel port was held in reset");
        else begin
          pixel_words_taken++;
          take_word(pixel_offer);
        end
        if (trace)
          note($sformatf("taken sof=%b data=%h", pixel_offer.word[W], pixel_offer.word[W-1:0]));
      end
      if (pixel_withdraw) begin
        pixel_offering = 1'b0;
        pixel_withdraw = 1'b0;
      end

      // Withdraw the dummy once the reset is over
      if (pixel_offering && pixel_offer_dummy && (!pixel_dummy_mode || pixel_queue.size() > 0))
        pixel_offering = 1'b0;

      if (!pixel_offering && pixel_queue.size() > 0
          && (pixel_offer_now || $urandom_range(99) >= pixel_stall_percent)) begin
        pixel_offer = pixel_queue.pop_front();
        pixel_offering = 1'b1;
        pixel_offer_dummy = 1'b0;
        pixel_offer_now = 1'b0;
      end
      if (!pixel_offering && pixel_dummy_mode) begin
        pixel_offer.word = (W + 1)'({$urandom, $urandom});
        pixel_offering = 1'b1;
        pixel_offer_dummy = 1'b1;
      end

      pix_valid = pixel_offering;
      if (pixel_offering)
        {pix_sof, pix_data} = pixel_offer.word;
      else
        {pix_sof, pix_data} = (W + 1)'({$urandom, $urandom});
    end
  endtask

  // The core reads one word in every cycle, so a faster core never lets the FIFO fill
  function automatic bit pixel_port_never_full();
    return clk_sel || core_ps < pixel_ps;
  endfunction

  task automatic pixel_monitor();
    int state;
    fork
      forever begin
        @(pixel_early);
        pixel_early_time = $realtime;
        pix_ready_early = pix_ready;
      end
      forever begin
        @(pixel_sample);
        if (pix_valid && pix_ready)
          pixel_taken = 1'b1;
        else if (pix_valid && !pixel_offer_dummy)
          pixel_held_off++;
        state = port_state(PIXEL_PORT);
        if (checking) begin
          if (state == 2 && pix_ready)
            error($sformatf("pix_ready is 1 at pixel_clk %s of the FIFO write side's reset",
                            port_edges_text(PIXEL_PORT)));
          if (state == 0 && pix_valid && !pix_ready && pixel_port_never_full())
            error(port_window[PIXEL_PORT]
                  ? $sformatf("pix_ready is 0 under a word at pixel_clk %s, before the reset acts or after it ends",
                              port_edges_text(PIXEL_PORT))
                  : "pix_ready is 0 under a word outside a reset");
          if (port_overlap_time[PIXEL_PORT] < pixel_early_time && pix_ready != pix_ready_early)
            error("pix_ready changed between pixel_clk edges");
        end
        port_close(PIXEL_PORT, pix_ready);
      end
    join
  endtask

  // Output port
  expected_word_t expected_queue [$];
  bit discarding = 1'b0;
  int no_frame_allowance = 0;
  int frame_gap_words = 0;
  logic [W+1:0] outputs_early = '0;

  function automatic void check_output_word(logic sof, logic [W-1:0] data);
    expected_word_t expected;
    if (trace)
      note($sformatf("output sof=%b data=%h", sof, data));

    // Words still in the FIFO when the core leaves reset come out as words of no frame
    if (discarding) begin
      if (!sof) begin
        no_frame_words++;
        frame_gap_words++;
        if (frame_gap_words > no_frame_allowance)
          error($sformatf("output word data=%h after the reset is word %0d of no frame, but only %0d words of the lost frame were taken",
                          data, frame_gap_words, no_frame_allowance));
        return;
      end
      discarding = 1'b0;
    end
    if (expected_queue.size() == 0) begin
      error($sformatf("unexpected output word sof=%b data=%h", sof, data));
      return;
    end
    expected = expected_queue.pop_front();
    words_checked++;
    if (sof != expected.sof || data != expected.data)
      error($sformatf("frame %0d word %0d: got sof=%b data=%h, expected sof=%b data=%h",
                      expected.frame, expected.word, sof, data, expected.sof, expected.data));
    if (expected.last)
      frames_checked++;
  endfunction

  task automatic core_monitor();
    int cycles;
    fork
      forever begin
        @(core_early);
        core_early_time = $realtime;
        outputs_early = {out_valid, out_sof, out_data};

        // In mode pixel the edge count is exact, in mode func the first core edge may miss the pointer
        if (latency_pending && out_valid) begin
          latency_pending = 1'b0;
          latency_checks++;
          cycles = core_edges - latency_base;
          if (cycles != 4 + latency_cycles && (clk_sel || cycles != 5 + latency_cycles))
            error($sformatf("out_valid rose on core clock edge %0d after the word was taken, expected %0d%s",
                            cycles, 4 + latency_cycles, clk_sel ? "" : $sformatf(" or %0d", 5 + latency_cycles)));
          else if (latency_checks == 1 || trace)
            note($sformatf("latency: out_valid rose on core clock edge %0d after the pixel_clk edge that took the word",
                           cycles));
        end
      end
      forever begin
        @(core_sample);
        if (counting_cycles)
          core_cycles++;
        if (checking) begin
          if (!core_rst_n && out_valid)
            error("out_valid is 1 while core_rst_n is asserted");
          if (core_reset_time < core_early_time && {out_valid, out_sof, out_data} != outputs_early)
            error("out_valid, out_sof or out_data changed between core clock edges");
          if (out_valid && core_rst_n)
            check_output_word(out_sof, out_data);
        end
      end
    join
  endtask

  // Drop the frame that a core reset cuts: its words in the filters are lost, and those still in the
  // FIFO may come out as words of no frame. counted says whether words taken from now on join them.
  function automatic void lose_frame(bit counted);
    no_frame_allowance = expected_queue.size();
    frame_gap_words = 0;
    expected_queue.delete();
    discarding = 1'b1;
    pixel_lost = 1'b1;
    pixel_lost_counted = counted;
    latency_pending = 1'b0;
  endfunction

  // Register bus
  typedef struct packed {
    logic        write;
    logic [4:0]  address;
    logic [15:0] data;
  } bus_access_t;

  bus_access_t bus_queue [$];
  bus_access_t bus_offer = '0;
  bit bus_offering = 1'b0;
  bit bus_offer_now = 1'b0;
  bit bus_taken = 1'b0;
  bit bus_response_due = 1'b0;
  bit bus_status_polling = 1'b0;
  int bus_waited = 0;
  int bus_gap_percent = 30;
  logic [4:0] bus_read_address = '0;
  logic [15:0] bus_expected_read = '0;
  logic [17:0] bus_outputs_early = '0;
  settings_t held_settings;
  settings_t core_settings;

  // APPLY in progress
  bit apply_pending = 1'b0;
  bit apply_overdue = 1'b0;
  realtime apply_take_time = 0.0;

  // A read of STATUS can only be taken once it is 0, since bus_ready stays low while it is 1
  function automatic logic [15:0] model_read(logic [4:0] address);
    if (address == ADDR_STATUS)
      return 16'd0;
    return registers[address] & register_mask(address);
  endfunction

  function automatic void model_write(logic [4:0] address, logic [15:0] data);
    if (address == ADDR_APPLY) begin
      held_settings = settings_from_registers();
      apply_pending = 1'b1;
      apply_overdue = 1'b0;
      apply_take_time = bus_edge_time + bus_ps / 1000.0;
      applies_taken++;
    end else
      registers[address] = data & register_mask(address);
  endfunction

  // Each of the handshake's four steps takes at most three cycles of the clock that receives it
  function automatic realtime apply_limit();
    return (6.0 * bus_ps + 6.0 * core_side_ps) / 1000.0;
  endfunction

  task automatic bus_driver();
    forever begin
      @(bus_drive);
      if (bus_taken) begin
        bus_taken = 1'b0;
        bus_offering = 1'b0;
      end

      // Give up on an access never taken
      if (bus_offering)
        bus_waited++;
      if (bus_offering && bus_waited == BUS_WAIT_LIMIT) begin
        error($sformatf("bus_ready low for %0d cycles, access to %h dropped", bus_waited,
                        bus_offer.address));
        bus_offering = 1'b0;
      end

      if (!bus_offering && bus_queue.size() == 0 && bus_status_polling)
        bus_read(ADDR_STATUS);
      if (!bus_offering && bus_queue.size() > 0
          && (bus_offer_now || bus_status_polling || $urandom_range(99) >= bus_gap_percent)) begin
        bus_offer = bus_queue.pop_front();
        bus_offering = 1'b1;
        bus_offer_now = 1'b0;
        bus_waited = 0;
      end

      bus_req = bus_offering;
      if (bus_offering)
        {bus_we, bus_addr, bus_wdata} = bus_offer;
      else
        {bus_we, bus_addr, bus_wdata} = 22'($urandom);
    end
  endtask

  task automatic bus_monitor();
    int state;
    fork
      forever begin
        @(bus_early);
        bus_early_time = $realtime;
        bus_outputs_early = {bus_ready, bus_rvalid, bus_rdata};
      end
      forever begin
        @(bus_sample);

        // Check the response to a read taken at the edge before
        if (bus_response_due) begin
          bus_response_due = 1'b0;
          reads_checked++;
          if (!bus_rvalid)
            error($sformatf("no bus_rvalid for the read of %h", bus_read_address));
          else if (bus_rdata != bus_expected_read)
            error($sformatf("read of %h returned %h, expected %h", bus_read_address, bus_rdata,
                            bus_expected_read));
        end else if (checking && bus_rvalid)
          error("bus_rvalid without a read taken in the cycle before");

        // bus_ready returning ends an APPLY, and the core then holds the set that it carried
        if (apply_pending && bus_ready) begin
          apply_pending = 1'b0;
          applies_completed++;
          core_settings = held_settings;
          if (trace || test_name.substr(0, 4) == "apply")
            note($sformatf("APPLY done: bus_ready low for %0.3f ns, at most %0.3f ns",
                           bus_edge_time - apply_take_time, apply_limit()));
        end

        // Check bus_ready against the resets and the APPLY in progress
        state = port_state(BUS_PORT);
        if (checking) begin
          if (state == 2 && bus_ready)
            error($sformatf("bus_ready is 1 at bus_clk %s of bus_rst_n", port_edges_text(BUS_PORT)));
          if (state == 0 && !bus_ready && !apply_pending)
            error(port_window[BUS_PORT]
                  ? $sformatf("bus_ready is 0 at bus_clk %s of bus_rst_n, with no APPLY in progress",
                              port_edges_text(BUS_PORT))
                  : "bus_ready is 0 outside a reset and an APPLY");
          if (state == 0 && !bus_ready && apply_pending && !apply_overdue
              && bus_edge_time + bus_ps / 1000.0 - apply_take_time > apply_limit() + 0.001) begin
            apply_overdue = 1'b1;
            error($sformatf("the APPLY holds bus_ready low for more than 6 bus_clk plus 6 core clock cycles (%0.3f ns)",
                            apply_limit()));
          end
          if (port_overlap_time[BUS_PORT] < bus_early_time
              && {bus_ready, bus_rvalid, bus_rdata} != bus_outputs_early)
            error("bus_ready, bus_rvalid or bus_rdata changed between bus_clk edges");
        end

        // The registers return to reset values on the edge after bus_ready falls
        if (port_window[BUS_PORT] && port_after_assert[BUS_PORT] >= 3 && !bus_ready && !bus_model_reset) begin
          reset_registers();
          bus_model_reset = 1'b1;
        end
        port_close(BUS_PORT, bus_ready);

        // Apply the access taken at the coming edge to the model
        if (bus_req && bus_ready) begin
          bus_taken = 1'b1;
          if (bus_we)
            model_write(bus_addr, bus_wdata);
          else begin
            bus_response_due = 1'b1;
            bus_read_address = bus_addr;
            bus_expected_read = model_read(bus_addr);
          end
        end
      end
    join
  endtask

  function automatic void bus_write(logic [4:0] address, logic [15:0] data);
    bus_queue.push_back({1'b1, address, data});
  endfunction

  function automatic void bus_read(logic [4:0] address);
    bus_queue.push_back({1'b0, address, 16'($urandom)});
  endfunction

  task automatic bus_wait_idle();
    int cycles = 0;
    do begin
      @(bus_early);
      cycles++;
      if (cycles == 4 * BUS_WAIT_LIMIT) begin
        error("the register bus did not go idle");
        bus_queue.delete();
        break;
      end
    end while (bus_queue.size() > 0 || bus_offering || bus_response_due);
  endtask

  // Write APPLY and read STATUS, which is only taken once the core holds the new set
  task automatic apply_settings();
    int completed = applies_completed;
    bus_write(ADDR_APPLY, 16'($urandom));
    bus_read(ADDR_STATUS);
    bus_wait_idle();
    if (applies_completed != completed + 1)
      error("the APPLY did not complete before STATUS was read");
  endtask

  // Wait for the edge that takes the next APPLY
  task automatic wait_apply_taken(int taken);
    int cycles = 0;
    while (applies_taken == taken && cycles < BUS_WAIT_LIMIT) begin
      @(bus_sample);
      cycles++;
    end
    if (applies_taken == taken)
      error("the APPLY was never taken");
    @(posedge bus_clk);
  endtask

  task automatic read_all_registers();
    for (int address = 0; address < 31; address++)
      bus_read(5'(address));
    bus_wait_idle();
  endtask

  // Settings

  // Draw moderate coefficients, so that few results clamp, or any coefficients
  function automatic logic [15:0] random_coefficient(bit signed_coefficient, int index, bit any);
    if (any)
      return 16'($urandom_range(255));
    if (!signed_coefficient)
      return 16'($urandom_range(40));
    if (index == 0)
      return 16'($urandom_range(100, 24));
    return 16'(8'($urandom_range(4)) - 8'd3);
  endfunction

  // Return a shift that brings a kernel's gain near 1, or now and then any shift
  function automatic logic [15:0] random_shift(int gain);
    int shift = 0;
    if ($urandom_range(4) == 0 || gain <= 0)
      return 16'($urandom_range(15));
    while (shift < 15 && (1 << shift) < gain)
      shift++;
    return 16'(shift);
  endfunction

  // Return the next present stage to be run alone, or -1 once each has had two turns.
  // The second turn has longer lines, so that every stage sees its line length grow.
  int stage_alone = 0;

  function automatic int next_stage_alone();
    while (stage_alone < 8 && !STAGES[stage_alone % 4])
      stage_alone++;
    if (stage_alone == 8)
      return -1;
    stage_alone++;
    return (stage_alone - 1) % 4;
  endfunction

  // Write random settings; ctrl and line_len fix those registers, and away keeps every other
  // register off its reset value, so that a set that reaches the core shows in its output
  task automatic write_random_settings(int alone = -1, int ctrl = -1, int line_len = -1, bit away = 1'b0);
    logic [15:0] values [0:31];
    int tap_count [0:5] = '{1, 4, 4, 4, 8, 4};
    int smooth_gain = 0;
    int sharp_gain = 0;
    int stage = alone;
    bit any_smooth = $urandom_range(3) == 0;
    bit any_sharp = $urandom_range(3) == 0;

    // Run every stage, one present stage alone, or any mix
    case (alone >= 0 ? 1 : $urandom_range(3))
      0: values[ADDR_CTRL] = 16'd0;
      1, 2: begin
        while (stage < 0 || !STAGES[stage])
          stage = $urandom_range(3);
        values[ADDR_CTRL] = 16'(4'hf & ~(4'd1 << stage));
      end
      default: values[ADDR_CTRL] = 16'($urandom_range(15));
    endcase
    if (ctrl >= 0)
      values[ADDR_CTRL] = 16'(ctrl);
    if (alone < 0)
      values[ADDR_LINE_LEN] = 16'($urandom_range(7, 3));
    else if (stage_alone <= 4)
      values[ADDR_LINE_LEN] = 16'($urandom_range(4, 3));
    else
      values[ADDR_LINE_LEN] = 16'($urandom_range(7, 6));
    if (line_len >= 0)
      values[ADDR_LINE_LEN] = 16'(line_len);
    case ($urandom_range(4))
      0, 1: values[ADDR_EDGE_THRESH] = 16'($urandom_range(20));
      2, 3: values[ADDR_EDGE_THRESH] = 16'($urandom_range(150));
      default: values[ADDR_EDGE_THRESH] = 16'($urandom_range(2047));
    endcase
    for (int k = 0; k < 6; k++) begin
      values[ADDR_SMOOTH_COEF + 5'(k)] = random_coefficient(1'b0, k, any_smooth);
      values[ADDR_SHARP_COEF + 5'(k)] = random_coefficient(1'b1, k, any_sharp);
      smooth_gain += tap_count[k] * int'(values[ADDR_SMOOTH_COEF + 5'(k)][7:0]);
      sharp_gain += tap_count[k] * int'($signed(values[ADDR_SHARP_COEF + 5'(k)][7:0]));
    end
    values[ADDR_SMOOTH_SHIFT] = random_shift(smooth_gain);
    values[ADDR_SHARP_SHIFT] = random_shift(sharp_gain);
    if (away)
      for (int address = ADDR_LINE_LEN; address < 31; address++)
        if (register_mask(5'(address)) != 0
            && (values[address] & register_mask(5'(address))) == register_reset_value(5'(address))
            && !(address == ADDR_LINE_LEN && line_len >= 0))
          values[address] = (values[address] ^ 16'd1) & register_mask(5'(address));

    // Set unused bits too, which the block must drop
    for (int address = 0; address < 31; address++)
      if (register_mask(5'(address)) != 0)
        bus_write(5'(address), values[address] | (16'($urandom) & ~register_mask(5'(address))));
    bus_wait_idle();
  endtask

  // Frames
  function automatic void send_frame(settings_t settings, int lines);
    int words = lines * (int'(settings.line_len) + 1);
    int pattern = $urandom_range(3);
    int base = $urandom_range(255);
    pixel_word_t entry;

    // Favour faint noise under a low edge threshold, where magnitudes meet the threshold exactly
    if (settings.edge_thresh < 32 && $urandom_range(1) == 0)
      pattern = 3;

    frame_length = words * LANES;
    if (frame_length > MAX_PIXELS) begin
      error($sformatf("frame of %0d pixels exceeds the model's buffer", frame_length));
      return;
    end

    // Pick pixels: noise, a noisy ramp, a flat field with spikes, or faint noise
    for (int n = 0; n < frame_length; n++)
      case (pattern)
        0: frame_input[n] = $urandom_range(255);
        1: frame_input[n] = clamp_pixel(longint'(base + 3 * (n % 16) + $urandom_range(12)) - 20);
        2: frame_input[n] = $urandom_range(9) == 0 ? $urandom_range(255) : base;
        default: frame_input[n] = clamp_pixel(longint'(base + $urandom_range(3)));
      endcase
    model_frame(settings, STAGES, LANES);

    // The window trails each pixel, so a frame cut short keeps the pixels of its first words
    for (int i = 0; i < words; i++) begin
      entry.word[W] = i == 0;
      for (int lane = 0; lane < LANES; lane++) begin
        entry.word[8 * lane +: 8] = 8'(frame_input[LANES * i + lane]);
        entry.expected.data[8 * lane +: 8] = 8'(frame_pixels[LANES * i + lane]);
      end
      entry.expected.frame = 16'(frames_sent);
      entry.expected.word = 16'(i);
      entry.expected.sof = i == 0;
      entry.expected.last = i == words - 1;
      pixel_queue.push_back(entry);
    end
    note($sformatf("frame %0d: %0d lines of %0d words, pattern %0d, %s", frames_sent, lines,
                   int'(settings.line_len) + 1, pattern, settings_text(settings)));
    frames_sent++;
  endfunction

  task automatic wait_drained();
    int cycles = 0;
    while (expected_queue.size() > 0 || pixel_queue.size() > 0 || pixel_offering) begin
      @(core_sample);
      cycles++;
      if (cycles == DRAIN_LIMIT) begin
        error($sformatf("%0d output words still missing after %0d core cycles",
                        expected_queue.size(), cycles));
        expected_queue.delete();
        pixel_queue.delete();
        pixel_withdraw = 1'b1;
        @(pixel_sample);
        @(pixel_sample);
        break;
      end
    end
  endtask

  task automatic wait_words_taken(int target);
    int cycles = 0;
    while (pixel_words_taken < target) begin
      @(pixel_sample);
      cycles++;
      if (cycles == DRAIN_LIMIT) begin
        error($sformatf("only %0d of %0d pixel words taken", pixel_words_taken, target));
        break;
      end
    end
  endtask

  task automatic wait_words_checked(int target);
    int cycles = 0;
    while (words_checked < target) begin
      @(core_sample);
      cycles++;
      if (cycles == DRAIN_LIMIT) begin
        error($sformatf("only %0d of %0d output words checked", words_checked, target));
        break;
      end
    end
  endtask

  function automatic int random_lines();
    return $urandom_range(9, 5);
  endfunction

  // Lines that fit the model's buffer, for the long lines of the reset values
  function automatic int lines_for(settings_t settings);
    int lines = random_lines();
    int most = MAX_PIXELS / (LANES * (int'(settings.line_len) + 1));
    return lines < most ? lines : most;
  endfunction

  // Resets
  task automatic hold_cycles(int cycles, int domain);
    repeat (cycles)
      case (domain)
        0: @(pixel_sample);
        1: @(core_sample);
        default: @(bus_sample);
      endcase
  endtask

  // Hold the pixel port with dummy words once pix_ready has fallen, and drop the rest of the frame
  task automatic hold_pixel_port();
    wait_port_held(PIXEL_PORT);
    pixel_queue.delete();
    pixel_withdraw = 1'b1;
    pixel_dummy_mode = 1'b1;
  endtask

  // Offer the next frame from the first cycle after the release
  function automatic void offer_next_frame(settings_t settings, int lines);
    pixel_dummy_mode = 1'b0;
    pixel_offer_now = 1'b1;
    send_frame(settings, lines);
  endfunction

  task automatic initial_reset();
    #(1.0);
    pixel_rst_n = 1'b0;
    core_rst_n = 1'b0;
    bus_rst_n = 1'b0;
    reset_registers();

    // Select the core clock only while every reset is asserted
    #(0.5);
    clk_sel = test_name == "pixel";
    note($sformatf("clk_sel %0d", clk_sel));
    core_settings = reset_settings();
    held_settings = core_settings;

    // Judge outputs only once the asserted resets have acted
    hold_cycles(3, 2);
    checking = 1'b1;
    hold_cycles(3, 2);
    @(pixel_act);
    pixel_rst_n = 1'b1;
    @(core_act);
    core_rst_n = 1'b1;
    @(bus_act);
    bus_rst_n = 1'b1;
    note("resets released");
  endtask

  task automatic check_register_map();
    note("register map: unused bits, reserved addresses and reset values");
    read_all_registers();
    for (int address = 0; address < 31; address++)
      bus_write(5'(address), 16'hffff);
    read_all_registers();
    for (int address = 0; address < 31; address++) begin
      bus_write(5'(address), 16'h0000);
      bus_read(5'(address));
    end

    // Give every register its own value, so that aliased writes show
    for (int address = 0; address < 31; address++)
      bus_write(5'(address), 16'($urandom));
    read_all_registers();
  endtask

  // Test sequences
  task automatic run_frames(int count);
    int frame = 0;
    write_random_settings(next_stage_alone());
    apply_settings();
    counting_cycles = 1'b1;
    while (frame < count) begin
      // Either two frames back to back, or one frame beside bus traffic
      if ($urandom_range(2) == 0 && frame + 2 <= count) begin
        send_frame(core_settings, random_lines());
        send_frame(core_settings, random_lines());
        frame += 2;
        wait_drained();
        write_random_settings(next_stage_alone());
      end else begin
        send_frame(core_settings, random_lines());
        frame++;
        fork
          wait_drained();
          begin
            write_random_settings(next_stage_alone());
            read_all_registers();
          end
        join
      end
      apply_settings();
    end
    counting_cycles = 1'b0;
    if (latency_checks == 0)
      error("no word was timed from the pixel port to out_valid");
  endtask

  task automatic pixel_reset_test(bit narrow);
    int taken;
    int checked = words_checked;
    if (narrow)
      note("pixel reset: a pulse of a quarter pixel_clk cycle in mid-frame");
    else begin
      note("pixel reset in mid-frame with every stage running");
      write_random_settings(-1, 0);
      apply_settings();
    end

    // Cut the frame once its out_sof has left
    send_frame(core_settings, 24);
    wait_words_checked(checked + 3);
    if (pixel_queue.size() == 0)
      error("the frame to be cut was taken whole before the pixel reset");

    @(pixel_act);
    pixel_rst_n = 1'b0;
    taken = pixel_words_taken;
    bus_read(ADDR_LINE_LEN);
    if (narrow) begin
      #(pixel_ps / 4000.0);
      pixel_rst_n = 1'b1;
    end

    // Words offered until pix_ready falls are taken and must come out whole
    hold_pixel_port();
    note($sformatf("pixel reset: %0d words taken after the assertion, %0d of the frame dropped",
                   pixel_words_taken - taken, expected_queue.size()));
    if (!narrow) begin
      hold_cycles(8, 0);
      @(pixel_act);
      pixel_rst_n = 1'b1;
    end
    offer_next_frame(core_settings, random_lines());
    wait_drained();
    read_all_registers();
  endtask

  task automatic core_reset_test(bit with_apply, bit narrow = 1'b0);
    int completed = applies_completed;
    int checked;
    int taken;
    if (with_apply) begin
      note("core reset in mid-frame with an APPLY in progress");
      write_random_settings();
    end else if (narrow)
      note("core reset: a pulse of a quarter core clock cycle in mid-frame");
    else
      note("core reset in mid-frame");
    send_frame(core_settings, random_lines());
    wait_words_taken(pixel_words_taken + (pixel_queue.size() / 2));
    if (pixel_queue.size() == 0)
      error("the frame to be cut was taken whole before the core reset");
    for (int k = 0; k < 4; k++)
      bus_read(5'($urandom_range(30)));

    @(core_act);
    core_rst_n = 1'b0;
    lose_frame(1'b1);
    taken = pixel_words_taken;
    if (narrow) begin
      #(core_side_ps / 4000.0);
      core_rst_n = 1'b1;
    end
    if (with_apply) begin
      bus_write(ADDR_APPLY, 16'($urandom));
      bus_read(ADDR_STATUS);
    end
    hold_pixel_port();
    note($sformatf("core reset: %0d words taken after the assertion", pixel_words_taken - taken));

    // Hold the reset past the longest APPLY, which must complete within it
    if (!narrow) begin
      hold_cycles(12, 1);
      if (with_apply) begin
        #(2.0 * apply_limit());
        if (applies_completed != completed + 1)
          error("the APPLY did not complete while the core was in reset");
      end
      @(core_act);
      core_rst_n = 1'b1;
    end

    // The core keeps its settings, and the frame after the reset must be whole
    checked = frames_checked;
    offer_next_frame(core_settings, random_lines());
    wait_drained();
    bus_wait_idle();
    note($sformatf("core reset: %0d words of no frame came out, %0d at most", frame_gap_words,
                   no_frame_allowance));
    if (frames_checked != checked + 1)
      error("the frame after the core reset was not checked");
    read_all_registers();
  endtask

  task automatic bus_reset_test();
    int checked = frames_checked;
    note("bus reset in mid-frame with accesses in flight");
    send_frame(core_settings, random_lines());
    send_frame(core_settings, random_lines());
    fork
      wait_words_taken(pixel_words_taken + (pixel_queue.size() / 4));
      begin
        repeat (3) bus_read(5'($urandom_range(30)));
        bus_wait_idle();
      end
    join

    // Reads and writes are offered through the reset; those taken before bus_ready falls complete
    for (int k = 0; k < 10; k++)
      if ($urandom_range(1))
        bus_read(5'($urandom_range(30)));
      else
        bus_write(5'($urandom_range(29)), 16'($urandom));
    while (bus_queue.size() > 7)
      @(bus_sample);
    @(bus_act);
    bus_rst_n = 1'b0;
    wait_port_held(BUS_PORT);
    hold_cycles(3, 2);
    @(bus_act);
    bus_rst_n = 1'b1;

    // Assert it again for a third of a cycle after the first edge of the release, which starts the
    // release over
    @(bus_act);
    note("bus reset: asserted again during its release");
    bus_rst_n = 1'b0;
    #(bus_ps / 3000.0);
    bus_rst_n = 1'b1;
    bus_offer_now = 1'b1;
    bus_read(ADDR_LINE_LEN);
    read_all_registers();

    // The core keeps its settings through a bus reset
    send_frame(core_settings, random_lines());
    wait_drained();
    if (frames_checked != checked + 3)
      error($sformatf("%0d frames checked around the bus reset, expected 3", frames_checked - checked));
  endtask

  // A bus_rst_n pulse that holds no bus_clk edge must still return every register to its reset
  // value. Each pulse starts at its own phase of the cycle and ends before the next edge.
  task automatic bus_reset_short_test();
    int starts [0:3] = '{10, 35, 60, 85};
    int widths [0:3] = '{60, 10, 25, 10};
    for (int pulse = 0; pulse < 4; pulse++) begin
      note($sformatf("bus reset: a pulse from %0d%% to %0d%% of a bus_clk cycle, registers off their reset values",
                     starts[pulse], starts[pulse] + widths[pulse]));
      write_random_settings(-1, $urandom_range(15, 1), -1, 1'b1);
      for (int address = 0; address < 31; address++)
        if (register_mask(5'(address)) != 0 && registers[address] == register_reset_value(5'(address)))
          error($sformatf("register %h holds its reset value before the pulse", 5'(address)));
      read_all_registers();

      // Pulse with the bus idle and ready
      @(posedge bus_clk);
      #(starts[pulse] * bus_ps / 100_000.0);
      if (!bus_ready || bus_offering || apply_pending)
        error("the bus was not idle and ready at the bus_rst_n pulse");
      bus_rst_n = 1'b0;
      #(widths[pulse] * bus_ps / 100_000.0);
      bus_rst_n = 1'b1;

      // Expect reset values from the first read, even where bus_ready never fell
      wait_port_held(BUS_PORT);
      reset_registers();
      bus_offer_now = 1'b1;
      read_all_registers();
    end
  endtask

  task automatic bus_reset_apply_test();
    int completed = applies_completed;
    note("bus reset with an APPLY in progress");
    write_random_settings();
    bus_write(ADDR_APPLY, 16'($urandom));
    wait_apply_taken(applies_taken);

    // Reset the bus up to three cycles after the edge that takes APPLY
    repeat ($urandom_range(3))
      @(bus_act);
    @(bus_act);
    bus_rst_n = 1'b0;
    bus_read(ADDR_STATUS);
    hold_cycles(4, 2);
    @(bus_act);
    bus_rst_n = 1'b1;
    bus_offer_now = 1'b1;
    read_all_registers();
    if (applies_completed != completed + 1)
      error("the APPLY in progress did not complete through the bus reset");

    // The core loads the set that the APPLY carried
    send_frame(core_settings, random_lines());
    wait_drained();
    write_random_settings();
    apply_settings();
    send_frame(core_settings, random_lines());
    wait_drained();
  endtask

  task automatic bus_core_reset_test();
    int completed = applies_completed;
    note("bus and core reset together in mid-frame with an APPLY in progress");
    write_random_settings();
    send_frame(core_settings, random_lines());
    wait_words_taken(pixel_words_taken + (pixel_queue.size() / 2));
    bus_write(ADDR_APPLY, 16'($urandom));
    wait_apply_taken(applies_taken);

    @(bus_act);
    core_rst_n = 1'b0;
    lose_frame(1'b1);
    bus_rst_n = 1'b0;
    bus_read(ADDR_STATUS);
    hold_pixel_port();
    hold_cycles(8, 2);
    // The core runs on reset values, and the idle handshake takes the next APPLY
    @(core_act);
    core_rst_n = 1'b1;
    offer_next_frame(core_settings, lines_for(core_settings));
    hold_cycles(3, 2);
    @(bus_act);
    bus_rst_n = 1'b1;
    read_all_registers();
    if (applies_completed != completed)
      error("the APPLY cut by the reset of both bus and core completed");
    wait_drained();
    write_random_settings();
    apply_settings();
    send_frame(core_settings, random_lines());
    wait_drained();
  endtask

  task automatic pixel_core_reset_test();
    note("pixel and core reset together in mid-frame");
    send_frame(core_settings, random_lines());
    wait_words_taken(pixel_words_taken + (pixel_queue.size() / 2));

    // Reset both at the edge after a word is taken, so that the FIFO holds words to be emptied
    do
      @(pixel_act);
    while (!pixel_taken);
    pixel_rst_n = 1'b0;
    core_rst_n = 1'b0;
    lose_frame(1'b0);
    no_frame_allowance = 0;
    hold_pixel_port();
    hold_cycles(6, 0);
    @(pixel_act);
    pixel_rst_n = 1'b1;
    hold_cycles(3, 0);
    @(core_act);
    core_rst_n = 1'b1;
    offer_next_frame(core_settings, random_lines());
    wait_drained();
    note($sformatf("pixel and core reset: %0d words of no frame came out", frame_gap_words));
    read_all_registers();
  endtask

  // An APPLY that a bus reset cuts after the core's synchroniser has caught the request completes.
  // From the second round on, a write to APPLY is offered through the reset and carries the reset
  // values. Each round takes the first APPLY one bus cycle later, at another phase of the core clock.
  task automatic apply_bus_reset_test();
    settings_t expected;
    int completed;
    for (int round = 0; round < 12; round++) begin
      note($sformatf("APPLY cut by a bus reset, %s offered through the reset",
                     round == 0 ? "a read of STATUS" : "a write to APPLY"));
      write_random_settings(-1, 0, 10, 1'b1);
      expected = settings_from_registers();
      completed = applies_completed;
      @(posedge core_side_clk);
      repeat (round)
        @(bus_drive);
      bus_offer_now = 1'b1;
      bus_write(ADDR_APPLY, 16'($urandom));
      wait_apply_taken(applies_taken);

      // The request now waits in the first stage of the core's synchroniser
      @(posedge core_side_clk);
      #(core_side_ps / 16000.0);
      bus_rst_n = 1'b0;
      bus_offer_now = 1'b1;
      if (round > 0) begin
        bus_write(ADDR_APPLY, 16'($urandom));
        expected = reset_settings();
      end
      bus_read(ADDR_STATUS);
      #(0.818);
      bus_rst_n = 1'b1;
      bus_wait_idle();
      if (applies_completed != completed + (round > 0 ? 2 : 1))
        error($sformatf("%0d APPLYs completed, expected %0d", applies_completed - completed,
                        round > 0 ? 2 : 1));
      if (core_settings != expected)
        error("the core's settings in the model are not the expected set");
      send_frame(core_settings, lines_for(core_settings) > 3 ? 3 : lines_for(core_settings));
      wait_drained();
    end
  endtask

  // A core reset after the core has acknowledged an APPLY must neither restart the handshake nor
  // lose the set. STATUS is read in every cycle that the bus allows.
  task automatic apply_core_reset_test();
    settings_t expected;
    note("core reset after the core has acknowledged an APPLY");
    write_random_settings(-1, -1, -1, 1'b1);
    expected = settings_from_registers();
    bus_status_polling = 1'b1;
    bus_write(ADDR_APPLY, 16'($urandom));
    wait_apply_taken(applies_taken);

    // The core acknowledges on its third edge, and the bus's synchroniser takes it on the next bus edge
    repeat (3) @(posedge core_side_clk);
    @(posedge bus_clk);
    #(bus_ps / 16000.0);
    core_rst_n = 1'b0;
    lose_frame(1'b1);
    #(core_side_ps / 1000.0);
    core_rst_n = 1'b1;
    note("core reset: released");

    // Read STATUS for a while after the APPLY is done
    while (apply_pending)
      @(bus_sample);
    hold_cycles(24, 2);
    bus_status_polling = 1'b0;
    bus_wait_idle();
    if (applies_completed != 1)
      error($sformatf("%0d APPLYs completed, expected 1", applies_completed));
    if (core_settings != expected)
      error("the core's settings in the model are not the applied set");
    offer_next_frame(core_settings, random_lines());
    wait_drained();
  endtask

  task automatic run_test();
    initial_reset();
    case (test_name)
      "func", "pixel": begin
        check_register_map();
        run_frames(test_name == "func" ? 12 : 6);
      end
      "resets": begin
        write_random_settings();
        apply_settings();
        counting_cycles = 1'b1;
        send_frame(core_settings, random_lines());
        wait_drained();
        pixel_reset_test(1'b0);
        pixel_reset_test(1'b1);
        core_reset_test(1'b0);
        core_reset_test(1'b0, 1'b1);
        core_reset_test(1'b1);
        bus_reset_test();
        bus_reset_apply_test();
        bus_core_reset_test();
        pixel_core_reset_test();
        counting_cycles = 1'b0;
      end
      "apply_bus_reset":
        apply_bus_reset_test();
      "bus_reset_short":
        bus_reset_short_test();
      default:
        apply_core_reset_test();
    endcase
    $display("FIGURE cycles %0d", core_cycles);
    finish_bench("");
  endtask

endmodule
