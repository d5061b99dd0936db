`timescale 1ns/1ps

module mtr_tb;
  import mtr_model_pkg::*;

  localparam int LANES   = 5;          // follows the default NUM_LANES of mtr
  localparam int LATENCY = 9;          // result in the cycle after edge n + 9
  localparam int DEPTH   = 16;
  // Per-lane arrays have a power-of-two size of at least LANES: Verilator 5.046
  // loses writes through a variable index into an array of queues or class
  // handles of any other size. Only the first LANES entries are used.
  localparam int LANE_SLOTS = 8;
  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // PORTS
  logic                 clk;
  logic                 axi_clk;
  logic                 rst_n;
  logic                 axi_rst_n;
  logic [LANES-1:0]     req_valid;
  logic [7*LANES-1:0]   req_meter;
  logic [14*LANES-1:0]  req_length;
  logic [2*LANES-1:0]   req_color;
  wire  [LANES-1:0]     res_valid;
  wire  [2*LANES-1:0]   res_color;
  logic [15:0]          timebase;
  logic                 scan_en;
  logic [7:0]           scan_in;
  wire  [7:0]           scan_out;
  logic                 s_axi_awvalid;
  wire                  s_axi_awready;
  logic [15:0]          s_axi_awaddr;
  logic [2:0]           s_axi_awprot;
  logic                 s_axi_wvalid;
  wire                  s_axi_wready;
  logic [31:0]          s_axi_wdata;
  logic [3:0]           s_axi_wstrb;
  wire                  s_axi_bvalid;
  logic                 s_axi_bready;
  wire  [1:0]           s_axi_bresp;
  logic                 s_axi_arvalid;
  wire                  s_axi_arready;
  logic [15:0]          s_axi_araddr;
  logic [2:0]           s_axi_arprot;
  wire                  s_axi_rvalid;
  logic                 s_axi_rready;
  wire  [31:0]          s_axi_rdata;
  wire  [1:0]           s_axi_rresp;

  // PINS
  // The simulator does not wake the design's combinational logic on a write
  // made inside a class method, so a module process copies the inputs here.
  logic                pin_rst_n;
  logic                pin_axi_rst_n;
  logic [LANES-1:0]    pin_req_valid;
  logic [7*LANES-1:0]  pin_req_meter;
  logic [14*LANES-1:0] pin_req_length;
  logic [2*LANES-1:0]  pin_req_color;
  logic [15:0]         pin_timebase;
  logic                pin_scan_en;
  logic [7:0]          pin_scan_in;
  logic                pin_s_axi_awvalid;
  logic [15:0]         pin_s_axi_awaddr;
  logic [2:0]          pin_s_axi_awprot;
  logic                pin_s_axi_wvalid;
  logic [31:0]         pin_s_axi_wdata;
  logic [3:0]          pin_s_axi_wstrb;
  logic                pin_s_axi_bready;
  logic                pin_s_axi_arvalid;
  logic [15:0]         pin_s_axi_araddr;
  logic [2:0]          pin_s_axi_arprot;
  logic                pin_s_axi_rready;
  event                drive_pins;

  always @(drive_pins) begin
    pin_rst_n         = rst_n;
    pin_axi_rst_n     = axi_rst_n;
    pin_req_valid     = req_valid;
    pin_req_meter     = req_meter;
    pin_req_length    = req_length;
    pin_req_color     = req_color;
    pin_timebase      = timebase;
    pin_scan_en       = scan_en;
    pin_scan_in       = scan_in;
    pin_s_axi_awvalid = s_axi_awvalid;
    pin_s_axi_awaddr  = s_axi_awaddr;
    pin_s_axi_awprot  = s_axi_awprot;
    pin_s_axi_wvalid  = s_axi_wvalid;
    pin_s_axi_wdata   = s_axi_wdata;
    pin_s_axi_wstrb   = s_axi_wstrb;
    pin_s_axi_bready  = s_axi_bready;
    pin_s_axi_arvalid = s_axi_arvalid;
    pin_s_axi_araddr  = s_axi_araddr;
    pin_s_axi_arprot  = s_axi_arprot;
    pin_s_axi_rready  = s_axi_rready;
  end

  mtr dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (pin_rst_n),
    .axi_rst_n     (pin_axi_rst_n),
    .req_valid     (pin_req_valid),
    .req_meter     (pin_req_meter),
    .req_length    (pin_req_length),
    .req_color     (pin_req_color),
    .res_valid     (res_valid),
    .res_color     (res_color),
    .timebase      (pin_timebase),
    .scan_en       (pin_scan_en),
    .scan_in       (pin_scan_in),
    .scan_out      (scan_out),
    .s_axi_awvalid (pin_s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (pin_s_axi_awaddr),
    .s_axi_awprot  (pin_s_axi_awprot),
    .s_axi_wvalid  (pin_s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (pin_s_axi_wdata),
    .s_axi_wstrb   (pin_s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (pin_s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (pin_s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (pin_s_axi_araddr),
    .s_axi_arprot  (pin_s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (pin_s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // CLOCKS
  // Both clocks come from one process, so that an axi_clk edge and the clk
  // edge under it are assigned in the same time step.
  real period_ns;

  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  // RUN STATE
  string       test_name;
  int          seed;
  longint      edge_next;             // index of the next rising edge of clk
  longint      max_edges;
  bit          checks_on;
  int          errors;
  mtr_model    model;
  logic [63:0] rng;

  // LANE DRIVE, for the next edge
  bit          d_valid [LANE_SLOTS];
  int          d_meter [LANE_SLOTS];
  int          d_length[LANE_SLOTS];
  int          d_color [LANE_SLOTS];
  bit          d_rst_n;
  bit          d_axi_rst_n;
  logic [63:0] abs_time;              // time base at the next edge, never wrapping
  int          time_pct;

  // TRAFFIC SETTINGS
  bit          lane_auto  [LANE_SLOTS];
  int          lane_pct   [LANE_SLOTS];
  int          lane_gap   [LANE_SLOTS];    // one idle cycle in this many
  int          lane_run   [LANE_SLOTS];    // longest same-meter streak
  int          lane_unconf[LANE_SLOTS];    // percent of requests to any meter
  int          lane_color [LANE_SLOTS];    // fixed input color, or -1
  int          pool       [LANE_SLOTS][$];
  int          script     [LANE_SLOTS][$]; // meters in order, -1 for an idle cycle
  int          cur_meter  [LANE_SLOTS];
  int          run_left   [LANE_SLOTS];
  int          length_mode;
  bit          scan_shift;

  // RESULT PIPELINE
  mtr_expect   pipe [LANE_SLOTS][DEPTH];
  longint      lat_q[LANE_SLOTS][$];
  int          latency_max;
  longint      count_from;
  longint      count_to;
  longint      results_counted;
  longint      requests_total;
  longint      results_checked;

  // RESETS
  logic [31:0] rst_hist;              // bit i: rst_n at edge edge_next - i
  logic [7:0]  axi_hist;              // bit i: axi_rst_n at the i-th last axi edge
  longint      core_start;
  longint      core_model_reset;
  longint      core_end;

  // AXI MASTER
  typedef struct {
    bit          is_write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [2:0]  prot;
    int          skew;                // > 0: W later than AW, < 0: AW later than W
    int          ready_wait;          // axi cycles a response is held before BREADY or RREADY
    int          tag;
  } axi_cmd_t;

  localparam int IDLE = 0;
  localparam int ADDR = 1;
  localparam int RESP = 2;

  axi_cmd_t    wq[$];
  axi_cmd_t    rq[$];
  axi_cmd_t    w_cmd;
  axi_cmd_t    r_cmd;
  int          w_state;
  int          r_state;
  int          w_aw_wait;
  int          w_w_wait;
  int          w_b_wait;
  int          r_r_wait;
  bit          w_aw_done;
  bit          w_w_done;
  longint      w_launch;
  longint      r_launch;
  longint      w_accept;
  longint      r_accept;
  bit          w_overlap;
  bit          r_overlap;
  bit          w_seen;
  bit          r_seen;
  bit          w_early;               // next write on the bus while a response is owed
  bit          r_early;
  longint      w_abandon_until;
  longint      r_abandon_until;
  bit          launch_enable;
  int          axi_jitter;
  int          axi_early;             // percent of commands put on the bus early
  int          lane_timeout;
  int          next_tag;
  logic [1:0]  tag_resp[int];
  logic [31:0] tag_data[int];

  bit          dv_awvalid;
  bit          dv_wvalid;
  bit          dv_bready;
  bit          dv_arvalid;
  bit          dv_rready;
  logic [15:0] dv_awaddr;
  logic [2:0]  dv_awprot;
  logic [31:0] dv_wdata;
  logic [3:0]  dv_wstrb;
  logic [15:0] dv_araddr;
  logic [2:0]  dv_arprot;

  // previous axi edge
  bit          prev_both_valid;
  bit          prev_aw_hs;
  bit          prev_bvalid;
  bit          prev_bready;
  logic [1:0]  prev_bresp;
  bit          prev_rvalid;
  bit          prev_rready;
  logic [1:0]  prev_rresp;
  logic [31:0] prev_rdata;
  bit          rdata_known;
  logic [31:0] rdata_kept;            // s_axi_rdata while s_axi_rvalid is low

  // HOLDING REGISTERS OF THE SLAVE, as the bench knows them
  bit          wr_hold_known;
  logic [31:0] wr_hold;
  localparam int HOLD_UNKNOWN = 0;
  localparam int HOLD_KNOWN   = 1;
  localparam int HOLD_LOWER   = 2;
  int          rd_hold_kind;
  logic [31:0] rd_hold;
  int          lo_lane;
  int          lo_meter;
  longint      lo_after;
  longint      lo_before;
  logic [31:0] lo_data;
  longint      read_idle[LANE_SLOTS];  // idle cycle that the last placed state read took

  // BENCH PROCEDURES
  // The procedures are methods of one class, so that the compiler builds each of
  // them once instead of copying it into every caller.
  bit aw_hs;
  bit w_hs;
  bit ar_hs;

  class bench_env;

    // MESSAGES
    function automatic void error(string text);
      errors++;
      $display("ERROR %0t ns edge %0d: %s", $realtime, edge_next, text);
      if (errors >= 10) begin
        $display("BENCH FAIL: %0d errors in %s", errors, test_name);
        $finish;
      end
    endfunction

    // RANDOM NUMBERS
    function automatic int unsigned rnd(int unsigned n);
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 7);
      rng = rng ^ (rng << 17);
      if (n == 0)
        return 0;
      return rng[63:32] % n;
    endfunction

    function automatic bit chance(int pct);
      return rnd(100) < pct;
    endfunction

    // STIMULUS VALUES
    function automatic int rand_length();
      int r;
      r = rnd(100);
      if (length_mode == 1)
        return 40 + rnd(1400);
      if (length_mode == 2)
        return 16383;
      if (length_mode == 3)
        return 100;
      if (r < 5)
        return 0;
      if (r < 9)
        return 16383;
      if (r < 17)
        return 8000 + rnd(8383);
      if (r < 30)
        return 1 + rnd(64);
      return 40 + rnd(1460);
    endfunction

    function automatic void burst_fields(int bytes, int gran, output int mant, output int exponent);
      int tokens;
      tokens   = bytes >> gran;
      exponent = 0;
      while ((tokens >> exponent) > 255)
        exponent++;
      mant = tokens >> exponent;
    endfunction

    function automatic void rate_fields(int bytes_per_tick, output int mant, output int exponent);
      exponent = 0;
      if (bytes_per_tick > 255 || chance(20)) begin
        while ((bytes_per_tick >> exponent) > 255 || (exponent < 3 && chance(40)))
          exponent++;
      end
      mant = bytes_per_tick >> exponent;
    endfunction

    // A configuration with refill and bursts near the traffic of one meter.
    function automatic logic [63:0] rand_cfg(int consume);
      int gran;
      int cir;
      int pir;
      int cbs;
      int pbs;
      int cm;
      int ce;
      int pm;
      int pe;
      int bm;
      int be;
      int qm;
      int qe;
      int r;
      r = rnd(100);
      if (r < 30)
        gran = 0;
      else if (r < 85)
        gran = 1 + rnd(4);
      else
        gran = 5 + rnd(11);
      cir = 1 + rnd(consume);
      pir = cir + rnd(consume);
      cbs = 800 + rnd(20000);
      pbs = cbs + rnd(30000);
      if (chance(10))
        pbs = 800 + rnd(20000);
      rate_fields(cir, cm, ce);
      rate_fields(pir, pm, pe);
      burst_fields(cbs, gran, bm, be);
      burst_fields(pbs, gran, qm, qe);
      r = rnd(100);
      if (r < 4) begin
        cm = 0;
      end else if (r < 8) begin
        pm = 255;
        pe = 15;
      end else if (r < 10) begin
        bm = 0;
      end
      return mtr_make_config(cm, ce, pm, pe, bm, be, qm, qe, gran, chance(50));
    endfunction

    function automatic logic [15:0] reg_addr(int lane, bit cfg_word, int meter, bit upper);
      logic [15:0] addr;
      addr        = '0;
      addr[13:11] = lane[2:0];
      addr[10]    = cfg_word;
      addr[9:3]   = meter[6:0];
      addr[2]     = upper;
      addr[1:0]   = rnd(4);
      return addr;
    endfunction

    function automatic logic [15:0] any_upper_addr();
      return reg_addr(rnd(LANES), 1'b0, rnd(128), 1'b1);
    endfunction

    // LANE TRAFFIC
    function automatic bit in_pool(int l, int meter);
      foreach (pool[l][i])
        if (pool[l][i] == meter)
          return 1'b1;
      return 1'b0;
    endfunction

    function automatic void pool_remove(int l, int meter);
      for (int i = pool[l].size() - 1; i >= 0; i--)
        if (pool[l][i] == meter)
          pool[l].delete(i);
    endfunction

    function automatic bit scripts_busy();
      for (int l = 0; l < LANES; l++)
        if (script[l].size() != 0)
          return 1'b1;
      return 1'b0;
    endfunction

    function automatic int pick_meter(int l);
      if (lane_unconf[l] > 0 && chance(lane_unconf[l]))
        return rnd(128);
      if (pool[l].size() == 0)
        return rnd(128);
      if (run_left[l] > 0 && in_pool(l, cur_meter[l])) begin
        run_left[l]--;
        return cur_meter[l];
      end
      cur_meter[l] = pool[l][rnd(pool[l].size())];
      run_left[l]  = rnd(lane_run[l]);
      return cur_meter[l];
    endfunction

    function automatic void gen_lanes();
      for (int l = 0; l < LANES; l++) begin
        bit busy;
        int meter;
        if (!lane_auto[l])
          continue;
        meter = -2;
        if (script[l].size() != 0) begin
          meter = script[l].pop_front();
          busy  = meter >= 0;
        end else if (lane_gap[l] > 0) begin
          busy = (edge_next % lane_gap[l]) != lane_gap[l] - 1;
        end else begin
          busy = chance(lane_pct[l]);
        end
        d_valid[l] = busy;
        if (busy) begin
          d_meter[l]  = (meter >= 0) ? meter : pick_meter(l);
          d_length[l] = rand_length();
          d_color[l]  = (lane_color[l] >= 0) ? lane_color[l] : rnd(4);
        end
      end
    endfunction

    // APPLY INPUTS
    function automatic void apply_inputs();
      for (int l = 0; l < LANES; l++) begin
        req_valid[l] = d_valid[l];
        if (d_valid[l]) begin
          req_meter[7*l +: 7]   = d_meter[l][6:0];
          req_length[14*l +: 14] = d_length[l][13:0];
          req_color[2*l +: 2]   = d_color[l][1:0];
        end else begin
          req_meter[7*l +: 7]   = rnd(128);
          req_length[14*l +: 14] = rnd(16384);
          req_color[2*l +: 2]   = rnd(4);
        end
      end
      rst_n         = d_rst_n;
      timebase      = abs_time[15:0];
      scan_en       = scan_shift;
      scan_in       = scan_shift ? 8'(rnd(256)) : 8'd0;
      s_axi_awvalid = dv_awvalid;
      s_axi_awaddr  = dv_awaddr;
      s_axi_awprot  = dv_awprot;
      s_axi_wvalid  = dv_wvalid;
      s_axi_wdata   = dv_wdata;
      s_axi_wstrb   = dv_wstrb;
      s_axi_bready  = dv_bready;
      s_axi_arvalid = dv_arvalid;
      s_axi_araddr  = dv_araddr;
      s_axi_arprot  = dv_arprot;
      s_axi_rready  = dv_rready;
      ->drive_pins;
    endfunction

    // RESULT CHECKS
    function automatic void observe_lanes();
      longint k;
      k = edge_next;
      for (int l = 0; l < LANES; l++) begin
        mtr_expect  exp;
        logic       valid;
        logic [1:0] color;
        longint     sampled;
        sampled = k - (LATENCY + 1);
        exp     = null;
        if (sampled >= 0) begin
          exp = pipe[l][sampled % DEPTH];
          pipe[l][sampled % DEPTH] = null;
          if (exp != null && exp.cycle != sampled) begin
            error($sformatf("bench: lane %0d pipeline slot holds edge %0d, not %0d", l, exp.cycle, sampled));
            exp = null;
          end
        end
        valid = res_valid[l];
        color = res_color[2*l +: 2];
        if (checks_on) begin
          if (exp != null) begin
            if (valid !== 1'b1) begin
              error($sformatf("lane %0d: res_valid is %b, a result is due for the request sampled at edge %0d (%s)",
                              l, valid, sampled, exp.describe()));
              model.discard(exp);
            end else if (!model.resolve(exp, color)) begin
              error($sformatf("lane %0d: result %s (%0d) for %s %s", l, mtr_color_name(color), color,
                              exp.describe(), model.message));
            end else begin
              results_checked++;
            end
          end else begin
            if (valid !== 1'b0)
              error($sformatf("lane %0d: res_valid is %b with no request sampled at edge %0d", l, valid, sampled));
            if (color !== 2'd0)
              error($sformatf("lane %0d: res_color is %b while no result is due", l, color));
          end
        end else if (exp != null) begin
          model.discard(exp);
        end
        if (valid === 1'b1 && lat_q[l].size() != 0) begin
          longint first;
          first = lat_q[l].pop_front();
          if (k - first - 1 > latency_max)
            latency_max = k - first - 1;
        end
        while (lat_q[l].size() != 0 && k - lat_q[l][0] - 1 > LATENCY + 8)
          void'(lat_q[l].pop_front());
        if (k >= count_from && k < count_to && valid === 1'b1)
          results_counted++;
      end
    endfunction

    // CORE RESET BOOKKEEPING
    // rst_n sampled low at edge e drops every request whose result would show
    // after edge e + 1, that is those sampled from edge e - 8 on.
    function automatic void core_reset_account();
      longint k;
      k = edge_next;
      if (!d_rst_n && rst_hist[1]) begin
        core_start = k;
        for (int l = 0; l < LANES; l++) begin
          for (longint s = k - LATENCY + 1; s < k; s++) begin
            if (s >= 0 && pipe[l][s % DEPTH] != null && pipe[l][s % DEPTH].cycle == s) begin
              model.discard(pipe[l][s % DEPTH]);
              pipe[l][s % DEPTH] = null;
            end
          end
          while (lat_q[l].size() != 0 && lat_q[l][lat_q[l].size() - 1] >= k - LATENCY + 1)
            void'(lat_q[l].pop_back());
        end
        if (w_state == RESP)
          w_overlap = 1'b1;
        if (r_state == RESP)
          r_overlap = 1'b1;
        core_model_reset = k + 1;
      end
      if (d_rst_n && !rst_hist[1])
        core_end = k;
      if (k == core_model_reset) begin
        model.core_reset(k);
        for (int l = 0; l < LANES; l++)
          read_idle[l] = -1;
        rd_hold_kind  = HOLD_KNOWN;
        rd_hold       = '0;
      end
    endfunction

    // LANE OPERATIONS in lane order
    function automatic void account_lanes();
      for (int l = 0; l < LANES; l++) begin
        if (!d_rst_n)
          continue;
        if (d_valid[l]) begin
          mtr_expect exp;
          exp = model.request(l, d_meter[l], edge_next, abs_time, d_length[l], d_color[l][1:0]);
          pipe[l][edge_next % DEPTH] = exp;
          lat_q[l].push_back(edge_next);
          requests_total++;
        end else begin
          model.idle(l, edge_next, abs_time);
        end
      end
    endfunction

    // AXI DECODE
    function automatic bit addr_in_map(logic [15:0] addr);
      return addr[15:14] == 2'b00 && addr[13:11] < LANES;
    endfunction

    function automatic logic [1:0] expected_bresp(axi_cmd_t cmd);
      if (!addr_in_map(cmd.addr))
        return DECERR;
      if (!cmd.addr[10] || cmd.strb != 4'hF)
        return SLVERR;
      return OKAY;
    endfunction

    function automatic logic [1:0] expected_rresp(axi_cmd_t cmd);
      if (!addr_in_map(cmd.addr))
        return DECERR;
      if (cmd.addr[10])
        return SLVERR;
      return OKAY;
    endfunction

    function automatic bit is_cfg_upper(axi_cmd_t cmd);
      return expected_bresp(cmd) == OKAY && cmd.addr[2];
    endfunction

    function automatic bit is_state_lower(axi_cmd_t cmd);
      return expected_rresp(cmd) == OKAY && !cmd.addr[2];
    endfunction

    function automatic bit core_near(longint k);
      return rst_hist[4:0] != 5'h1F;
    endfunction

    // AXI RESET, applied by the master as it drives the pin low
    function automatic void axi_reset_drive();
      if (!d_axi_rst_n && axi_hist[0]) begin
        if (w_state != IDLE) begin
          if (w_state == RESP && is_cfg_upper(w_cmd))
            model.config_abandon(w_cmd.addr[13:11], edge_next + 8);
          w_abandon_until = edge_next + 2;
        end
        if (r_state != IDLE)
          r_abandon_until = edge_next + 2;
        w_state       = IDLE;
        r_state       = IDLE;
        w_early       = 1'b0;
        r_early       = 1'b0;
        wr_hold_known = 1'b1;
        wr_hold       = '0;
        rd_hold_kind  = HOLD_KNOWN;
        rd_hold       = '0;
      end
      if (!d_axi_rst_n) begin
        dv_awvalid = 1'b0;
        dv_wvalid  = 1'b0;
        dv_arvalid = 1'b0;
        dv_bready  = 1'b1;
        dv_rready  = 1'b1;
      end
      axi_rst_n = d_axi_rst_n;
    endfunction

    // AXI CHECKS AND RESPONSES at an axi edge

    function automatic void axi_observe();
      longint     k;
      logic       awready;
      logic       wready;
      logic       arready;
      logic       bvalid;
      logic       rvalid;
      logic [1:0] bresp;
      logic [1:0] rresp;
      logic [31:0] rdata;
      bit         b_hs;
      bit         r_hs;
      k       = edge_next;
      awready = s_axi_awready;
      wready  = s_axi_wready;
      arready = s_axi_arready;
      bvalid  = s_axi_bvalid;
      rvalid  = s_axi_rvalid;
      bresp   = s_axi_bresp;
      rresp   = s_axi_rresp;
      rdata   = s_axi_rdata;
      axi_hist = {axi_hist[6:0], d_axi_rst_n};

      if (checks_on) begin
        if ($isunknown({awready, wready, arready, bvalid, rvalid}))
          error($sformatf("AXI handshake outputs unknown: awready %b wready %b arready %b bvalid %b rvalid %b",
                          awready, wready, arready, bvalid, rvalid));
        if (awready !== wready)
          error($sformatf("s_axi_awready %b and s_axi_wready %b differ", awready, wready));
        if (awready === 1'b1 && !(prev_both_valid && !prev_aw_hs))
          error("s_axi_awready high without both valids seen in the previous cycle");
        if (rst_hist[7:3] == 5'h00 && (awready !== 1'b0 || arready !== 1'b0))
          error("AXI ready high while the core reset is asserted");
        if (!axi_hist[2] && {awready, wready, arready, bvalid, rvalid} !== 5'b0)
          error($sformatf("AXI outputs not idle during the AXI reset: awready %b arready %b bvalid %b rvalid %b",
                          awready, arready, bvalid, rvalid));
        if (arready === 1'b1 && r_state == RESP && k > r_accept)
          error("s_axi_arready high while a read is outstanding");
        if (awready === 1'b1 && w_state == RESP && k > w_accept)
          error("s_axi_awready high while a write is outstanding");
        if (bvalid === 1'b1 && w_state != RESP && k > w_abandon_until)
          error("s_axi_bvalid high with no write outstanding");
        if (rvalid === 1'b1 && r_state != RESP && k > r_abandon_until)
          error("s_axi_rvalid high with no read outstanding");
        if (prev_bvalid && !prev_bready && axi_hist[2:0] == 3'b111 && rst_hist[8:0] == 9'h1FF
            && (bvalid !== 1'b1 || bresp !== prev_bresp))
          error("B response changed before it was taken");
        if (prev_rvalid && !prev_rready && axi_hist[2:0] == 3'b111 && rst_hist[8:0] == 9'h1FF
            && (rvalid !== 1'b1 || rresp !== prev_rresp || rdata !== prev_rdata))
          error("R response changed before it was taken");
      end

      // read data between responses
      if (!axi_hist[2]) begin
        if (checks_on && rdata !== '0)
          error($sformatf("s_axi_rdata is %h during the AXI reset, expected 0", rdata));
        rdata_known = 1'b1;
        rdata_kept  = '0;
      end else if (rvalid === 1'b1) begin
        rdata_known = 1'b1;
        rdata_kept  = rdata;
      end else if (checks_on && rdata_known && rdata !== rdata_kept) begin
        error($sformatf("s_axi_rdata is %h with s_axi_rvalid low, expected %h from the last response", rdata,
                        rdata_kept));
      end

      aw_hs = dv_awvalid && awready === 1'b1;
      w_hs  = dv_wvalid && wready === 1'b1;
      ar_hs = dv_arvalid && arready === 1'b1;
      b_hs  = bvalid === 1'b1 && dv_bready;
      r_hs  = rvalid === 1'b1 && dv_rready;

      // write response
      if (w_state == RESP) begin
        if (bvalid === 1'b1)
          w_seen = 1'b1;
        if (!w_seen && k - w_accept > (is_cfg_upper(w_cmd) ? lane_timeout : 16))
          error($sformatf("no write response %0d cycles after the write to %h was accepted", k - w_accept,
                          w_cmd.addr));
      end
      if (b_hs && w_state == RESP)
        write_done(bresp);

      // read response
      if (r_state == RESP) begin
        if (rvalid === 1'b1)
          r_seen = 1'b1;
        if (!r_seen && k - r_accept > (is_state_lower(r_cmd) ? lane_timeout : 16))
          error($sformatf("no read response %0d cycles after the read of %h was accepted", k - r_accept,
                          r_cmd.addr));
      end
      if (r_hs && r_state == RESP)
        read_done(rresp, rdata);

      prev_both_valid = dv_awvalid && dv_wvalid;
      prev_aw_hs      = aw_hs;
      prev_bvalid     = bvalid === 1'b1;
      prev_bready     = dv_bready;
      prev_bresp      = bresp;
      prev_rvalid     = rvalid === 1'b1;
      prev_rready     = dv_rready;
      prev_rresp      = rresp;
      prev_rdata      = rdata;
    endfunction

    function automatic void write_done(logic [1:0] bresp);
      logic [1:0] expected;
      int         lane;
      int         meter;
      expected = expected_bresp(w_cmd);
      lane     = w_cmd.addr[13:11];
      meter    = w_cmd.addr[9:3];
      tag_resp[w_cmd.tag] = bresp;
      w_state  = IDLE;
      if (w_overlap && bresp == SLVERR) begin
        if (is_cfg_upper(w_cmd))
          model.config_cancel(lane, edge_next, abs_time);
        if (expected == OKAY && !w_cmd.addr[2])
          wr_hold_known = 1'b0;
        return;
      end
      if (bresp !== expected) begin
        error($sformatf("write to %h strobes %b: BRESP %0d, expected %0d", w_cmd.addr, w_cmd.strb, bresp, expected));
        if (is_cfg_upper(w_cmd))
          model.config_cancel(lane, edge_next, abs_time);
        return;
      end
      if (expected == OKAY && !w_cmd.addr[2]) begin
        wr_hold_known = 1'b1;
        wr_hold       = w_cmd.data;
      end
      if (expected == OKAY && w_cmd.addr[2]) begin
        if (!model.config_done(lane, edge_next, abs_time))
          error(model.message);
      end
    endfunction

    function automatic void read_done(logic [1:0] rresp, logic [31:0] rdata);
      logic [1:0] expected;
      int         lane;
      int         meter;
      expected = expected_rresp(r_cmd);
      lane     = r_cmd.addr[13:11];
      meter    = r_cmd.addr[9:3];
      tag_resp[r_cmd.tag] = rresp;
      tag_data[r_cmd.tag] = rdata;
      r_state  = IDLE;
      if (r_overlap && rresp == SLVERR) begin
        if (rdata !== '0)
          error($sformatf("read of %h answered SLVERR at a core reset with data %h", r_cmd.addr, rdata));
        if (rd_hold_kind == HOLD_LOWER)
          rd_hold_kind = HOLD_UNKNOWN;
        return;
      end
      if (rresp !== expected) begin
        error($sformatf("read of %h: RRESP %0d, expected %0d", r_cmd.addr, rresp, expected));
        rd_hold_kind = HOLD_UNKNOWN;
        return;
      end
      if (expected != OKAY) begin
        if (rdata !== '0)
          error($sformatf("read of %h answered %0d with data %h, expected 0", r_cmd.addr, rresp, rdata));
        return;
      end
      if (!r_cmd.addr[2]) begin
        if (!model.state_check(lane, meter, r_accept, edge_next, {32'd0, rdata}, 1'b0))
          error($sformatf("state read of lane %0d meter %0d, lower half %h: %s", lane, meter, rdata, model.message));
        lo_lane      = lane;
        lo_meter     = meter;
        lo_after     = r_accept;
        lo_before    = edge_next;
        lo_data      = rdata;
        rd_hold_kind = r_overlap ? HOLD_UNKNOWN : HOLD_LOWER;
        return;
      end
      if (r_overlap) begin
        rd_hold_kind = HOLD_UNKNOWN;
        return;
      end
      case (rd_hold_kind)
        HOLD_KNOWN: begin
          if (rdata !== rd_hold)
            error($sformatf("upper half read %h, the read holding register should hold %h", rdata, rd_hold));
        end
        HOLD_LOWER: begin
          if (!model.state_check(lo_lane, lo_meter, lo_after, lo_before, {rdata, lo_data}, 1'b1))
            error($sformatf("state read of lane %0d meter %0d, word %h: %s", lo_lane, lo_meter, {rdata, lo_data},
                            model.message));
          else
            read_place(lo_lane, lo_after, lo_before, rdata[31:16]);
        end
        default: ;
      endcase
      rd_hold_kind = HOLD_KNOWN;
      rd_hold      = rdata;
    endfunction

    // The refresh sweep always waits, so it takes at least every second idle
    // cycle of a lane. The time stamp places a state read at its idle cycle
    // when no other idle cycle in its window has the same stamp.
    function automatic void read_place(int lane, longint after_edge, longint before_edge, logic [15:0] stamp);
      mtr_lane_log log;
      int          found;
      int          count;
      log   = model.logs[lane];
      found = -1;
      count = 0;
      foreach (log.idle_edges[i]) begin
        if (log.idle_edges[i] <= after_edge || log.idle_edges[i] >= before_edge)
          continue;
        if (log.idle_times[i][15:0] == stamp) begin
          found = i;
          count++;
        end
      end
      if (count != 1)
        return;
      if (found > 0 && log.idle_edges[found - 1] == read_idle[lane])
        error($sformatf("state reads of lane %0d took idle cycles %0d and %0d, with no refresh turn between", lane,
                        read_idle[lane], log.idle_edges[found]));
      read_idle[lane] = log.idle_edges[found];
    endfunction

    // Address handshakes, after the lane operations of the same edge.
    function automatic void axi_accept();
      if (w_state == ADDR) begin
        if (aw_hs)
          w_aw_done = 1'b1;
        if (w_hs)
          w_w_done = 1'b1;
        if (w_aw_done && w_w_done) begin
          w_state   = RESP;
          w_accept  = edge_next;
          w_seen    = 1'b0;
          w_overlap = core_near(edge_next);
          if (is_cfg_upper(w_cmd)) begin
            if (!wr_hold_known)
              error("bench: upper half written while the holding register is unknown");
            model.config_accept(w_cmd.addr[13:11], w_cmd.addr[9:3], {w_cmd.data, wr_hold});
          end
        end
      end
      if (r_state == ADDR && ar_hs) begin
        r_state   = RESP;
        r_accept  = edge_next;
        r_seen    = 1'b0;
        r_overlap = core_near(edge_next);
      end
    endfunction

    function automatic bit launch_ok();
      return launch_enable && axi_hist[0] && rst_hist[0];
    endfunction

    // Drives for the next axi edge.
    function automatic void axi_next();
      // A lower half cut by a core reset leaves the holding register unknown,
      // and an upper half behind it is dropped. The core reset itself keeps
      // the register.
      while (w_state == IDLE && wq.size() != 0 && launch_ok() && is_cfg_upper(wq[0]) && !wr_hold_known)
        void'(wq.pop_front());
      if (w_state == IDLE && wq.size() != 0 && launch_ok()) begin
        bit conflict;
        conflict = is_cfg_upper(wq[0]) && r_state != IDLE && is_state_lower(r_cmd)
                   && r_cmd.addr[13:11] == wq[0].addr[13:11] && r_cmd.addr[9:3] == wq[0].addr[9:3];
        conflict = conflict || (is_cfg_upper(wq[0]) && model.write_pending(wq[0].addr[13:11]));
        if (!conflict) begin
          w_cmd     = wq.pop_front();
          w_state   = ADDR;
          w_aw_wait = (w_cmd.skew < 0 && !w_early) ? -w_cmd.skew : 0;
          w_w_wait  = (w_cmd.skew > 0 && !w_early) ? w_cmd.skew : 0;
          w_early   = 1'b0;
          w_b_wait  = w_cmd.ready_wait;
          w_aw_done = 1'b0;
          w_w_done  = 1'b0;
          w_launch  = edge_next;
        end
      end
      if (r_state == IDLE && rq.size() != 0 && launch_ok()) begin
        bit conflict;
        conflict = 1'b0;
        if (is_state_lower(rq[0])) begin
          int lane;
          lane = rq[0].addr[13:11];
          conflict = model.write_pending(lane) && model.logs[lane].pending_meter == rq[0].addr[9:3];
          conflict = conflict || (w_state != IDLE && is_cfg_upper(w_cmd)
                                  && w_cmd.addr[13:11] == rq[0].addr[13:11] && w_cmd.addr[9:3] == rq[0].addr[9:3]);
        end
        if (!conflict) begin
          r_cmd    = rq.pop_front();
          r_state  = ADDR;
          r_r_wait = r_cmd.ready_wait;
          r_launch = edge_next;
          r_early  = 1'b0;
        end
      end

      dv_awvalid = 1'b0;
      dv_wvalid  = 1'b0;
      dv_bready  = 1'b1;
      dv_arvalid = 1'b0;
      dv_rready  = 1'b1;
      if (w_state == ADDR) begin
        dv_awvalid = !w_aw_done && w_aw_wait == 0;
        dv_wvalid  = !w_w_done && w_w_wait == 0;
        if (w_aw_wait > 0)
          w_aw_wait--;
        if (w_w_wait > 0)
          w_w_wait--;
        dv_awaddr = w_cmd.addr;
        dv_awprot = w_cmd.prot;
        dv_wdata  = w_cmd.data;
        dv_wstrb  = w_cmd.strb;
        if (edge_next - w_launch > 4000)
          error($sformatf("write to %h not accepted in 4000 cycles", w_cmd.addr));
      end else begin
        dv_awaddr = rnd(65536);
        dv_wdata  = {rnd(65536), rnd(65536)};
        dv_wstrb  = rnd(16);
        dv_awprot = rnd(8);
      end
      if (w_state == RESP) begin
        dv_bready = w_b_wait == 0;
        if (w_b_wait > 0 && prev_bvalid)
          w_b_wait--;
      end

      // A pipelined master puts its next address on the bus while the last
      // response is still owed. The slave must not take it before then.
      if (w_state == RESP && wq.size() != 0 && launch_ok() && !is_cfg_upper(wq[0])
          && (w_early || (axi_early > 0 && chance(axi_early)))) begin
        w_early    = 1'b1;
        dv_awvalid = 1'b1;
        dv_wvalid  = 1'b1;
        dv_awaddr  = wq[0].addr;
        dv_awprot  = wq[0].prot;
        dv_wdata   = wq[0].data;
        dv_wstrb   = wq[0].strb;
      end
      if (r_state == ADDR) begin
        dv_arvalid = 1'b1;
        dv_araddr  = r_cmd.addr;
        dv_arprot  = r_cmd.prot;
        if (edge_next - r_launch > 4000)
          error($sformatf("read of %h not accepted in 4000 cycles", r_cmd.addr));
      end else begin
        dv_araddr = rnd(65536);
        dv_arprot = rnd(8);
      end
      if (r_state == RESP) begin
        dv_rready = r_r_wait == 0;
        if (r_r_wait > 0 && prev_rvalid)
          r_r_wait--;
      end
      if (r_state == RESP && rq.size() != 0 && launch_ok() && !is_state_lower(rq[0])
          && (r_early || (axi_early > 0 && chance(axi_early)))) begin
        r_early    = 1'b1;
        dv_arvalid = 1'b1;
        dv_araddr  = rq[0].addr;
        dv_arprot  = rq[0].prot;
      end
    endfunction

    // ONE CYCLE
    task automatic step();
      bit axi_edge;
      axi_edge = (edge_next % 2) == 0;
      if (edge_next > max_edges) begin
        $display("ERROR watchdog: %s ran past %0d cycles", test_name, max_edges);
        $display("BENCH FAIL");
        $finish;
      end
      gen_lanes();
      if (axi_edge)
        axi_reset_drive();
      apply_inputs();
      #0.01;
      rst_hist = {rst_hist[30:0], d_rst_n};
      observe_lanes();
      if (axi_edge)
        axi_observe();
      core_reset_account();
      account_lanes();
      if (axi_edge) begin
        axi_accept();
        axi_next();
      end
      model.tick(edge_next, abs_time);
      for (int l = 0; l < LANES; l++)
        if (!lane_auto[l])
          d_valid[l] = 1'b0;
      if (chance(time_pct))
        abs_time++;
      @(negedge clk);
      edge_next++;
    endtask

    task automatic run(int cycles);
      repeat (cycles)
        step();
    endtask

    function automatic bit axi_busy();
      return wq.size() != 0 || rq.size() != 0 || w_state != IDLE || r_state != IDLE;
    endfunction

    task automatic wait_axi();
      longint start;
      start = edge_next;
      while (axi_busy()) begin
        step();
        if (edge_next - start > 40000) begin
          error("AXI traffic did not finish");
          break;
        end
      end
    endtask

    task automatic wait_edge_parity(int parity);
      while ((edge_next % 2) != parity)
        step();
    endtask

    // AXI COMMANDS
    function automatic int push_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
      axi_cmd_t cmd;
      cmd.is_write   = 1'b1;
      cmd.addr       = addr;
      cmd.data       = data;
      cmd.strb       = strb;
      cmd.prot       = rnd(8);
      cmd.skew       = (axi_jitter > 0 && chance(25)) ? int'(rnd(5)) - 2 : 0;
      cmd.ready_wait = (axi_jitter > 0 && chance(25)) ? rnd(4) : 0;
      cmd.tag        = ++next_tag;
      wq.push_back(cmd);
      return cmd.tag;
    endfunction

    function automatic int push_read(logic [15:0] addr);
      axi_cmd_t cmd;
      cmd.is_write   = 1'b0;
      cmd.addr       = addr;
      cmd.data       = '0;
      cmd.strb       = '0;
      cmd.prot       = rnd(8);
      cmd.skew       = 0;
      cmd.ready_wait = (axi_jitter > 0 && chance(25)) ? rnd(4) : 0;
      cmd.tag        = ++next_tag;
      rq.push_back(cmd);
      return cmd.tag;
    endfunction

    function automatic int config_meter(int lane, int meter, logic [63:0] cfg);
      void'(push_write(reg_addr(lane, 1'b1, meter, 1'b0), cfg[31:0]));
      return push_write(reg_addr(lane, 1'b1, meter, 1'b1), cfg[63:32]);
    endfunction

    function automatic int read_state(int lane, int meter);
      void'(push_read(reg_addr(lane, 1'b0, meter, 1'b0)));
      return push_read(any_upper_addr());
    endfunction

    function automatic void expect_tag(int tag, logic [1:0] resp, string what);
      if (!tag_resp.exists(tag))
        error($sformatf("%s: no response", what));
      else if (tag_resp[tag] !== resp)
        error($sformatf("%s: response %0d, expected %0d", what, tag_resp[tag], resp));
      else if (!tag_data.exists(tag) || resp == OKAY)
        ;
      else if (tag_data[tag] !== '0)
        error($sformatf("%s: data %h with an error response", what, tag_data[tag]));
    endfunction

    function automatic void expect_no_tag(int tag, string what);
      if (tag_resp.exists(tag))
        error($sformatf("%s: a dropped transfer was answered %0d", what, tag_resp[tag]));
    endfunction

    // SETUP
    function automatic void lanes_off();
      for (int l = 0; l < LANES; l++) begin
        lane_auto[l] = 1'b0;
        d_valid[l]   = 1'b0;
        script[l].delete();
      end
    endfunction

    function automatic void lanes_on(int pct, int streak);
      for (int l = 0; l < LANES; l++) begin
        lane_auto[l]   = 1'b1;
        lane_pct[l]    = pct;
        lane_gap[l]    = 0;
        lane_run[l]    = streak;
        lane_unconf[l] = 0;
        lane_color[l]  = -1;
      end
    endfunction

    task automatic power_up();
      d_rst_n     = 1'b0;
      d_axi_rst_n = 1'b0;
      repeat (10) begin
        if (edge_next == 8)
          checks_on = 1'b1;
        step();
      end
      d_rst_n     = 1'b1;
      d_axi_rst_n = 1'b1;
      run(4);
    endtask

    // A few meters on every lane, configured while the lanes are idle.
    task automatic setup_pools(int count, int consume);
      for (int l = 0; l < LANES; l++) begin
        pool[l].delete();
        while (pool[l].size() < count) begin
          int meter;
          meter = rnd(128);
          if (!in_pool(l, meter)) begin
            pool[l].push_back(meter);
            void'(config_meter(l, meter, rand_cfg(consume)));
          end
        end
      end
      wait_axi();
    endtask

    task automatic reconfigure_pools(int consume);
      for (int l = 0; l < LANES; l++)
        foreach (pool[l][i])
          void'(config_meter(l, pool[l][i], rand_cfg(consume)));
      wait_axi();
    endtask

    task automatic drain_and_finish();
      lanes_off();
      wait_axi();
      run(LATENCY + 8);
      $display("%s: %0d requests, %0d results checked, %0d cycles", test_name, requests_total, results_checked,
               edge_next);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      end
      $finish;
    endtask

    // TEST: WORKLOAD
    // Every lane valid every cycle, streaks of one to eight on a meter.
    task automatic test_workload();
      longint cycles;
      longint window;
      real    updates;
      cycles = 4000;
      power_up();
      time_pct = 100;
      setup_pools(8, 120);
      run(20);
      lanes_on(100, 8);
      count_from = edge_next + LATENCY + 1;
      count_to   = count_from + cycles;
      run(cycles);
      lanes_off();
      run(LATENCY + 2);
      window  = count_to - count_from;
      updates = real'(results_counted) / real'(window);
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < 2; i++)
          void'(read_state(l, pool[l][i]));
      wait_axi();
      $display("FIGURE updates_per_cycle %0.3f", updates);
      $display("FIGURE latency_cycles %0d", latency_max);
      if (updates < LANES)
        error($sformatf("%0d results in %0d cycles of full load", results_counted, window));
      drain_and_finish();
    endtask

    // TEST: HAZARD
    // Same meter at distances one to seven and in streaks of three to eight,
    // among meters whose index differs from it in one bit.
    task automatic test_hazard();
      power_up();
      time_pct = 85;
      for (int l = 0; l < LANES; l++) begin
        int base;
        base = rnd(128);
        pool[l].delete();
        pool[l].push_back(base);
        for (int b = 0; b < 7; b++)
          pool[l].push_back(base ^ (1 << b));
        foreach (pool[l][i])
          void'(config_meter(l, pool[l][i], rand_cfg(150)));
      end
      wait_axi();
      lanes_on(100, 1);
      for (int round = 0; round < 3; round++) begin
        for (int l = 0; l < LANES; l++) begin
          for (int segment = 0; segment < 300; segment++) begin
            int meter;
            int kind;
            meter = pool[l][rnd(pool[l].size())];
            kind  = rnd(9);
            if (kind < 7) begin
              script[l].push_back(meter);
              for (int i = 1; i <= kind; i++) begin
                int other;
                other = pool[l][rnd(pool[l].size())];
                if (other == meter || chance(12))
                  other = -1;
                script[l].push_back(other);
              end
              script[l].push_back(meter);
            end else begin
              repeat (3 + rnd(6))
                script[l].push_back(meter);
            end
            if (chance(5))
              script[l].push_back(-1);
          end
        end
        while (scripts_busy())
          step();
        // state reads between rounds, then new configurations
        for (int l = 0; l < LANES; l++)
          void'(read_state(l, pool[l][rnd(pool[l].size())]));
        lanes_on(80, 3);
        wait_axi();
        lanes_off();
        run(LATENCY + 2);
        for (int l = 0; l < LANES; l++)
          foreach (pool[l][i])
            void'(config_meter(l, pool[l][i], rand_cfg(100 + 100 * round)));
        wait_axi();
        lanes_on(100, 1);
      end
      drain_and_finish();
    endtask

    // TEST: AXI
    task automatic test_axi();
      int          tag;
      int          lane;
      int          meter;
      logic [63:0] cfg;
      power_up();
      time_pct   = 100;
      axi_jitter = 1;
      setup_pools(6, 150);
      lanes_on(75, 4);
      run(50);

      // state reads against live traffic, placed by their time stamp
      repeat (32) begin
        lane = rnd(LANES);
        void'(read_state(lane, pool[lane][rnd(pool[lane].size())]));
      end
      wait_axi();

      // upper halves repeat the read holding register
      repeat (3)
        void'(push_read(any_upper_addr()));
      wait_axi();

      // configuration words are not readable, state words not writable
      for (int half = 0; half < 2; half++) begin
        tag = push_read(reg_addr(rnd(LANES), 1'b1, rnd(128), half));
        wait_axi();
        expect_tag(tag, SLVERR, "configuration read");
        tag = push_write(reg_addr(rnd(LANES), 1'b0, pool[0][0], half), {rnd(65536), rnd(65536)});
        wait_axi();
        expect_tag(tag, SLVERR, "state write");
        void'(push_read(any_upper_addr()));
      end
      wait_axi();

      // addresses outside the map
      for (int high = 1; high < 4; high++) begin
        logic [15:0] addr;
        addr        = reg_addr(rnd(LANES), rnd(2), rnd(128), rnd(2));
        addr[15:14] = high;
        tag = push_read(addr);
        wait_axi();
        expect_tag(tag, DECERR, "read outside the map");
        addr[10] = 1'b1;
        tag = push_write(addr, {rnd(65536), rnd(65536)});
        wait_axi();
        expect_tag(tag, DECERR, "write outside the map");
      end
      for (int l = LANES; l < 8; l++) begin
        for (int half = 0; half < 2; half++) begin
          tag = push_read(reg_addr(l, 1'b0, rnd(128), half));
          wait_axi();
          expect_tag(tag, DECERR, "read of a missing lane");
          tag = push_write(reg_addr(l, 1'b1, rnd(128), half), {rnd(65536), rnd(65536)});
          wait_axi();
          expect_tag(tag, DECERR, "write of a missing lane");
          tag = push_write(reg_addr(l, 1'b1, rnd(128), half), {rnd(65536), rnd(65536)}, 4'h7);
          wait_axi();
          expect_tag(tag, DECERR, "write of a missing lane with partial strobes");
        end
      end
      void'(push_read(any_upper_addr()));
      wait_axi();

      // partial strobes change nothing, the holding register included
      for (int round = 0; round < 4; round++) begin
        logic [3:0] strb;
        lane  = rnd(LANES);
        meter = pool[lane][rnd(pool[lane].size())];
        cfg   = rand_cfg(150);
        pool_remove(lane, meter);
        run(LATENCY + 2);
        strb = (round == 0) ? 4'h0 : rnd(15);
        void'(push_write(reg_addr(lane, 1'b1, meter, 1'b0), cfg[31:0]));
        tag = push_write(reg_addr(lane, 1'b1, meter, 1'b0), {rnd(65536), rnd(65536)}, strb);
        wait_axi();
        expect_tag(tag, SLVERR, "lower half with partial strobes");
        strb = (round == 1) ? 4'h0 : {1'b0, 3'(rnd(8))};
        tag = push_write(reg_addr(lane, 1'b1, meter, 1'b1), {rnd(65536), rnd(65536)}, strb);
        wait_axi();
        expect_tag(tag, SLVERR, "upper half with partial strobes");
        void'(read_state(lane, meter));
        wait_axi();
        tag = push_write(reg_addr(lane, 1'b1, meter, 1'b1), cfg[63:32]);
        wait_axi();
        expect_tag(tag, OKAY, "upper half");
        // write then read of the same meter, both halves
        void'(read_state(lane, meter));
        void'(push_read(reg_addr(lane, 1'b0, meter, 1'b1)));
        wait_axi();
        pool[lane].push_back(meter);
      end

      // the holding register is shared: lower half on one meter, upper on another
      for (int round = 0; round < 4; round++) begin
        int other_lane;
        int other;
        lane       = rnd(LANES);
        meter      = rnd(128);
        other_lane = rnd(LANES);
        other      = pool[other_lane][rnd(pool[other_lane].size())];
        pool_remove(other_lane, other);
        run(LATENCY + 2);
        cfg = rand_cfg(150);
        void'(push_write(reg_addr(lane, 1'b1, meter, 1'b0), cfg[31:0]));
        void'(push_write(reg_addr(other_lane, 1'b1, other, 1'b1), cfg[63:32]));
        wait_axi();
        void'(read_state(other_lane, other));
        wait_axi();
        pool[other_lane].push_back(other);
      end

      // configuration writes into live traffic, the meter quiet meanwhile
      repeat (16) begin
        lane  = rnd(LANES);
        meter = pool[lane][rnd(pool[lane].size())];
        if (pool[lane].size() > 1)
          pool_remove(lane, meter);
        else
          meter = rnd(128);
        run(LATENCY + 2);
        void'(config_meter(lane, meter, rand_cfg(150)));
        wait_axi();
        void'(read_state(lane, meter));
        wait_axi();
        pool[lane].push_back(meter);
        run(30);
      end

      // a meter configured for the first time joins the traffic
      for (int l = 0; l < LANES; l++) begin
        meter = rnd(128);
        void'(read_state(l, meter));
        void'(config_meter(l, meter, rand_cfg(150)));
        wait_axi();
        pool[l].push_back(meter);
      end

      // back-to-back state reads on lanes idle one cycle in 64
      for (int l = 0; l < LANES; l++) begin
        lane_pct[l] = 100;
        lane_gap[l] = 64;
      end
      for (int l = 0; l < LANES; l++) begin
        repeat (4)
          void'(read_state(l, pool[l][rnd(pool[l].size())]));
        wait_axi();
      end
      lanes_on(75, 4);

      // the next address on the bus while a response is held
      axi_early = 100;
      repeat (24) begin
        lane = rnd(LANES);
        case (rnd(4))
          0: void'(push_read(any_upper_addr()));
          1: void'(push_read(reg_addr(lane, 1'b1, rnd(128), rnd(2))));
          2: void'(push_read(reg_addr(LANES + rnd(8 - LANES), rnd(2), rnd(128), rnd(2))));
          default: void'(read_state(lane, pool[lane][rnd(pool[lane].size())]));
        endcase
        rq[rq.size() - 1].ready_wait = 1 + rnd(4);
        case (rnd(3))
          0: void'(push_write(reg_addr(lane, 1'b0, rnd(128), rnd(2)), {rnd(65536), rnd(65536)}));
          1: void'(push_write(reg_addr(lane, 1'b1, rnd(128), rnd(2)), {rnd(65536), rnd(65536)}, rnd(15)));
          default: void'(push_write(reg_addr(lane, 1'b1, rnd(128), 1'b0), {rnd(65536), rnd(65536)}));
        endcase
        wq[wq.size() - 1].ready_wait = 1 + rnd(4);
        if (chance(30))
          wait_axi();
      end
      wait_axi();
      axi_early = 0;

      // everything together, busy lanes included
      for (int l = 0; l < LANES; l++)
        lane_pct[l] = (l == 0) ? 97 : 60;
      repeat (60) begin
        lane = rnd(LANES);
        case (rnd(6))
          0: void'(read_state(lane, pool[lane][rnd(pool[lane].size())]));
          1: void'(read_state(lane, rnd(128)));
          2: void'(push_read(any_upper_addr()));
          3: void'(push_read(reg_addr(lane, 1'b1, rnd(128), rnd(2))));
          4: void'(push_write(reg_addr(lane, 1'b0, rnd(128), rnd(2)), {rnd(65536), rnd(65536)}));
          default: begin
            meter = rnd(128);
            if (!in_pool(lane, meter))
              void'(config_meter(lane, meter, rand_cfg(150)));
          end
        endcase
        run(rnd(40));
      end
      wait_axi();
      run(100);
      drain_and_finish();
    endtask

    // TEST: WRAP
    // Lane 0 is idle one cycle in 64 and polled over AXI all the time; lane 1
    // is idle one cycle in 64 with no AXI, and the others carry random traffic.
    // Every lane has meters drained at the start and left alone for more than
    // a wrap, which the refresh sweep must carry.
    task automatic test_wrap();
      int          victims[$];
      logic [63:0] start_time;
      logic [63:0] victim_cfg;
      power_up();
      time_pct = 100;
      abs_time = 64'd60000 + rnd(4000);
      victims.push_back(5);
      victims.push_back(64);
      victims.push_back(77);
      victims.push_back(127);
      // committed 1 token per 4 ticks, bursts 16384 and 32768 tokens of 4 bytes
      victim_cfg = mtr_make_config(1, 0, 2, 0, 128, 7, 128, 8, 2, 1'b0);
      for (int l = 0; l < LANES; l++) begin
        pool[l].delete();
        pool[l].push_back(3);
        pool[l].push_back(40);
        pool[l].push_back(90);
        foreach (pool[l][i])
          void'(config_meter(l, pool[l][i], rand_cfg(60)));
        foreach (victims[i])
          void'(config_meter(l, victims[i], victim_cfg));
      end
      wait_axi();
      for (int l = 0; l < LANES; l++) begin
        lane_auto[l]  = 1'b1;
        lane_pct[l]   = 0;
        lane_color[l] = 0;
        foreach (victims[i])
          repeat (4)
            script[l].push_back(victims[i]);
      end
      length_mode = 2;
      run(4);
      while (scripts_busy())
        step();
      start_time = abs_time;
      length_mode = 0;
      lanes_on(60, 4);
      lane_gap[0] = 64;
      lane_gap[1] = 64;
      while (abs_time < start_time + 64'd65536 + 64'd3000) begin
        if (!axi_busy()) begin
          if (chance(60))
            void'(read_state(0, pool[0][rnd(pool[0].size())]));
          else
            void'(read_state(0, 10 + rnd(30)));
        end
        step();
      end
      // the drained meters are full again
      lanes_off();
      for (int l = 0; l < LANES; l++) begin
        lane_auto[l]  = 1'b1;
        lane_pct[l]   = 0;
        lane_gap[l]   = 0;
        lane_color[l] = 0;
        foreach (victims[i])
          repeat (4)
            script[l].push_back(victims[i]);
      end
      length_mode = 2;
      while (scripts_busy())
        step();
      drain_and_finish();
    endtask

    // TEST: CORE RESET
    task automatic core_pulse(int cycles);
      d_rst_n = 1'b0;
      run(cycles);
      d_rst_n = 1'b1;
    endtask

    task automatic test_reset_core();
      int t_read;
      int t_upper;
      int t_write;
      int t_after;
      int t_zero;
      power_up();
      time_pct = 100;
      setup_pools(4, 150);
      lanes_on(80, 4);
      run(200);

      // a long reset with a read and a write waiting in busy lanes
      lane_pct[0] = 100;
      lane_pct[1] = 100;
      run(LATENCY + 2);
      t_read  = push_read(reg_addr(0, 1'b0, pool[0][0], 1'b0));
      t_upper = push_read(any_upper_addr());
      t_write = config_meter(1, pool[1][1], rand_cfg(150));
      while (!(r_state == RESP && w_state == RESP && is_cfg_upper(w_cmd)))
        step();
      run(30);
      launch_enable = 1'b0;
      wait_edge_parity(0);
      core_pulse(6);
      launch_enable = 1'b1;
      t_zero = push_read(reg_addr(2, 1'b0, pool[2][0], 1'b0));
      void'(push_read(reg_addr(2, 1'b0, pool[2][0], 1'b1)));
      run(300);
      expect_tag(t_read, SLVERR, "state read waiting at the core reset");
      expect_tag(t_write, SLVERR, "configuration write waiting at the core reset");
      expect_tag(t_upper, OKAY, "upper half after the core reset");
      if (tag_data.exists(t_upper) && tag_data[t_upper] !== '0)
        error("read holding register not cleared by the core reset");
      if (tag_data.exists(t_zero) && tag_data[t_zero] !== '0)
        error("state read of an unconfigured meter returned data");
      lanes_on(80, 4);
      lane_unconf[2] = 30;
      run(200);
      reconfigure_pools(150);
      run(300);

      // a two-cycle pulse falling between axi_clk edges
      lane_pct[2] = 100;
      lane_pct[3] = 100;
      run(LATENCY + 2);
      t_read  = push_read(reg_addr(2, 1'b0, pool[2][1], 1'b0));
      t_upper = push_read(any_upper_addr());
      t_write = config_meter(3, pool[3][0], rand_cfg(150));
      while (!(r_state == RESP && w_state == RESP && is_cfg_upper(w_cmd)))
        step();
      run(20);
      wait_edge_parity(1);
      core_pulse(2);
      t_after = config_meter(0, pool[0][0], rand_cfg(150));
      run(200);
      expect_tag(t_read, SLVERR, "state read waiting at a short core reset");
      expect_tag(t_write, SLVERR, "configuration write waiting at a short core reset");
      expect_tag(t_upper, OKAY, "upper half after a short core reset");
      if (tag_data.exists(t_upper) && tag_data[t_upper] !== '0)
        error("read holding register not cleared by a short core reset");
      expect_tag(t_after, OKAY, "configuration write right after a short core reset");
      lanes_on(80, 4);
      lane_unconf[1] = 20;
      run(100);
      for (int l = 0; l < LANES; l++)
        void'(read_state(l, pool[l][0]));
      wait_axi();
      reconfigure_pools(150);
      run(200);

      // resets in mid-traffic, AXI busy with whatever comes
      axi_jitter = 1;
      for (int round = 0; round < 6; round++) begin
        int lane;
        lane = rnd(LANES);
        void'(config_meter(lane, pool[lane][rnd(pool[lane].size())], rand_cfg(150)));
        void'(read_state(rnd(LANES), pool[0][0]));
        run(rnd(40));
        if (chance(50))
          wait_edge_parity(rnd(2));
        launch_enable = 1'b0;
        run(4);
        core_pulse(2 + rnd(6));
        run(10);
        launch_enable = 1'b1;
        wait_axi();
        run(50);
        reconfigure_pools(150);
        for (int l = 0; l < LANES; l++)
          void'(read_state(l, pool[l][rnd(pool[l].size())]));
        run(200);
      end
      drain_and_finish();
    endtask

    // TEST: AXI RESET
    task automatic axi_pulse(int axi_cycles);
      wait_edge_parity(0);
      d_axi_rst_n = 1'b0;
      run(2 * axi_cycles);
      d_axi_rst_n = 1'b1;
    endtask

    task automatic test_reset_axi();
      int          t_read;
      int          t_write;
      int          t_first;
      int          t_upper;
      int          lane;
      int          meter;
      logic [63:0] cfg;
      power_up();
      time_pct = 100;
      setup_pools(5, 150);
      lanes_on(80, 4);
      run(200);

      // a read and a write waiting in a busy lane, a one-cycle reset, an access right after
      lane_pct[0] = 100;
      run(LATENCY + 2);
      t_read  = push_read(reg_addr(0, 1'b0, pool[0][0], 1'b0));
      t_first = push_read(any_upper_addr());
      t_write = config_meter(0, pool[0][1], rand_cfg(150));
      while (!(r_state == RESP && w_state == RESP && is_cfg_upper(w_cmd)))
        step();
      run(20);
      axi_pulse(1);
      t_upper = push_write(reg_addr(2, 1'b1, pool[2][0], 1'b1), {rnd(65536), rnd(65536)});
      void'(read_state(1, pool[1][0]));
      run(40);
      lane_pct[0] = 80;
      wait_axi();
      expect_no_tag(t_read, "state read cut by the AXI reset");
      expect_no_tag(t_write, "configuration write cut by the AXI reset");
      expect_tag(t_first, OKAY, "upper half right after the AXI reset");
      if (tag_data.exists(t_first) && tag_data[t_first] !== '0)
        error("read holding register not cleared by the AXI reset");
      expect_tag(t_upper, OKAY, "upper half written right after the AXI reset");
      void'(read_state(2, pool[2][0]));
      void'(read_state(0, pool[0][1]));
      wait_axi();
      run(100);

      // operations already in a pipeline complete, their replies are dropped
      for (int round = 0; round < 8; round++) begin
        lane = rnd(LANES);
        lane_pct[lane] = 30;
        meter = pool[lane][rnd(pool[lane].size())];
        cfg   = rand_cfg(150);
        if (round % 2 == 0) begin
          t_write = config_meter(lane, meter, cfg);
          while (!(w_state == RESP && is_cfg_upper(w_cmd)))
            step();
        end else begin
          t_write = push_read(reg_addr(lane, 1'b0, meter, 1'b0));
          while (r_state != RESP)
            step();
        end
        run(rnd(10));
        axi_pulse(1 + rnd(3));
        void'(read_state(lane, meter));
        void'(read_state(rnd(LANES), rnd(128)));
        wait_axi();
        lane_pct[lane] = 80;
        run(100);
      end

      // long resets with everything waiting in busy lanes
      for (int round = 0; round < 3; round++) begin
        for (int l = 0; l < LANES; l++)
          lane_pct[l] = 100;
        run(LATENCY + 2);
        lane    = rnd(LANES);
        t_read  = push_read(reg_addr(lane, 1'b0, pool[lane][0], 1'b0));
        lane    = rnd(LANES);
        t_write = config_meter(lane, pool[lane][2], rand_cfg(150));
        while (!(r_state == RESP && w_state == RESP && is_cfg_upper(w_cmd)))
          step();
        axi_pulse(4);
        void'(read_state(lane, pool[lane][2]));
        run(40);
        lanes_on(80, 4);
        wait_axi();
        expect_no_tag(t_read, "state read cut by a long AXI reset");
        expect_no_tag(t_write, "configuration write cut by a long AXI reset");
        run(100);
      end

      // both resets together
      void'(read_state(1, pool[1][0]));
      void'(config_meter(2, pool[2][0], rand_cfg(150)));
      run(6);
      launch_enable = 1'b0;
      wait_edge_parity(0);
      d_axi_rst_n = 1'b0;
      d_rst_n     = 1'b0;
      run(6);
      d_axi_rst_n = 1'b1;
      d_rst_n     = 1'b1;
      launch_enable = 1'b1;
      t_first = push_read(any_upper_addr());
      run(100);
      expect_tag(t_first, OKAY, "upper half after both resets");
      if (tag_data.exists(t_first) && tag_data[t_first] !== '0)
        error("read holding register not cleared by both resets");
      reconfigure_pools(150);
      run(200);
      for (int l = 0; l < LANES; l++)
        void'(read_state(l, pool[l][0]));
      wait_axi();
      drain_and_finish();
    endtask

    // TEST: CONFIGURATION WRITE AGAINST REQUESTS
    // Color-aware meter with a huge committed burst: yellow inputs stay yellow
    // while the peak bucket lasts. Color-blind meter of 1000 tokens: green ten
    // times, then red. The write may enter at any idle cycle; the results must
    // fit exactly one of them.
    task automatic collide_round(int lane, int meter, int filler, logic [63:0] old_cfg, logic [63:0] new_cfg,
                                 int pattern[$]);
      void'(config_meter(lane, meter, old_cfg));
      wait_axi();
      run(LATENCY + 2);
      write_among_requests(lane, meter, filler, new_cfg, pattern);
    endtask

    // Yellow 100-byte requests in a repeated pattern, with the write entering
    // at one of its idle cycles.
    task automatic write_among_requests(int lane, int meter, int filler, logic [63:0] cfg, int pattern[$]);
      bit done;
      int tag;
      lane_auto[lane]  = 1'b1;
      lane_pct[lane]   = 0;
      lane_gap[lane]   = 0;
      lane_color[lane] = 1;
      length_mode      = 3;
      for (int i = 0; i < 12; i++)
        foreach (pattern[p])
          script[lane].push_back(pattern[p] == 1 ? meter : (pattern[p] == 2 ? filler : -1));
      run(4);
      tag = config_meter(lane, meter, cfg);
      done = 1'b0;
      while (!done) begin
        if (script[lane].size() < 8)
          foreach (pattern[p])
            script[lane].push_back(pattern[p] == 1 ? meter : (pattern[p] == 2 ? filler : -1));
        step();
        done = !axi_busy();
      end
      foreach (pattern[p])
        script[lane].push_back(pattern[p] == 1 ? meter : (pattern[p] == 2 ? filler : -1));
      foreach (pattern[p])
        script[lane].push_back(pattern[p] == 1 ? meter : (pattern[p] == 2 ? filler : -1));
      while (script[lane].size() != 0)
        step();
      lane_auto[lane] = 1'b0;
      run(LATENCY + 2);
      length_mode = 0;
      lane_color[lane] = -1;
      if (model.candidates(lane, meter) != 1)
        error($sformatf("lane %0d meter %0d: the results leave %0d places for the configuration write", lane, meter,
                        model.candidates(lane, meter)));
    endtask

    // 1: the meter, 2: another meter, 0: idle
    function automatic void collide_pattern_fill(int which, ref int pattern[$]);
      pattern.delete();
      case (which % 5)
        0: begin pattern.push_back(1); pattern.push_back(1); pattern.push_back(0); end
        1: begin pattern.push_back(1); pattern.push_back(0); end
        2: begin pattern.push_back(1); pattern.push_back(1); pattern.push_back(1); pattern.push_back(0); end
        3: begin pattern.push_back(1); pattern.push_back(0); pattern.push_back(0); end
        default: begin pattern.push_back(1); pattern.push_back(2); pattern.push_back(0); end
      endcase
    endfunction

    task automatic test_cfg_collide();
      int          largest[LANE_SLOTS];
      logic [63:0] aware;
      logic [63:0] aware_low;
      logic [63:0] blind;
      power_up();
      time_pct = 100;
      setup_pools(4, 150);
      lanes_on(70, 4);
      lane_auto[0] = 1'b0;
      // 100-byte requests, one byte per token
      aware     = mtr_make_config(0, 0, 0, 0, 255, 15, 255, 15, 0, 1'b1);
      aware_low = mtr_make_config(0, 0, 0, 0, 255, 15, 200, 1, 0, 1'b1);
      blind     = mtr_make_config(0, 0, 0, 0, 125, 3, 125, 3, 0, 1'b0);
      for (int round = 0; round < 10; round++) begin
        int          meter;
        int          filler;
        int          pattern[$];
        logic [63:0] refilled;
        meter  = rnd(128);
        filler = meter ^ (1 << rnd(7));
        void'(config_meter(0, filler, rand_cfg(150)));
        refilled = mtr_make_config(3, 0, 3, 0, 125, 3, 125, 3, 0, 1'b0);
        collide_pattern_fill(round, pattern);
        collide_round(0, meter, filler, aware, (round % 2) ? blind : refilled, pattern);
        collide_pattern_fill(round + 1, pattern);
        collide_round(0, meter, filler, blind, aware, pattern);
      end
      // a write followed at distance d by a request to its meter
      for (int d = 1; d <= 7; d++) begin
        for (int round = 0; round < 2; round++) begin
          int meter;
          int filler;
          int pattern[$];
          meter  = rnd(128);
          filler = meter ^ (1 << rnd(7));
          void'(config_meter(0, filler, rand_cfg(150)));
          pattern.delete();
          pattern.push_back(0);
          for (int i = 1; i < d; i++)
            pattern.push_back(2);
          pattern.push_back(1);
          pattern.push_back(2);
          pattern.push_back(1);
          collide_round(0, meter, filler, round ? aware_low : aware, blind, pattern);
        end
      end

      // every meter of every lane: a full-length request is red against a
      // burst of 100 bytes, and would keep its green input if the write were lost
      lanes_off();
      run(LATENCY + 2);
      for (int meter = 0; meter < 128; meter++)
        for (int l = 0; l < LANES; l++)
          void'(config_meter(l, meter, mtr_make_config(0, 0, 0, 0, 100, 0, 100, 0, 0, 1'b0)));
      wait_axi();
      length_mode = 2;
      for (int l = 0; l < LANES; l++) begin
        lane_auto[l]  = 1'b1;
        lane_pct[l]   = 0;
        lane_color[l] = 0;
        for (int meter = 0; meter < 128; meter++)
          script[l].push_back(127 - meter);
      end
      while (scripts_busy())
        step();
      lanes_off();

      // a write fills both buckets to the largest burst size, with no refill:
      // 510 requests of 16383 bytes are green, the next are red
      run(LATENCY + 2);
      for (int l = 0; l < LANES; l++) begin
        largest[l] = rnd(128);
        void'(config_meter(l, largest[l], mtr_make_config(0, 0, 0, 0, 255, 15, 255, 15, 0, 1'b0)));
      end
      wait_axi();
      length_mode = 2;
      for (int l = 0; l < LANES; l++) begin
        lane_auto[l]  = 1'b1;
        lane_pct[l]   = 0;
        lane_color[l] = 0;
        repeat (516)
          script[l].push_back(largest[l]);
      end
      while (scripts_busy())
        step();
      lanes_off();
      length_mode = 0;
      drain_and_finish();
    endtask

    // TEST: SCAN EXIT
    // Both resets are held through a scan session, with the clocks at the
    // shift rate, and released as at power-up.
    task automatic scan_session(int cycles);
      real functional_ns;
      launch_enable = 1'b0;
      wait_edge_parity(0);
      d_axi_rst_n = 1'b0;
      d_rst_n     = 1'b0;
      run(4);

      // The outputs follow the scan chains while scan_en is high.
      checks_on     = 1'b0;
      functional_ns = period_ns;
      period_ns     = 10.0;         // 100 MHz
      scan_shift    = 1'b1;
      run(cycles);
      scan_shift    = 1'b0;
      period_ns     = functional_ns;
      run(8);
      checks_on     = 1'b1;
      run(2);

      d_axi_rst_n   = 1'b1;
      d_rst_n       = 1'b1;
      launch_enable = 1'b1;
      run(4);
    endtask

    // Meters run with 4-byte bursts before the scan session and get 4000-byte
    // bursts after it, with no refill. A color-blind meter then turns yellow
    // 100-byte requests green, where an unconfigured one keeps them yellow
    // and the old bursts would make them red. Every write is followed by
    // requests to its meter at distances one to seven.
    task automatic test_scan_exit();
      int          meter[LANE_SLOTS];
      int          pattern[$];
      logic [63:0] tight;
      logic [63:0] wide;
      power_up();
      time_pct = 100;
      tight = mtr_make_config(0, 0, 0, 0, 4, 0, 4, 0, 0, 1'b0);
      wide  = mtr_make_config(0, 0, 0, 0, 250, 4, 250, 4, 0, 1'b0);

      // before the scan session
      for (int l = 0; l < LANES; l++) begin
        meter[l] = rnd(128);
        void'(config_meter(l, meter[l], tight));
      end
      wait_axi();
      length_mode = 3;
      for (int l = 0; l < LANES; l++) begin
        lane_auto[l]  = 1'b1;
        lane_pct[l]   = 0;
        lane_color[l] = 1;
        repeat (8)
          script[l].push_back(meter[l]);
      end
      while (scripts_busy())
        step();
      lanes_off();
      length_mode = 0;
      run(LATENCY + 2);

      scan_session(64);

      // one idle cycle, then seven requests to the meter
      pattern.push_back(0);
      repeat (7)
        pattern.push_back(1);
      for (int l = 0; l < LANES; l++)
        write_among_requests(l, meter[l], meter[l], wide, pattern);
      for (int l = 0; l < LANES; l++)
        void'(read_state(l, meter[l]));
      wait_axi();
      drain_and_finish();
    endtask

    // TEST: RANDOM
    task automatic test_random();
      longint cycles;
      longint next_reset;
      cycles = 16000;
      power_up();
      time_pct   = 90;
      axi_jitter = 1;
      axi_early  = 20;
      setup_pools(12, 150);
      lanes_on(70, 6);
      next_reset = edge_next + 1500 + rnd(3000);
      while (edge_next < cycles) begin
        int lane;
        int meter;
        if (edge_next % 400 == 0) begin
          for (int l = 0; l < LANES; l++) begin
            int r;
            r = rnd(10);
            lane_pct[l]    = (r < 2) ? 100 : (r < 4 ? 95 : 20 + rnd(80));
            // A lane that is always busy still leaves one idle cycle in 64, as
            // the refresh guarantee and waiting AXI operations assume.
            lane_gap[l]    = (lane_pct[l] == 100) ? 64 : 0;
            lane_run[l]    = 1 + rnd(8);
            lane_unconf[l] = chance(30) ? 5 : 0;
          end
          time_pct = chance(20) ? 100 : 50 + rnd(50);
        end
        if (wq.size() < 2 && rq.size() < 2 && chance(30)) begin
          lane  = rnd(LANES);
          meter = pool[lane].size() != 0 && chance(80) ? pool[lane][rnd(pool[lane].size())] : rnd(128);
          case (rnd(12))
            0, 1, 2: begin
              void'(config_meter(lane, meter, rand_cfg(100 + rnd(200))));
              if (!in_pool(lane, meter))
                pool[lane].push_back(meter);
            end
            3, 4, 5: void'(read_state(lane, meter));
            6: void'(push_read(any_upper_addr()));
            7: void'(push_write(reg_addr(lane, 1'b0, meter, rnd(2)), {rnd(65536), rnd(65536)}, rnd(16)));
            8: void'(push_write(reg_addr(lane, 1'b1, meter, rnd(2)), {rnd(65536), rnd(65536)}, rnd(15)));
            9: begin
              logic [15:0] addr;
              addr = reg_addr(rnd(8), rnd(2), rnd(128), rnd(2));
              if (addr_in_map(addr) || chance(50))
                addr[15:14] = 1 + rnd(3);
              if (chance(50))
                void'(push_read(addr));
              else
                void'(push_write(addr, {rnd(65536), rnd(65536)}, rnd(16)));
            end
            10: void'(push_read(reg_addr(lane, 1'b1, meter, rnd(2))));
            default: begin
              if (wr_hold_known && in_pool(lane, meter))
                void'(push_write(reg_addr(lane, 1'b1, meter, 1'b1), {rnd(65536), rnd(65536)} & 32'h001F_FFFF));
            end
          endcase
        end
        if (edge_next >= next_reset) begin
          int kind;
          kind = rnd(10);
          if (kind < 4) begin
            launch_enable = 1'b0;
            run(4);
            wait_edge_parity(rnd(2));
            core_pulse(2 + rnd(5));
            run(8);
            launch_enable = 1'b1;
            for (int l = 0; l < LANES; l++)
              pool[l].delete();
            setup_pools(8, 150);
          end else if (kind < 8) begin
            axi_pulse(1 + rnd(3));
          end else begin
            launch_enable = 1'b0;
            run(4);
            wait_edge_parity(0);
            d_axi_rst_n = 1'b0;
            d_rst_n     = 1'b0;
            run(2 + 2 * rnd(3));
            d_axi_rst_n = 1'b1;
            d_rst_n     = 1'b1;
            run(8);
            launch_enable = 1'b1;
            setup_pools(8, 150);
          end
          next_reset = edge_next + 2000 + rnd(4000);
        end
        step();
      end
      drain_and_finish();
    endtask

  endclass

  bench_env env = new();

  // MAIN
  initial begin
    edge_next        = 0;
    checks_on        = 1'b0;
    errors           = 0;
    max_edges        = 200000;
    time_pct         = 100;
    length_mode      = 0;
    latency_max      = 0;
    count_from       = -1;
    count_to         = -1;
    results_counted  = 0;
    requests_total   = 0;
    results_checked  = 0;
    rst_hist         = '0;
    axi_hist         = '0;
    core_start       = -100;
    core_model_reset = -100;
    core_end         = -100;
    w_state          = IDLE;
    r_state          = IDLE;
    w_abandon_until  = -100;
    r_abandon_until  = -100;
    w_overlap        = 1'b0;
    r_overlap        = 1'b0;
    w_seen           = 1'b0;
    r_seen           = 1'b0;
    w_early          = 1'b0;
    r_early          = 1'b0;
    axi_early        = 0;
    w_accept         = 0;
    r_accept         = 0;
    w_launch         = 0;
    r_launch         = 0;
    launch_enable    = 1'b1;
    axi_jitter       = 0;
    lane_timeout     = 3000;
    next_tag         = 0;
    wr_hold_known    = 1'b1;
    wr_hold          = '0;
    rd_hold_kind     = HOLD_KNOWN;
    rd_hold          = '0;
    lo_lane          = 0;
    lo_meter         = 0;
    lo_after         = 0;
    lo_before        = 0;
    lo_data          = '0;
    dv_awvalid       = 1'b0;
    dv_wvalid        = 1'b0;
    dv_bready        = 1'b1;
    dv_arvalid       = 1'b0;
    dv_rready        = 1'b1;
    dv_awaddr        = '0;
    dv_awprot        = '0;
    dv_wdata         = '0;
    dv_wstrb         = '0;
    dv_araddr        = '0;
    dv_arprot        = '0;
    prev_both_valid  = 1'b0;
    prev_aw_hs       = 1'b0;
    prev_bvalid      = 1'b0;
    prev_bready      = 1'b1;
    prev_bresp       = '0;
    prev_rvalid      = 1'b0;
    prev_rready      = 1'b1;
    prev_rresp       = '0;
    prev_rdata       = '0;
    rdata_known      = 1'b0;
    rdata_kept       = '0;
    scan_shift       = 1'b0;
    aw_hs            = 1'b0;
    w_hs             = 1'b0;
    ar_hs            = 1'b0;
    d_rst_n          = 1'b0;
    d_axi_rst_n      = 1'b0;
    axi_rst_n        = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      d_valid[l]     = 1'b0;
      d_meter[l]     = 0;
      d_length[l]    = 0;
      d_color[l]     = 0;
      read_idle[l]   = -1;
      lane_auto[l]   = 1'b0;
      lane_pct[l]    = 0;
      lane_gap[l]    = 0;
      lane_run[l]    = 1;
      lane_unconf[l] = 0;
      lane_color[l]  = -1;
      cur_meter[l]   = 0;
      run_left[l]    = 0;
      for (int i = 0; i < DEPTH; i++)
        pipe[l][i] = null;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng      = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03) ^ 64'(test_name.len());
    foreach (test_name[i])
      rng = (rng << 5) ^ (rng >> 59) ^ 64'(test_name[i]);
    if (rng == 0)
      rng = 1;
    abs_time = 64'(env.rnd(65536));
    model    = new(LANES);
    env.apply_inputs();
    axi_rst_n = 1'b0;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":    env.test_workload();
      "hazard":      env.test_hazard();
      "axi":         env.test_axi();
      "wrap":        env.test_wrap();
      "reset_core":  env.test_reset_core();
      "reset_axi":   env.test_reset_axi();
      "cfg_collide": env.test_cfg_collide();
      "scan_exit":   env.test_scan_exit();
      "random":      env.test_random();
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
