module sailor_rxv_tb;

  import rxv_pdu_pkg::*;
  import rxv_stream_pkg::*;
  import rxv_ref_model::*;

  // REGISTER MAP
  localparam bit [11:0] REG_ID              = 12'h000;
  localparam bit [11:0] REG_STATUS          = 12'h004;
  localparam bit [11:0] REG_STATUS_CLR      = 12'h008;
  localparam bit [11:0] REG_CONN_SEL        = 12'h010;
  localparam bit [11:0] REG_CONN_ICD        = 12'h014;
  localparam bit [11:0] REG_CONN_MAXH2C     = 12'h018;
  localparam bit [11:0] REG_CONN_FLAGS      = 12'h01C;
  localparam bit [11:0] REG_CONN_CMD        = 12'h020;
  localparam bit [11:0] REG_TEARDOWN        = 12'h024;
  localparam bit [11:0] REG_CONN_STATE      = 12'h028;
  localparam bit [11:0] REG_PDUS_RELEASED   = 12'h040;
  localparam bit [11:0] REG_PDUS_DROPPED    = 12'h044;
  localparam bit [11:0] REG_BEATS_DISCARDED = 12'h048;
  localparam bit [11:0] REG_R2T_OVERWRITES  = 12'h04C;
  localparam bit [31:0] ID_VALUE            = 32'h5258_0001;

  localparam int CLEAR_CYCLES = 256;
  localparam int TEARDOWN_LIMIT = 2000;

  // READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_FIRST_LOW = 3;    // capsule port: low for ready_hold cycles on each first SQE beat
  localparam int READY_LAST_LOW = 4;     // capsule port: low for ready_hold cycles on each last SQE beat

  // CLOCKS AND RESETS
  real    period_ns;
  real    skew_ns;
  bit     settings_ready = 0;
  bit     wide_capsules;   // workload capsules of up to three east beats
  logic   clk;
  logic   sample_clk;
  logic   rst_n;
  logic   apb_clk;
  logic   apb_rst_n;
  longint cycle = 0;

  // DUT PORTS
  logic         tcp_valid;
  logic         tcp_ready;
  logic [511:0] tcp_data;
  logic [63:0]  tcp_keep;
  logic [7:0]   tcp_conn;
  logic         tcp_sos;
  logic         tcp_eos;
  logic         dma_valid;
  logic         dma_ready;
  logic [511:0] dma_data;
  logic [63:0]  dma_keep;
  logic [95:0]  dma_desc;
  logic         dma_last;
  logic         r2t_valid;
  logic         r2t_ready;
  logic [7:0]   r2t_conn;
  logic [9:0]   r2t_ttag;
  logic [15:0]  r2t_cccid;
  logic [31:0]  r2t_offset;
  logic [31:0]  r2t_length;
  logic         cap_valid;
  logic         cap_ready;
  logic [255:0] cap_data;
  logic [7:0]   cap_conn;
  logic         cap_last;
  logic         evt_valid;
  logic         evt_ready;
  logic [63:0]  evt_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // The sign-off bench builds the block as the RTL sets it. A second build sets the tracker's
  // entry count through RXV_TB_PENDING_ENTRIES.
`ifdef RXV_TB_PENDING_ENTRIES
  sailor_rxv #(.PENDING_ENTRIES(`RXV_TB_PENDING_ENTRIES)) dut (
`else
  sailor_rxv dut (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .tcp_valid   (tcp_valid),
    .tcp_ready   (tcp_ready),
    .tcp_data    (tcp_data),
    .tcp_keep    (tcp_keep),
    .tcp_conn    (tcp_conn),
    .tcp_sos     (tcp_sos),
    .tcp_eos     (tcp_eos),
    .dma_valid   (dma_valid),
    .dma_ready   (dma_ready),
    .dma_data    (dma_data),
    .dma_keep    (dma_keep),
    .dma_desc    (dma_desc),
    .dma_last    (dma_last),
    .r2t_valid   (r2t_valid),
    .r2t_ready   (r2t_ready),
    .r2t_conn    (r2t_conn),
    .r2t_ttag    (r2t_ttag),
    .r2t_cccid   (r2t_cccid),
    .r2t_offset  (r2t_offset),
    .r2t_length  (r2t_length),
    .cap_valid   (cap_valid),
    .cap_ready   (cap_ready),
    .cap_data    (cap_data),
    .cap_conn    (cap_conn),
    .cap_last    (cap_last),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // BENCH STATE
  rxv_scoreboard model;
  stream_mux     mux;
  rxv_random     rng;
  rxv_random     ready_rng;
  string         test_name;
  int            seed = 0;
  int            bench_errors = 0;
  bit            finished = 0;

  function automatic void bench_fail(string message);
    bench_errors++;
    if (bench_errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // PLUSARGS AND CLOCKS
  // Every cycle runs in fixed steps, so that no state written in one step is
  // read by another process in the same step, and the order in which a
  // simulator runs the processes of a step never matters. Monitors and the
  // drivers' bookkeeping run on sample_clk, a tenth of a period ahead of the
  // rising edge of clk, when every port holds the value that the edge takes.
  // Tests run at the edge, traffic generators a tenth of a period after it,
  // and drivers at skew_ns.
  initial begin
    period_ns = 1.0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    wide_capsules = $test$plusargs("wide_capsules");
    skew_ns = period_ns * 0.2;
    settings_ready = 1;
    clk = 0;
    sample_clk = 0;
    forever begin
      #(period_ns * 0.4);
      sample_clk = 1;
      #(period_ns * 0.1);
      clk = 1;
      #(period_ns * 0.4);
      sample_clk = 0;
      #(period_ns * 0.1);
      clk = 0;
    end
  end

  // The APB clock starts off the core clock grid, so that no two edges meet.
  initial begin
    apb_clk = 0;
    #3.3;
    forever begin
      #5.0;
      apb_clk = ~apb_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // READY GENERATORS
  int  dma_mode = 0;
  int  cap_mode = 0;
  int  evt_mode = 0;
  int  ready_percent = 0;
  bit  dma_force_low = 0;
  bit  cap_force_low = 0;
  bit  evt_force_low = 0;
  int  dma_stall_left = 0;
  int  cap_stall_left = 0;
  int  evt_stall_left = 0;
  int  ready_hold = 3;
  int  cap_hold_left = 0;
  bit  cap_refused = 0;       // the capsule beat on offer was refused in the cycle before

  function automatic bit next_ready(int mode, ref int stall_left);
    case (mode)
      READY_RANDOM:
        return ready_rng.chance(ready_percent);
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          return 0;
        end
        if (ready_rng.chance(1))
          stall_left = ready_rng.range(50, 400);
        return ready_rng.chance(80);
      end
      default:
        return 1;
    endcase
  endfunction

  // The held patterns look at the beat on offer, which a ready input may do.
  function automatic bit capsule_ready();
    bit fresh;
    if (cap_mode != READY_FIRST_LOW && cap_mode != READY_LAST_LOW)
      return next_ready(cap_mode, cap_stall_left);
    fresh = cap_valid === 1'b1 && !cap_refused;
    if (fresh && (cap_last === 1'b1) == (cap_mode == READY_LAST_LOW))
      cap_hold_left = ready_hold;
    if (cap_hold_left > 0) begin
      cap_hold_left--;
      return 0;
    end
    return 1;
  endfunction

  initial begin
    dma_ready = 0;
    cap_ready = 0;
    evt_ready = 0;
    forever begin
      @(posedge clk);
      #(skew_ns);
      dma_ready = !dma_force_low && next_ready(dma_mode, dma_stall_left);
      cap_ready = !cap_force_low && capsule_ready();
      cap_refused = cap_valid === 1'b1 && !cap_ready;
      evt_ready = !evt_force_low && next_ready(evt_mode, evt_stall_left);
    end
  end

  // WEST DRIVER
  // Beats come from the interleaver one segment at a time. A beat on offer is
  // held until it is taken, and a core reset flushes the driver only once the
  // reset has reached the block.
  tcp_beats_t seg_beats;
  int         seg_conn = 0;
  bit         seg_first_taken = 0;
  int         seg_phase = 0;
  int         west_phase = 0;
  bit         west_run = 0;
  bit         west_flush = 0;
  bit         pause_after_plans = 0;   // stop once every planned segment is cut
  bit         west_pause = 0;          // offer nothing new, even inside a segment
  int         hold_count[256] = '{default: 0};
  longint     phase_first[16] = '{default: 0};
  longint     phase_last[16] = '{default: 0};
  longint     phase_beats[16] = '{default: 0};
  longint     phase_idle[16] = '{default: 0};    // bench offered nothing
  longint     phase_stall[16] = '{default: 0};   // offered, tcp_ready low
  longint     phase_first_stall[16] = '{default: 0};
  int         phase_switches[16] = '{default: 0};   // connection changes between counted segments
  bit [7:0]   phase_conn = 0;
  longint     west_beats = 0;

  function automatic bit steady_segment(tcp_beats_t beats);
    if (beats.size() < 2)
      return 0;
    foreach (beats[i])
      if (beats[i].keep != '1)
        return 0;
    return 1;
  endfunction

  initial begin
    tcp_valid = 0;
    tcp_data = 0;
    tcp_keep = 0;
    tcp_conn = 0;
    tcp_sos = 0;
    tcp_eos = 0;
    seg_conn = -1;
    forever begin
      bit offer_held;
      @(posedge sample_clk);
      offer_held = tcp_valid === 1'b1;
      if (tcp_valid === 1'b1 && tcp_ready === 1'b1) begin
        seg_first_taken = 1;
        offer_held = 0;
        if (seg_beats.pop_front().eos)
          seg_conn = -1;
      end
      @(posedge clk);
      #(skew_ns);
      if (west_flush) begin
        seg_beats.delete();
        seg_conn = -1;
        west_flush = 0;
      end
      if (seg_beats.size() == 0 && west_run && pause_after_plans && !mux.plans_left()) begin
        west_run = 0;
        pause_after_plans = 0;
      end
      if (seg_beats.size() == 0 && west_run) begin
        int chosen;
        if (mux.next_segment(rng, seg_beats, chosen)) begin
          seg_conn = chosen;
          seg_first_taken = 0;
          seg_phase = steady_segment(seg_beats) ? west_phase : 0;
        end
      end
      if (seg_beats.size() != 0 && (!west_pause || offer_held)) begin
        tcp_valid = 1;
        tcp_data = seg_beats[0].data;
        tcp_keep = seg_beats[0].keep;
        tcp_conn = seg_beats[0].conn;
        tcp_sos = seg_beats[0].sos;
        tcp_eos = seg_beats[0].eos;
      end else begin
        tcp_valid = 0;
        tcp_data = {16{32'hDEAD_BEEF}};
        tcp_keep = {2{32'(cycle)}};
        tcp_sos = 0;
        tcp_eos = 0;
      end
    end
  end

  function automatic bit west_idle();
    return seg_beats.size() == 0 && mux.total_pending() == 0;
  endfunction

  task automatic hold_conn(int conn);
    hold_count[conn]++;
    mux.hold[conn] = 1;
  endtask

  task automatic release_conn(int conn);
    hold_count[conn]--;
    mux.hold[conn] = hold_count[conn] > 0;
  endtask

  // Waits until no segment of the connection is on offer without its first
  // beat taken, and with whole set, until none is in flight at all.
  task automatic wait_segment_clear(int conn, bit whole);
    while (seg_conn == conn && (whole || !seg_first_taken))
      @(posedge clk);
  endtask

  // R2T DRIVER
  typedef struct {
    int        conn;
    int        ttag;
    bit [15:0] cccid;
    bit [31:0] offset;
    bit [31:0] length;
  } r2t_req_t;

  r2t_req_t r2t_q[$];
  bit       r2t_flush = 0;
  int       r2t_wait = 0;
  int       r2t_max_wait = 0;
  bit       r2t_measure = 0;
  longint   credit_taken[1024] = '{default: 0};

  initial begin
    r2t_valid = 0;
    r2t_conn = 0;
    r2t_ttag = 0;
    r2t_cccid = 0;
    r2t_offset = 0;
    r2t_length = 0;
    forever begin
      @(posedge sample_clk);
      if (r2t_valid === 1'b1) begin
        if (r2t_ready === 1'b1) begin
          void'(r2t_q.pop_front());
          r2t_wait = 0;
        end else begin
          r2t_wait++;
          if (r2t_measure && r2t_wait > r2t_max_wait)
            r2t_max_wait = r2t_wait;
        end
      end
      @(posedge clk);
      #(skew_ns);
      if (r2t_flush) begin
        r2t_q.delete();
        r2t_flush = 0;
        r2t_wait = 0;
      end
      if (r2t_q.size() != 0) begin
        r2t_valid = 1;
        r2t_conn = 8'(r2t_q[0].conn);
        r2t_ttag = 10'(r2t_q[0].ttag);
        r2t_cccid = r2t_q[0].cccid;
        r2t_offset = r2t_q[0].offset;
        r2t_length = r2t_q[0].length;
      end else begin
        r2t_valid = 0;
        r2t_ttag = 10'(cycle);
      end
    end
  end

  task automatic issue_r2t(int conn, int ttag, bit [15:0] cccid, bit [31:0] offset, bit [31:0] length);
    r2t_req_t request;
    request.conn = conn;
    request.ttag = ttag;
    request.cccid = cccid;
    request.offset = offset;
    request.length = length;
    credit_taken[ttag] = -1;
    r2t_q.push_back(request);
  endtask

  task automatic wait_r2t_idle();
    while (r2t_q.size() != 0)
      @(posedge clk);
  endtask

  // Firmware quiesces a connection's transmit path before its teardown, so
  // no R2T of it may still be queued.
  task automatic wait_r2t_clear(int conn);
    bit queued;
    do begin
      queued = 0;
      foreach (r2t_q[i])
        if (r2t_q[i].conn == conn)
          queued = 1;
      if (queued)
        @(posedge clk);
    end while (queued);
  endtask

  // APB DRIVER
  bit        apb_busy = 0;
  bit [7:0]  shadow_sel = 0;
  bit [15:0] shadow_icd = 0;
  bit [15:0] shadow_maxh2c = 0;
  bit [1:0]  shadow_flags = 0;
  longint    td_start[256] = '{default: 0};   // cycle of each TEARDOWN write

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
  end

  // One process drives every access, so callers only queue a request and
  // wait for its result. An access ends early, with aborted set, when the
  // APB reset comes.
  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit        at_once;
  } apb_req_t;

  apb_req_t  apb_requests[$];
  int        apb_posted = 0;
  int        apb_served = 0;
  bit [31:0] apb_result_data = 0;
  bit        apb_result_error = 0;
  bit        apb_result_aborted = 0;

  initial begin
    apb_req_t request;
    int waited;
    forever begin
      wait (apb_requests.size() != 0);
      request = apb_requests[0];
      if (!request.at_once) begin
        @(posedge apb_clk);
        #1.0;
      end
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = request.write;
      apb_paddr = request.addr;
      apb_pwdata = request.wdata;
      if (request.write && request.addr == REG_TEARDOWN)
        td_start[request.wdata[7:0]] = cycle;
      @(posedge apb_clk);
      #1.0;
      apb_penable = 1;
      waited = 0;
      apb_result_aborted = 0;
      forever begin
        @(posedge apb_clk);
        if (apb_rst_n !== 1'b1) begin
          apb_result_aborted = 1;
          break;
        end
        if (apb_pready === 1'b1)
          break;
        waited++;
        if (waited > 200) begin
          bench_fail($sformatf("APB access to %03h never completed", request.addr));
          apb_result_aborted = 1;
          break;
        end
      end
      apb_result_data = apb_prdata;
      apb_result_error = apb_pslverr;
      if (!apb_result_aborted && ($isunknown(apb_prdata) && !request.write || $isunknown(apb_pslverr)))
        bench_fail($sformatf("APB access to %03h ends with unknown prdata or pslverr", request.addr));
      if (!apb_result_aborted && !apb_result_error && request.write) begin
        case (request.addr)
          REG_CONN_SEL:    shadow_sel = request.wdata[7:0];
          REG_CONN_ICD:    shadow_icd = request.wdata[15:0];
          REG_CONN_MAXH2C: shadow_maxh2c = request.wdata[15:0];
          REG_CONN_FLAGS:  shadow_flags = request.wdata[1:0];
          default: ;
        endcase
      end
      #1.0;
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      void'(apb_requests.pop_front());
      apb_served++;
    end
  end

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit aborted,
                            input bit at_once = 0);
    apb_req_t request;
    int ticket;
    while (apb_busy)
      @(posedge apb_clk);
    apb_busy = 1;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.at_once = at_once;
    ticket = ++apb_posted;
    apb_requests.push_back(request);
    wait (apb_served == ticket);
    rdata = apb_result_data;
    error = apb_result_error;
    aborted = apb_result_aborted;
    apb_busy = 0;
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] wdata, bit expect_error = 0);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    apb_access(1, addr, wdata, rdata, error, aborted);
    if (!aborted && error != expect_error)
      bench_fail($sformatf("APB write of %08h to %03h: pslverr %0d, expected %0d", wdata, addr, error, expect_error));
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] rdata, input bit expect_error = 0);
    bit error;
    bit aborted;
    apb_access(0, addr, 0, rdata, error, aborted);
    if (!aborted && error != expect_error)
      bench_fail($sformatf("APB read of %03h: pslverr %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic apb_check(bit [11:0] addr, bit [31:0] want, bit [31:0] mask = '1);
    bit [31:0] rdata;
    apb_read(addr, rdata);
    if ((rdata & mask) != (want & mask))
      bench_fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, rdata, want, mask));
  endtask

  function automatic conn_cfg_t shadow_cfg();
    conn_cfg_t cfg;
    cfg.icd_limit = shadow_icd;
    cfg.maxh2c = shadow_maxh2c;
    cfg.hdgst_en = shadow_flags[0];
    cfg.ddgst_en = shadow_flags[1];
    return cfg;
  endfunction

  task automatic set_config(int icd_limit, int maxh2c, bit hdgst_en, bit ddgst_en);
    if (shadow_icd != 16'(icd_limit))
      apb_write(REG_CONN_ICD, 32'(icd_limit));
    if (shadow_maxh2c != 16'(maxh2c))
      apb_write(REG_CONN_MAXH2C, 32'(maxh2c));
    if (shadow_flags != {ddgst_en, hdgst_en})
      apb_write(REG_CONN_FLAGS, {30'h0, ddgst_en, hdgst_en});
  endtask

  longint cmd_posted = -1;   // cycle in which the last CONN_CMD access was posted

  // A connection command. New segments of the connection wait until the core
  // has taken it, so the model can apply it at the end of the access.
  task automatic conn_command(int conn, int kind);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    hold_conn(conn);
    wait_segment_clear(conn, kind != CMD_CONFIGURE);
    if (shadow_sel != 8'(conn))
      apb_write(REG_CONN_SEL, 32'(conn));
    cmd_posted = cycle;
    apb_access(1, REG_CONN_CMD, 32'(kind), rdata, error, aborted);
    if (error)
      bench_fail($sformatf("command %0d on connection %0d ends with pslverr", kind, conn));
    if (!error && !aborted)
      model.command(conn, kind, shadow_cfg());
    release_conn(conn);
  endtask

  // TEARDOWN
  bit     td_full_load[256] = '{default: 0};
  longint td_max_cycles = 0;
  int     td_full_count = 0;
  bit     td_pending[256] = '{default: 0};

  task automatic teardown(int conn, bit full_load = 1);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    while (apb_busy)
      @(posedge apb_clk);
    wait_r2t_clear(conn);
    td_pending[conn] = 1;
    td_full_load[conn] = full_load;
    model.teardown_begin(conn);
    model.td_q.push_back(conn);
    apb_access(1, REG_TEARDOWN, 32'(conn), rdata, error, aborted);
    if (error)
      bench_fail($sformatf("teardown of connection %0d ends with pslverr", conn));
  endtask

  task automatic wait_teardown(int conn, int limit = 20000);
    int waited;
    waited = 0;
    while (td_pending[conn] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (td_pending[conn])
      bench_fail($sformatf("teardown of connection %0d gave no event in %0d cycles", conn, limit));
  endtask

  // OUTPUT MONITORS AND PROTOCOL CHECKS
  bit           checks_on = 0;        // reset has acted, outputs are judged
  bit           quiet_outputs = 0;    // core in reset or clearing: no valid may rise
  bit           hold_checks_off = 0;  // a core reset may withdraw an offer
  bit           dma_held = 0;
  bit [511:0]   dma_data_held = 0;
  bit [63:0]    dma_keep_held = 0;
  bit [95:0]    dma_desc_held = 0;
  bit           dma_last_held = 0;
  bit           cap_held = 0;
  bit [255:0]   cap_data_held = 0;
  bit [7:0]     cap_conn_held = 0;
  bit           cap_last_held = 0;
  bit           evt_held = 0;
  bit [63:0]    evt_data_held = 0;
  longint       dma_offered = 0;      // cycle in which the east beat on offer was first offered
  longint       cap_offered = 0;
  longint       evt_offered = 0;
  longint       data_first[4] = '{default: -1};   // east H2C data beats by ttag[1:0]
  longint       data_last[4] = '{default: 0};
  longint       data_beats[4] = '{default: 0};
  longint       east_count = 0;
  longint       east_before[4] = '{default: 0};    // east beats of any kind before data_first
  longint       east_through[4] = '{default: 0};   // and up to data_last
  longint       last_dma_cycle = 0;
  longint       last_activity = 0;
  int           east_pdus[256] = '{default: 0};    // last beats without the abort bit
  int           east_beats_of[256] = '{default: 0};
  int           drops_of[256][16] = '{default: '{default: 0}};
  bit [63:0]    last_drop_of[256] = '{default: 0};   // newest drop event of each connection
  int           faults_of[256] = '{default: 0};
  int           td_events = 0;

  function automatic bit keep_contiguous(bit [63:0] keep);
    return (keep & (keep + 64'h1)) == 0;
  endfunction

  always @(posedge sample_clk) begin
    model.cycle = cycle;

    // a run that has already failed many times ends at once
    if (!finished && model.errors + bench_errors > 200) begin
      finished = 1;
      $display("BENCH FAIL more than 200 errors in test %s", test_name);
      $fatal(1, "test %s failed", test_name);
    end

    // inputs taken this cycle
    if (tcp_valid === 1'b1 && tcp_ready === 1'b1) begin
      tcp_beat_t beat;
      beat.data = tcp_data;
      beat.keep = tcp_keep;
      beat.conn = tcp_conn;
      beat.sos = tcp_sos;
      beat.eos = tcp_eos;
      model.take_beat(beat);
      west_beats++;
      last_activity = cycle;
      if (seg_phase > 0) begin
        if (tcp_sos === 1'b1) begin
          if (phase_beats[seg_phase] > 0 && tcp_conn != phase_conn)
            phase_switches[seg_phase]++;
          phase_conn = tcp_conn;
        end
        if (phase_beats[seg_phase] == 0)
          phase_first[seg_phase] = cycle;
        phase_last[seg_phase] = cycle;
        phase_beats[seg_phase]++;
      end
    end
    if (west_phase > 0 && phase_beats[west_phase] > 0) begin
      if (tcp_valid !== 1'b1)
        phase_idle[west_phase]++;
      else if (tcp_ready !== 1'b1) begin
        if (phase_stall[west_phase] == 0)
          phase_first_stall[west_phase] = cycle;
        phase_stall[west_phase]++;
      end
    end
    if (r2t_valid === 1'b1 && r2t_ready === 1'b1) begin
      model.take_r2t(r2t_conn, r2t_ttag, r2t_cccid, r2t_offset, r2t_length);
      credit_taken[r2t_ttag] = cycle;
    end

    if (checks_on) begin
      // unknown control outputs
      if ($isunknown({tcp_ready, r2t_ready, dma_valid, cap_valid, evt_valid}))
        bench_fail($sformatf("unknown ready or valid: tcp_ready %b r2t_ready %b dma_valid %b cap_valid %b evt_valid %b",
                             tcp_ready, r2t_ready, dma_valid, cap_valid, evt_valid));
      if (dma_valid === 1'b1 && $isunknown({dma_keep, dma_desc, dma_last}))
        bench_fail("unknown dma_keep, dma_desc or dma_last while dma_valid");
      if (cap_valid === 1'b1 && $isunknown({cap_conn, cap_last, cap_data}))
        bench_fail("unknown capsule output while cap_valid");
      if (evt_valid === 1'b1 && $isunknown(evt_data))
        bench_fail("unknown evt_data while evt_valid");
      if ($isunknown({dma_ready, cap_ready, evt_ready}))
        bench_fail("bench drives an unknown ready");

      // nothing leaves while the core is in reset or clearing
      if (quiet_outputs && (dma_valid === 1'b1 || cap_valid === 1'b1 || evt_valid === 1'b1 ||
                            tcp_ready === 1'b1 || r2t_ready === 1'b1))
        bench_fail($sformatf("valid or ready high during core reset or clearing: dma %b cap %b evt %b tcp_ready %b r2t_ready %b",
                             dma_valid, cap_valid, evt_valid, tcp_ready, r2t_ready));

      // held offers
      if (!hold_checks_off && dma_held && !(dma_valid === 1'b1 && dma_data === dma_data_held && dma_keep === dma_keep_held &&
                                          dma_desc === dma_desc_held && dma_last === dma_last_held))
        bench_fail("east beat changed or withdrawn before it was taken");
      if (!hold_checks_off && cap_held && !(cap_valid === 1'b1 && cap_data === cap_data_held && cap_conn === cap_conn_held &&
                                          cap_last === cap_last_held))
        bench_fail("capsule beat changed or withdrawn before it was taken");
      if (!hold_checks_off && evt_held && !(evt_valid === 1'b1 && evt_data === evt_data_held))
        bench_fail("event changed or withdrawn before it was taken");

      // east keep rules
      if (dma_valid === 1'b1) begin
        if (dma_last !== 1'b1 && dma_keep !== '1)
          bench_fail($sformatf("east beat before the last with keep %h", dma_keep));
        if (!keep_contiguous(dma_keep))
          bench_fail($sformatf("east keep %h not contiguous from lane 0", dma_keep));
        if (dma_keep == 0 && dma_desc[85] !== 1'b1)
          bench_fail("east beat with no lane and no abort bit");
        if (dma_desc[95:90] != 0)
          bench_fail($sformatf("east descriptor %h has reserved bits set", dma_desc));
      end
      if (evt_valid === 1'b1 && evt_data[9:0] != 0)
        bench_fail($sformatf("event %h has reserved bits set", evt_data));
    end

    // first offer of each beat
    if (dma_valid === 1'b1 && !dma_held)
      dma_offered = cycle;
    if (cap_valid === 1'b1 && !cap_held)
      cap_offered = cycle;
    if (evt_valid === 1'b1 && !evt_held)
      evt_offered = cycle;

    // transfers out: events first, so a beat in the cycle of a teardown
    // event counts as coming after it
    if (checks_on) begin
      model.show_cap_offer(cap_valid === 1'b1, cap_data, cap_conn, cap_last === 1'b1, cap_offered);
      if (evt_valid === 1'b1 && evt_ready === 1'b1) begin
        model.see_event(evt_data, evt_offered);
        last_activity = cycle;
        if (evt_data[63:60] == EVT_DROP) begin
          drops_of[evt_data[55:48]][evt_data[59:56]]++;
          last_drop_of[evt_data[55:48]] = evt_data;
        end
        if (evt_data[63:60] == EVT_FAULT)
          faults_of[evt_data[55:48]]++;
        if (evt_data[63:60] == EVT_TEARDOWN) begin
          td_events++;
          teardown_seen(evt_data[55:48]);
        end
      end
      if (dma_valid === 1'b1 && dma_ready === 1'b1) begin
        model.see_dma(dma_data, dma_keep, dma_desc, dma_last, dma_offered);
        east_beats_of[dma_desc[7:0]]++;
        if (dma_last === 1'b1 && dma_desc[85] !== 1'b1)
          east_pdus[dma_desc[7:0]]++;
        if (dma_desc[9:8] == 0) begin
          if (data_first[dma_desc[27:26]] < 0) begin
            data_first[dma_desc[27:26]] = cycle;
            east_before[dma_desc[27:26]] = east_count;
          end
          data_last[dma_desc[27:26]] = cycle;
          east_through[dma_desc[27:26]] = east_count + 1;
          data_beats[dma_desc[27:26]]++;
        end
        east_count++;
        last_dma_cycle = cycle;
        last_activity = cycle;
      end
      if (cap_valid === 1'b1 && cap_ready === 1'b1) begin
        model.see_cap(cap_data, cap_conn, cap_last, cap_offered);
        last_activity = cycle;
      end
    end

    dma_held = dma_valid === 1'b1 && dma_ready !== 1'b1;
    dma_data_held = dma_data;
    dma_keep_held = dma_keep;
    dma_desc_held = dma_desc;
    dma_last_held = dma_last;
    cap_held = cap_valid === 1'b1 && cap_ready !== 1'b1;
    cap_data_held = cap_data;
    cap_conn_held = cap_conn;
    cap_last_held = cap_last;
    evt_held = evt_valid === 1'b1 && evt_ready !== 1'b1;
    evt_data_held = evt_data;
  end

  function automatic void teardown_seen(int conn);
    longint spent;
    if (!td_pending[conn])
      return;
    td_pending[conn] = 0;
    spent = cycle - td_start[conn];
    if (td_full_load[conn]) begin
      td_full_count++;
      if (spent > td_max_cycles)
        td_max_cycles = spent;
      if (spent > TEARDOWN_LIMIT)
        bench_fail($sformatf("teardown of connection %0d took %0d cycles under full load", conn, spent));
    end
  endfunction

  // WEST STALLS
  // Counts the cycles in which a beat is on offer and not taken while a test
  // watches, and the longest run of them.
  bit     stall_watch = 0;
  int     stall_cycles = 0;
  int     stall_run = 0;
  int     stall_longest = 0;

  always @(posedge sample_clk) begin
    if (stall_watch && tcp_valid === 1'b1 && tcp_ready !== 1'b1) begin
      stall_cycles++;
      stall_run++;
      if (stall_run > stall_longest)
        stall_longest = stall_run;
    end else begin
      stall_run = 0;
    end
  end

  task automatic watch_stalls();
    stall_cycles = 0;
    stall_run = 0;
    stall_longest = 0;
    stall_watch = 1;
  endtask

  // Ready outputs come from flip-flops, so they must not move when the bench
  // changes tcp_valid or r2t_valid inside the cycle.
  initial begin
    logic tcp_ready_early;
    logic r2t_ready_early;
    forever begin
      @(posedge clk);
      #(period_ns * 0.05);
      tcp_ready_early = tcp_ready;
      r2t_ready_early = r2t_ready;
      #(period_ns * 0.6);
      if (checks_on && (tcp_ready !== tcp_ready_early || r2t_ready !== r2t_ready_early))
        bench_fail("tcp_ready or r2t_ready changed inside a cycle");
    end
  end

  // RESET SEQUENCES
  // Outputs are judged once a reset has had time to pass the synchronizers.
  task automatic power_on_reset();
    longint released;
    rst_n = 0;
    apb_rst_n = 0;
    checks_on = 0;
    quiet_outputs = 0;
    scan_en = 0;
    scan_in = 0;
    repeat (8) @(posedge clk);
    checks_on = 1;
    quiet_outputs = 1;
    hold_checks_off = 1;
    repeat (12) @(posedge clk);
    #(skew_ns);
    rst_n = 1;
    apb_rst_n = 1;
    released = cycle;
    wait_core_ready(released);
  endtask

  task automatic wait_core_ready(longint released);
    bit [31:0] status;
    while (cycle < released + CLEAR_CYCLES)
      @(posedge clk);
    quiet_outputs = 0;
    hold_checks_off = 0;
    status = 0;
    for (int tries = 0; tries < 200 && !status[0]; tries++)
      apb_read(REG_STATUS, status);
    if (!status[0])
      bench_fail("STATUS.core_ready never set after reset");
  endtask

  // A core reset alone with the block idle. It returns the cycle in which
  // rst_n rose, from which the write slots of staging run.
  task automatic quiet_core_reset(output longint released);
    drain();
    @(posedge clk);
    #(skew_ns);
    rst_n = 0;
    hold_checks_off = 1;
    repeat (4) @(posedge clk);
    quiet_outputs = 1;
    for (int i = 0; i < 1024; i++)
      credit_taken[i] = -1;
    model.core_reset();
    repeat (20) @(posedge clk);
    @(posedge clk);
    #(skew_ns * 0.5);
    rst_n = 1;
    released = cycle;
    while (cycle < released + CLEAR_CYCLES)
      @(posedge clk);
    quiet_outputs = 0;
    hold_checks_off = 0;
  endtask

  // CONNECTION SET-UP
  task automatic open_conns(int conns[$], int icd_limit, int maxh2c, bit hdgst_en, bit ddgst_en);
    set_config(icd_limit, maxh2c, hdgst_en, ddgst_en);
    foreach (conns[i])
      conn_command(conns[i], CMD_OPEN);
  endtask

  function automatic void range_list(ref int conns[$], input int first, input int count);
    conns.delete();
    for (int i = 0; i < count; i++)
      conns.push_back(first + i);
  endfunction

  // TRANSFERS
  // Each transfer is one R2T and the H2C data PDUs that use its credit, in
  // offset order. Tags are reused only once the model has used up the old
  // credit, and the PDUs of a transfer enter the stream only after its R2T
  // has been taken.
  int        xfer_tag[256] = '{default: 0};
  bit [31:0] xfer_offset[256] = '{default: 0};
  bit [31:0] xfer_left[256] = '{default: 0};
  bit [15:0] xfer_cid[256] = '{default: 0};
  int        xfer_next_tag[256] = '{default: 0};
  bit [15:0] next_cid = 0;

  task automatic start_transfer(int conn, int ttag, bit [31:0] length, bit wait_taken = 1);
    xfer_tag[conn] = ttag;
    xfer_cid[conn] = next_cid++;
    xfer_offset[conn] = 32'(rng.range(0, 1000)) * 64;
    xfer_left[conn] = length;
    issue_r2t(conn, ttag, xfer_cid[conn], xfer_offset[conn], length);
    if (wait_taken)
      while (credit_taken[ttag] < 0)
        @(posedge clk);
  endtask

  function automatic void append(int conn, octets_t pdu);
    mux.streams[conn].append(pdu);
  endfunction

  function automatic void append_h2c(int conn, int data_len, bit hdgst = 1, bit ddgst = 1, int pad = 0);
    octets_t pdu;
    pdu = build_h2c(rng, xfer_cid[conn], 16'(xfer_tag[conn]), xfer_offset[conn], data_len, hdgst, ddgst, pad,
                    xfer_left[conn] == 32'(data_len));
    xfer_offset[conn] += data_len;
    xfer_left[conn] -= data_len;
    append(conn, pdu);
  endfunction

  // BACKGROUND TRAFFIC
  // Keeps each listed connection's stream topped up with 128-byte H2C data
  // PDUs (96 data bytes, both digests) over four tags per connection.
  bit bg_on = 0;
  bit bg_stop[256] = '{default: 0};
  int bg_conns[$];
  int bg_pdus_per_xfer = 0;

  task automatic traffic_step();
    @(posedge clk);
    #(period_ns * 0.1);
  endtask

  task automatic background();
    traffic_step();
    while (bg_on) begin
      foreach (bg_conns[i]) begin
        int conn;
        conn = bg_conns[i];
        if (bg_stop[conn] || mux.streams[conn].pending() >= 256)
          continue;
        if (xfer_left[conn] == 0) begin
          int ttag;
          ttag = 4 * conn + xfer_next_tag[conn];
          xfer_next_tag[conn] = (xfer_next_tag[conn] + 1) % 4;
          if (model.credit[ttag].valid)
            continue;
          start_transfer(conn, ttag, 96 * bg_pdus_per_xfer, 0);
        end
        if (credit_taken[xfer_tag[conn]] < 0)
          continue;
        append_h2c(conn, 96);
      end
      traffic_step();
    end
  endtask

  task automatic start_background(int conns[$], int pdus_per_xfer = 16);
    bg_conns = conns;
    bg_pdus_per_xfer = pdus_per_xfer;
    bg_on = 1;
    fork
      background();
    join_none
  endtask

  // After a teardown the bytes still queued for the connection are dropped,
  // since the stream restarts at a PDU boundary when it is opened again.
  task automatic discard_stream(int conn);
    conn_stream stream;
    hold_conn(conn);
    wait_segment_clear(conn, 1);
    stream = mux.streams[conn];
    while (stream.base + stream.bytes.size() > stream.sent)
      void'(stream.bytes.pop_back());
    stream.plan.delete();
    xfer_left[conn] = 0;
    release_conn(conn);
  endtask

  // DRAIN AND END OF RUN
  task automatic drain(int limit = 30000);
    longint start;
    start = cycle;
    while (!(west_idle() && r2t_q.size() == 0 && model.outstanding() == 0 && cycle - last_activity > 200 &&
             dma_valid !== 1'b1 && cap_valid !== 1'b1 && evt_valid !== 1'b1)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("outputs did not drain in %0d cycles: %0d expected items outstanding, west %0d bytes queued",
                             limit, model.outstanding(), mux.total_pending()));
        break;
      end
    end
  endtask

  task automatic check_counters();
    bit [31:0] value;
    apb_read(REG_PDUS_RELEASED, value);
    model.check_count("PDUS_RELEASED", value, model.cnt_released, model.cnt_released_maybe);
    apb_read(REG_PDUS_DROPPED, value);
    model.check_count("PDUS_DROPPED", value, model.cnt_dropped, model.cnt_dropped_maybe);
    apb_read(REG_BEATS_DISCARDED, value);
    model.check_count("BEATS_DISCARDED", value, model.cnt_discarded, model.cnt_discarded_maybe);
    apb_read(REG_R2T_OVERWRITES, value);
    model.check_count("R2T_OVERWRITES", value, model.cnt_overwrites, model.cnt_overwrites_maybe);
  endtask

  task automatic check_conn_state(int conn);
    bit [31:0] value;
    bit [31:0] want;
    apb_write(REG_CONN_SEL, 32'(conn));
    apb_read(REG_CONN_STATE, value);
    want = {24'h0, model.conns[conn].epoch, 2'b00, model.conns[conn].valid, model.conns[conn].enable};
    if (value[7:0] != want[7:0])
      bench_fail($sformatf("CONN_STATE of connection %0d reads %02h, expected %02h", conn, value[7:0], want[7:0]));
  endtask

  function automatic int phase_rate(int phase);
    longint span;
    span = phase_last[phase] - phase_first[phase] + 1;
    if (phase_beats[phase] == 0)
      return 0;
    return int'(phase_beats[phase] * 1000 / span);
  endfunction

  task automatic end_run();
    int total;
    bg_on = 0;
    if (test_name != "selftest") begin
      drain();
      model.finish();
      check_counters();
      model.report();
    end
    if (td_full_count > 0)
      $display("FIGURE teardown_cycles %0d", td_max_cycles);
    total = model.errors + bench_errors;
    finished = 1;
    // A failed run ends in $fatal to give the simulator a non-zero exit code.
    if (total != 0) begin
      $display("BENCH FAIL %0d errors in test %s", total, test_name);
      $fatal(1, "test %s failed", test_name);
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // TESTS
  // MIXED TRAFFIC
  // Per connection digest settings as opened, so the generator builds PDUs
  // that pass FORMAT unless it means to break one.
  bit conn_hd[256] = '{default: 0};
  bit conn_dd[256] = '{default: 0};
  int conn_icd[256] = '{default: 0};
  int conn_maxh2c[256] = '{default: 0};
  int mix_error_pct = 0;
  int mix_capsule_pct = 0;
  int mix_term_pct = 0;
  int mix_max_data = 0;

  task automatic open_mixed(int conns[$], int icd_limit, int maxh2c, bit hdgst_en, bit ddgst_en);
    open_conns(conns, icd_limit, maxh2c, hdgst_en, ddgst_en);
    foreach (conns[i]) begin
      conn_hd[conns[i]] = hdgst_en;
      conn_dd[conns[i]] = ddgst_en;
      conn_icd[conns[i]] = icd_limit;
      conn_maxh2c[conns[i]] = maxh2c;
    end
  endtask

  function automatic void append_mixed(int conn);
    pdu_spec_t spec;
    octets_t pdu;
    int pick;
    int data_len;

    pick = rng.range(0, 99);
    spec = pdu_spec_default();
    spec.hdgst = conn_hd[conn];
    spec.ddgst = conn_dd[conn];
    spec.pad = rng.chance(20) ? rng.range(1, 8) : 0;

    // command capsule, sometimes over the in-capsule limit
    if (pick < mix_capsule_pct) begin
      spec.ptype = PDU_CAPSULE;
      spec.cccid = next_cid++;
      spec.data_len = rng.chance(40) ? 0 : rng.range(1, conn_icd[conn] + 64);
      if (spec.data_len == 0)
        spec.pad = 0;
      append(conn, build_pdu(spec, rng));
      return;
    end

    // termination request, only where the header digest is off
    if (pick < mix_capsule_pct + mix_term_pct && !conn_hd[conn]) begin
      int fes;
      int info_len;

      // One draw to a statement, because simulators evaluate arguments and
      // operands in no fixed order.
      fes = rng.range(0, 65535);
      info_len = rng.range(0, 40);
      append(conn, build_term(rng, 16'(fes), info_len));
      return;
    end

    // H2C data within the open transfer
    if (xfer_left[conn] == 0 || credit_taken[xfer_tag[conn]] < 0)
      return;
    data_len = rng.range(1, mix_max_data < conn_maxh2c[conn] ? mix_max_data : conn_maxh2c[conn]);
    if (32'(data_len) > xfer_left[conn])
      data_len = int'(xfer_left[conn]);
    spec.ptype = PDU_H2CDATA;
    spec.cccid = xfer_cid[conn];
    spec.ttag = 16'(xfer_tag[conn]);
    spec.datao = xfer_offset[conn];
    spec.data_len = data_len;
    spec.last_pdu = 32'(data_len) == xfer_left[conn];
    if (rng.range(0, 99) < mix_error_pct) begin
      case (rng.range(0, 5))
        0: spec.bad_hdgst = spec.hdgst;
        1: spec.datao = xfer_offset[conn] + 4;
        2: spec.cccid = xfer_cid[conn] ^ 16'h0100;
        3: spec.ttag = 16'(xfer_tag[conn] ^ 2);
        4: spec.bad_ddgst = spec.ddgst;
        default: spec.datal_field = data_len + 1;
      endcase
    end
    append(conn, build_pdu(spec, rng));

    // the credit moves on unless a check before the data digest fails
    if (!(spec.bad_hdgst || spec.datao != xfer_offset[conn] || spec.cccid != xfer_cid[conn] ||
          spec.ttag != 16'(xfer_tag[conn]) || spec.datal_field >= 0)) begin
      xfer_offset[conn] += data_len;
      xfer_left[conn] -= data_len;
    end
  endfunction

  task automatic mixed_traffic();
    traffic_step();
    while (bg_on) begin
      foreach (bg_conns[i]) begin
        int conn;
        conn = bg_conns[i];
        if (bg_stop[conn] || mux.streams[conn].pending() >= 512)
          continue;
        if (xfer_left[conn] == 0) begin
          int ttag;
          ttag = 4 * conn + xfer_next_tag[conn];
          if (r2t_q.size() < 4) begin
            xfer_next_tag[conn] = (xfer_next_tag[conn] + 1) % 4;
            if (!model.credit[ttag].valid)
              start_transfer(conn, ttag, 32'(rng.range(1, 16)) * 512, 0);
          end
        end
        append_mixed(conn);
      end
      traffic_step();
    end
  endtask

  task automatic start_mixed(int conns[$]);
    bg_conns = conns;
    bg_on = 1;
    fork
      mixed_traffic();
    join_none
  endtask

  task automatic wait_west_idle(int limit = 30000);
    longint start;
    start = cycle;
    while (!west_idle() && cycle - start < limit)
      @(posedge clk);
    if (!west_idle())
      bench_fail("west stream did not drain");
  endtask

  task automatic stop_traffic();
    bg_on = 0;
    @(posedge clk);
    wait_west_idle();
  endtask

  // Review I6: an H2C data PDU starts at lane 57 to 63 of a beat whose
  // segment goes on, so its PLEN is decoded from the first lanes of the
  // segment's next beat. That beat is full, or the segment's last beat
  // ending just after the PLEN, or one ending on the byte before the PLEN's
  // last byte, in which case the rest comes in the next segment. A PLEN of
  // 16 in the same place must give one framing fault. Connection 6 has
  // both digests.
  task automatic plen_in_next_beat();
    int conns[1];
    int cuts[3];
    int released;
    int expected;
    conns = '{6};
    cuts = '{0, 8, 7};
    released = 0;
    expected = 0;
    foreach (conns[c]) begin
      int conn;
      int ttag;
      int single[$];
      bit [31:0] offset;
      conn_stream stream;
      conn = conns[c];
      ttag = 350 + 2 * c;
      single.delete();
      single.push_back(conn);
      mux.set_active(single);
      wait_west_idle();
      drain();
      issue_r2t(conn, ttag, 16'h0D50 + 16'(ttag), 0, 32'(64 * 96));
      wait_r2t_idle();
      stream = mux.streams[conn];
      offset = 0;

      // whole, cut after the PLEN, cut inside it
      for (int lane = 57; lane < 64; lane++)
        foreach (cuts[v]) begin
          longint lead;
          octets_t pdu;
          pdu_rec seen;
          hold_conn(conn);
          wait_segment_clear(conn, 1);
          align_conn(conn, lane);
          lead = stream.pending();
          pdu = build_h2c(rng, 16'h0D50 + 16'(ttag), 16'(ttag), offset, 96, conn_hd[conn], conn_dd[conn]);
          append(conn, pdu);
          if (cuts[v] == 0) begin
            stream.plan.push_back(lead + pdu.size());
          end else begin
            stream.plan.push_back(lead + cuts[v]);
            stream.plan.push_back(pdu.size() - cuts[v]);
          end
          release_conn(conn);
          wait_west_idle();
          drain();
          expected++;
          seen = find_pdu(conn, ttag, offset);
          if (seen != null && seen.dma_done && !seen.evt_seen)
            released++;
          else
            bench_fail($sformatf("PDU of connection %0d from lane %0d with its PLEN in the next beat (cut %0d) not released",
                                 conn, lane, cuts[v]));
          offset += 96;
        end

      // PLEN out of range
      foreach (cuts[v]) begin
        int faults_before;
        longint lead;
        octets_t pdu;
        pdu_spec_t spec;
        if (cuts[v] == 7)
          continue;
        faults_before = faults_of[conn];
        hold_conn(conn);
        wait_segment_clear(conn, 1);
        align_conn(conn, 60);
        lead = stream.pending();
        spec = h2c_spec(conn, 16'h0D50 + 16'(ttag), ttag, offset, 96);
        spec.plen_field = 16;
        pdu = build_pdu(spec, rng);
        append(conn, pdu);
        stream.plan.push_back(lead + (cuts[v] == 0 ? pdu.size() : cuts[v]));
        if (cuts[v] != 0)
          stream.plan.push_back(pdu.size() - cuts[v]);
        release_conn(conn);
        wait_west_idle();
        drain();
        if (faults_of[conn] - faults_before != 1)
          bench_fail($sformatf("PLEN of 16 from lane 60 of connection %0d, decoded from the next beat (cut %0d): %0d framing faults, expected 1",
                               conn, cuts[v], faults_of[conn] - faults_before));
        conn_command(conn, CMD_OPEN);
      end
    end
    $display("PDUs from lanes 57 to 63 with the PLEN in the next beat: %0d of %0d released", released, expected);
  endtask

  // Appends a command capsule with in-capsule data, sized so that the next
  // PDU of the connection starts at the given lane.
  function automatic void align_conn(int conn, int lane);
    conn_stream stream;
    pdu_spec_t spec;
    longint end_at;
    int fixed;
    int data_len;
    stream = mux.streams[conn];
    end_at = stream.base + stream.bytes.size();
    fixed = HLEN_CAPSULE + (conn_hd[conn] ? 4 : 0) + (conn_dd[conn] ? 4 : 0);
    data_len = int'((64'(lane) + 64'd64 * 64'd1024 - end_at - 64'(fixed)) % 64);
    if (data_len == 0)
      data_len = 64;
    spec = pdu_spec_default();
    spec.ptype = PDU_CAPSULE;
    spec.hdgst = conn_hd[conn];
    spec.ddgst = conn_dd[conn];
    spec.cccid = next_cid++;
    spec.data_len = data_len;
    append(conn, build_pdu(spec, rng));
  endfunction

  // The newest PDU of a connection that the model has seen on a tag
  function automatic pdu_rec find_pdu(int conn, int ttag, bit [31:0] datao);
    for (int i = model.all.size() - 1; i >= 0; i--)
      if (model.all[i].conn == conn && model.all[i].ptype() == PDU_H2CDATA && model.all[i].bytes.size() >= 16 &&
          model.all[i].ttag() == 10'(ttag) && get_le(model.all[i].bytes, 12, 4) == datao)
        return model.all[i];
    return null;
  endfunction

  // SELF TEST
  // Checks the bench's own parts without the design: digests against known
  // values, the cutter against its input, and the scoreboard against beats
  // it must accept and beats it must refuse.
  function automatic octets_t octets_of(string text);
    octets_t bytes;
    for (int i = 0; i < text.len(); i++)
      bytes.push_back(text[i]);
    return bytes;
  endfunction

  function automatic void selftest_check(bit ok, string what);
    if (!ok)
      bench_fail($sformatf("self test: %s", what));
  endfunction

  task automatic test_selftest();
    octets_t bytes;
    octets_t pdu;
    octets_t rebuilt;
    octets_t stream_copy;
    tcp_beats_t beats;
    conn_stream stream;
    rxv_scoreboard sb;
    pdu_rec p;
    conn_cfg_t cfg;
    int errors_before;
    rxv_random self_rng;

    self_rng = new(64'd12345);

    // CRC32C check values
    bytes = octets_of("123456789");
    selftest_check(crc32c(bytes, 0, bytes.size()) == 32'hE306_9283, "CRC32C of 123456789");
    bytes.delete();
    for (int i = 0; i < 32; i++)
      bytes.push_back(8'h00);
    selftest_check(crc32c(bytes, 0, 32) == 32'h8A91_36AA, "CRC32C of 32 zero bytes");
    bytes.delete();
    for (int i = 0; i < 32; i++)
      bytes.push_back(8'hFF);
    selftest_check(crc32c(bytes, 0, 32) == 32'h62A8_AB43, "CRC32C of 32 bytes of ones");
    bytes.delete();
    for (int i = 0; i < 32; i++)
      bytes.push_back(8'(i));
    selftest_check(crc32c(bytes, 0, 32) == 32'h46DD_794E, "CRC32C of 32 incrementing bytes");

    // PDU layout
    pdu = build_h2c(self_rng, 16'h1234, 16'h0155, 32'h0000_4000, 96, 1, 1, 0, 1);
    selftest_check(pdu.size() == 128, "H2C data PDU of 96 bytes is 128 bytes long");
    selftest_check(get_le(pdu, 4, 4) == 128 && pdu[2] == 24 && pdu[3] == 28 && pdu[1] == 8'h07, "H2C data header fields");
    selftest_check(get_le(pdu, 24, 4) == crc32c(pdu, 0, 24), "header digest placed after the header");
    selftest_check(get_le(pdu, 124, 4) == crc32c(pdu, 28, 96), "data digest placed at the end");
    pdu = build_capsule(self_rng, 16'hBEEF, 0, 1, 1);
    selftest_check(pdu.size() == 76 && pdu[3] == 0 && pdu[1] == 8'h01 && get_le(pdu, 10, 2) == 16'hBEEF,
                   "capsule without data");
    pdu = build_term(self_rng, 16'h0003, 10);
    selftest_check(pdu.size() == 34 && pdu[1] == 0 && get_le(pdu, 8, 2) == 3, "termination request");

    // cutter: reassemble what it cut, and check the lane and resume rules
    stream = new(7);
    for (int i = 0; i < 40; i++) begin
      int data_len;
      bit hdgst;
      bit ddgst;
      int pad;
      data_len = self_rng.range(1, 300);
      hdgst = self_rng.range(0, 1);
      ddgst = self_rng.range(0, 1);
      pad = self_rng.range(0, 3);
      pdu = build_h2c(self_rng, 16'(i), 16'(i), 32'(i * 64), data_len, hdgst, ddgst, pad);
      foreach (pdu[k])
        stream_copy.push_back(pdu[k]);
      stream.append(pdu);
    end
    begin
      longint offset;
      longint count;
      offset = 0;
      while (stream.pending() > 0) begin
        beats.delete();
        count = self_rng.chance(50) ? self_rng.range(1, 200) : stream.bytes_for_beats(self_rng.range(1, 4));
        if (count > stream.pending())
          count = stream.pending();
        beats = stream.cut(count, self_rng);
        foreach (beats[b]) begin
          int first;
          int last;
          first = -1;
          last = -1;
          for (int lane = 0; lane < 64; lane++)
            if (beats[b].keep[lane]) begin
              if (first < 0)
                first = lane;
              selftest_check(last < 0 || last == lane - 1, "keep contiguous");
              last = lane;
              rebuilt.push_back(beats[b].data[8*lane +: 8]);
            end
          selftest_check(first == offset % 64, "byte lane equals stream offset modulo 64");
          selftest_check(beats[b].sos == (b == 0) && beats[b].eos == (b == beats.size() - 1), "segment markers");
          if (b > 0)
            selftest_check(first == 0, "inner beat starts at lane 0");
          if (b < beats.size() - 1)
            selftest_check(last == 63, "inner beat ends at lane 63");
          for (int lane = 0; lane < first; lane++) begin
            int at;
            at = int'(offset) - first + lane;
            selftest_check(beats[b].data[8*lane +: 8] == stream_copy[at], "resumed word repeats its earlier bytes");
          end
          offset += last - first + 1;
        end
      end
    end
    selftest_check(rebuilt == stream_copy, "cutter output reassembles to its input");

    // scoreboard: one good PDU, then a wrong beat that it must refuse
    sb = new();
    sb.quiet = 1;
    cfg.icd_limit = 1024;
    cfg.maxh2c = 1024;
    cfg.hdgst_en = 1;
    cfg.ddgst_en = 1;
    sb.command(3, CMD_OPEN, cfg);
    sb.take_r2t(3, 12, 16'h0042, 32'h100, 32'h200);
    stream = new(3);
    pdu = build_h2c(self_rng, 16'h0042, 12, 32'h100, 96);
    stream.append(pdu);
    pdu = build_h2c(self_rng, 16'h0042, 12, 32'h160, 96);
    pdu[40] ^= 8'h01;
    stream.append(pdu);
    pdu = build_h2c(self_rng, 16'h0042, 12, 32'h100, 96);
    stream.append(pdu);
    beats.delete();
    beats = stream.cut(stream.pending(), self_rng);
    foreach (beats[b])
      sb.take_beat(beats[b]);
    selftest_check(sb.dma_q.size() == 1 && sb.evt_q.size() == 2, "scoreboard predicts one release and two drops");
    selftest_check(sb.evt_q.size() == 2 && sb.evt_q[0].drop_reason == RSN_DDGST && sb.evt_q[1].drop_reason == RSN_OFFSET,
                   "data digest failure keeps the credit used, so the repeat offset fails");
    p = sb.dma_q[0];
    selftest_check(p.desc == make_desc(3, 0, 16'h0042, 12, 32'h100, 96, 0, 0, 0), "descriptor of the release");
    errors_before = sb.errors;
    sb.see_dma(p.beat_data(0), p.beat_keep(0), p.desc, 0);
    sb.see_dma(p.beat_data(1), p.beat_keep(1), p.desc, 1);
    selftest_check(sb.errors == errors_before, "scoreboard accepts the expected release");
    sb.see_dma(p.beat_data(1) ^ 512'h1, p.beat_keep(1), p.desc, 1);
    selftest_check(sb.errors == errors_before + 1, "scoreboard refuses a beat that no PDU expects");
    sb.cycle = 1;
    errors_before = sb.errors;
    sb.see_event(make_event(EVT_DROP, RSN_OFFSET, 3, 0, PDU_H2CDATA, 16'h0042, 12));
    selftest_check(sb.errors == errors_before + 1, "scoreboard refuses events out of completion order");
    errors_before = sb.errors;
    sb.see_event(make_event(EVT_DROP, RSN_DDGST, 3, 0, PDU_H2CDATA, 16'h0042, 12));
    sb.see_event(make_event(EVT_DROP, RSN_OFFSET, 3, 0, PDU_H2CDATA, 16'h0042, 12));
    sb.finish();
    selftest_check(sb.errors == errors_before, "scoreboard accepts the expected events");

    // scoreboard: a drop event may not pass the beats of an earlier release
    sb = new();
    sb.quiet = 1;
    sb.command(3, CMD_OPEN, cfg);
    sb.take_r2t(3, 12, 16'h0042, 32'h100, 32'h200);
    foreach (beats[b])
      sb.take_beat(beats[b]);
    errors_before = sb.errors;
    sb.see_event(make_event(EVT_DROP, RSN_DDGST, 3, 0, PDU_H2CDATA, 16'h0042, 12));
    selftest_check(sb.errors == errors_before + 1, "scoreboard refuses an event ahead of an earlier release");
    sb = new();
    sb.quiet = 1;
    sb.command(3, CMD_OPEN, cfg);
    sb.take_r2t(3, 12, 16'h0042, 32'h100, 32'h200);
    foreach (beats[b])
      sb.take_beat(beats[b]);
    p = sb.dma_q[0];
    sb.cycle = 5;
    sb.see_dma(p.beat_data(0), p.beat_keep(0), p.desc, 0, 4);
    sb.see_dma(p.beat_data(1), p.beat_keep(1), p.desc, 1, 5);
    errors_before = sb.errors;
    sb.see_event(make_event(EVT_DROP, RSN_DDGST, 3, 0, PDU_H2CDATA, 16'h0042, 12), 5);
    selftest_check(sb.errors == errors_before + 1, "scoreboard refuses an event offered in the cycle of an earlier release's last beat");
    errors_before = sb.errors;
    sb.cycle = 7;
    sb.see_event(make_event(EVT_DROP, RSN_OFFSET, 3, 0, PDU_H2CDATA, 16'h0042, 12), 6);
    selftest_check(sb.errors == errors_before, "scoreboard accepts an event offered after an earlier release's last beat");

    // scoreboard: a teardown cuts a release, and the old epoch stops there
    sb = new();
    sb.quiet = 1;
    sb.command(5, CMD_OPEN, cfg);
    sb.take_r2t(5, 20, 16'h0007, 0, 32'h1000);
    stream = new(5);
    pdu = build_h2c(self_rng, 16'h0007, 20, 0, 256);
    stream.append(pdu);
    pdu = build_h2c(self_rng, 16'h0007, 20, 256, 256);
    stream.append(pdu);
    beats.delete();
    beats = stream.cut(stream.pending(), self_rng);
    foreach (beats[b])
      sb.take_beat(beats[b]);
    p = sb.dma_q[0];
    sb.see_dma(p.beat_data(0), p.beat_keep(0), p.desc, 0);
    sb.teardown_begin(5);
    sb.td_q.push_back(5);
    begin
      bit [95:0] abort_desc;
      abort_desc = p.desc;
      abort_desc[85] = 1;
      errors_before = sb.errors;
      sb.see_dma(0, 0, abort_desc, 1);
      sb.see_event(make_event(EVT_TEARDOWN, 0, 5, 1, 0, 0, 0));
      sb.see_event(make_event(EVT_DROP, RSN_FENCED, 5, 0, PDU_H2CDATA, 16'h0007, 20));
      selftest_check(sb.errors == errors_before, "scoreboard accepts a cut release and a fenced PDU");
      sb.see_dma(p.beat_data(0), p.beat_keep(0), p.desc, 0);
      selftest_check(sb.errors == errors_before + 2, "scoreboard refuses an old-epoch beat after the teardown event");
    end

    // scoreboard: after a fenced PDU no later PDU of its epoch may be
    // released, but one of the same epoch value after 16 teardowns may
    for (int wrap = 0; wrap < 2; wrap++) begin
      pdu_rec second;
      sb = new();
      sb.quiet = 1;
      sb.command(6, CMD_OPEN, cfg);
      sb.take_r2t(6, 30, 16'h0009, 0, 32'h1000);
      stream = new(6);
      stream.append(build_h2c(self_rng, 16'h0009, 30, 0, 96));
      stream.append(build_h2c(self_rng, 16'h0009, 30, 96, 96));
      beats.delete();
      beats = stream.cut(stream.pending(), self_rng);
      foreach (beats[b])
        sb.take_beat(beats[b]);
      second = sb.dma_q[1];
      sb.teardown_begin(6);
      sb.td_q.push_back(6);
      sb.see_event(make_event(EVT_DROP, RSN_FENCED, 6, 0, PDU_H2CDATA, 16'h0009, 30));
      if (wrap == 0) begin
        sb.see_dma(second.beat_data(0), second.beat_keep(0), second.desc, 0);
        sb.see_dma(second.beat_data(1), second.beat_keep(1), second.desc, 1);
      end else begin
        sb.see_event(make_event(EVT_DROP, RSN_FENCED, 6, 0, PDU_H2CDATA, 16'h0009, 30));
      end
      sb.see_event(make_event(EVT_TEARDOWN, 0, 6, 1, 0, 0, 0));
      if (wrap == 1) begin
        for (int round = 1; round < 16; round++) begin
          sb.command(6, CMD_OPEN, cfg);
          sb.teardown_begin(6);
          sb.td_q.push_back(6);
          sb.see_event(make_event(EVT_TEARDOWN, 0, 6, 4'(round + 1), 0, 0, 0));
        end
        sb.command(6, CMD_OPEN, cfg);
        sb.take_r2t(6, 31, 16'h000A, 0, 96);
        stream.append(build_h2c(self_rng, 16'h000A, 31, 0, 96));
        beats.delete();
        beats = stream.cut(stream.pending(), self_rng);
        foreach (beats[b])
          sb.take_beat(beats[b]);
        p = sb.dma_q[sb.dma_q.size() - 1];
        sb.see_dma(p.beat_data(0), p.beat_keep(0), p.desc, 0);
        sb.see_dma(p.beat_data(1), p.beat_keep(1), p.desc, 1);
      end
      errors_before = sb.errors;
      sb.finish();
      if (wrap == 0)
        selftest_check(sb.errors == errors_before + 1, "scoreboard refuses a release behind a fenced PDU of its epoch");
      else
        selftest_check(sb.errors == errors_before, "scoreboard accepts a release in a wrapped epoch");
    end

    // scoreboard: a PDU of a connection that is not open is discarded
    sb = new();
    sb.quiet = 1;
    stream = new(9);
    pdu = build_capsule(self_rng, 16'h0001, 0);
    stream.append(pdu);
    beats.delete();
    beats = stream.cut(stream.pending(), self_rng);
    foreach (beats[b])
      sb.take_beat(beats[b]);
    selftest_check(sb.cnt_discarded == beats.size() && sb.cap_q.size() == 0, "beats of a closed connection are discarded");

    // scoreboard: in-capsule data may be taken before its SQE, but is offered
    // only from the cycle after the SQE's first offer
    for (int order = 0; order < 3; order++) begin
      sb = new();
      sb.quiet = 1;
      sb.command(7, CMD_OPEN, cfg);
      stream = new(7);
      stream.append(build_capsule(self_rng, 16'h0011, 100));
      beats.delete();
      beats = stream.cut(stream.pending(), self_rng);
      foreach (beats[b])
        sb.take_beat(beats[b]);
      p = sb.dma_q[0];
      sb.cycle = 12;
      sb.show_cap_offer(order != 2, p.sqe[0], 8'd7, 0, 10);
      errors_before = sb.errors;
      sb.see_dma(p.beat_data(0), p.beat_keep(0), p.desc, 0, order == 1 ? 10 : 11);
      sb.see_dma(p.beat_data(1), p.beat_keep(1), p.desc, 1, 13);
      sb.cycle = 13;
      sb.see_cap(p.sqe[0], 8'd7, 0, order == 2 ? 13 : 10);
      sb.cycle = 14;
      sb.see_cap(p.sqe[1], 8'd7, 1, 14);
      sb.finish();
      case (order)
        0: selftest_check(sb.errors == errors_before, "scoreboard accepts in-capsule data taken before its SQE");
        1: selftest_check(sb.errors == errors_before + 1, "scoreboard refuses in-capsule data offered with its SQE");
        default: selftest_check(sb.errors == errors_before + 1, "scoreboard refuses in-capsule data offered before its SQE");
      endcase
    end

    if (bench_errors == 0)
      $display("self test passed");
  endtask

  // WORKLOAD
  // Review R2: the offset part over 64 connections, where no PDU may be
  // dropped. R3: the lane-12 part at 1000 beats per 1,000 cycles, with the
  // east rate checked. R9: the workload east rate. Every part mixes command
  // capsules into the H2C data.
  task automatic test_workload();
    int conns[$];
    int per_part;
    int plens[$];
    longint capsule_words[4];
    longint beats;
    longint span;
    longint rate;
    longint east_rate;
    longint lag;

    per_part = 30;
    range_list(conns, 0, 64);
    power_on_reset();
    open_mixed(conns, 8192, 8192, 1, 1);
    mux.set_active(conns);
    mux.mode = CUT_BEATS;
    mux.seg_min = 2;
    mux.seg_max = 2;

    // write commands ahead of the data, each with in-capsule data, 320
    // bytes long so that every stream stays on a word boundary
    foreach (conns[i])
      append(conns[i], build_capsule(rng, next_cid++, 240));
    wait_west_idle();

    // credit for all three parts, issued ahead
    foreach (conns[i])
      for (int part = 1; part <= 3; part++)
        issue_r2t(conns[i], 4 * conns[i] + part, 16'(conns[i] * 4 + part), 0,
                  32'(96 * per_part + (part == 3 ? 108 : 0)));
    wait_r2t_idle();
    repeat (20) @(posedge clk);

    // part 1: PDUs aligned with two-beat segments
    west_phase = 1;
    plens = workload_capsules(per_part);
    foreach (conns[i])
      for (int k = 0; k < per_part; k++) begin
        append(conns[i], build_h2c(rng, 16'(conns[i] * 4 + 1), 16'(4 * conns[i] + 1), 32'(96 * k), 96, 1, 1, 0,
                                   k == per_part - 1));
        if (k % 4 == 1)
          append(conns[i], build_capsule(rng, next_cid++, plens[k / 4] - 80));
      end
    capsule_words[1] = conns.size() * plens.sum() / 64;
    wait_west_idle();

    // part 2: segments offset by one beat, after one-beat lead-in segments
    // that the design may take at less than full rate
    repeat (300) @(posedge clk);
    pause_after_plans = 1;
    plens = workload_capsules(per_part);
    foreach (conns[i]) begin
      mux.streams[conns[i]].plan.push_back(64);
      for (int k = 0; k < per_part; k++) begin
        append(conns[i], build_h2c(rng, 16'(conns[i] * 4 + 2), 16'(4 * conns[i] + 2), 32'(96 * k), 96, 1, 1, 0,
                                   k == per_part - 1));
        if (k % 4 == 1)
          append(conns[i], build_capsule(rng, next_cid++, plens[k / 4] - 80));
      end
    end
    capsule_words[2] = conns.size() * plens.sum() / 64;
    while (west_run)
      @(posedge clk);
    repeat (300) @(posedge clk);
    west_phase = 2;
    west_run = 1;
    wait_west_idle();

    // part 3: a 140-byte PDU moves every connection to lane 12
    repeat (300) @(posedge clk);
    west_phase = 3;
    plens = workload_capsules(per_part);
    foreach (conns[i]) begin
      append(conns[i], build_h2c(rng, 16'(conns[i] * 4 + 3), 16'(4 * conns[i] + 3), 0, 108));
      for (int k = 0; k < per_part; k++) begin
        append(conns[i], build_h2c(rng, 16'(conns[i] * 4 + 3), 16'(4 * conns[i] + 3), 32'(108 + 96 * k), 96, 1, 1,
                                   0, k == per_part - 1));
        if (k % 4 == 1)
          append(conns[i], build_capsule(rng, next_cid++, plens[k / 4] - 80));
      end
    end
    capsule_words[3] = conns.size() * plens.sum() / 64;
    wait_west_idle();
    west_phase = 0;
    drain();

    // figures
    beats = 0;
    span = 0;
    for (int part = 1; part <= 3; part++) begin
      $display("workload part %0d: %0d beats in %0d cycles from cycle %0d, %0d cycles stalled by tcp_ready (first at %0d), %0d idle",
               part, phase_beats[part], phase_last[part] - phase_first[part] + 1, phase_first[part], phase_stall[part],
               phase_first_stall[part], phase_idle[part]);
      beats += phase_beats[part];
      span += phase_last[part] - phase_first[part] + 1;
    end
    rate = span > 0 ? beats * 1000 / span : 0;
    lag = last_dma_cycle - phase_last[3];
    $display("FIGURE beats_per_kcycle %0d", rate);
    east_rate = 1000;
    for (int part = 1; part <= 3; part++) begin
      longint part_rate;
      part_rate = (east_through[part] - east_before[part]) * 1000 / (data_last[part] - data_first[part] + 1);
      $display("workload part %0d: %0d east beats (%0d of H2C data) in %0d cycles", part,
               east_through[part] - east_before[part], data_beats[part], data_last[part] - data_first[part] + 1);
      if (part_rate < east_rate)
        east_rate = part_rate;
    end
    $display("FIGURE east_beats_per_kcycle %0d", east_rate);
    $display("FIGURE east_lag_cycles %0d", lag);
    if (rate < 1000)
      bench_fail($sformatf("sustained west rate %0d beats per 1,000 cycles, below full rate", rate));
    if (lag > 300)
      bench_fail($sformatf("east output ends %0d cycles after the last west beat, so it fell behind", lag));
    for (int part = 1; part <= 3; part++)
      if (phase_beats[part] != 64 * (part == 3 ? 2 * per_part + 2 : part == 2 ? 2 * per_part - 2 : 2 * per_part) +
                               capsule_words[part])
        bench_fail($sformatf("part %0d counted %0d steady beats", part, phase_beats[part]));
  endtask

  // Lengths of the command capsules that follow every fourth H2C data PDU
  // of a part. They are the same on every connection, so that the streams
  // end together, and come in pairs of 176 to 208 bytes that add up to 384,
  // so that the H2C data keeps its segment edges. Their in-capsule data takes
  // two east beats. With +wide_capsules they are 136 to 264 bytes and the
  // last one rounds the part up to whole two-beat segments, so that up to 64
  // capsules of three east beats end together over an east port that the
  // H2C data already fills. That exceeds what the tracker and release table
  // hold, and the west rate falls below full rate.
  typedef int lengths_t[$];

  function automatic lengths_t workload_capsules(int per_part);
    lengths_t plens;
    int total;
    total = 0;
    for (int k = 1; k < per_part; k += 4) begin
      if (wide_capsules)
        plens.push_back(k + 4 >= per_part ? 136 + (128 - (total + 136) % 128) % 128 : 8 * rng.range(17, 33));
      else if (plens.size() % 2 == 1)
        plens.push_back(384 - plens[$]);
      else if (k + 4 >= per_part)
        plens.push_back(128);
      else
        plens.push_back(8 * rng.range(22, 26));
      total += plens[$];
    end
    return plens;
  endfunction

  // TEARDOWN
  task automatic td_status_check(int conn);
    bit [31:0] status;
    repeat (8) @(posedge apb_clk);
    apb_read(REG_STATUS, status);
    if (!status[3] || status[2] || status[15:8] != 8'(conn))
      bench_fail($sformatf("STATUS after teardown of %0d reads %08h: td_done %0d td_busy %0d td_conn %0d",
                           conn, status, status[3], status[2], status[15:8]));
    apb_write(REG_STATUS_CLR, 32'h8);
    apb_read(REG_STATUS, status);
    if (status[3])
      bench_fail("STATUS.td_done still set after STATUS_CLR");
  endtask

  task automatic wait_sent(int conn, longint bytes);
    while (mux.streams[conn].sent < bytes)
      @(posedge clk);
  endtask

  task automatic wait_conn_quiet(int conn);
    while (mux.streams[conn].pending() != 0 || seg_conn == conn)
      @(posedge clk);
  endtask

  task automatic cut_release(int conn, int ttag);
    int cut_before;
    longint start;
    conn_command(conn, CMD_OPEN);
    start_transfer(conn, ttag, 1024);
    append_h2c(conn, 1024);
    cut_before = model.stat_cut;
    forever begin
      @(posedge clk);
      if (dma_valid === 1'b1 && dma_ready === 1'b1 && dma_desc[7:0] == 8'(conn))
        break;
    end
    dma_force_low = 1;
    teardown(conn, 0);
    start = cycle;
    while (cycle - start < 3000) begin
      @(posedge clk);
      if (!td_pending[conn]) begin
        bench_fail($sformatf("teardown event of connection %0d came while an old-epoch east beat was still on offer",
                             conn));
        break;
      end
    end
    dma_force_low = 0;
    wait_teardown(conn);
    repeat (50) @(posedge clk);
    if (model.stat_cut != cut_before + 1)
      bench_fail($sformatf("release of connection %0d cut by the teardown: %0d cut releases seen, expected 1", conn,
                           model.stat_cut - cut_before));
    discard_stream(conn);
  endtask

  task automatic cut_capsule_release(int conn);
    int cut_before;
    int east_before;
    if (!model.conns[conn].is_open())
      conn_command(conn, CMD_OPEN);
    cut_before = model.stat_cut;
    east_before = east_pdus[conn];
    append(conn, build_capsule(rng, next_cid++, 1024, conn_hd[conn], conn_dd[conn]));
    forever begin
      @(posedge clk);
      if (dma_valid === 1'b1 && dma_ready === 1'b1 && dma_desc[7:0] == 8'(conn) && dma_desc[9:8] == 2'd1)
        break;
    end
    dma_force_low = 1;
    teardown(conn, 0);
    repeat (1000) @(posedge clk);
    dma_force_low = 0;
    wait_teardown(conn);
    repeat (50) @(posedge clk);
    if (model.stat_cut != cut_before + 1)
      bench_fail($sformatf("in-capsule data of connection %0d cut by the teardown: %0d abort beats seen, expected 1", conn,
                           model.stat_cut - cut_before));
    if (east_pdus[conn] != east_before)
      bench_fail($sformatf("in-capsule data of connection %0d completed after its teardown", conn));
    model.abandon_release(conn);
    discard_stream(conn);
  endtask

  // The newest capsule of a connection that the model has seen
  function automatic pdu_rec find_capsule(int conn);
    for (int i = model.all.size() - 1; i >= 0; i--)
      if (model.all[i].conn == conn && model.all[i].ptype() == PDU_CAPSULE)
        return model.all[i];
    return null;
  endfunction

  // A one-beat H2C data PDU of connection held waits on the east port, so the
  // capsule of connection torn can give both SQE beats behind it while its
  // data waits. The teardown must then drop that data without a beat, and the
  // held PDU must finish whole. A longer held PDU would keep the SQE back.
  task automatic capsule_data_behind_held_east(int held, int torn, int ttag);
    pdu_rec data_pdu;
    pdu_rec capsule;
    bit [31:0] data_offset;
    int held_before;
    int torn_before;
    int cut_before;
    longint start;

    if (!model.conns[held].is_open())
      conn_command(held, CMD_OPEN);
    if (!model.conns[torn].is_open())
      conn_command(torn, CMD_OPEN);
    held_before = east_pdus[held];
    torn_before = east_beats_of[torn];
    cut_before = model.stat_cut;

    // data PDU on offer and held
    dma_force_low = 1;
    start_transfer(held, ttag, 64);
    data_offset = xfer_offset[held];
    append_h2c(held, 64);
    while (!(dma_valid === 1'b1 && dma_desc[7:0] == 8'(held)))
      @(posedge clk);
    data_pdu = find_pdu(held, ttag, data_offset);

    // capsule behind it, both SQE beats taken
    append(torn, build_capsule(rng, next_cid++, 512, conn_hd[torn], conn_dd[torn]));
    start = cycle;
    capsule = null;
    while (cycle - start < 2000 && (capsule == null || capsule.cap_seen < 2)) begin
      @(posedge clk);
      capsule = find_capsule(torn);
    end
    if (capsule == null || capsule.cap_seen != 2 || capsule.outcome != OUT_RELEASE) begin
      bench_fail($sformatf("capsule of connection %0d did not give both SQE beats while the east port was held", torn));
      dma_force_low = 0;
      return;
    end
    if (dma_valid !== 1'b1 || dma_desc[7:0] != 8'(held))
      bench_fail($sformatf("east port no longer holds connection %0d when the teardown starts", held));

    // teardown while the east port is still held
    teardown(torn, 0);
    start = cycle;
    while (td_pending[torn] && cycle - start < 3000)
      @(posedge clk);
    if (td_pending[torn])
      $display("teardown of connection %0d behind a held east port: no event in %0d cycles of the hold", torn,
               cycle - start);
    else
      $display("teardown of connection %0d behind a held east port: event %0d cycles after the write, port still held",
               torn, cycle - td_start[torn]);
    dma_force_low = 0;
    wait_teardown(torn);
    wait_west_idle();
    drain();

    // outcome
    if (capsule.cap_seen != 2)
      bench_fail($sformatf("capsule of connection %0d gave %0d SQE beats, expected 2", torn, capsule.cap_seen));
    if (east_beats_of[torn] != torn_before)
      bench_fail($sformatf("%0d east beats of connection %0d after its SQE was taken and none of its data had left",
                           east_beats_of[torn] - torn_before, torn));
    if (capsule.dma_seen != 0 || capsule.dma_cut || !capsule.dma_skipped)
      bench_fail($sformatf("in-capsule data of connection %0d: %0d beats, abort %0d, dropped %0d; expected dropped alone",
                           torn, capsule.dma_seen, capsule.dma_cut, capsule.dma_skipped));
    if (model.stat_cut != cut_before)
      bench_fail($sformatf("%0d abort beats where no release was cut", model.stat_cut - cut_before));
    if (data_pdu == null || !data_pdu.dma_done || data_pdu.dma_cut || data_pdu.evt_seen)
      bench_fail($sformatf("H2C data of connection %0d held on the east port did not complete whole", held));
    if (east_pdus[held] != held_before + 1)
      bench_fail($sformatf("%0d PDUs of connection %0d completed on the east port, expected 1", east_pdus[held] - held_before,
                           held));

    // scoreboard
    if (capsule.holds || data_pdu != null && data_pdu.holds)
      bench_fail("the capsule or the held PDU still holds staging pages in the model");
    foreach (model.dma_q[i])
      if (model.dma_q[i] == capsule)
        bench_fail($sformatf("in-capsule data of connection %0d still waits for the east port", torn));
    if (model.dma_cur != null || model.cap_cur != null || model.outstanding() != 0)
      bench_fail($sformatf("%0d items still expected after the teardown of connection %0d", model.outstanding(), torn));
    discard_stream(torn);
  endtask

  // Review R5: teardown during same-tag and two-tag transfers under full load.
  // R6: a waiting header, an open PDU and a complete PDU held by dma_ready low,
  // then 20 teardowns with no leak. S2: teardown during a segment. S3: a held
  // release cut after the beat on offer. S6: a reissued tag survives the sweep.
  task automatic test_teardown();
    int conns[$];
    int load[$];

    range_list(conns, 0, 64);
    power_on_reset();
    open_mixed(conns, 8192, 16'hFFFF, 1, 1);
    mux.set_active(conns);
    mux.mode = CUT_BEATS;
    mux.seg_min = 2;
    mux.seg_max = 2;
    range_list(load, 8, 56);
    start_background(load);
    repeat (600) @(posedge clk);

    // Review R5: teardown during a same-tag transfer under full load
    start_transfer(0, 0, 96 * 400);
    for (int k = 0; k < 80; k++)
      append_h2c(0, 96);
    wait_sent(0, 20 * 128);
    teardown(0);
    wait_teardown(0);
    discard_stream(0);
    td_status_check(0);

    // Review R5: teardown during a two-tag transfer, both tags in one credit macro
    issue_r2t(1, 4, 16'h0A04, 0, 96 * 100);
    issue_r2t(1, 8, 16'h0A08, 0, 96 * 100);
    wait_r2t_idle();
    repeat (4) @(posedge clk);
    for (int k = 0; k < 40; k++) begin
      append(1, build_h2c(rng, 16'h0A04, 4, 32'(96 * k), 96));
      append(1, build_h2c(rng, 16'h0A08, 8, 32'(96 * k), 96));
    end
    wait_sent(1, 20 * 128);
    teardown(1);
    apb_write(REG_TEARDOWN, 2, 1);
    wait_teardown(1);
    discard_stream(1);

    // Review S6: a tag reissued to another connection while the sweep runs
    issue_r2t(2, 1023, 16'h0B00, 0, 96 * 10);
    wait_r2t_idle();
    repeat (4) @(posedge clk);
    for (int k = 0; k < 3; k++)
      append(2, build_h2c(rng, 16'h0B00, 1023, 32'(96 * k), 96));
    wait_conn_quiet(2);
    repeat (50) @(posedge clk);
    teardown(2);
    issue_r2t(3, 1023, 16'h0C00, 32'h1000, 96 * 4);
    wait_teardown(2);
    wait_r2t_idle();
    repeat (4) @(posedge clk);
    for (int k = 0; k < 4; k++)
      append(3, build_h2c(rng, 16'h0C00, 1023, 32'h1000 + 32'(96 * k), 96, 1, 1, 0, k == 3));
    discard_stream(2);

    // Review S2: teardown during a segment of the connection. Later traffic
    // of the other connections shows that no page was freed twice.
    conn_command(0, CMD_OPEN);
    start_transfer(0, 1, 96 * 40);
    for (int k = 0; k < 40; k++)
      append_h2c(0, 96);
    mux.streams[0].plan.push_back(40 * 128);
    while (!(seg_conn == 0 && seg_first_taken))
      @(posedge clk);
    repeat (10) @(posedge clk);
    teardown(0);
    wait_teardown(0);
    discard_stream(0);
    repeat (1000) @(posedge clk);

    // Review S3: a release started before the teardown, then dma_ready low
    // for 3,000 cycles. The beat on offer completes and the abort beat ends it.
    cut_release(2, 9);

    // The same cut with the west port idle, so the stream and credit steps end
    // while the release is still held. Connection 66 has bit 6 of its number set.
    stop_traffic();
    drain();
    conns.push_back(66);
    mux.set_active(conns);
    cut_release(66, 264);

    // A capsule whose in-capsule data has started on the east port is a
    // started release, so it ends with the abort beat too.
    cut_capsule_release(3);

    // A capsule whose SQE has been taken while its data waits behind another
    // connection's release that dma_ready holds. The data is dropped whole.
    capsule_data_behind_held_east(56, 57, 900);

    // Review R6: 20 teardowns of connections with an open PDU, then staging
    // must still take three 16 KB PDUs at once
    for (int i = 0; i < 20; i++) begin
      int c;
      c = 36 + i;
      start_transfer(c, 512 + i, 4000);
      append_h2c(c, 4000);
      mux.streams[c].plan.push_back(2048);
      while (mux.streams[c].plan.size() != 0)
        @(posedge clk);
      hold_conn(c);
      while (seg_conn == c)
        @(posedge clk);
      repeat (20) @(posedge clk);
      teardown(c, 0);
      wait_teardown(c);
      discard_stream(c);
      release_conn(c);
    end
    for (int c = 4; c < 7; c++) begin
      start_transfer(c, 600 + c, 16600);
      append_h2c(c, 16600);
    end
    wait_west_idle();
    drain();

    // Review R6: a header waiting, an open PDU and a complete PDU held by
    // dma_ready low when the teardown comes
    conn_command(1, CMD_OPEN);
    dma_force_low = 1;
    start_transfer(1, 12, 96 * 2 + 4010);
    append_h2c(1, 96);
    append_h2c(1, 4010);
    append_h2c(1, 96);
    mux.streams[1].plan.push_back(128);
    mux.streams[1].plan.push_back(1024);
    wait_sent(1, 128 + 1024);
    hold_conn(1);
    for (int c = 8; c < 32; c++) begin
      start_transfer(c, 700 + c, 96);
      append_h2c(c, 96);
    end
    repeat (300) @(posedge clk);
    release_conn(1);
    repeat (200) @(posedge clk);
    $display("teardown of connection 1 with its beat waiting at the west port: %0d",
             tcp_valid === 1'b1 && tcp_ready !== 1'b1 && tcp_conn == 1);
    teardown(1, 0);
    repeat (500) @(posedge clk);
    dma_force_low = 0;
    wait_teardown(1);
    discard_stream(1);
    if (td_full_count < 4)
      bench_fail($sformatf("only %0d teardowns under full load", td_full_count));

    teardown_op_phases();
    tags_reissued_in_sweep();
    epoch_wrap_behind_release();
    teardown_behind_late_digest();
    teardown_ahead_of_late_digest();
    teardown_behind_three_pdus();

    range_list(conns, 80, 5);
    open_mixed(conns, 8192, 16'hFFFF, 1, 1);
    mux.set_active(conns);
    teardown_of_waiting_sqe();
    teardown_of_offered_sqe();
  endtask

  // Review P2: connections 0 and 1 alternate two-beat segments at full rate,
  // and connection 0 is torn down four times. Each time the west stream is
  // shifted by one more cycle against the APB clock, so the request reaches
  // the core in a new phase of the segment pattern.
  task automatic teardown_op_phases();
    int pair[$];
    int released_before;
    range_list(pair, 0, 2);
    stop_traffic();
    drain();
    foreach (pair[i]) begin
      discard_stream(pair[i]);
      if (!model.conns[pair[i]].is_open())
        conn_command(pair[i], CMD_OPEN);
    end
    mux.set_active(pair);
    mux.mode = CUT_BEATS;
    mux.seg_min = 2;
    mux.seg_max = 2;
    start_background(pair, 2000);
    repeat (300) @(posedge clk);
    watch_stalls();
    repeat (500) @(posedge clk);
    stall_watch = 0;
    $display("connections 0 and 1 alone: tcp_ready low for %0d of 500 cycles with a beat on offer", stall_cycles);
    for (int phase = 0; phase < 4; phase++) begin
      @(posedge apb_clk);
      west_pause = 1;
      repeat (phase) @(posedge clk);
      west_pause = 0;
      repeat (20) @(posedge clk);
      watch_stalls();
      released_before = east_pdus[1];
      teardown(0, 0);
      wait_teardown(0);
      stall_watch = 0;
      $display("teardown op in phase %0d: tcp_ready low for %0d cycles with a beat on offer, longest run %0d",
               phase, stall_cycles, stall_longest);
      if (stall_longest > 2)
        bench_fail($sformatf("teardown op in phase %0d held the west port for %0d cycles, expected at most 2",
                             phase, stall_longest));
      if (east_pdus[1] == released_before)
        bench_fail("connection 1 released nothing while connection 0 was torn down");
      bg_stop[0] = 1;
      discard_stream(0);
      conn_command(0, CMD_OPEN);
      bg_stop[0] = 0;
      repeat (200) @(posedge clk);
    end
    stop_traffic();
    drain();
  endtask

  // Review S6: connection 0 holds credit on tags 0 to 63 and is torn down.
  // As the sweep runs, connection 1 takes every one of those tags. Afterwards
  // each tag admits connection 1 and refuses connection 0.
  task automatic tags_reissued_in_sweep();
    int released_before;
    int refused_before;
    int east_before;
    for (int c = 0; c < 2; c++)
      if (!model.conns[c].is_open())
        conn_command(c, CMD_OPEN);
    for (int t = 0; t < 64; t++)
      issue_r2t(0, t, 16'h5000 + 16'(t), 0, 192);
    wait_r2t_idle();
    repeat (20) @(posedge clk);
    teardown(0, 0);
    for (int t = 0; t < 64; t++)
      issue_r2t(1, t, 16'h6000 + 16'(t), 0, 96);
    wait_teardown(0);
    wait_r2t_idle();
    conn_command(0, CMD_OPEN);
    released_before = east_pdus[1];
    refused_before = drops_of[0][RSN_TAG];
    east_before = east_beats_of[0];
    for (int t = 0; t < 64; t++) begin
      append(1, build_h2c(rng, 16'h6000 + 16'(t), 16'(t), 0, 96, conn_hd[1], conn_dd[1], 0, 1));
      append(0, build_h2c(rng, 16'h5000 + 16'(t), 16'(t), 0, 96, conn_hd[0], conn_dd[0]));
    end
    wait_west_idle();
    drain();
    if (east_pdus[1] - released_before != 64)
      bench_fail($sformatf("%0d of 64 PDUs of connection 1 released on the reissued tags", east_pdus[1] - released_before));
    if (drops_of[0][RSN_TAG] - refused_before != 64)
      bench_fail($sformatf("%0d of 64 PDUs of connection 0 refused for TAG on the reissued tags",
                           drops_of[0][RSN_TAG] - refused_before));
    if (east_beats_of[0] != east_before)
      bench_fail("connection 0 sent payload on a tag that connection 1 holds");
  endtask

  // Review M2: a complete PDU of connection 1 waits behind a release of
  // connection 0 that dma_ready holds, while connection 1 is torn down and
  // opened 16 times. The epoch then has its old value again, and the PDU
  // must still be dropped as FENCED. Six more PDUs of connection 1 then
  // alternate with PDUs of connection 0, so that some of them wait in the
  // tracker behind a PDU of connection 0 while the teardowns run. They move
  // up in the queue after the last teardown and must be dropped as FENCED too.
  task automatic epoch_wrap_behind_release();
    int pairs = 6;
    pdu_rec waiting[$];
    bit [31:0] first_offset;
    int east_before;
    int events_before;
    for (int c = 0; c < 2; c++)
      if (!model.conns[c].is_open())
        conn_command(c, CMD_OPEN);
    start_transfer(0, 40, 1024 + 96 * pairs);
    start_transfer(1, 5, 96 * (pairs + 1));
    first_offset = xfer_offset[1];
    dma_force_low = 1;
    append_h2c(0, 1024);
    while (!(dma_valid === 1'b1 && dma_desc[7:0] == 8'd0))
      @(posedge clk);
    append_h2c(1, 96);
    wait_conn_quiet(1);

    // one whole PDU at a time, alternating connections
    for (int k = 0; k < pairs; k++) begin
      append_h2c(0, 96);
      wait_conn_quiet(0);
      append_h2c(1, 96);
      wait_conn_quiet(1);
    end
    repeat (100) @(posedge clk);
    for (int k = 0; k <= pairs; k++) begin
      pdu_rec found;
      found = find_pdu(1, 5, first_offset + 32'(96 * k));
      if (found == null || !found.complete || found.outcome != OUT_RELEASE)
        bench_fail($sformatf("PDU %0d of connection 1 on tag 5 is not complete and admitted before the teardowns", k));
      else
        waiting.push_back(found);
    end
    east_before = east_beats_of[1];
    events_before = td_events;
    for (int round = 0; round < 16; round++) begin
      teardown(1, 0);
      wait_teardown(1, 5000);
      conn_command(1, CMD_OPEN);
    end
    if (td_events - events_before != 16)
      bench_fail($sformatf("%0d of 16 teardown events came while dma_ready was low", td_events - events_before));
    dma_force_low = 0;
    drain();
    if (east_beats_of[1] != east_before)
      bench_fail($sformatf("PDUs of connection 1 sent %0d east beats after 16 teardowns brought their epoch back",
                           east_beats_of[1] - east_before));
    foreach (waiting[k])
      if (!(waiting[k].evt_seen && waiting[k].evt_reason == RSN_FENCED))
        bench_fail($sformatf("PDU %0d of connection 1 held through 16 teardowns was not dropped as FENCED: %s", k,
                             outcome_of(waiting[k])));
  endtask

  // Review F7: an H2C data PDU of connection 70 starts at lane 40 and ends in
  // the next word, so its header digest comes in the last beat of its
  // segment. The TEARDOWN write of connection 70 starts 0 to 10 cycles after
  // that beat is taken. With dma_ready high the PDU may still start its
  // release before step 1. In the second pass a release of connection 71
  // holds the east port until the teardown event, so the PDU must be dropped.
  // Either way a drop must give FENCED.
  task automatic teardown_behind_late_digest();
    int pair[$];
    int fenced;
    int released;
    range_list(pair, 70, 2);
    open_mixed(pair, 8192, 16'hFFFF, 1, 1);
    mux.set_active(pair);
    mux.mode = CUT_BEATS;
    mux.seg_min = 2;
    mux.seg_max = 2;
    align_conn(70, 40);
    wait_conn_quiet(70);
    drain();

    for (int blocked = 0; blocked < 2; blocked++) begin
      string setting;
      setting = "with the east port free";
      if (blocked)
        setting = "behind a held release of connection 71";
      fenced = 0;
      released = 0;
      for (int spacing = 0; spacing <= 10; spacing++) begin
        pdu_rec late;
        int east_before;
        bit [15:0] cid;
        cid = 16'h7000 + 16'(16 * blocked + spacing);
        issue_r2t(70, 0, cid, 0, 32);
        if (blocked)
          issue_r2t(71, 900, 16'h7100, 0, 1024);
        wait_r2t_idle();

        // a release of connection 71 on offer and held
        if (blocked) begin
          dma_force_low = 1;
          append(71, build_h2c(rng, 16'h7100, 900, 0, 1024, 1, 1, 0, 1));
          while (!(dma_valid === 1'b1 && dma_desc[7:0] == 8'd71))
            @(posedge clk);
        end

        // the late-digest PDU in one two-beat segment, then the teardown
        east_before = east_beats_of[70];
        mux.streams[70].plan.push_back(64);
        append(70, build_h2c(rng, cid, 0, 0, 32, 1, 1, 0, 1));
        forever begin
          @(posedge clk);
          if (tcp_valid === 1'b1 && tcp_ready === 1'b1 && tcp_conn == 8'd70 && tcp_eos === 1'b1)
            break;
        end
        repeat (spacing) @(posedge clk);
        teardown(70, 0);
        wait_teardown(70);
        dma_force_low = 0;
        drain();

        late = find_pdu(70, 0, 0);
        if (late == null || !late.complete) begin
          bench_fail($sformatf("late-digest PDU of connection 70 (spacing %0d) not seen complete", spacing));
        end else begin
          $display("late-digest PDU, teardown %0d cycles behind, %s: %s", spacing, setting, outcome_of(late));
          if (late.evt_seen && late.evt_reason == RSN_FENCED)
            fenced++;
          if (late.dma_done)
            released++;
          if (late.evt_seen && late.evt_reason != RSN_FENCED)
            bench_fail($sformatf("late-digest PDU completed before the TEARDOWN write (spacing %0d) dropped as %s, expected FENCED",
                                 spacing, reason_name(late.evt_reason)));
          if (blocked && (late.released() || east_beats_of[70] != east_before))
            bench_fail($sformatf("late-digest PDU behind a held release (spacing %0d) sent payload after the teardown",
                                 spacing));
          if (!late.evt_seen && !late.dma_done)
            bench_fail($sformatf("late-digest PDU (spacing %0d) neither released nor dropped", spacing));
        end
        conn_command(70, CMD_OPEN);
      end
      $display("late-digest PDUs %s: %0d dropped FENCED, %0d released, of 11", setting, fenced, released);
      if (blocked && fenced != 11)
        bench_fail($sformatf("%0d of 11 late-digest PDUs behind a held release dropped as FENCED", fenced));
    end
  endtask

  function automatic string outcome_of(pdu_rec p);
    if (p.evt_seen)
      return $sformatf("dropped %s", reason_name(p.evt_reason));
    if (p.dma_done)
      return "released";
    if (p.dma_cut)
      return "release cut";
    return "no event and no release";
  endfunction

  // The same PDU behind a held release of connection 71, with the TEARDOWN
  // write started 0 to 38 cycles before its segment is let go, which steps
  // the segment across the arrival of the request at the core. The PDU may
  // then be ended by step 2 or discarded whole, but a drop must give FENCED.
  task automatic teardown_ahead_of_late_digest();
    int fenced;
    int vanished;
    fenced = 0;
    vanished = 0;
    for (int lead = 0; lead < 40; lead += 2) begin
      pdu_rec late;
      int east_before;
      bit [15:0] cid;
      cid = 16'h7200 + 16'(lead);
      issue_r2t(70, 0, cid, 0, 32);
      issue_r2t(71, 900, 16'h7100, 0, 1024);
      wait_r2t_idle();
      dma_force_low = 1;
      append(71, build_h2c(rng, 16'h7100, 900, 0, 1024, 1, 1, 0, 1));
      while (!(dma_valid === 1'b1 && dma_desc[7:0] == 8'd71))
        @(posedge clk);

      // the write first, then the segment
      east_before = east_beats_of[70];
      hold_conn(70);
      mux.streams[70].plan.push_back(64);
      append(70, build_h2c(rng, cid, 0, 0, 32, 1, 1, 0, 1));
      td_start[70] = -1;
      fork
        teardown(70, 0);
        begin
          while (td_start[70] < 0)
            @(posedge clk);
          repeat (lead) @(posedge clk);
          release_conn(70);
        end
      join
      wait_teardown(70);
      discard_stream(70);
      dma_force_low = 0;
      drain();

      late = find_pdu(70, 0, 0);
      if (late == null || late.cid() != cid) begin
        bench_fail($sformatf("late-digest PDU let go %0d cycles after the TEARDOWN write not seen", lead));
      end else begin
        $display("late-digest PDU let go %0d cycles after the TEARDOWN write: %s", lead, outcome_of(late));
        if (late.evt_seen && late.evt_reason == RSN_FENCED)
          fenced++;
        if (!late.evt_seen && !late.released())
          vanished++;
        if (late.evt_seen && late.evt_reason != RSN_FENCED)
          bench_fail($sformatf("late-digest PDU let go %0d cycles after the TEARDOWN write dropped as %s, expected FENCED",
                               lead, reason_name(late.evt_reason)));
        if (late.released() || east_beats_of[70] != east_before)
          bench_fail($sformatf("late-digest PDU let go %0d cycles after the TEARDOWN write sent payload", lead));
      end
      conn_command(70, CMD_OPEN);
    end
    $display("late-digest PDUs behind the TEARDOWN write: %0d dropped FENCED, %0d discarded whole, of 20", fenced,
             vanished);
  endtask

  // Review I3: three short PDUs of connection 74 in one segment behind a
  // held release of connection 75, the first and third with the header
  // digest in the next word, and the teardown 0 to 5 cycles behind the
  // segment. Every one of them completed before the teardown and must be
  // dropped as FENCED, never for its tag.
  task automatic teardown_behind_three_pdus();
    int sizes[3];
    int offsets[3];
    int fenced;
    int pair[$];
    sizes = '{8, 8, 16};
    offsets = '{0, 8, 16};
    fenced = 0;
    range_list(pair, 74, 2);
    open_mixed(pair, 8192, 16'hFFFF, 1, 1);
    mux.set_active(pair);
    align_conn(74, 40);
    wait_conn_quiet(74);
    drain();

    for (int spacing = 0; spacing <= 5; spacing++) begin
      int east_before;
      bit [15:0] cid;
      cid = 16'h7300 + 16'(spacing);
      issue_r2t(74, 0, cid, 0, 32);
      issue_r2t(75, 904, 16'h7500, 0, 1024);
      wait_r2t_idle();

      // a release of connection 75 on offer and held
      dma_force_low = 1;
      append(75, build_h2c(rng, 16'h7500, 904, 0, 1024, 1, 1, 0, 1));
      while (!(dma_valid === 1'b1 && dma_desc[7:0] == 8'd75))
        @(posedge clk);

      // three PDUs in one segment of 128 bytes from lane 40, then the teardown
      east_before = east_beats_of[74];
      mux.streams[74].plan.push_back(128);
      for (int k = 0; k < 3; k++)
        append(74, build_h2c(rng, cid, 0, 32'(offsets[k]), sizes[k], 1, 1, 0, k == 2));
      forever begin
        @(posedge clk);
        if (tcp_valid === 1'b1 && tcp_ready === 1'b1 && tcp_conn == 8'd74 && tcp_eos === 1'b1)
          break;
      end
      repeat (spacing) @(posedge clk);
      teardown(74, 0);
      wait_teardown(74);
      dma_force_low = 0;
      drain();

      for (int k = 0; k < 3; k++) begin
        pdu_rec queued;
        queued = find_pdu(74, 0, 32'(offsets[k]));
        if (queued == null || !queued.complete || queued.cid() != cid) begin
          bench_fail($sformatf("PDU %0d of three ahead of a teardown (spacing %0d) not seen complete", k, spacing));
        end else begin
          if (queued.evt_seen && queued.evt_reason == RSN_FENCED)
            fenced++;
          else
            bench_fail($sformatf("PDU %0d of three ahead of a teardown (spacing %0d): %s, expected dropped FENCED",
                                 k, spacing, outcome_of(queued)));
        end
      end
      if (east_beats_of[74] != east_before)
        bench_fail($sformatf("PDUs ahead of a teardown (spacing %0d) sent payload", spacing));
      conn_command(74, CMD_OPEN);
    end
    $display("three PDUs ahead of a teardown, spacing 0 to 5: %0d of 18 dropped FENCED", fenced);
  endtask

  // TEARDOWN OF A WAITING SQE
  // cap_ready holds the SQE of connection 80 in the capsule port, so the
  // capsule of connection 81 that follows keeps its SQE in the SQE stage and
  // its data, if any, in the beat stage. Connection 81 is then torn down. The
  // capsule has not started its release, so it must be dropped as FENCED
  // with no SQE beat and no data, and its event must follow both beats of the
  // held SQE. The scoreboard leaves that order to the test, because a
  // teardown leaves the capsule's outcome open.
  task automatic teardown_of_waiting_sqe();
    int sizes[3];
    int fenced;
    sizes = '{0, 40, 300};
    fenced = 0;
    foreach (sizes[v]) begin
      pdu_rec held;
      pdu_rec torn;
      int east_before;
      int fenced_before;
      string seen;
      cap_force_low = 1;
      append(80, build_capsule(rng, next_cid++, 0, conn_hd[80], conn_dd[80]));
      while (!(cap_valid === 1'b1 && cap_conn == 8'd80))
        @(posedge clk);
      append(81, build_capsule(rng, next_cid++, sizes[v], conn_hd[81], conn_dd[81]));
      wait_conn_quiet(81);
      repeat (100) @(posedge clk);
      held = find_capsule(80);
      torn = find_capsule(81);
      east_before = east_beats_of[81];
      fenced_before = drops_of[81][RSN_FENCED];
      if (torn == null || torn.outcome != OUT_RELEASE || torn.cap_seen != 0 || torn.dma_seen != 0)
        bench_fail($sformatf("capsule of connection 81 with %0d data bytes not waiting behind the held SQE", sizes[v]));
      teardown(81, 0);
      repeat (300) @(posedge clk);
      seen = "the teardown event";
      if (td_pending[81])
        seen = "no teardown event";
      $display("teardown of connection 81 with its SQE waiting, %0d data bytes: %s while cap_ready was low", sizes[v],
               seen);
      cap_force_low = 0;
      wait_teardown(81);
      drain();
      if (torn != null && held != null) begin
        if (torn.evt_seen && torn.evt_reason == RSN_FENCED && torn.cap_seen == 0 && torn.dma_seen == 0 && !torn.dma_cut &&
            east_beats_of[81] == east_before && drops_of[81][RSN_FENCED] == fenced_before + 1 && held.cap_seen == 2 &&
            torn.evt_offer_cycle > held.last_beat_cycle)
          fenced++;
        else
          bench_fail($sformatf("capsule with %0d data bytes torn down in the SQE stage: %s, %0d SQE beats, %0d east beats, event offered in cycle %0d, held SQE done in cycle %0d",
                               sizes[v], outcome_of(torn), torn.cap_seen, east_beats_of[81] - east_before,
                               torn.evt_offer_cycle, held.last_beat_cycle));
      end
      discard_stream(81);
      conn_command(81, CMD_OPEN);
    end
    $display("teardown with the SQE in the SQE stage: %0d of 3 capsules dropped FENCED without SQE or data, after the held SQE",
             fenced);
  endtask

  // The first SQE beat of connection 83 is on offer and not taken, and its
  // data waits behind a one-beat H2C PDU of connection 82 that dma_ready
  // holds. The teardown of connection 83 must wait for both SQE beats, and
  // the data must be dropped without a beat, an abort beat or an event.
  // Then the first data beat of connection 84 is on offer and not taken at
  // its teardown: it completes, and an abort beat ends the release.
  task automatic teardown_of_offered_sqe();
    pdu_rec capsule;
    int east_before;
    int cut_before;
    int fenced_before;
    longint start;
    string seen;

    cap_force_low = 1;
    dma_force_low = 1;
    start_transfer(82, 910, 64);
    append_h2c(82, 64);
    while (!(dma_valid === 1'b1 && dma_desc[7:0] == 8'd82))
      @(posedge clk);
    append(83, build_capsule(rng, next_cid++, 300, conn_hd[83], conn_dd[83]));
    while (!(cap_valid === 1'b1 && cap_conn == 8'd83))
      @(posedge clk);
    capsule = find_capsule(83);
    east_before = east_beats_of[83];
    cut_before = model.stat_cut;
    fenced_before = drops_of[83][RSN_FENCED];
    teardown(83, 0);
    repeat (300) @(posedge clk);
    cap_force_low = 0;
    start = cycle;
    while (td_pending[83] && cycle - start < 3000)
      @(posedge clk);
    seen = "the teardown event";
    if (td_pending[83])
      seen = "no teardown event";
    $display("teardown of connection 83 with its first SQE beat on offer: %s while the east port was held", seen);
    dma_force_low = 0;
    wait_teardown(83);
    drain();
    if (capsule == null || capsule.cap_seen != 2 || capsule.dma_seen != 0 || capsule.dma_cut || !capsule.dma_skipped ||
        capsule.evt_seen || east_beats_of[83] != east_before || model.stat_cut != cut_before ||
        drops_of[83][RSN_FENCED] != fenced_before)
      bench_fail("capsule torn down with its SQE on offer: expected both SQE beats, no data, no abort beat and no event");
    else
      $display("teardown with the first SQE beat on offer: both SQE beats, in-capsule data dropped without a beat or an event");
    discard_stream(83);

    dma_force_low = 1;
    append(84, build_capsule(rng, next_cid++, 300, conn_hd[84], conn_dd[84]));
    while (!(dma_valid === 1'b1 && dma_desc[7:0] == 8'd84))
      @(posedge clk);
    capsule = find_capsule(84);
    cut_before = model.stat_cut;
    fenced_before = drops_of[84][RSN_FENCED];
    teardown(84, 0);
    repeat (300) @(posedge clk);
    dma_force_low = 0;
    wait_teardown(84);
    drain();
    if (capsule == null || capsule.cap_seen != 2 || capsule.dma_seen != 1 || !capsule.dma_cut || capsule.evt_seen ||
        model.stat_cut != cut_before + 1 || drops_of[84][RSN_FENCED] != fenced_before)
      bench_fail("capsule torn down with its first data beat on offer: expected both SQE beats, that beat and an abort beat");
    else
      $display("teardown with the first data beat on offer: both SQE beats, the beat on offer, then the abort beat");
    model.abandon_release(84);
    discard_stream(84);
  endtask

  // ERRORS
  // Review S1: A, B, A at the shortest spacing, where the third PDU sees A as
  // the first left it, and back-to-back PDUs on one tag. Every drop reason
  // that the west stream can cause comes with its event. EPOCH cannot be
  // reached from the ports: a credit entry takes the epoch of the moment its
  // R2T is taken, the sweep clears every older entry of the connection before
  // the teardown event, and a PDU that started before step 1 ends there.
  function automatic pdu_spec_t h2c_spec(int conn, bit [15:0] cid, int ttag, bit [31:0] offset, int data_len);
    pdu_spec_t spec;
    spec = pdu_spec_default();
    spec.ptype = PDU_H2CDATA;
    spec.hdgst = conn_hd[conn];
    spec.ddgst = conn_dd[conn];
    spec.cccid = cid;
    spec.ttag = 16'(ttag);
    spec.datao = offset;
    spec.data_len = data_len;
    return spec;
  endfunction

  function automatic void add(int conn, pdu_spec_t spec);
    append(conn, build_pdu(spec, rng));
  endfunction

  // The header digest is written at byte 24 and again after the 252 header
  // bytes, so the outcome does not depend on which of the two is checked:
  // FORMAT when both are right, HDGST when both are wrong.
  function automatic octets_t long_header_h2c(bit [15:0] cid, bit digest_ok);
    pdu_spec_t spec;
    octets_t pdu;
    bit [31:0] digest;
    spec = h2c_spec(0, cid, 512, 0, 96);
    spec.hlen_field = 252;
    spec.pad = 224;
    spec.bad_hdgst = !digest_ok;
    pdu = build_pdu(spec, rng);
    digest = crc32c(pdu, 0, 252);
    if (!digest_ok)
      digest ^= 32'h0000_0100;
    for (int i = 0; i < 4; i++)
      pdu[252 + i] = octet_t'(digest >> (8 * i));
    return pdu;
  endfunction

  task automatic test_errors();
    int conns[$];
    int plain[$];
    int others[$];
    pdu_spec_t spec;
    bit [31:0] offset;
    bit [15:0] cid;

    range_list(conns, 0, 4);
    range_list(plain, 4, 2);
    power_on_reset();
    open_mixed(conns, 1024, 512, 1, 1);
    open_mixed(plain, 1024, 512, 0, 0);
    range_list(others, 1, 3);
    conns.push_back(4);
    conns.push_back(5);
    mux.set_active(conns);
    mux.mode = CUT_BEATS;
    mux.seg_min = 1;
    mux.seg_max = 4;
    mix_error_pct = 0;
    mix_capsule_pct = 10;
    mix_term_pct = 0;
    mix_max_data = 300;

    // credit
    cid = 16'h0010;
    issue_r2t(0, 512, cid, 0, 96 * 60);
    issue_r2t(1, 400, 16'h0400, 0, 96 * 4);
    issue_r2t(0, 520, 16'h0020, 0, 100);
    issue_r2t(0, 524, 16'h0030, 0, 192);
    issue_r2t(0, 528, 16'h0040, 0, 96 * 4);
    issue_r2t(0, 528, 16'h0040, 0, 0);
    issue_r2t(0, 532, 16'h0050, 0, 960);
    issue_r2t(0, 532, 16'h0050, 5000, 960);
    issue_r2t(0, 536, 16'h0060, 0, 8 * 16);
    issue_r2t(0, 540, 16'h0070, 0, 4096);
    issue_r2t(0, 544, 16'h0080, 0, 4096);
    issue_r2t(0, 548, 16'h0090, 0, 4096);
    issue_r2t(0, 556, 16'h00A0, 0, 4096);
    wait_r2t_idle();
    repeat (8) @(posedge clk);
    start_mixed(others);

    // HDGST, then the same offset again passes
    offset = 0;
    add(0, h2c_spec(0, cid, 512, offset, 96));
    offset += 96;
    spec = h2c_spec(0, cid, 512, offset, 96);
    spec.bad_hdgst = 1;
    add(0, spec);
    add(0, h2c_spec(0, cid, 512, offset, 96));
    offset += 96;

    // TYPE
    spec = h2c_spec(0, cid, 512, offset, 40);
    spec.ptype = 8'h05;
    add(0, spec);

    // FORMAT, each followed by a PDU that must still pass
    for (int variant = 0; variant < 7; variant++) begin
      spec = h2c_spec(0, cid, 512, offset, 96);
      case (variant)
        0: spec.hdgst = 0;
        1: spec.ddgst = 0;
        2: spec.pdo_field = 24;
        3: spec.pdo_field = 130;
        4: spec.ttag = 16'h0600;
        5: spec.datal_field = 95;
        default: spec.data_len = 0;
      endcase
      add(0, spec);
      add(0, h2c_spec(0, cid, 512, offset, 96));
      offset += 96;
    end
    spec = pdu_spec_default();
    spec.ptype = PDU_CAPSULE;
    spec.cccid = 16'h0F01;
    spec.data_len = 0;
    spec.pdo_field = 76;
    add(0, spec);
    spec.pdo_field = -1;
    spec.flags_xor = FLAG_DDGST;
    add(0, spec);
    spec = h2c_spec(4, cid, 0, 0, 16);
    spec.ptype = PDU_TERM;
    spec.flags_xor = FLAG_LAST;
    add(4, spec);
    append(4, build_term(rng, 16'h0002, 140));
    spec = h2c_spec(4, 16'h0001, 400, 0, 8);
    spec.hlen_field = 28;
    add(4, spec);
    append(4, build_term(rng, 16'h0001, 128));
    spec.hlen_field = 0;
    add(4, spec);
    append(4, build_term(rng, 16'h0003, 16));

    // HLEN 252 with the header digest both right and wrong
    append(0, long_header_h2c(cid, 1));
    append(0, long_header_h2c(cid, 0));
    add(0, h2c_spec(0, cid, 512, offset, 96));
    offset += 96;

    // TAG: no credit, and another connection's credit
    add(0, h2c_spec(0, cid, 100, 0, 96));
    add(0, h2c_spec(0, 16'h0400, 400, 0, 96));

    // CCCID and OFFSET
    add(0, h2c_spec(0, cid ^ 16'h0001, 512, offset, 96));
    add(0, h2c_spec(0, cid, 512, offset + 96, 96));

    // LENGTH: over MAXH2CDATA, over the remaining credit, over the in-capsule limit
    add(0, h2c_spec(0, cid, 512, offset, 600));
    add(0, h2c_spec(0, 16'h0020, 520, 0, 96));
    add(0, h2c_spec(0, 16'h0020, 520, 96, 96));
    append(0, build_capsule(rng, 16'h0F02, 1025));
    append(0, build_capsule(rng, 16'h0F03, 1024));

    // DDGST uses up the credit, so the repeat of its offset fails OFFSET
    spec = h2c_spec(0, cid, 512, offset, 96);
    spec.bad_ddgst = 1;
    add(0, spec);
    add(0, h2c_spec(0, cid, 512, offset, 96));
    offset += 96;
    add(0, h2c_spec(0, cid, 512, offset, 96));
    offset += 96;

    // credit used up, R2T of length 0, R2T overwrite
    add(0, h2c_spec(0, 16'h0030, 524, 0, 96));
    add(0, h2c_spec(0, 16'h0030, 524, 96, 96));
    add(0, h2c_spec(0, 16'h0030, 524, 192, 96));
    add(0, h2c_spec(0, 16'h0040, 528, 0, 96));
    add(0, h2c_spec(0, 16'h0050, 532, 0, 96));
    add(0, h2c_spec(0, 16'h0050, 532, 5000, 96));

    // back-to-back PDUs on one tag, several to a beat
    for (int k = 0; k < 16; k++)
      add(0, h2c_spec(0, 16'h0060, 536, 32'(8 * k), 8));

    // tags A, B, A at the shortest spacing, in one credit macro
    for (int round = 0; round < 4; round++) begin
      int size;
      bit [31:0] a_offset;
      bit [31:0] b_offset;
      size = round < 2 ? 8 : 32;
      a_offset = 32'(round * 200);
      b_offset = 32'(round * 200);
      add(0, h2c_spec(0, 16'h0070, 540, a_offset, size));
      add(0, h2c_spec(0, 16'h0080, 544, b_offset, size));
      add(0, h2c_spec(0, 16'h0070, 540, a_offset + 32'(size), size));
      add(0, h2c_spec(0, 16'h0070, 540, a_offset + 32'(2 * size), 200 - 2 * size));
      add(0, h2c_spec(0, 16'h0080, 544, b_offset + 32'(size), 200 - size));
    end

    // A failing, B, then A at the first offset passes
    add(0, h2c_spec(0, 16'h0091, 548, 0, 8));
    add(0, h2c_spec(0, 16'h00A0, 556, 0, 8));
    add(0, h2c_spec(0, 16'h0090, 548, 0, 8));
    add(0, h2c_spec(0, 16'h0090, 548, 99, 8));
    add(0, h2c_spec(0, 16'h00A0, 556, 8, 8));
    add(0, h2c_spec(0, 16'h0090, 548, 8, 8));

    // Review S1: 128-byte PDUs on tags A, B and A of one credit lane in one
    // segment, then the last offset of A again, which its credit no longer
    // expects. The same on two more tags while a teardown of connection 1
    // sweeps. Tags 4 to 15 belong to the mixed traffic.
    issue_r2t(0, 16, 16'h0110, 0, 256);
    issue_r2t(0, 20, 16'h0114, 0, 256);
    issue_r2t(0, 24, 16'h0118, 0, 256);
    issue_r2t(0, 28, 16'h011C, 0, 256);
    wait_r2t_idle();
    wait_conn_quiet(0);
    repeat (500) @(posedge clk);
    tags_a_b_a(16'h0110, 16, 16'h0114, 20);
    bg_stop[1] = 1;
    wait_conn_quiet(1);
    repeat (500) @(posedge clk);
    teardown(1, 0);
    tags_a_b_a(16'h0118, 24, 16'h011C, 28, 1);
    wait_teardown(1);
    discard_stream(1);
    late_digests_queued();

    wait_conn_quiet(0);
    wait_conn_quiet(4);
    repeat (500) @(posedge clk);
    stop_traffic();
    drain();
    for (int reason = RSN_HDGST; reason <= RSN_DDGST; reason++)
      if (reason != RSN_EPOCH && model.stat_dropped[reason] == 0)
        bench_fail($sformatf("no %s drop was reported", reason_name(reason)));
  endtask

  task automatic tags_a_b_a(bit [15:0] cid_a, int tag_a, bit [15:0] cid_b, int tag_b, bit in_sweep = 0);
    int refused_before;
    int released_before;
    wait_conn_quiet(0);
    refused_before = drops_of[0][RSN_OFFSET];
    released_before = east_pdus[0];
    hold_conn(0);
    add(0, h2c_spec(0, cid_a, tag_a, 0, 96));
    add(0, h2c_spec(0, cid_b, tag_b, 0, 96));
    add(0, h2c_spec(0, cid_a, tag_a, 96, 96));
    add(0, h2c_spec(0, cid_a, tag_a, 96, 96));
    mux.streams[0].plan.push_back(4 * 128);
    release_conn(0);
    wait_conn_quiet(0);
    repeat (20) @(posedge clk);
    if (in_sweep && !td_pending[1])
      bench_fail("teardown of connection 1 ended before the A, B, A PDUs were decided");
    repeat (200) @(posedge clk);
    if (east_pdus[0] - released_before != 3)
      bench_fail($sformatf("tags %0d, %0d, %0d: %0d PDUs released, expected 3", tag_a, tag_b, tag_a,
                           east_pdus[0] - released_before));
    if (drops_of[0][RSN_OFFSET] - refused_before != 1)
      bench_fail($sformatf("tags %0d, %0d, %0d: the repeated offset gave %0d OFFSET drops, expected 1", tag_a, tag_b,
                           tag_a, drops_of[0][RSN_OFFSET] - refused_before));
  endtask

  // Review I1 and I2: 96-byte PDUs of connection 0 back to back in one
  // segment from lane 40, so they start at lanes 40 and 8 by turns and every
  // second header digest ends in the next word. The east port is held until
  // the tracker fills, and two header records then wait in the header queue,
  // one of them holding a late result. Every third header digest is wrong,
  // and each bad PDU repeats the offset of the good one after it, so a result
  // joined to the wrong record or a decision given to the wrong PDU shows as
  // a wrong drop.
  task automatic late_digests_queued();
    int bad_count;
    int good_count;
    int hdgst_before;
    int released_before;
    int lead;
    int total;
    bit [31:0] offset;
    conn_stream stream;
    pdu_spec_t spec;
    octets_t pdu;

    issue_r2t(0, 600, 16'h0600, 0, 32'(64 * 64));
    wait_r2t_idle();
    wait_conn_quiet(0);
    hdgst_before = drops_of[0][RSN_HDGST];
    released_before = east_pdus[0];
    bad_count = 0;
    good_count = 0;
    offset = 0;
    total = 0;

    hold_conn(0);
    wait_segment_clear(0, 1);
    stream = mux.streams[0];
    align_conn(0, 40);
    lead = int'(stream.pending());
    for (int k = 0; k < 36; k++) begin
      spec = h2c_spec(0, 16'h0600, 600, offset, 64);
      if (k % 3 == 1) begin
        spec.bad_hdgst = 1;
        bad_count++;
      end else begin
        offset += 64;
        good_count++;
      end
      pdu = build_pdu(spec, rng);
      append(0, pdu);
      total += pdu.size();
    end
    stream.plan.push_back(lead + total);
    dma_force_low = 1;
    release_conn(0);
    repeat (400) @(posedge clk);
    dma_force_low = 0;
    wait_conn_quiet(0);
    repeat (200) @(posedge clk);

    if (drops_of[0][RSN_HDGST] - hdgst_before != bad_count)
      bench_fail($sformatf("queued late header digests: %0d HDGST drops, expected %0d",
                           drops_of[0][RSN_HDGST] - hdgst_before, bad_count));
    if (east_pdus[0] - released_before != good_count + 1)
      bench_fail($sformatf("queued late header digests: %0d PDUs released, expected %0d",
                           east_pdus[0] - released_before, good_count + 1));
  endtask

  // BACKPRESSURE
  // Review R9: east and north ports with random ready and long stalls. Every
  // offer must hold until it is taken.
  task automatic test_backpressure();
    int conns[$];
    int plain[$];
    range_list(conns, 0, 12);
    range_list(plain, 12, 4);
    power_on_reset();
    open_mixed(conns, 2048, 4096, 1, 1);
    open_mixed(plain, 2048, 4096, 0, 0);
    foreach (plain[i])
      conns.push_back(plain[i]);
    mux.set_active(conns);
    mux.mode = CUT_BEATS;
    mux.seg_min = 2;
    mux.seg_max = 6;
    mux.shuffle = 1;
    mix_error_pct = 6;
    mix_capsule_pct = 20;
    mix_term_pct = 8;
    mix_max_data = 1024;
    start_mixed(conns);

    ready_percent = 60;
    dma_mode = READY_RANDOM;
    cap_mode = READY_RANDOM;
    evt_mode = READY_RANDOM;
    repeat (4000) @(posedge clk);
    dma_mode = READY_STALLS;
    cap_mode = READY_STALLS;
    evt_mode = READY_STALLS;
    repeat (6000) @(posedge clk);
    dma_mode = READY_ALWAYS;
    ready_percent = 20;
    cap_mode = READY_RANDOM;
    evt_mode = READY_RANDOM;
    repeat (2000) @(posedge clk);
    evt_force_low = 1;
    repeat (1500) @(posedge clk);
    evt_force_low = 0;
    stop_traffic();
    dma_mode = READY_ALWAYS;
    cap_mode = READY_ALWAYS;
    evt_mode = READY_ALWAYS;
    drain();
    r2t_beside_header();
    sweep_interleavings();
    capacity_all_held();
  endtask

  // CAPACITY WITH EVERY OUTPUT HELD
  // The tracker holds PENDING_ENTRIES complete PDUs, and the west port waits when it is full
  // (interface note, Capacity). With every output held, connection 12 (no digests) sends 60 H2C
  // data PDUs from lane 0, of 32, 64, 128 and 256 bytes in turn. Once the west port has waited
  // 100 cycles, the bench counts the complete PDUs that the block has taken, and then checks that
  // all 60 leave when the outputs are free. The complete PDUs held outside the tracker, in the
  // stages ahead of it and in release, do not depend on PENDING_ENTRIES. Their counts below were
  // measured on this RTL with 12 entries; the count must be the tracker's entries plus them, in
  // any build.
`ifdef RXV_TB_PENDING_ENTRIES
  localparam int TRACKER_ENTRIES = `RXV_TB_PENDING_ENTRIES;
`else
  localparam int TRACKER_ENTRIES = 12;   // the RTL's setting
`endif

  task automatic capacity_all_held();
    int sizes[4] = '{8, 40, 104, 232};   // data bytes: PDUs of 32, 64, 128 and 256 bytes
    int outside[4] = '{22, 17, 13, 11};  // complete PDUs held outside the tracker
    for (int s = 0; s < 4; s++)
      capacity_case(12, 900 + s, sizes[s], TRACKER_ENTRIES + outside[s]);
  endtask

  task automatic capacity_case(int conn, int ttag, int data_len, int expected);
    int single[$];
    int taken;
    int waited;
    int released_before;
    bit [31:0] offset;
    range_list(single, conn, 1);
    issue_r2t(conn, ttag, 16'(ttag), 0, 32'(data_len * 60));
    wait_r2t_idle();
    mux.set_active(single);
    align_conn(conn, 0);
    wait_west_idle();
    drain();
    released_before = east_pdus[conn];
    dma_force_low = 1;
    cap_force_low = 1;
    evt_force_low = 1;
    offset = 0;
    for (int k = 0; k < 60; k++) begin
      append(conn, build_h2c(rng, 16'(ttag), 16'(ttag), offset, data_len, conn_hd[conn], conn_dd[conn],
                             0, k == 59));
      offset += data_len;
    end
    waited = 0;
    for (int spent = 0; spent < 5000 && waited < 100; spent++) begin
      @(posedge clk);
      waited = (tcp_valid === 1'b1 && tcp_ready !== 1'b1) ? waited + 1 : 0;
    end
    taken = 0;
    foreach (model.all[i])
      if (model.all[i].conn == conn && model.all[i].ttag() == 10'(ttag) && model.all[i].complete &&
          !model.all[i].resolved())
        taken++;
    $display("with every output held the block takes %0d complete %0d-byte PDUs (%0d tracker entries)",
             taken, 24 + data_len, TRACKER_ENTRIES);
    if (waited < 100)
      bench_fail($sformatf("with every output held the west port still takes %0d-byte PDUs after 5,000 cycles",
                           24 + data_len));
    if (taken != expected)
      bench_fail($sformatf("with every output held the block took %0d complete %0d-byte PDUs, expected %0d",
                           taken, 24 + data_len, expected));
    dma_force_low = 0;
    cap_force_low = 0;
    evt_force_low = 0;
    wait_conn_quiet(conn);
    wait_west_idle();
    drain();
    if (east_pdus[conn] - released_before != 60)
      bench_fail($sformatf("%0d of 60 %0d-byte PDUs released after the outputs were freed",
                           east_pdus[conn] - released_before, 24 + data_len));
  endtask

  // CREDIT LANE INTERLEAVINGS
  // Connection 0 sends one 128-byte H2C data PDU from lane 0 on a tag that holds its credit, and
  // an R2T with a new CCCID on the same tag is taken from two cycles before to two cycles after
  // the cycle in which the west port takes the header. In the credit lane the R2T then passes S0
  // one or two cycles before the header or after it, so each takes the entry from the other's
  // forwarding register. An R2T taken before the header's last byte refuses the PDU for CCCID,
  // and one taken in the same cycle or later leaves it admitted. A second PDU then uses the new
  // credit.
  task automatic r2t_beside_header();
    int single[$];
    int in_order;
    int on_new_credit;
    in_order = 0;
    on_new_credit = 0;
    range_list(single, 0, 1);
    mux.set_active(single);
    align_conn(0, 0);
    mux.streams[0].plan.push_back(int'(mux.streams[0].pending()));
    wait_west_idle();
    drain();
    for (int offset = -2; offset <= 2; offset++) begin
      int ttag;
      int step;
      bit [15:0] old_cid;
      bit [15:0] new_cid;
      octets_t pdu;
      pdu_rec first;
      pdu_rec second;
      step = offset + 2;
      ttag = 320 + 4 * step;
      old_cid = 16'h3100 + 16'(step);
      new_cid = 16'h3200 + 16'(step);

      // old credit, used up by the PDU at odd steps
      issue_r2t(0, ttag, old_cid, 0, step % 2 == 0 ? 192 : 96);
      wait_r2t_idle();
      repeat (10) @(posedge clk);

      // the PDU and the R2T, offset cycles apart at the ports
      pdu = build_h2c(rng, old_cid, 16'(ttag), 0, 96, conn_hd[0], conn_dd[0]);
      if (offset < 0) begin
        issue_r2t(0, ttag, new_cid, 0, 96);
        repeat (-offset) @(posedge clk);
      end
      append(0, pdu);
      mux.streams[0].plan.push_back(pdu.size());
      if (offset >= 0) begin
        repeat (offset) @(posedge clk);
        issue_r2t(0, ttag, new_cid, 0, 96);
      end
      wait_r2t_idle();
      wait_west_idle();
      drain();

      // the new credit
      append(0, build_h2c(rng, new_cid, 16'(ttag), 0, 96, conn_hd[0], conn_dd[0], 0, 1));
      mux.streams[0].plan.push_back(pdu.size());
      wait_west_idle();
      drain();

      second = null;
      first = null;
      for (int i = model.all.size() - 1; i >= 0; i--)
        if (model.all[i].conn == 0 && model.all[i].ptype() == PDU_H2CDATA && model.all[i].ttag() == 10'(ttag)) begin
          if (second == null)
            second = model.all[i];
          else if (first == null)
            first = model.all[i];
        end
      if (first != null && (offset < 0 ? first.evt_seen && first.evt_reason == RSN_CCCID : first.dma_done))
        in_order++;
      else
        bench_fail($sformatf("PDU on tag %0d with an R2T taken %0d cycles after its header: %s", ttag, offset,
                             first == null ? "not seen" : outcome_of(first)));
      if (second != null && second.dma_done)
        on_new_credit++;
      else
        bench_fail($sformatf("PDU on the new credit of tag %0d: %s", ttag, second == null ? "not seen" : outcome_of(second)));
    end
    $display("R2T beside a header on one tag: %0d of 5 headers decided in port order, %0d of 5 PDUs released on the new credit",
             in_order, on_new_credit);
  endtask

  // Connection 17 holds credit on the tags of addresses 64 to 191 of credit macro 1 and is torn
  // down while two streams run beside the sweep. Connection 0 sends 400 back-to-back 128-byte
  // PDUs in two-beat segments that alternate between tags 256 and 264, addresses 64 and 66 of
  // macro 0, so headers and sweep steps take that macro's slots by turns and a step on either
  // address falls between two headers. Connection 1 takes R2Ts on connection 17's tags in address
  // order, one every three or four cycles, while the sweep clears an entry of macro 1 in about two.
  // The sweep catches up with the R2Ts and passes them, and near the crossing a step reads an
  // entry whose R2T is a few cycles ahead of it in the lane, queued or pushed in that cycle. A
  // step that missed it would clear the new credit. Each new credit then admits one PDU.
  task automatic sweep_interleavings();
    int pair[$];
    int released_before[2];
    int released[2];
    bit during_stream;
    bit written;
    released_before[0] = east_pdus[0];
    released_before[1] = east_pdus[1];
    range_list(pair, 0, 2);
    mux.set_active(pair);
    if (!model.conns[17].is_open())
      conn_command(17, CMD_OPEN);
    issue_r2t(0, 256, 16'h3300, 0, 200 * 96);
    issue_r2t(0, 264, 16'h3301, 0, 200 * 96);
    for (int address = 64; address < 192; address++)
      issue_r2t(17, 4 * address + 1, 16'h3400, 0, 96);
    wait_r2t_idle();
    wait_west_idle();
    drain();

    // R2Ts on the tags of a connection being torn down leave R2T_OVERWRITES open by their count, so
    // the counters are checked before them.
    check_counters();

    // headers on macro 0
    hold_conn(0);
    for (int k = 0; k < 400; k++) begin
      octets_t pdu;
      pdu = build_h2c(rng, 16'h3300 + 16'(k % 2), 16'(k % 2 == 0 ? 256 : 264), 32'(96 * (k / 2)), 96, conn_hd[0],
                      conn_dd[0], 0, k >= 398);
      append(0, pdu);
      mux.streams[0].plan.push_back(pdu.size());
    end
    release_conn(0);
    repeat (60) @(posedge clk);

    // teardown, and R2Ts on macro 1
    written = 0;
    fork
      begin
        teardown(17, 0);
        written = 1;
      end
    join_none
    wait (written);
    for (int address = 64; address < 192; address++)
      issue_r2t(1, 4 * address + 1, 16'h3500 + 16'(address), 0, 96);
    wait_west_idle();
    during_stream = !td_pending[17];
    wait_teardown(17);
    wait_r2t_idle();
    drain();

    // one PDU on each new credit
    hold_conn(1);
    for (int address = 64; address < 192; address++) begin
      octets_t pdu;
      pdu = build_h2c(rng, 16'h3500 + 16'(address), 16'(4 * address + 1), 0, 96, conn_hd[1], conn_dd[1], 0, 1);
      append(1, pdu);
      mux.streams[1].plan.push_back(pdu.size());
    end
    release_conn(1);
    wait_west_idle();
    drain();

    released[0] = east_pdus[0] - released_before[0];
    released[1] = east_pdus[1] - released_before[1];
    if (released[0] != 400)
      bench_fail($sformatf("%0d of 400 PDUs released beside the sweep", released[0]));
    if (!during_stream)
      bench_fail("the teardown of connection 17 ended after the last west beat, so the sweep did not run beside the headers throughout");
    if (released[1] != 128)
      bench_fail($sformatf("%0d of 128 PDUs released on tags taken over during the sweep", released[1]));
    $display("sweep beside headers and R2Ts: %0d of 400 PDUs released beside it, teardown event %s the last of them, %0d of 128 PDUs released on tags taken over during it",
             released[0], during_stream ? "before" : "after", released[1]);
  endtask

  // R2T ORDER
  // Review A6: headers are decided in the order in which they complete, and a header completed in
  // the cycle of an R2T on its tag, or earlier, is decided against the entry as it was before the
  // R2T. Connection 6 has old credit on each tag, and the R2T gives the tag a new CCCID, so a
  // header decided after the R2T is dropped for CCCID instead of admitted. The run is not in the
  // bench's list (make r2t-order).
  int order_kept;
  int order_cases;

  // One PDU on a tag with old credit, and an R2T on the tag taken offset cycles after the beat
  // that completes the header. With first_bytes set, the PDU's first bytes end one segment, the
  // rest follows at once, and the first part is taken in a cycle of the given parity. Each PDU is
  // judged by its own release or CCCID drop, since the scoreboard stops matching after a miss.
  task automatic r2t_behind_header(int ttag, int lane, int first_bytes, int parity, int offset);
    conn_stream stream;
    octets_t pdu;
    bit [15:0] old_cid;
    int released_before;
    int refused_before;
    int waited;
    stream = mux.streams[6];
    old_cid = 16'h4000 + 16'(ttag);
    if (stream.lane() != lane) begin
      align_conn(6, lane);
      stream.plan.push_back(int'(stream.pending()));
      wait_west_idle();
      repeat (100) @(posedge clk);
    end
    issue_r2t(6, ttag, old_cid, 0, 96);
    wait_r2t_idle();
    repeat (10) @(posedge clk);
    released_before = east_pdus[6];
    refused_before = drops_of[6][RSN_CCCID];
    while ((cycle + 1) % 2 != longint'(parity))
      @(posedge clk);
    pdu = build_h2c(rng, old_cid, 16'(ttag), 0, 96, conn_hd[6], conn_dd[6], 0, 1);
    append(6, pdu);
    if (first_bytes > 0) begin
      stream.plan.push_back(first_bytes);
      stream.plan.push_back(pdu.size() - first_bytes);
      @(posedge clk);
    end else
      stream.plan.push_back(pdu.size());
    repeat (offset) @(posedge clk);
    issue_r2t(6, ttag, old_cid ^ 16'h0800, 0, 96);
    wait_r2t_idle();
    wait_west_idle();
    waited = 0;
    while (east_pdus[6] == released_before && drops_of[6][RSN_CCCID] == refused_before && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    order_cases++;
    if (east_pdus[6] - released_before == 1 && drops_of[6][RSN_CCCID] == refused_before)
      order_kept++;
    else
      bench_fail($sformatf("PDU on tag %0d with an R2T taken %0d cycles after its header's last byte: %0d released, %0d dropped for CCCID",
                           ttag, offset, east_pdus[6] - released_before, drops_of[6][RSN_CCCID] - refused_before));
  endtask

  task automatic test_r2t_order();
    int single[$];
    int ttag;
    int beside;
    range_list(single, 6, 1);
    power_on_reset();
    open_mixed(single, 2048, 4096, 1, 1);
    mux.set_active(single);
    mux.shuffle = 0;
    ttag = 440;

    // Rest of the header in the next segment at once, in both slot phases. After the power-on
    // reset the connection-state macros take writes in odd cycles.
    for (int parity = 0; parity < 2; parity++) begin
      order_kept = 0;
      order_cases = 0;
      r2t_behind_header(ttag, 60, 4, parity, 0);
      ttag += 4;
      $display("R2T in the cycle of the header's last byte, lane 60 with the rest at once, first part in a %s slot: %0d of %0d decided in port order",
               parity == 0 ? "read" : "write", order_kept, order_cases);
    end

    // Headers waiting at S0 behind a sweep's steps. One sweep of connection 7 lasts about eight
    // cases, so the twelve are split over two teardowns of it.
    range_list(single, 7, 1);
    open_mixed(single, 2048, 4096, 1, 1);
    range_list(single, 6, 1);
    mux.set_active(single);
    align_conn(6, 0);
    mux.streams[6].plan.push_back(int'(mux.streams[6].pending()));
    wait_west_idle();
    repeat (100) @(posedge clk);
    order_kept = 0;
    order_cases = 0;
    beside = 0;
    for (int group = 0; group < 2; group++) begin
      teardown(7, 0);
      for (int k = 6 * group; k < 6 * group + 6; k++) begin
        r2t_behind_header(ttag, 0, 0, k % 2, k / 4);
        ttag += 4;
        if (td_pending[7])
          beside++;
      end
      if (!td_pending[7])
        bench_fail($sformatf("the teardown of connection 7 ended before the last PDU of cases %0d to %0d, so the sweep did not run beside them throughout",
                             6 * group, 6 * group + 5));
      wait_teardown(7);
    end
    $display("R2T zero to two cycles after the header's last byte during a sweep: %0d of %0d decided in port order, %0d of %0d beside the sweep",
             order_kept, order_cases, beside, order_cases);
  endtask

  // CORE RESET
  // Review R8: a core reset alone in mid-traffic, with an R2T and a beat
  // offered in the first cycle after reset. Both wait for the credit walk,
  // and the R2T survives it.
  task automatic test_core_reset();
    int conns[$];
    bit [31:0] value;
    longint released;
    longint west_before;
    octets_t pdu;

    range_list(conns, 0, 32);
    power_on_reset();
    open_mixed(conns, 2048, 4096, 1, 1);
    mux.set_active(conns);
    mux.mode = CUT_BEATS;
    mux.seg_min = 2;
    mux.seg_max = 4;
    mix_error_pct = 3;
    mix_capsule_pct = 10;
    mix_term_pct = 0;
    mix_max_data = 512;
    start_mixed(conns);
    repeat (1500) @(posedge clk);
    bg_stop[7] = 1;
    wait_conn_quiet(7);
    teardown(7);
    wait_teardown(7);
    discard_stream(7);
    repeat (500) @(posedge clk);

    // Review I5: the east port is held until the tracker is full, so
    // completion records and header records wait in the ingress when the
    // reset comes.
    dma_force_low = 1;
    repeat (600) @(posedge clk);

    // Reset in mid-traffic. The bench holds its offers until the reset has
    // passed the synchronizer, as an offload engine in the same reset would.
    apb_write(REG_CONN_SEL, 7);
    @(posedge clk);
    #(skew_ns);
    rst_n = 0;
    dma_force_low = 0;
    hold_checks_off = 1;
    bg_on = 0;
    repeat (4) @(posedge clk);
    quiet_outputs = 1;
    west_flush = 1;
    r2t_flush = 1;
    for (int c = 0; c < 256; c++) begin
      discard_queue(c);
      xfer_left[c] = 0;
    end
    for (int i = 0; i < 1024; i++)
      credit_taken[i] = -1;
    model.core_reset();
    repeat (2) @(posedge clk);

    // core registers answer with pslverr during the reset, APB ones do not
    apb_read(REG_PDUS_RELEASED, value, 1);
    apb_check(REG_ID, ID_VALUE);
    apb_read(REG_STATUS, value);
    if (value[0])
      bench_fail("STATUS.core_ready set during core reset");
    repeat (300) @(posedge clk);

    // end of reset, with a beat and an R2T offered in the first cycle after
    @(posedge clk);
    #(skew_ns * 0.5);
    rst_n = 1;
    released = cycle;
    pdu = build_h2c(rng, 16'h0E00, 40, 0, 32);
    append(5, pdu);
    issue_r2t(6, 40, 16'h0E06, 0, 960);
    west_before = west_beats;
    repeat (10) @(posedge clk);
    apb_read(REG_CONN_STATE, value, 1);
    while (cycle < released + CLEAR_CYCLES)
      @(posedge clk);
    quiet_outputs = 0;
    hold_checks_off = 0;
    while (credit_taken[40] < 0 || west_beats == west_before)
      @(posedge clk);
    if (credit_taken[40] - released < CLEAR_CYCLES)
      bench_fail($sformatf("R2T taken %0d cycles after the core reset ended", credit_taken[40] - released));

    // an access in the first APB cycle after the clearing
    @(posedge apb_clk);
    #1.0;
    begin
      bit error;
      bit aborted;
      apb_access(0, REG_CONN_STATE, 0, value, error, aborted, 1);
      if (error || value[7:0] != 0)
        bench_fail($sformatf("CONN_STATE right after the clearing: pslverr %0d value %08h, expected 0", error, value));
    end
    apb_check(REG_STATUS, 1, 1);
    apb_check(REG_BEATS_DISCARDED, 1);

    // firmware opens the connections again and traffic resumes
    open_mixed(conns, 2048, 4096, 1, 1);

    // epochs back at 0, connection 7 included, and only those opened again open
    for (int c = 0; c < 256; c++) begin
      bit [7:0] want;
      want = c < 32 ? 8'h03 : 8'h00;
      apb_write(REG_CONN_SEL, 32'(c));
      apb_read(REG_CONN_STATE, value);
      if (value[7:0] != want)
        bench_fail($sformatf("CONN_STATE of connection %0d reads %02h after the core reset, expected %02h", c, value[7:0],
                             want));
    end
    xfer_tag[6] = 40;
    xfer_cid[6] = 16'h0E06;
    xfer_offset[6] = 0;
    xfer_left[6] = 960;
    bg_stop[7] = 0;
    for (int k = 0; k < 10; k++)
      append_h2c(6, 96);
    start_mixed(conns);
    repeat (2500) @(posedge clk);
    stop_traffic();
    drain();
    writeback_pressure_after_walk();
    short_core_resets();
  endtask

  // Review P1: R2Ts queued during a core reset are taken as the credit walk
  // ends: three of connection 1 on tags 0, 4 and 12, then tags 8 and 16 of
  // connection 0. Connection 1 is torn down at once, so its sweep runs while
  // two-beat PDUs of connection 0 alternate between tags 8 and 16, all in
  // credit lane 0. The west port is idle at the reset, while cap_ready holds
  // one SQE on offer and the capsules behind it wait.
  task automatic writeback_pressure_after_walk();
    int single[$];
    longint released;
    int released_before;
    int per_tag;
    per_tag = 20;

    // three capsules, the first SQE held on offer when the reset comes
    cap_force_low = 1;
    for (int k = 0; k < 3; k++)
      add(2, h2c_capsule(2, 0, 0));
    wait_conn_quiet(2);
    repeat (50) @(posedge clk);
    $display("core reset behind three capsules held by cap_ready: %0d SQE beat on offer", cap_valid === 1'b1);
    @(posedge clk);
    #(skew_ns);
    rst_n = 0;
    hold_checks_off = 1;
    repeat (4) @(posedge clk);
    quiet_outputs = 1;
    cap_force_low = 0;
    west_flush = 1;
    r2t_flush = 1;
    for (int c = 0; c < 256; c++) begin
      discard_queue(c);
      xfer_left[c] = 0;
    end
    for (int i = 0; i < 1024; i++)
      credit_taken[i] = -1;
    model.core_reset();
    repeat (20) @(posedge clk);
    issue_r2t(1, 0, 16'h0700, 0, 4096);
    issue_r2t(1, 4, 16'h0704, 0, 4096);
    issue_r2t(1, 12, 16'h070C, 0, 4096);
    issue_r2t(0, 8, 16'h0708, 0, 32'(96 * per_tag));
    issue_r2t(0, 16, 16'h0710, 0, 32'(96 * per_tag));
    @(posedge clk);
    #(skew_ns * 0.5);
    rst_n = 1;
    released = cycle;
    while (cycle < released + CLEAR_CYCLES)
      @(posedge clk);
    quiet_outputs = 0;
    hold_checks_off = 0;
    while (credit_taken[16] < 0)
      @(posedge clk);
    if (credit_taken[0] - released < CLEAR_CYCLES)
      bench_fail($sformatf("R2T taken %0d cycles after the core reset ended", credit_taken[0] - released));
    teardown(1, 0);
    range_list(single, 0, 1);
    open_mixed(single, 2048, 4096, 1, 1);
    mux.set_active(single);
    mux.mode = CUT_BEATS;
    mux.seg_min = 2;
    mux.seg_max = 2;
    released_before = east_pdus[0];
    hold_conn(0);
    for (int k = 0; k < per_tag; k++) begin
      append(0, build_h2c(rng, 16'h0708, 8, 32'(96 * k), 96, 1, 1, 0, k == per_tag - 1));
      append(0, build_h2c(rng, 16'h0710, 16, 32'(96 * k), 96, 1, 1, 0, k == per_tag - 1));
    end
    release_conn(0);
    wait_conn_quiet(0);
    if (!td_pending[1])
      bench_fail("the sweep of connection 1 ended before the PDUs of connection 0 were in");
    wait_teardown(1);
    drain();
    if (east_pdus[0] - released_before != 2 * per_tag)
      bench_fail($sformatf("%0d of %0d PDUs on tags 8 and 16 released after the walk", east_pdus[0] - released_before,
                           2 * per_tag));
  endtask

  // SHORT CORE RESETS
  // With the block idle, rst_n is low for three to six cycles, starting at
  // three points of the APB period, and the first access after it is a
  // STATUS read whose setup phase meets the next apb_clk edge. core_ready
  // must read 0 until the credit walk can have ended, then 1, and the
  // bring-up that follows must open connection 0 without pslverr.
  task automatic short_core_resets();
    int single[$];
    int early;
    int tries;
    range_list(single, 0, 1);
    drain();
    early = 0;
    tries = 0;
    for (int low = 3; low <= 6; low++)
      for (int shift = 0; shift < 9; shift += 4) begin
        longint released;
        bit [31:0] status;
        bit error;
        bit aborted;
        bit at_once;

        // reset
        @(posedge apb_clk);
        repeat (1 + shift) @(posedge clk);
        #(skew_ns);
        rst_n = 0;
        hold_checks_off = 1;
        repeat (low) @(posedge clk);
        #(skew_ns * 0.5);
        rst_n = 1;
        released = cycle;
        for (int i = 0; i < 1024; i++)
          credit_taken[i] = -1;
        model.core_reset();
        fork
          begin
            repeat (3) @(posedge clk);
            quiet_outputs = 1;
            while (cycle < released + CLEAR_CYCLES)
              @(posedge clk);
            quiet_outputs = 0;
            hold_checks_off = 0;
          end
        join_none

        // firmware waits for core_ready
        tries++;
        status = 0;
        at_once = 1;
        while (!status[0] && cycle < released + CLEAR_CYCLES + 300) begin
          apb_access(0, REG_STATUS, 0, status, error, aborted, at_once);
          at_once = 0;
          if (error || aborted)
            bench_fail($sformatf("STATUS read after a core reset of %0d cycles: pslverr %0d, aborted %0d", low, error,
                                 aborted));
          if (status[0] && cycle < released + CLEAR_CYCLES) begin
            early++;
            bench_fail($sformatf("STATUS.core_ready reads 1 %0d cycles after a core reset of %0d cycles, before the credit walk can end",
                                 cycle - released, low));
          end
        end
        if (!status[0])
          bench_fail($sformatf("STATUS.core_ready still 0 %0d cycles after a core reset of %0d cycles", cycle - released,
                               low));

        // bring-up
        open_mixed(single, 2048, 4096, 1, 1);
        check_conn_state(0);
        apb_check(REG_STATUS, 1, 1);
        while (cycle < released + CLEAR_CYCLES)
          @(posedge clk);
      end
    $display("short core resets: %0d of %0d first showed core_ready before the credit walk ended", early, tries);
  endtask

  function automatic void discard_queue(int conn);
    conn_stream stream;
    stream = mux.streams[conn];
    while (stream.base + stream.bytes.size() > stream.sent)
      void'(stream.bytes.pop_back());
    stream.plan.delete();
  endfunction

  // APB RESET
  // An APB reset alone in mid-traffic and in the middle of a core access,
  // then an access in the first APB cycle after it ends. Traffic goes on
  // with the configuration it had.
  task automatic test_apb_reset();
    int conns[$];
    bit [31:0] value;
    bit error;
    bit aborted;

    range_list(conns, 0, 16);
    power_on_reset();
    open_mixed(conns, 2048, 4096, 1, 1);
    mux.set_active(conns);
    mux.mode = CUT_BEATS;
    mux.seg_min = 2;
    mux.seg_max = 4;
    mix_error_pct = 3;
    mix_capsule_pct = 10;
    mix_term_pct = 0;
    mix_max_data = 512;
    start_mixed(conns);
    repeat (1500) @(posedge clk);

    // reset with no access in flight
    apb_reset_pulse(0);
    apb_check(REG_ID, ID_VALUE);
    apb_check(REG_CONN_SEL, 0);
    apb_check(REG_CONN_ICD, 0);
    apb_check(REG_CONN_MAXH2C, 0);
    apb_check(REG_CONN_FLAGS, 0);
    apb_check(REG_STATUS, 1, 32'h0000_000F);
    repeat (1000) @(posedge clk);

    // reset in the middle of a core access, then a core access at once
    fork
      apb_access(0, REG_PDUS_RELEASED, 0, value, error, aborted);
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #2.0;
        apb_reset_pulse(1);
      end
    join
    if (!aborted && apb_rst_n === 1'b1)
      $display("note: the core access completed before the APB reset reached it");
    repeat (1000) @(posedge clk);
    apb_write(REG_CONN_SEL, 3);
    apb_read(REG_CONN_STATE, value);
    if (value[1:0] != 2'b11)
      bench_fail($sformatf("connection 3 lost its state over the APB reset: CONN_STATE %08h", value));
    repeat (1000) @(posedge clk);
    stop_traffic();
    apb_reset_in_access();
  endtask

  // APB RESET IN AN ACCESS
  // A master in the same reset drops psel and penable as apb_rst_n falls.
  // The reset comes in the setup phase of a read, before or just after the
  // apb_clk edge that samples it, or while a core read waits with pready
  // low, after one or two cycles of waiting. apb_rst_n stays low for four
  // cycles. The block's own assertions must hold, and the same read at once
  // after the reset, then STATUS and ID, must read correctly.
  task automatic apb_reset_in_access();
    bit [11:0] addrs[3];
    string names[4];
    int cases;
    addrs = '{REG_PDUS_RELEASED, REG_CONN_STATE, REG_STATUS};
    names = '{"in the setup phase", "in the setup phase after its edge", "after one cycle of waiting",
              "after two cycles of waiting"};
    drain();
    cases = 0;
    foreach (addrs[a])
      for (int point = 0; point < 4; point++) begin
        bit [31:0] value;
        bit [31:0] want;
        bit error;
        bit aborted;
        if (addrs[a] == REG_STATUS && point >= 2)
          continue;

        // read, cut by the reset
        while (apb_busy)
          @(posedge apb_clk);
        apb_busy = 1;
        @(posedge apb_clk);
        #1.0;
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = 0;
        apb_paddr = addrs[a];
        if (point == 0)
          #4.0;
        else
          @(posedge apb_clk);
        if (point == 1)
          #0.5;
        if (point >= 2) begin
          #1.0;
          apb_penable = 1;
          repeat (point - 1) @(posedge apb_clk);
          #4.0;
          if (apb_pready !== 1'b0)
            bench_fail($sformatf("read of %03h ended before the APB reset %s", addrs[a], names[point]));
        end
        apb_rst_n = 0;
        apb_psel = 0;
        apb_penable = 0;
        repeat (4) @(posedge apb_clk);
        #1.0;
        apb_rst_n = 1;
        shadow_sel = 0;
        shadow_icd = 0;
        shadow_maxh2c = 0;
        shadow_flags = 0;
        apb_busy = 0;
        cases++;

        // reads after it
        apb_access(0, addrs[a], 0, value, error, aborted, 1);
        case (addrs[a])
          REG_PDUS_RELEASED: want = 32'(model.cnt_released);
          REG_CONN_STATE:    want = {24'h0, model.conns[0].epoch, 2'b00, model.conns[0].valid, model.conns[0].enable};
          default:           want = 32'h0000_0001;
        endcase
        if (addrs[a] == REG_PDUS_RELEASED && value > want && value <= want + 32'(model.cnt_released_maybe))
          want = value;
        if (error || aborted || value != want)
          bench_fail($sformatf("read of %03h at once after an APB reset %s: pslverr %0d, aborted %0d, value %08h, expected %08h",
                               addrs[a], names[point], error, aborted, value, want));
        apb_check(REG_STATUS, 32'h0000_0001);
        apb_check(REG_ID, ID_VALUE);
      end
    $display("APB reset in a read: %0d cases, each followed by reads served", cases);
  endtask

  // Pulses apb_rst_n for five APB cycles. With access_after set, an access to
  // a core register starts in the first APB cycle after the reset ends.
  task automatic apb_reset_pulse(bit access_after);
    bit [31:0] value;
    bit error;
    bit aborted;
    @(posedge apb_clk);
    #1.0;
    apb_rst_n = 0;
    repeat (5) @(posedge apb_clk);
    shadow_sel = 0;
    shadow_icd = 0;
    shadow_maxh2c = 0;
    shadow_flags = 0;
    while (apb_busy)
      @(posedge apb_clk);
    #1.0;
    apb_rst_n = 1;
    if (access_after) begin
      apb_access(0, REG_CONN_STATE, 0, value, error, aborted, 1);
      if (error || aborted || value[1:0] != 2'b11 || value[7:4] != 0)
        bench_fail($sformatf("first access after the APB reset: pslverr %0d value %08h, expected connection 0 open",
                             error, value));
    end
  endtask

  // RESUME
  // Review R3: words shared by two PDUs. Segments are cut at any byte, so they
  // end inside words and resume, and PDUs start at every lane.
  task automatic test_resume();
    int conns[$];
    int group[$];
    range_list(conns, 0, 8);
    power_on_reset();
    for (int g = 0; g < 4; g++) begin
      range_list(group, 2 * g, 2);
      open_mixed(group, 2048, 4096, g[0], g[1]);
    end
    mux.set_active(conns);
    mux.mode = CUT_BYTES;
    mux.byte_min = 1;
    mux.byte_max = 300;
    mux.shuffle = 1;
    mix_error_pct = 4;
    mix_capsule_pct = 15;
    mix_term_pct = 5;
    mix_max_data = 700;
    start_mixed(conns);
    repeat (3000) @(posedge clk);
    mux.byte_max = 70;
    repeat (3000) @(posedge clk);
    mux.mode = CUT_BEATS;
    mux.seg_min = 1;
    mux.seg_max = 3;
    repeat (2000) @(posedge clk);
    stop_traffic();
    drain();
    mux.shuffle = 0;
    stale_state_x_y_x();
    word_edge_pdus();
    split_headers();
    lane_63_start();
    plen_in_next_beat();
    decision_latency();
  endtask

  // A PDU starts at every lane, and the segment that holds its first byte
  // ends after 1, 2, 3 or 5 of its bytes, so the common header is split
  // across segments at every lane and field.
  task automatic split_headers();
    int single[$];
    int parts[4];
    conn_stream stream;
    longint stream_end;
    longint lead;
    bit [31:0] offset;
    octets_t pdu;
    int released_before;
    parts = '{1, 2, 3, 5};
    released_before = east_pdus[6];
    range_list(single, 6, 1);
    mux.set_active(single);
    issue_r2t(6, 230, 16'h0E30, 0, 32'(256 * 96));
    wait_r2t_idle();
    stream = mux.streams[6];
    offset = 0;
    hold_conn(6);
    wait_segment_clear(6, 1);
    for (int lane = 0; lane < 64; lane++) begin
      for (int p = 0; p < 4; p++) begin
        stream_end = stream.base + stream.bytes.size();
        align_conn(6, lane);
        lead = stream.base + stream.bytes.size() - stream_end;
        pdu = build_h2c(rng, 16'h0E30, 230, offset, 96, conn_hd[6], conn_dd[6]);
        append(6, pdu);
        offset += 96;
        stream.plan.push_back(lead + parts[p]);
        stream.plan.push_back(pdu.size() - parts[p]);
      end
    end
    release_conn(6);
    wait_west_idle();
    drain();
    if (east_pdus[6] - released_before != 2 * 64 * 4)
      bench_fail($sformatf("%0d PDUs released with their headers split across segments, expected %0d",
                           east_pdus[6] - released_before, 2 * 64 * 4));
  endtask

  // Review F4: a segment ends with the first byte of an H2C data PDU in lane
  // 63, the next segment of the connection is one beat of lanes 0 to 2, and
  // a third resumes at lane 3 with the rest. Once alone and once with a
  // segment of the neighbour connection between each two, on every digest
  // setting.
  task automatic lane_63_start();
    for (int g = 0; g < 4; g++)
      for (int between = 0; between < 2; between++) begin
        int conn;
        int other;
        int active[$];
        int ttag;
        int faults_before;
        conn_stream stream;
        longint lead;
        octets_t pdu;
        pdu_rec late;

        conn = 2 * g;
        other = conn + 1;
        ttag = 300 + 2 * conn + between;
        active.delete();
        active.push_back(conn);
        if (between)
          active.push_back(other);
        mux.set_active(active);
        if (between)
          align_conn(other, 0);
        wait_west_idle();
        drain();
        issue_r2t(conn, ttag, 16'h0F00 + 16'(ttag), 0, 200);
        if (between)
          issue_r2t(other, ttag + 16, 16'h0F00 + 16'(ttag + 16), 0, 3 * 96);
        wait_r2t_idle();
        faults_before = faults_of[conn];

        // one byte, three bytes, the rest
        hold_conn(conn);
        hold_conn(other);
        wait_segment_clear(conn, 1);
        stream = mux.streams[conn];
        align_conn(conn, 63);
        lead = stream.pending();
        pdu = build_h2c(rng, 16'h0F00 + 16'(ttag), 16'(ttag), 0, 200, conn_hd[conn], conn_dd[conn], 0, 1);
        append(conn, pdu);
        stream.plan.push_back(lead + 1);
        stream.plan.push_back(3);
        stream.plan.push_back(pdu.size() - 4);
        if (between)
          for (int k = 0; k < 3; k++) begin
            append(other, build_h2c(rng, 16'h0F00 + 16'(ttag + 16), 16'(ttag + 16), 32'(96 * k), 96, conn_hd[other],
                                    conn_dd[other], 0, k == 2));
            mux.streams[other].plan.push_back(96 + HLEN_H2CDATA + (conn_hd[other] ? 4 : 0) + (conn_dd[other] ? 4 : 0));
          end
        release_conn(conn);
        release_conn(other);
        wait_west_idle();
        drain();

        late = find_pdu(conn, ttag, 0);
        if (late == null || !late.dma_done || late.evt_seen)
          bench_fail($sformatf("PDU of connection %0d from lane 63 with a three-byte beat after it (%0d segments between) not released with its payload",
                               conn, between));
        if (faults_of[conn] != faults_before)
          bench_fail($sformatf("framing fault on connection %0d after a PDU from lane 63", conn));
        if (late != null)
          $display("connection %0d, PDU from lane 63, %0d segments between: %s", conn, between, outcome_of(late));
      end
  endtask

  // DECISION LATENCY
  // The bench sends each PDU alone and records the cycle in which the west port took the last byte
  // of its header. No port shows the admission decision, so the latency itself is measured outside
  // the bench, by scripts/decision_latency_probe.sv, which reads latency_cases.
  typedef struct {
    int     conn;
    string  label;
    bit     measured;
    longint header_end;    // stream offset of the header's last byte, header digest included
    longint taken;         // cycle in which the west port took that byte
  } latency_case_t;

  bit            latency_watch = 0;
  latency_case_t latency_cases[$];
  longint        latency_bytes[256] = '{default: 0};   // bytes of each connection taken at the west port

  // Sampled at the edge that closes the cycle, so a beat taken in cycle 0 is in the input register
  // in cycle 1.
  always @(posedge sample_clk) begin
    if (latency_watch && tcp_valid === 1'b1 && tcp_ready === 1'b1) begin
      longint first;
      longint count;
      first = latency_bytes[tcp_conn];
      count = longint'($countones(tcp_keep));
      foreach (latency_cases[i])
        if (latency_cases[i].conn == int'(tcp_conn) && latency_cases[i].taken < 0 &&
            latency_cases[i].header_end >= first && latency_cases[i].header_end < first + count)
          latency_cases[i].taken = cycle;
      latency_bytes[tcp_conn] = first + count;
    end
  end

  // Registers the PDU appended at stream offset start, with HLEN and the header digest flag read
  // from its own bytes.
  function automatic void latency_expect(int conn, longint start, string label, bit measured);
    conn_stream stream;
    latency_case_t entry;
    int index;
    octet_t flags;
    stream = mux.streams[conn];
    index = int'(start - stream.base);
    flags = stream.bytes[index + 1];
    entry.conn = conn;
    entry.label = label;
    entry.measured = measured;
    entry.header_end = start + longint'(stream.bytes[index + 2]) + (flags[0] ? 4 : 0) - 1;
    entry.taken = -1;
    latency_cases.push_back(entry);
  endfunction

  // One PDU alone at the west port. A capsule first moves the stream to the lane and drains. With
  // first_bytes set, the PDU's first bytes end one segment and the rest comes in the next one,
  // after gap idle cycles. With parity 0 or 1 the PDU's first beat is taken in a cycle of that
  // parity, which sets the slot phase of the connection-state macros.
  task automatic latency_case(int conn, int lane, bit capsule, int ttag, int first_bytes, int gap, string label,
                              int parity = -1);
    conn_stream stream;
    longint start;
    octets_t pdu;
    octets_t rest;
    stream = mux.streams[conn];

    // lane alignment
    start = stream.base + stream.bytes.size();
    align_conn(conn, lane);
    latency_expect(conn, start, $sformatf("capsule before the PDU from lane %0d", lane), 0);
    stream.plan.push_back(int'(stream.base + stream.bytes.size() - start));
    wait_west_idle();
    drain();

    // PDU under test
    if (parity >= 0)
      while ((cycle + 1) % 2 != longint'(parity))
        @(posedge clk);
    if (capsule)
      pdu = build_pdu(h2c_capsule(conn, 64, 0), rng);
    else
      pdu = build_h2c(rng, 16'h1A00 + 16'(ttag), 16'(ttag), 0, 96, conn_hd[conn], conn_dd[conn], 0, 1);
    start = stream.base + stream.bytes.size();
    if (first_bytes == 0) begin
      append(conn, pdu);
      latency_expect(conn, start, label, 1);
      stream.plan.push_back(pdu.size());
    end else if (gap == 0) begin
      append(conn, pdu);
      latency_expect(conn, start, label, 1);
      stream.plan.push_back(first_bytes);
      stream.plan.push_back(pdu.size() - first_bytes);
    end else begin
      rest = pdu[first_bytes:$];
      pdu = pdu[0:first_bytes - 1];
      append(conn, pdu);
      latency_expect(conn, start, label, 1);
      stream.plan.push_back(first_bytes);
      wait_west_idle();
      repeat (gap) @(posedge clk);
      append(conn, rest);
      stream.plan.push_back(rest.size());
    end
    wait_west_idle();
    drain();
  endtask

  // Review L2: the admission decision must follow the beat that completes the header, header
  // digest included, by at most 8 cycles without contention. Each PDU is alone at the west port
  // with every ready input high. Connection 6 has both digests, connection 4 the data digest only.
  // The lane-60 PDUs whose rest follows at once are sent in both slot phases of the
  // connection-state macros. After this run's reset the macros take writes in odd cycles.
  task automatic decision_latency();
    int pair[$];
    pair = '{4, 6};
    mux.set_active(pair);
    mux.shuffle = 0;
    dma_mode = READY_ALWAYS;
    cap_mode = READY_ALWAYS;
    evt_mode = READY_ALWAYS;
    dma_force_low = 0;
    cap_force_low = 0;
    evt_force_low = 0;
    for (int k = 0; k < 5; k++)
      issue_r2t(6, 420 + k, 16'h1A00 + 16'(420 + k), 0, 96);
    for (int k = 0; k < 3; k++)
      issue_r2t(4, 430 + k, 16'h1A00 + 16'(430 + k), 0, 96);
    wait_r2t_idle();
    wait_west_idle();
    drain();
    foreach (pair[i])
      latency_bytes[pair[i]] = mux.streams[pair[i]].sent;
    latency_cases.delete();
    latency_watch = 1;

    latency_case(6, 0, 0, 420, 0, 0, "connection 6, H2C data from lane 0");
    latency_case(6, 40, 0, 421, 0, 0, "connection 6, H2C data from lane 40, header digest in the next word");
    latency_case(4, 40, 0, 430, 0, 0, "connection 4, H2C data from lane 40, no header digest");
    latency_case(6, 60, 0, 422, 4, 0, "connection 6, H2C data from lane 60, rest in the next segment at once", 0);
    latency_case(6, 60, 0, 423, 4, 20, "connection 6, H2C data from lane 60, rest in the next segment 20 cycles later");
    latency_case(4, 60, 0, 431, 4, 0, "connection 4, H2C data from lane 60, no header digest, rest in the next segment at once",
                 0);
    latency_case(6, 60, 0, 424, 4, 0,
                 "connection 6, H2C data from lane 60, rest in the next segment at once, first part in a write slot", 1);
    latency_case(4, 60, 0, 432, 4, 0,
                 "connection 4, H2C data from lane 60, no header digest, rest in the next segment at once, first part in a write slot",
                 1);
    latency_case(6, 0, 1, 0, 0, 0, "connection 6, command capsule from lane 0, header digest in the next word");
    latency_watch = 0;

    // every header left the west port
    foreach (latency_cases[i])
      if (latency_cases[i].taken < 0)
        bench_fail($sformatf("the west port never took the header's last byte: %s", latency_cases[i].label));
  endtask

  // Review P3: connection 0 sends a three-beat segment that ends with the
  // header of its second PDU, connection 1 a two-beat segment, and connection
  // 0 resumes with the payload of the open PDU, all at full rate. Then again
  // with dma_ready low and filler PDUs of connection 2 ahead, so that the
  // resumed beat is the last one the block can take. The bench cannot see
  // the tracker, so the filler count is found by trial: the right count stops
  // the west port at the first beat after the resumed segment. The last pass
  // keeps dma_ready low for only four cycles after the resumed beat.
  task automatic stale_state_x_y_x();
    int capacity;
    int fillers;
    int stop;
    int filler[$];
    bit [31:0] filler_offset;
    capacity = 0;
    filler_offset = 0;
    range_list(filler, 2, 1);
    x_y_x_pass(0, 0, 0, filler_offset, stop);

    // complete 128-byte PDUs the block takes with dma_ready low
    issue_r2t(2, 216, 16'h0D02, 0, 32'(100 * 300));
    wait_r2t_idle();
    mux.set_active(filler);
    align_conn(2, 0);
    wait_west_idle();
    drain();
    dma_force_low = 1;
    for (int k = 0; k < 40; k++) begin
      append(2, build_h2c(rng, 16'h0D02, 216, filler_offset, 100, conn_hd[2], conn_dd[2]));
      filler_offset += 100;
    end
    stop = 0;
    for (int spent = 0; spent < 5000 && stop < 100; spent++) begin
      @(posedge clk);
      stop = (tcp_valid === 1'b1 && tcp_ready !== 1'b1) ? stop + 1 : 0;
    end
    foreach (model.all[i])
      if (model.all[i].conn == 2 && model.all[i].ttag() == 10'd216 && model.all[i].complete && !model.all[i].resolved())
        capacity++;
    $display("with dma_ready low the block takes %0d complete 128-byte PDUs", capacity);
    dma_force_low = 0;
    wait_west_idle();
    drain();

    fillers = capacity - 3;
    for (int attempt = 0; attempt < 4; attempt++) begin
      x_y_x_pass(1 + attempt, fillers, 1, filler_offset, stop);
      $display("X, Y, X behind %0d filler PDUs: the west port stopped %0d beats after the resumed one", fillers, stop);
      if (stop == 1)
        break;
      fillers += (stop < 1) ? -1 : 1;
    end
    if (stop != 1)
      bench_fail("no filler count made the resumed beat of connection 0 the last one the block takes");
    x_y_x_pass(6, fillers, 0, filler_offset, stop);
  endtask

  // Where the west port stopped, counted in beats from the resumed one: 0
  // at it, 1 at the first beat after it, -1 before it, 2 later or not at all
  function automatic int x_y_x_stop();
    if (!(tcp_valid === 1'b1 && tcp_ready !== 1'b1))
      return 2;
    if (tcp_conn == 8'd2)
      return tcp_sos === 1'b1 ? 1 : 2;
    if (tcp_conn == 8'd0 && tcp_sos === 1'b1 && tcp_eos === 1'b1 && tcp_keep[0] === 1'b1)
      return 0;
    return -1;
  endfunction

  // One X, Y, X pass on its own tags, behind the given number of fillers
  task automatic x_y_x_pass(int pass, int fillers, bit with_tail, ref bit [31:0] filler_offset, output int stop);
    int pair[$];
    int all3[$];
    int filler[$];
    int tag;
    int held;
    pdu_rec second;
    range_list(pair, 0, 2);
    range_list(all3, 0, 3);
    range_list(filler, 2, 1);
    tag = 240 + 2 * pass;
    mux.set_active(pair);
    align_conn(0, 0);
    align_conn(1, 0);
    wait_west_idle();
    issue_r2t(0, tag, 16'h0D00, 0, 2 * 104);
    issue_r2t(1, tag + 1, 16'h0D01, 0, 104);
    wait_r2t_idle();
    drain();
    if (fillers > 0) begin
      mux.set_active(filler);
      dma_force_low = 1;
      for (int k = 0; k < fillers; k++) begin
        append(2, build_h2c(rng, 16'h0D02, 216, filler_offset, 100, conn_hd[2], conn_dd[2]));
        filler_offset += 100;
      end
      wait_west_idle();
      repeat (50) @(posedge clk);
    end

    mux.set_active(all3);
    hold_conn(0);
    hold_conn(1);
    hold_conn(2);
    append(0, build_h2c(rng, 16'h0D00, 16'(tag), 0, 104, conn_hd[0], conn_dd[0]));
    append(0, build_h2c(rng, 16'h0D00, 16'(tag), 104, 104, conn_hd[0], conn_dd[0], 0, 1));
    append(1, build_h2c(rng, 16'h0D01, 16'(tag + 1), 0, 104, conn_hd[1], conn_dd[1], 0, 1));
    mux.streams[0].plan.push_back(3 * 64);
    mux.streams[0].plan.push_back(64);
    mux.streams[1].plan.push_back(2 * 64);
    mux.set_active(all3);
    release_conn(0);
    release_conn(1);

    stop = 2;
    if (fillers > 0) begin
      // wait until the resumed beat is taken, or the port stops before it
      held = 0;
      while (mux.streams[0].pending() != 0 || seg_conn == 0 || seg_conn == 1) begin
        @(posedge clk);
        held = (tcp_valid === 1'b1 && tcp_ready !== 1'b1) ? held + 1 : 0;
        if (held >= 100) begin
          stop = x_y_x_stop();
          break;
        end
      end
      if (held < 100) begin
        if (with_tail) begin
          // The tail starts with a one-beat segment, so that where the port
          // stops does not depend on how the tail happens to be cut.
          append(2, build_h2c(rng, 16'h0D02, 216, filler_offset, 100, conn_hd[2], conn_dd[2]));
          mux.streams[2].plan.push_back(int'(mux.streams[2].bytes_for_beats(1)));
          filler_offset += 100;
          release_conn(2);
          held = 0;
          for (int spent = 0; spent < 300 && held < 100; spent++) begin
            @(posedge clk);
            held = (tcp_valid === 1'b1 && tcp_ready !== 1'b1) ? held + 1 : 0;
          end
          stop = x_y_x_stop();
        end else begin
          repeat (4) @(posedge clk);
        end
      end
      dma_force_low = 0;
    end
    if (hold_count[2] > 0)
      release_conn(2);
    wait_west_idle();
    drain();
    second = find_pdu(0, tag, 104);
    if (second == null || !second.dma_done)
      bench_fail($sformatf("second PDU of connection 0 (X, Y, X behind %0d fillers) not released with its payload", fillers));
  endtask
  // Review: 64-byte PDUs that fill one stream word from lane 0, and PDUs
  // whose header and header digest end exactly at the end of a word, on the
  // four digest settings and in one-beat and two-beat segments.
  task automatic word_edge_pdus();
    int group[$];
    int released_before[8];
    int expected[8];
    int tag;
    int offset[8];
    int data_len;
    int header;
    for (int g = 0; g < 4; g++)
      group.push_back(2 * g);
    mux.set_active(group);
    mux.mode = CUT_BEATS;
    mux.seg_min = 1;
    mux.seg_max = 2;
    mux.shuffle = 1;
    foreach (group[i]) begin
      int c;
      c = group[i];
      issue_r2t(c, 224 + c, 16'h0E00 + 16'(c), 0, 32'(64 * 1024));
      offset[c] = 0;
      expected[c] = 0;
      released_before[c] = east_pdus[c];
    end
    wait_r2t_idle();
    foreach (group[i]) begin
      int c;
      c = group[i];
      tag = 224 + c;
      header = HLEN_H2CDATA + (conn_hd[c] ? 4 : 0);

      // one-word PDUs from lane 0
      align_conn(c, 0);
      expected[c]++;
      data_len = 64 - header - (conn_dd[c] ? 4 : 0);
      for (int k = 0; k < 6; k++) begin
        append(c, build_h2c(rng, 16'h0E00 + 16'(c), 16'(tag), 32'(offset[c]), data_len, conn_hd[c], conn_dd[c]));
        offset[c] += data_len;
        expected[c]++;
      end
      if (!conn_hd[c])
        append(c, build_term(rng, 16'(c), 64 - HLEN_TERM));

      // H2C data header ending at lane 63
      align_conn(c, 64 - header);
      append(c, build_h2c(rng, 16'h0E00 + 16'(c), 16'(tag), 32'(offset[c]), 100, conn_hd[c], conn_dd[c]));
      offset[c] += 100;
      expected[c] += 2;

      // capsule header ending at lane 63, with data and without
      align_conn(c, (128 - HLEN_CAPSULE - (conn_hd[c] ? 4 : 0)) % 64);
      add(c, h2c_capsule(c, 40, 0));
      expected[c] += 2;
      align_conn(c, (128 - HLEN_CAPSULE - (conn_hd[c] ? 4 : 0)) % 64);
      add(c, h2c_capsule(c, 0, 0));
      expected[c]++;
    end
    wait_west_idle();
    drain();
    foreach (group[i])
      if (east_pdus[group[i]] - released_before[group[i]] != expected[group[i]])
        bench_fail($sformatf("connection %0d released %0d PDUs at word edges, expected %0d", group[i],
                             east_pdus[group[i]] - released_before[group[i]], expected[group[i]]));
  endtask

  // BANKS
  // Review R4: three-beat segments of two-beat PDUs and five-beat PDUs, at
  // full rate. S5: two connections resuming long PDUs alternately.
  task automatic test_banks();
    int conns[$];
    int pair[$];
    int per_conn;
    int worst;

    per_conn = 24;
    range_list(conns, 0, 16);
    power_on_reset();
    open_mixed(conns, 2048, 16'hFFFF, 1, 1);
    mux.set_active(conns);
    mux.mode = CUT_BEATS;

    // credit for every part, issued ahead
    foreach (conns[i]) begin
      issue_r2t(conns[i], 4 * conns[i] + 1, 16'(4 * conns[i] + 1), 0, 96 * per_conn);
      issue_r2t(conns[i], 4 * conns[i] + 2, 16'(4 * conns[i] + 2), 0, 288 * per_conn);
    end
    issue_r2t(0, 3, 16'h0003, 0, 3 * 16000 + 96);
    issue_r2t(1, 7, 16'h0007, 0, 3 * 16000 + 128);
    wait_r2t_idle();
    repeat (20) @(posedge clk);

    // part 1: 128-byte PDUs in three-beat segments
    mux.seg_min = 3;
    mux.seg_max = 3;
    west_phase = 1;
    foreach (conns[i])
      for (int k = 0; k < per_conn; k++)
        append(conns[i], build_h2c(rng, 16'(4 * conns[i] + 1), 16'(4 * conns[i] + 1), 32'(96 * k), 96));
    wait_west_idle();

    // part 2: 320-byte PDUs in two-beat segments
    repeat (300) @(posedge clk);
    mux.seg_min = 2;
    mux.seg_max = 2;
    west_phase = 2;
    foreach (conns[i])
      for (int k = 0; k < per_conn; k++)
        append(conns[i], build_h2c(rng, 16'(4 * conns[i] + 2), 16'(4 * conns[i] + 2), 32'(288 * k), 288));
    wait_west_idle();

    // part 3: two connections resume long PDUs in turn, and a 128-byte PDU moves
    // the second connection's long PDUs one bank pair along
    range_list(pair, 0, 2);
    mux.set_active(pair);
    repeat (300) @(posedge clk);
    west_phase = 3;
    append(1, build_h2c(rng, 16'h0007, 7, 0, 96));
    for (int k = 0; k < 3; k++) begin
      append(0, build_h2c(rng, 16'h0003, 3, 32'(16000 * k), 16000));
      append(1, build_h2c(rng, 16'h0007, 7, 32'(96 + 16000 * k), 16000));
    end
    append(0, build_h2c(rng, 16'h0003, 3, 32'(3 * 16000), 96));
    wait_west_idle();
    west_phase = 0;
    mux.set_active(conns);
    drain();

    worst = 1000;
    for (int part = 1; part <= 3; part++) begin
      $display("banks part %0d: %0d beats in %0d cycles from cycle %0d, %0d per 1,000, %0d cycles stalled by tcp_ready (first at %0d), %0d idle",
               part, phase_beats[part], phase_last[part] - phase_first[part] + 1, phase_first[part], phase_rate(part),
               phase_stall[part], phase_first_stall[part], phase_idle[part]);
      if (phase_rate(part) < worst)
        worst = phase_rate(part);
      if (phase_rate(part) < 1000)
        bench_fail($sformatf("banks part %0d runs at %0d beats per 1,000 cycles, below full rate", part, phase_rate(part)));
    end
    $display("FIGURE bank_beats_per_kcycle %0d", worst);
    shared_word_pages();
    lane_rates(2, '{20, 44, 60}, 4);
    lane_rates(3, '{12, 44, 60}, 13);
    switch_rates();
    spill_pair_after_reset();
  endtask

  // Every PDU here ends inside a word that the next one starts in, so some
  // beats need the ending PDU's next page and the new PDU's first page
  // together. dma_ready stays low until the tracker is full, so every page
  // is still held when later pages are handed out.
  task automatic shared_word_pages();
    int single[$];
    int length;
    int released_before;
    bit [31:0] offset;
    range_list(single, 2, 1);
    mux.set_active(single);
    mux.seg_min = 1;
    mux.seg_max = 4;
    align_conn(2, 0);
    wait_west_idle();
    drain();
    issue_r2t(2, 11, 16'h0B0B, 0, 32'(64 * 1024));
    wait_r2t_idle();
    released_before = east_pdus[2];
    dma_force_low = 1;
    offset = 0;
    for (int k = 0; k < 40; k++) begin
      length = rng.range(2, 7) * 64 - 32;
      length += rng.range(-24, 24);
      append(2, build_h2c(rng, 16'h0B0B, 11, offset, length));
      offset += length;
    end
    repeat (1500) @(posedge clk);
    dma_force_low = 0;
    wait_west_idle();
    drain();
    if (east_pdus[2] - released_before != 40)
      bench_fail($sformatf("%0d of 40 PDUs that share words released", east_pdus[2] - released_before));
  endtask

  // 128-byte H2C data PDUs with both digests, all starting at one lane, for
  // three lanes in turn, each lane a west phase of its own. A lead-in PDU moves
  // every stream to the lane and leaves with the first bytes of the next PDU as
  // one unmeasured segment, so every measured segment is segment_beats full
  // beats. The last PDU of each train is padded to a whole number of segments,
  // since a shorter segment at the end would not be a steady one.
  task automatic lane_rates(int segment_beats, int lanes[3], int first_phase);
    int     conns[$];
    int     per_conn;
    int     lead_plen[3][16];
    int     last_plen[3][16];
    int     lead_bytes[3][16];
    longint measured_words[3];
    int     released_before[16];
    int     dropped_before[16];
    int     worst;
    string  segments;
    string  figure;

    per_conn = 24;
    range_list(conns, 0, 16);
    mux.set_active(conns);
    mux.mode = CUT_BEATS;
    mux.seg_min = segment_beats;
    mux.seg_max = segment_beats;
    dma_mode = READY_ALWAYS;

    // PDU lengths for every lane
    measured_words = '{default: 0};
    foreach (conns[i]) begin
      int conn;
      longint at;
      conn = conns[i];
      at = mux.streams[conn].base + mux.streams[conn].bytes.size();
      for (int round = 0; round < 3; round++) begin
        longint from;
        longint first_word;
        int plen;
        from = at;
        lead_plen[round][conn] = 128 + (lanes[round] - int'(at % 64) + 64) % 64;
        at += lead_plen[round][conn];
        first_word = at / 64 + 1;
        lead_bytes[round][conn] = int'(64 * first_word - from);
        at += 128 * (per_conn - 1);
        plen = 128 + int'((64 - (at + 128) % 64) % 64);
        while (((at + plen) / 64 - first_word) % segment_beats != 0)
          plen += 64;
        last_plen[round][conn] = plen;
        at += plen;
        measured_words[round] += at / 64 - first_word;
      end
      released_before[conn] = east_pdus[conn];
      dropped_before[conn] = 0;
      for (int reason = 0; reason < 16; reason++)
        dropped_before[conn] += drops_of[conn][reason];
    end

    // Credit for every lane is issued ahead. Each phase has 64 tags of its
    // own from tag 256 on, clear of credit that the earlier parts still hold
    // (tag 11).
    for (int round = 0; round < 3; round++)
      foreach (conns[i]) begin
        int ttag;
        int data_total;
        ttag = 64 * (first_phase + round) + 4 * conns[i] + 1;
        data_total = lead_plen[round][conns[i]] + 128 * (per_conn - 1) + last_plen[round][conns[i]] -
                     (per_conn + 1) * (HLEN_H2CDATA + 8);
        issue_r2t(conns[i], ttag, 16'(ttag), 0, 32'(data_total));
      end
    wait_r2t_idle();
    repeat (20) @(posedge clk);

    for (int round = 0; round < 3; round++) begin
      // lead-in
      pause_after_plans = 1;
      foreach (conns[i]) begin
        int conn;
        int ttag;
        bit [31:0] offset;
        conn = conns[i];
        ttag = 64 * (first_phase + round) + 4 * conn + 1;
        offset = 0;
        mux.streams[conn].plan.push_back(lead_bytes[round][conn]);
        for (int k = 0; k <= per_conn; k++) begin
          int data_len;
          data_len = (k == 0 ? lead_plen[round][conn] : k == per_conn ? last_plen[round][conn] : 128) - HLEN_H2CDATA - 8;
          append(conn, build_h2c(rng, 16'(ttag), 16'(ttag), offset, data_len, 1, 1, 0, k == per_conn));
          offset += 32'(data_len);
        end
      end
      while (west_run)
        @(posedge clk);
      repeat (300) @(posedge clk);

      // measured train
      west_phase = first_phase + round;
      west_run = 1;
      wait_west_idle();
      west_phase = 0;
    end
    drain();

    // figures
    segments = segment_beats == 2 ? "" : $sformatf(" in %0d-beat segments", segment_beats);
    figure = segment_beats == 2 ? "lane" : $sformatf("lane%0d", segment_beats);
    worst = 1000;
    for (int round = 0; round < 3; round++) begin
      int phase;
      int rate;
      phase = first_phase + round;
      rate = phase_rate(phase);
      $display("banks lane %0d%s: %0d beats in %0d cycles from cycle %0d, %0d per 1,000, %0d cycles stalled by tcp_ready (first at %0d), %0d idle",
               lanes[round], segments, phase_beats[phase], phase_last[phase] - phase_first[phase] + 1, phase_first[phase],
               rate, phase_stall[phase], phase_first_stall[phase], phase_idle[phase]);
      if (rate < worst)
        worst = rate;
      if (rate < 1000)
        bench_fail($sformatf("128-byte PDUs at start lane %0d%s run at %0d beats per 1,000 cycles, below full rate",
                             lanes[round], segments, rate));
      if (phase_beats[phase] != measured_words[round])
        bench_fail($sformatf("lane %0d%s phase counted %0d steady beats, expected %0d", lanes[round], segments,
                             phase_beats[phase], measured_words[round]));
    end
    $display("FIGURE %s_beats_per_kcycle %0d", figure, worst);

    // every PDU released, none dropped
    foreach (conns[i]) begin
      int conn;
      int dropped;
      conn = conns[i];
      dropped = -dropped_before[conn];
      for (int reason = 0; reason < 16; reason++)
        dropped += drops_of[conn][reason];
      if (dropped != 0 || east_pdus[conn] - released_before[conn] != 3 * (per_conn + 1))
        bench_fail($sformatf("connection %0d: %0d lane PDUs%s released and %0d dropped, expected %0d and 0", conn,
                             east_pdus[conn] - released_before[conn], segments, dropped, 3 * (per_conn + 1)));
    end
  endtask

  // Review F1: connection A, header digest on, sends 128-byte H2C data PDUs
  // from lane 40, 44 or 60, and connection B sends them from lane 0, in
  // two-beat segments taken A, B, A, B. B has the header digest off in the
  // first three phases and on in the last three.
  task automatic switch_rates();
    int a_conns[$];
    int b_off[$];
    int b_on[$];
    int lanes[3];
    int worst;

    lanes = '{40, 44, 60};
    range_list(a_conns, 16, 6);
    range_list(b_off, 22, 3);
    range_list(b_on, 25, 3);
    open_mixed(a_conns, 2048, 16'hFFFF, 1, 1);
    open_mixed(b_off, 2048, 16'hFFFF, 0, 1);
    open_mixed(b_on, 2048, 16'hFFFF, 1, 1);
    mux.mode = CUT_BEATS;
    mux.seg_min = 2;
    mux.seg_max = 2;
    dma_mode = READY_ALWAYS;

    worst = 1000;
    for (int pair = 0; pair < 6; pair++) begin
      int rate;
      switch_pair(7 + pair, a_conns[pair], lanes[pair % 3], pair < 3 ? b_off[pair] : b_on[pair - 3], 600 + 2 * pair,
                  rate);
      if (rate < worst)
        worst = rate;
    end
    $display("FIGURE switch_beats_per_kcycle %0d", worst);
  endtask

  // PDU lengths that take a fresh stream to the lane with a lead-in PDU,
  // then count 128-byte PDUs, the last of them stretched to end on a word
  // edge after an even number of words. The lead-in segment ends with the
  // word in which the first 128-byte PDU starts, or just before it at lane 0.
  function automatic void plan_train(int conn, int lane, int count, ref int plens[$], ref longint lead_bytes,
                                     ref longint words);
    longint at;
    longint from;
    longint first_word;
    int plen;
    at = mux.streams[conn].base + mux.streams[conn].bytes.size();
    from = at;
    plens.delete();
    plens.push_back(128 + (lane - int'(at % 64) + 64) % 64);
    at += plens[0];
    first_word = (at + 63) / 64;
    lead_bytes = 64 * first_word - from;
    for (int k = 1; k < count; k++) begin
      plens.push_back(128);
      at += 128;
    end
    plen = 128 + int'((64 - (at + 128) % 64) % 64);
    if (((at + plen) / 64 - first_word) % 2 == 1)
      plen += 64;
    plens.push_back(plen);
    at += plen;
    words = at / 64 - first_word;
  endfunction

  task automatic load_train(input int conn, input int lane, input int ttag, input int count, output longint words);
    int plens[$];
    longint lead_bytes;
    int overhead;
    int total;
    bit [31:0] offset;

    overhead = HLEN_H2CDATA + (conn_hd[conn] ? 4 : 0) + (conn_dd[conn] ? 4 : 0);
    plan_train(conn, lane, count, plens, lead_bytes, words);
    total = 0;
    foreach (plens[k])
      total += plens[k] - overhead;
    issue_r2t(conn, ttag, 16'(ttag), 0, 32'(total));
    wait_r2t_idle();

    mux.streams[conn].plan.push_back(int'(lead_bytes));
    offset = 0;
    foreach (plens[k]) begin
      int data_len;
      data_len = plens[k] - overhead;
      append(conn, build_h2c(rng, 16'(ttag), 16'(ttag), offset, data_len, conn_hd[conn], conn_dd[conn], 0,
                             k == plens.size() - 1));
      offset += 32'(data_len);
    end
  endtask

  task automatic switch_pair(input int phase, input int conn_a, input int lane_a, input int conn_b, input int ttag,
                             output int rate);
    int pair[$];
    int count;
    longint words_a;
    longint words_b;
    int released_before[2];
    int dropped[2];

    count = 24;
    pair = {conn_a, conn_b};
    foreach (pair[i]) begin
      released_before[i] = east_pdus[pair[i]];
      dropped[i] = 0;
      for (int reason = 0; reason < 16; reason++)
        dropped[i] -= drops_of[pair[i]][reason];
    end

    // lead-in
    mux.set_active(pair);
    hold_conn(conn_a);
    hold_conn(conn_b);
    load_train(conn_a, lane_a, ttag, count, words_a);
    load_train(conn_b, 0, ttag + 1, count, words_b);
    pause_after_plans = 1;
    release_conn(conn_a);
    release_conn(conn_b);
    while (west_run)
      @(posedge clk);
    repeat (300) @(posedge clk);

    // measured trains
    west_phase = phase;
    west_run = 1;
    wait_west_idle();
    west_phase = 0;
    drain();

    rate = phase_rate(phase);
    $display("banks switch %0d (lane %0d, header digest 1) and %0d (lane 0, header digest %0d): %0d beats in %0d cycles from cycle %0d, %0d per 1,000, %0d cycles stalled by tcp_ready (first at %0d), %0d idle, %0d connection switches",
             conn_a, lane_a, conn_b, conn_hd[conn_b], phase_beats[phase],
             phase_last[phase] - phase_first[phase] + 1, phase_first[phase], rate, phase_stall[phase],
             phase_first_stall[phase], phase_idle[phase], phase_switches[phase]);
    if (rate < 1000)
      bench_fail($sformatf("connections %0d (lane %0d) and %0d (lane 0) switching every two beats run at %0d beats per 1,000 cycles, below full rate",
                           conn_a, lane_a, conn_b, rate));
    if (phase_beats[phase] != words_a + words_b)
      bench_fail($sformatf("switch phase %0d counted %0d steady beats, expected %0d", phase, phase_beats[phase],
                           words_a + words_b));
    if (phase_switches[phase] < (words_a < words_b ? words_a : words_b) - 1)
      bench_fail($sformatf("switch phase %0d changed connection %0d times in %0d two-beat segments", phase,
                           phase_switches[phase], phase_beats[phase] / 2));

    // every PDU released, none dropped
    foreach (pair[i]) begin
      for (int reason = 0; reason < 16; reason++)
        dropped[i] += drops_of[pair[i]][reason];
      if (dropped[i] != 0 || east_pdus[pair[i]] - released_before[i] != count + 1)
        bench_fail($sformatf("connection %0d: %0d switch PDUs released and %0d dropped, expected %0d and 0", pair[i],
                             east_pdus[pair[i]] - released_before[i], dropped[i], count + 1));
    end
  endtask

  // Both words of one request spill together into the empty write buffer.
  // After a core reset connection y sends the first two words of a 160-byte
  // PDU (banks 0 and 1), then x five words of a 288-byte PDU (banks 2, 3, 0,
  // 1 and 2) whose last one also starts a 200-byte PDU in bank 3, then y its
  // next word, which ends its PDU in bank 2 and starts another in bank 3.
  // When x's last word is taken in a write slot, y's request finds both banks
  // held and both of its words spill. The slots run from the end of the
  // reset, so the case runs twice, a cycle apart.
  task automatic spill_pair_after_reset();
    int released_pdus;
    released_pdus = 0;
    for (int attempt = 0; attempt < 2; attempt++) begin
      int x;
      int y;
      int ttag;
      int order[$];
      int released_before[2];
      longint released;
      x = 40 + 2 * attempt;
      y = x + 1;
      ttag = 200 + 2 * attempt;
      quiet_core_reset(released);
      range_list(order, x, 2);
      open_mixed(order, 2048, 16'hFFFF, 1, 1);
      issue_r2t(x, ttag, 16'(ttag), 0, 256 + 168);
      issue_r2t(y, ttag + 1, 16'(ttag + 1), 0, 128 + 168);
      wait_r2t_idle();
      released_before = '{east_pdus[x], east_pdus[y]};

      hold_conn(x);
      hold_conn(y);
      append(y, build_h2c(rng, 16'(ttag + 1), 16'(ttag + 1), 0, 128));
      append(y, build_h2c(rng, 16'(ttag + 1), 16'(ttag + 1), 128, 168, 1, 1, 0, 1));
      append(x, build_h2c(rng, 16'(ttag), 16'(ttag), 0, 256));
      append(x, build_h2c(rng, 16'(ttag), 16'(ttag), 256, 168, 1, 1, 0, 1));
      mux.streams[y].plan.push_back(128);
      mux.streams[y].plan.push_back(128);
      mux.streams[x].plan.push_back(320);
      order = '{y, x};
      mux.set_active(order);
      if (cycle >= released + 1500)
        bench_fail("spill pair set-up took more than 1,500 cycles after the reset");
      while (cycle < released + 1500 + attempt)
        @(posedge clk);
      release_conn(x);
      release_conn(y);
      wait_west_idle();
      drain(2000);
      released_pdus += east_pdus[x] - released_before[0] + east_pdus[y] - released_before[1];
    end
    $display("spill pair after reset: %0d of 8 PDUs released", released_pdus);
    if (released_pdus != 8)
      bench_fail($sformatf("%0d of 8 PDUs released where both words of a request spill", released_pdus));
  endtask

  // OVERFLOW
  // Review R2: more connections with open PDUs than pages allow, with the
  // overflow drop and its event. S4: an open PDU needs a page when only open
  // PDUs hold pages, so it is dropped NOSPACE and the west port goes on.
  task automatic test_overflow();
    int conns[$];
    int nospace_before;
    range_list(conns, 0, 24);
    power_on_reset();
    open_mixed(conns, 2048, 16'hFFFF, 1, 1);
    mux.set_active(conns);
    mux.mode = CUT_BEATS;
    mux.seg_min = 2;
    mux.seg_max = 2;

    for (int c = 0; c < 4; c++)
      start_transfer(c, 4 * c, 16608 + 96);
    for (int c = 0; c < 3; c++) begin
      append_h2c(c, 16608);
      mux.streams[c].plan.push_back(256 * 64);
      while (mux.streams[c].plan.size() != 0)
        @(posedge clk);
      hold_conn(c);
    end
    while (seg_conn >= 0)
      @(posedge clk);
    repeat (100) @(posedge clk);
    nospace_before = model.stat_dropped[RSN_NOSPACE];
    append_h2c(3, 16608);
    append_h2c(3, 96);
    wait_conn_quiet(3);
    repeat (200) @(posedge clk);
    for (int c = 0; c < 3; c++) begin
      release_conn(c);
      append_h2c(c, 96);
    end
    wait_west_idle();
    drain();
    if (model.stat_dropped[RSN_NOSPACE] != nospace_before + 1)
      bench_fail($sformatf("%0d NOSPACE drops when the fourth 16 KB PDU overran staging, expected 1",
                           model.stat_dropped[RSN_NOSPACE] - nospace_before));

    // 24 connections each hold half of a 4 KB PDU, then all go on together
    nospace_before = model.stat_dropped[RSN_NOSPACE];
    foreach (conns[i]) begin
      start_transfer(conns[i], 4 * conns[i] + 1, 2 * 4032);
      append_h2c(conns[i], 4032);
      append_h2c(conns[i], 4032);
      mux.streams[conns[i]].plan.push_back(2048);
    end
    wait_west_idle();
    drain();
    if (model.stat_dropped[RSN_NOSPACE] == nospace_before)
      bench_fail("no NOSPACE drop when 24 open 4 KB PDUs overran staging");

    teardown_on_header_segment(20);
    page_probe();
    teardown_in_header(20);
    page_probe();
    commands_on_open_pdu(16);
    page_probe();
    open_with_header_queued(16, 17);
    page_probe();
    last_page_bank_choice();
  endtask

  // Review I4: the east port is held while connection 17 sends 24 to 26
  // complete 128-byte PDUs, which fill the tracker. Connection 16 then sends
  // a 33-byte PDU and the first 95 bytes of a PDU on a tag without credit,
  // whose header is complete in the word where the first one ends, so its
  // record waits for the first one's completion record. An open command
  // follows at once. The open ends the second PDU, which must be dropped
  // with its event, and a PDU with credit after the open must be released,
  // not given the ended PDU's TAG decision.
  task automatic open_with_header_queued(int conn, int filler);
    int pair[$];
    range_list(pair, conn, 1);
    pair.push_back(filler);
    mux.set_active(pair);
    for (int fill = 24; fill <= 26; fill++) begin
      pdu_rec first;
      pdu_rec ended;
      pdu_rec after;
      bit [15:0] cid;
      cid = 16'h0E40 + 16'(fill);
      if (model.credit[202].valid)
        bench_fail("bench: tag 202 holds credit before the open with a header queued");
      align_conn(conn, 0);
      align_conn(filler, 0);
      wait_conn_quiet(conn);
      wait_conn_quiet(filler);
      drain();
      issue_r2t(filler, 200, cid, 0, 32'(96 * fill));
      issue_r2t(conn, 201, cid, 0, 1);
      issue_r2t(conn, 203, cid, 0, 96);
      wait_r2t_idle();

      dma_force_low = 1;
      for (int k = 0; k < fill; k++)
        append(filler, build_h2c(rng, cid, 200, 32'(96 * k), 96, conn_hd[filler], conn_dd[filler], 0, k == fill - 1));
      for (int wait_cycles = 0; wait_cycles < 300 && mux.streams[filler].pending() != 0; wait_cycles++)
        @(posedge clk);
      fork
        begin
          append(conn, build_h2c(rng, cid, 201, 0, 1, conn_hd[conn], conn_dd[conn], 0, 1));
          append(conn, build_h2c(rng, cid, 202, 0, 504, conn_hd[conn], conn_dd[conn], 0, 1));
          mux.streams[conn].plan.push_back(128);
          while (mux.streams[conn].plan.size() != 0)
            @(posedge clk);
          hold_conn(conn);
          wait_segment_clear(conn, 1);
          discard_stream(conn);
          model.abandon_open(conn);
          release_conn(conn);
          conn_command(conn, CMD_OPEN);
        end
        begin
          repeat (600) @(posedge clk);
          dma_force_low = 0;
        end
      join

      append(conn, build_h2c(rng, cid, 203, 0, 96, conn_hd[conn], conn_dd[conn], 0, 1));
      wait_conn_quiet(conn);
      wait_conn_quiet(filler);
      drain();
      first = find_pdu(conn, 201, 0);
      ended = find_pdu(conn, 202, 0);
      after = find_pdu(conn, 203, 0);
      if (first == null || !first.dma_done)
        bench_fail($sformatf("open with a header queued (%0d fillers): the PDU ahead was not released", fill));
      if (ended == null || !ended.evt_seen)
        bench_fail($sformatf("open with a header queued (%0d fillers): the ended PDU was not dropped", fill));
      if (after == null || !after.dma_done || after.evt_seen)
        bench_fail($sformatf("open with a header queued (%0d fillers): the PDU after the open was not released", fill));
    end
  endtask

  // Review L5: the first segment of an H2C data PDU ends inside its header,
  // after 4, 6, 10 or 11 bytes, so the cut falls before PLEN, inside PLEN,
  // before the tag and inside the tag. The rest is held back until the
  // teardown event and then sent to the closed connection. The PDU must give
  // exactly one drop event, FENCED, with the connection, its epoch and its
  // type, ahead of the teardown event. Its cid and ttag fields are undefined
  // and are not compared. The page probe that follows shows whether its pages
  // came back.
  task automatic teardown_in_header(int conn);
    int single[$];
    int cuts[4];
    cuts = '{4, 6, 10, 11};
    range_list(single, conn, 1);
    mux.set_active(single);
    mux.mode = CUT_BEATS;
    mux.seg_min = 2;
    mux.seg_max = 2;
    foreach (cuts[k]) begin
      pdu_rec cut_pdu;
      octets_t pdu;
      octets_t rest;
      bit [3:0] epoch;
      bit [63:0] value;
      int drops_before;
      int east_before;
      int faults_before;
      int drops;
      string name;

      name = $sformatf("H2C data PDU cut after %0d header bytes by a teardown", cuts[k]);
      if (!model.conns[conn].is_open())
        conn_command(conn, CMD_OPEN);
      align_conn(conn, 0);
      wait_conn_quiet(conn);
      drain();
      start_transfer(conn, 880 + k, 96);
      epoch = model.conns[conn].epoch;
      drops_before = 0;
      for (int reason = 0; reason < 16; reason++)
        drops_before += drops_of[conn][reason];
      east_before = east_beats_of[conn];
      faults_before = faults_of[conn];

      // first segment, then the teardown
      pdu = build_h2c(rng, xfer_cid[conn], 16'(880 + k), xfer_offset[conn], 96, conn_hd[conn], conn_dd[conn], 0, 1);
      rest = pdu[cuts[k]:$];
      pdu = pdu[0:cuts[k] - 1];
      append(conn, pdu);
      mux.streams[conn].plan.push_back(cuts[k]);
      wait_conn_quiet(conn);
      repeat (20) @(posedge clk);
      cut_pdu = null;
      for (int i = model.all.size() - 1; i >= 0 && cut_pdu == null; i--)
        if (model.all[i].conn == conn)
          cut_pdu = model.all[i];
      if (cut_pdu == null || cut_pdu.complete || cut_pdu.bytes.size() != cuts[k]) begin
        bench_fail($sformatf("bench: %s not open with its first segment in", name));
        return;
      end
      teardown(conn, 0);
      wait_teardown(conn);
      drops = -drops_before;
      for (int reason = 0; reason < 16; reason++)
        drops += drops_of[conn][reason];
      value = last_drop_of[conn];
      $display("%s: %0d drop events before the teardown event, the last %h", name, drops, value);
      if (drops != 1)
        bench_fail($sformatf("%s: %0d drop events before the teardown event, expected 1", name, drops));

      // fields of the drop event, cid and ttag left out
      if (drops > 0) begin
        if (value[63:60] != EVT_DROP)
          bench_fail($sformatf("%s: event %h of kind %0d, expected %0d", name, value, value[63:60], EVT_DROP));
        if (value[59:56] != RSN_FENCED)
          bench_fail($sformatf("%s: event %h gives reason %s, expected FENCED", name, value, reason_name(value[59:56])));
        if (value[55:48] != 8'(conn))
          bench_fail($sformatf("%s: event %h gives connection %0d, expected %0d", name, value, value[55:48], conn));
        if (value[47:44] != epoch)
          bench_fail($sformatf("%s: event %h gives epoch %0d, expected %0d", name, value, value[47:44], epoch));
        if (value[43:36] != PDU_H2CDATA)
          bench_fail($sformatf("%s: event %h gives type %02h, expected %02h", name, value, value[43:36], PDU_H2CDATA));
      end

      // the rest of the PDU to the closed connection
      append(conn, rest);
      wait_conn_quiet(conn);
      drain();
      drops = -drops_before;
      for (int reason = 0; reason < 16; reason++)
        drops += drops_of[conn][reason];
      if (drops != 1)
        bench_fail($sformatf("%s: %0d drop events in all, expected 1", name, drops));
      if (cut_pdu.released() || east_beats_of[conn] != east_before)
        bench_fail($sformatf("%s: %0d east beats of connection %0d", name, east_beats_of[conn] - east_before, conn));
      if (faults_of[conn] != faults_before)
        bench_fail($sformatf("%s: framing fault event on connection %0d", name, conn));
      discard_stream(conn);
    end
  endtask

  // Review F3: an H2C data PDU of PLEN 536 on tag 1 is open after two beats
  // when its connection is disabled and opened, or only opened. The open ends
  // it, so it gives exactly one FENCED event, offered no earlier than the
  // CONN_CMD access of the open, and none of its payload leaves. A disable
  // ends nothing, so no event of it comes between the disable and the open.
  // A complete PDU on tag 2, which has no credit, follows and must be dropped
  // as TAG. The page probe that follows shows whether its pages came back.
  task automatic commands_on_open_pdu(int conn);
    int single[$];
    range_list(single, conn, 1);
    mux.set_active(single);
    mux.mode = CUT_BEATS;
    mux.seg_min = 2;
    mux.seg_max = 2;
    for (int pass = 0; pass < 2; pass++) begin
      pdu_rec open_pdu;
      pdu_rec refused;
      int tag_drops_before;
      int fenced_before;
      int drops_before;
      int drops;
      int east_before;
      int faults_before;
      longint disabled_at;
      longint open_posted;
      longint opened_at;
      bit [15:0] cid;
      string name;

      name = "open alone";
      if (pass == 0)
        name = "disable and open";
      disabled_at = -1;
      if (model.credit[2].valid)
        bench_fail("bench: tag 2 holds credit before the open PDU case");
      align_conn(conn, 0);
      wait_conn_quiet(conn);
      drain();
      cid = 16'h0F10 + 16'(pass);
      issue_r2t(conn, 1, cid, 0, 504);
      wait_r2t_idle();
      tag_drops_before = drops_of[conn][RSN_TAG];
      fenced_before = drops_of[conn][RSN_FENCED];
      drops_before = 0;
      for (int reason = 0; reason < 16; reason++)
        drops_before += drops_of[conn][reason];
      east_before = east_beats_of[conn];
      faults_before = faults_of[conn];

      // two beats of the open PDU
      append(conn, build_h2c(rng, cid, 1, 0, 504, conn_hd[conn], conn_dd[conn], 0, 1));
      mux.streams[conn].plan.push_back(128);
      while (mux.streams[conn].plan.size() != 0)
        @(posedge clk);
      hold_conn(conn);
      wait_segment_clear(conn, 1);
      discard_stream(conn);
      repeat (50) @(posedge clk);
      open_pdu = find_pdu(conn, 1, 0);
      if (open_pdu == null || open_pdu.complete || open_pdu.bytes.size() < 24) begin
        bench_fail($sformatf("bench: %s found no open PDU on tag 1 with its header in", name));
        return;
      end

      // disable and open, or open alone
      if (pass == 0) begin
        conn_command(conn, CMD_DISABLE);
        disabled_at = cmd_posted;
        repeat (300) @(posedge clk);
      end
      model.abandon_open(conn);
      release_conn(conn);
      conn_command(conn, CMD_OPEN);
      open_posted = cmd_posted;
      opened_at = cycle;

      // a complete PDU on a tag without credit
      append(conn, build_h2c(rng, cid, 2, 0, 96, conn_hd[conn], conn_dd[conn], 0, 1));
      wait_conn_quiet(conn);
      drain();
      refused = find_pdu(conn, 2, 0);
      if (drops_of[conn][RSN_TAG] - tag_drops_before != 1 || refused == null || !refused.evt_seen)
        bench_fail($sformatf("%s: PDU on tag 2 gave %0d TAG events, expected 1", name,
                             drops_of[conn][RSN_TAG] - tag_drops_before));
      if (east_beats_of[conn] != east_before)
        bench_fail($sformatf("%s: %0d east beats of connection %0d, expected none", name, east_beats_of[conn] - east_before,
                             conn));
      if (faults_of[conn] != faults_before)
        bench_fail($sformatf("%s: framing fault event on connection %0d", name, conn));
      check_conn_state(conn);

      // the open PDU ended by the open
      $display("%s with a PDU open after two beats (disable posted in cycle %0d, open posted in cycle %0d and done by %0d): %s, event offered in cycle %0d",
               name, disabled_at, open_posted, opened_at, outcome_of(open_pdu), open_pdu.evt_offer_cycle);
      drops = -drops_before;
      for (int reason = 0; reason < 16; reason++)
        drops += drops_of[conn][reason];
      if (!open_pdu.evt_seen || open_pdu.evt_reason != RSN_FENCED)
        bench_fail($sformatf("%s: PDU open at the open command %s, expected dropped FENCED with its event", name,
                             outcome_of(open_pdu)));
      if (drops_of[conn][RSN_FENCED] - fenced_before != 1 || drops != 2)
        bench_fail($sformatf("%s: connection %0d gave %0d FENCED and %0d drop events in all, expected 1 and 2", name, conn,
                             drops_of[conn][RSN_FENCED] - fenced_before, drops));
      if (open_pdu.released())
        bench_fail($sformatf("%s: payload of the PDU open at the open command left on the east port", name));
      if (open_pdu.evt_seen && open_pdu.evt_offer_cycle < open_posted) begin
        if (pass == 0 && open_pdu.evt_offer_cycle >= disabled_at)
          bench_fail($sformatf("%s: event of the open PDU offered in cycle %0d, after the disable (%0d) and before the open (%0d)",
                               name, open_pdu.evt_offer_cycle, disabled_at, open_posted));
        else
          bench_fail($sformatf("%s: event of the open PDU offered in cycle %0d, before the open (%0d)", name,
                               open_pdu.evt_offer_cycle, open_posted));
      end
    end
  endtask

  // Review S2: twenty teardowns of one connection, each while a three-beat
  // segment is in flight whose last beat holds the header of a new PDU. The
  // segment is let go 0 to 38 cycles after the TEARDOWN write starts, which
  // steps it across the arrival of the request at the core.
  task automatic teardown_on_header_segment(int conn);
    int single[$];
    range_list(single, conn, 1);
    mux.set_active(single);
    for (int i = 0; i < 20; i++) begin
      if (!model.conns[conn].is_open())
        conn_command(conn, CMD_OPEN);
      align_conn(conn, 0);
      wait_conn_quiet(conn);
      start_transfer(conn, 800 + i, 128 + 1000);
      hold_conn(conn);
      append_h2c(conn, 128);
      append_h2c(conn, 1000);
      mux.streams[conn].plan.push_back(3 * 64);
      td_start[conn] = -1;
      fork
        teardown(conn, 0);
        begin
          while (td_start[conn] < 0)
            @(posedge clk);
          repeat (2 * i) @(posedge clk);
          release_conn(conn);
        end
      join
      wait_teardown(conn);
      discard_stream(conn);
    end
  endtask

  // Four open PDUs of 253 words hold 64 pages each, whatever bank they start
  // in, which is all of staging. Any page lost by the teardowns before makes
  // one of them NOSPACE. A fifth PDU then finds no page and is dropped
  // NOSPACE, and teardowns end the four.
  task automatic page_probe();
    int quad[$];
    int nospace_before;
    range_list(quad, 20, 4);
    drain();
    foreach (quad[i]) begin
      if (!model.conns[quad[i]].is_open())
        conn_command(quad[i], CMD_OPEN);
      align_conn(quad[i], 0);
    end
    mux.set_active(quad);
    wait_west_idle();
    drain();
    nospace_before = model.stat_dropped[RSN_NOSPACE];
    foreach (quad[i]) begin
      start_transfer(quad[i], 860 + i, 16600);
      append_h2c(quad[i], 16600);
      mux.streams[quad[i]].plan.push_back(253 * 64);
    end
    foreach (quad[i]) begin
      while (mux.streams[quad[i]].plan.size() != 0)
        @(posedge clk);
      hold_conn(quad[i]);
    end
    while (seg_conn >= 0)
      @(posedge clk);
    repeat (200) @(posedge clk);
    if (model.stat_dropped[RSN_NOSPACE] != nospace_before)
      bench_fail("NOSPACE while four open PDUs filled staging exactly, so pages were lost before");
    quad.push_back(19);
    mux.set_active(quad);
    add(19, h2c_capsule(19, 0, 0));
    wait_conn_quiet(19);
    repeat (200) @(posedge clk);
    if (model.stat_dropped[RSN_NOSPACE] != nospace_before + 1)
      bench_fail($sformatf("%0d NOSPACE drops for a new PDU with staging full of open PDUs, expected 1",
                           model.stat_dropped[RSN_NOSPACE] - nospace_before));
    for (int i = 0; i < 4; i++) begin
      teardown(quad[i], 0);
      wait_teardown(quad[i]);
      discard_stream(quad[i]);
      release_conn(quad[i]);
    end
    drain();
  endtask

  // After a core reset, open PDUs on connections 48 to 51 start in banks 0 to
  // 3 and take 253, 253, 253 and 249 words, 255 pages in all, so the last
  // three words written are in banks 1, 2 and 3. A 240-byte PDU of connection
  // 52 then starts at lane 0 in a one-beat segment, so it goes to bank 0 or
  // 1, whichever took fewer of those words. From bank 0 its four words fit the
  // last free page. From bank 1 its last word would need a second page, and
  // with every held page in an open PDU it would be dropped NOSPACE.
  task automatic last_page_bank_choice();
    int fill[$];
    int single[$];
    int words[4];
    int nospace;
    bit done;
    longint released;
    pdu_rec last;
    words = '{253, 253, 253, 249};
    quiet_core_reset(released);
    range_list(fill, 48, 5);
    open_mixed(fill, 2048, 16'hFFFF, 1, 1);
    void'(fill.pop_back());
    nospace = -model.stat_dropped[RSN_NOSPACE];
    foreach (fill[i]) begin
      start_transfer(fill[i], 870 + i, 16600);
      append_h2c(fill[i], 16600);
      mux.streams[fill[i]].plan.push_back(words[i] * 64);
    end
    mux.set_active(fill);
    foreach (fill[i]) begin
      while (mux.streams[fill[i]].plan.size() != 0)
        @(posedge clk);
      hold_conn(fill[i]);
    end
    while (seg_conn >= 0)
      @(posedge clk);

    issue_r2t(52, 874, 16'h0874, 0, 208);
    wait_r2t_idle();
    range_list(single, 52, 1);
    mux.set_active(single);
    append(52, build_h2c(rng, 16'h0874, 874, 0, 208, 1, 1, 0, 1));
    mux.streams[52].plan.push_back(64);
    wait_conn_quiet(52);
    done = 0;
    for (int k = 0; k < 2000 && !done; k++) begin
      @(posedge clk);
      last = find_pdu(52, 874, 0);
      done = last != null && last.dma_done;
    end
    nospace += model.stat_dropped[RSN_NOSPACE];
    $display("last free page: %0d of 1 PDU released, %0d NOSPACE drops", done, nospace);
    if (!done || last.evt_seen || nospace != 0)
      bench_fail("a 240-byte PDU from bank 0 into the last free page was not released");

    foreach (fill[i]) begin
      teardown(fill[i], 0);
      wait_teardown(fill[i]);
      discard_stream(fill[i]);
      release_conn(fill[i]);
    end
    drain();
  endtask

  // CONFIG
  // Review R1: R2T issue, configuration writes and a teardown during two-beat
  // segments over 64 connections, with bounded r2t_ready stalls and the
  // teardown within 2,000 cycles. R7: a configuration write while a segment
  // of the connection is in flight, and the new value holds afterwards.
  task automatic test_config();
    int conns[$];
    int load[$];
    bit [31:0] offset;
    bit [31:0] value;
    longint start;
    int length_before;
    int released_before;

    range_list(conns, 0, 64);
    power_on_reset();
    open_mixed(conns, 4096, 4096, 1, 1);
    mux.set_active(conns);
    mux.mode = CUT_BEATS;
    mux.seg_min = 2;
    mux.seg_max = 2;
    for (int c = 0; c < 64; c++)
      if (c != 10)
        load.push_back(c);
    start_background(load, 4);
    repeat (800) @(posedge clk);
    r2t_measure = 1;

    // a burst of R2Ts on tags no PDU uses yet
    for (int i = 0; i < 48; i++)
      issue_r2t(i, 700 + i, 16'(i), 0, 4096);
    wait_r2t_idle();

    // configuration writes and state reads on busy connections
    for (int c = 30; c < 36; c++) begin
      conn_command(c, CMD_CONFIGURE);
      check_conn_state(c);
    end

    // teardown under the same load
    bg_stop[20] = 1;
    wait_conn_quiet(20);
    teardown(20);
    for (int i = 0; i < 16; i++)
      issue_r2t(40 + i, 800 + i, 16'(i), 0, 4096);
    wait_teardown(20);
    discard_stream(20);

    // configure while a 200-beat segment of connection 10 is in flight
    start_transfer(10, 40, 96 * 200);
    for (int k = 0; k < 100; k++)
      append_h2c(10, 96);
    mux.streams[10].plan.push_back(100 * 128);
    while (!(seg_conn == 10 && seg_first_taken))
      @(posedge clk);

    // The west port pauses inside the segment, so the command cannot enter
    // the stream, and STATUS.cmd_busy must read 1 until the segment goes on.
    west_pause = 1;
    set_config(4096, 64, 1, 1);
    conn_command(10, CMD_CONFIGURE);
    if (seg_conn != 10)
      bench_fail("segment of connection 10 ended before the configure command completed");
    repeat (40) @(posedge clk);
    apb_read(REG_STATUS, value);
    if (!value[1])
      bench_fail($sformatf("STATUS reads %08h while a configure command waits for a segment boundary, cmd_busy 0", value));
    west_pause = 0;

    // A state read right behind the command waits for the segment to end.
    start = cycle;
    apb_read(REG_CONN_STATE, value);
    $display("state read behind the configure of connection 10: %0d cycles", cycle - start);
    if (value[7:0] != {model.conns[10].epoch, 2'b00, model.conns[10].valid, model.conns[10].enable})
      bench_fail($sformatf("CONN_STATE of connection 10 behind its configure reads %02h", value[7:0]));
    repeat (4) @(posedge apb_clk);
    apb_read(REG_STATUS, value);
    if (value[1])
      bench_fail($sformatf("STATUS reads %08h after the configure command entered the stream, cmd_busy 1", value));

    offset = xfer_offset[10];
    for (int k = 0; k < 4; k++)
      append(10, build_h2c(rng, xfer_cid[10], 40, offset, 96));
    repeat (2000) @(posedge clk);
    append(10, build_h2c(rng, xfer_cid[10], 40, offset, 96));
    append(10, build_h2c(rng, xfer_cid[10], 40, offset, 64));
    offset += 64;
    wait_conn_quiet(10);
    set_config(4096, 4096, 1, 1);
    conn_command(10, CMD_CONFIGURE);
    append(10, build_h2c(rng, xfer_cid[10], 40, offset, 96));
    offset += 96;
    repeat (1000) @(posedge clk);

    // configure between two segments of one PDU
    length_before = drops_of[10][RSN_LENGTH];
    released_before = east_pdus[10];
    split_by_configure(10, build_h2c(rng, xfer_cid[10], 40, offset, 96), 12, 64);
    split_by_configure(10, build_h2c(rng, xfer_cid[10], 40, offset, 96), 12, 4096);
    offset += 96;
    split_by_configure(10, build_h2c(rng, xfer_cid[10], 40, offset, 96), 40, 64);
    offset += 96;
    wait_conn_quiet(10);
    set_config(4096, 4096, 1, 1);
    conn_command(10, CMD_CONFIGURE);
    start = cycle;
    while (east_pdus[10] - released_before < 2 && cycle - start < 2000)
      @(posedge clk);
    if (drops_of[10][RSN_LENGTH] - length_before != 1 || east_pdus[10] - released_before != 2)
      bench_fail($sformatf("configure inside a PDU: %0d LENGTH drops and %0d releases, expected 1 and 2",
                           drops_of[10][RSN_LENGTH] - length_before, east_pdus[10] - released_before));
    r2t_measure = 0;
    stop_traffic();

    $display("FIGURE r2t_max_wait %0d", r2t_max_wait);
    if (r2t_max_wait > 64)
      bench_fail($sformatf("an R2T waited %0d cycles for r2t_ready under load", r2t_max_wait));
    apb_read(REG_STATUS, value);
    if (value[2])
      bench_fail("STATUS.td_busy still set after the teardown event");

    configure_at_full_rate();
    r2t_during_sweep();
    issue_queue_across_teardown(1, 944, 80);
  endtask

  // The PDU's first bytes go in one segment and the rest in the next, with a
  // configure command of the given MAXH2CDATA between them. The header is
  // checked with the new value when it ends in the second segment.
  task automatic split_by_configure(int conn, octets_t pdu, int first_bytes, int maxh2c);
    octets_t head;
    octets_t rest;
    foreach (pdu[i])
      if (i < first_bytes)
        head.push_back(pdu[i]);
      else
        rest.push_back(pdu[i]);
    wait_conn_quiet(conn);
    append(conn, head);
    wait_conn_quiet(conn);
    set_config(4096, maxh2c, 1, 1);
    conn_command(conn, CMD_CONFIGURE);
    append(conn, rest);
  endtask

  // Review P4: a configure command lowers the in-capsule limit of connection
  // 1 while two-beat segments of connections 0 and 1 alternate at full rate.
  // The command may hold the west port for a few cycles only, and the next
  // capsules of connection 1 are checked against the new limit.
  task automatic configure_at_full_rate();
    int pair[$];
    int length_before;
    int released_before;
    range_list(pair, 0, 2);
    foreach (pair[i])
      discard_stream(pair[i]);
    mux.set_active(pair);
    start_background(pair, 2000);
    repeat (300) @(posedge clk);
    set_config(256, 4096, 1, 1);
    watch_stalls();
    conn_command(1, CMD_CONFIGURE);
    stall_watch = 0;
    conn_icd[1] = 256;
    $display("configure at full rate: tcp_ready low for %0d cycles with a beat on offer, longest run %0d",
             stall_cycles, stall_longest);
    if (stall_longest > 4)
      bench_fail($sformatf("configure command held the west port for %0d cycles, expected at most 4", stall_longest));
    apb_check(REG_CONN_ICD, 256);
    check_conn_state(1);
    length_before = drops_of[1][RSN_LENGTH];
    released_before = east_pdus[1];
    add(1, h2c_capsule(1, 257, 0));
    add(1, h2c_capsule(1, 256, 0));
    repeat (200) @(posedge clk);
    stop_traffic();
    drain();
    if (drops_of[1][RSN_LENGTH] - length_before != 1)
      bench_fail($sformatf("%0d LENGTH drops for a capsule over the new in-capsule limit, expected 1",
                           drops_of[1][RSN_LENGTH] - length_before));
    if (east_pdus[1] == released_before)
      bench_fail("nothing of connection 1 released after its configure command");
    set_config(4096, 4096, 1, 1);
    conn_command(1, CMD_CONFIGURE);
    conn_icd[1] = 4096;
  endtask

  // Review P5: connection 0 holds credit on 64 tags and is torn down while
  // two-beat PDUs of connection 2 arrive at full rate. An R2T of connection 1
  // offered as the sweep starts must be taken long before the sweep ends, and
  // a PDU on its tag sent 20 cycles after the offer is admitted.
  task automatic r2t_during_sweep();
    int load[$];
    int pair[$];
    longint offered;
    longint waited;
    pdu_rec probe;
    range_list(load, 2, 1);
    range_list(pair, 1, 2);
    for (int t = 0; t < 64; t++)
      issue_r2t(0, 320 + t, 16'h3000 + 16'(t), 0, 4096);
    wait_r2t_idle();
    discard_stream(2);
    mux.set_active(pair);
    start_background(load, 2000);
    repeat (300) @(posedge clk);
    teardown(0, 0);
    offered = cycle;
    issue_r2t(1, 100, 16'h0100, 0, 96);
    while (credit_taken[100] < 0)
      @(posedge clk);
    waited = credit_taken[100] - offered;
    $display("FIGURE r2t_sweep_wait %0d", waited);
    if (waited > 15)
      bench_fail($sformatf("R2T offered as the sweep started waited %0d cycles", waited));
    if (!td_pending[0])
      bench_fail("teardown event came before the R2T offered at the start of its sweep was taken");
    while (cycle < offered + 20)
      @(posedge clk);
    append(1, build_h2c(rng, 16'h0100, 100, 0, 96, conn_hd[1], conn_dd[1], 0, 1));
    wait_conn_quiet(1);
    wait_teardown(0);
    stop_traffic();
    drain();
    probe = find_pdu(1, 100, 0);
    if (probe == null || !probe.dma_done)
      bench_fail("PDU on the tag of the R2T taken during the sweep was not released");
    discard_stream(0);
    conn_command(0, CMD_OPEN);
  endtask

  // Review M1: R2Ts of a connection are offered in every cycle around the
  // arrival of its TEARDOWN write, so some are taken before the epoch
  // advance and some after it. Fifteen more teardowns bring the epoch back
  // to its first value, and none of those credits may admit a PDU then.
  task automatic issue_queue_across_teardown(int conn, int first_tag, int count);
    bit [3:0] first_epoch;
    int refused_before;
    int east_before;
    bit [31:0] value;
    if (!model.conns[conn].is_open())
      conn_command(conn, CMD_OPEN);
    discard_stream(conn);
    first_epoch = model.conns[conn].epoch;
    model.r2t_in_teardown = 1;
    td_start[conn] = -1;
    fork
      teardown(conn, 0);
      begin
        while (td_start[conn] < 0)
          @(posedge clk);
        for (int k = 0; k < count; k++) begin
          issue_r2t(conn, first_tag + k, 16'h0000, 0, 4096);
          @(posedge clk);
        end
      end
    join
    wait_r2t_idle();
    wait_teardown(conn);
    model.r2t_in_teardown = 0;
    for (int round = 1; round < 16; round++) begin
      conn_command(conn, CMD_OPEN);
      teardown(conn, 0);
      wait_teardown(conn);
    end
    conn_command(conn, CMD_OPEN);
    apb_write(REG_CONN_SEL, 32'(conn));
    apb_read(REG_CONN_STATE, value);
    if (value[7:4] != first_epoch)
      bench_fail($sformatf("epoch of connection %0d is %0d after 16 teardowns, expected %0d", conn, value[7:4], first_epoch));
    refused_before = drops_of[conn][RSN_TAG];
    east_before = east_beats_of[conn];
    for (int k = 0; k < count; k++)
      append(conn, build_h2c(rng, 16'h0000, 16'(first_tag + k), 0, 96, conn_hd[conn], conn_dd[conn]));
    wait_west_idle();
    drain();
    if (drops_of[conn][RSN_TAG] - refused_before != count)
      bench_fail($sformatf("%0d of %0d PDUs on credits offered around a teardown refused for TAG after the epoch wrapped",
                           drops_of[conn][RSN_TAG] - refused_before, count));
    if (east_beats_of[conn] != east_before)
      bench_fail("payload released on a credit offered around a teardown, after the epoch wrapped");
  endtask

  // CAPSULE
  // Command capsules with and without in-capsule data, at and over the limit,
  // termination requests, and framing faults from a PLEN out of range. A
  // faulted or disabled connection discards its bytes until it is opened again.
  // The run ends with capsules at full rate, then H2C data at full rate over
  // every PDO and the longest PLENs.
  task automatic test_capsule();
    int conns[$];
    int plain[$];
    pdu_spec_t spec;

    range_list(conns, 0, 4);
    range_list(plain, 4, 2);
    power_on_reset();
    open_mixed(conns, 512, 4096, 1, 1);
    open_mixed(plain, 512, 4096, 0, 0);
    conns.push_back(4);
    conns.push_back(5);
    mux.set_active(conns);
    mux.mode = CUT_BEATS;
    mux.seg_min = 1;
    mux.seg_max = 3;
    cap_mode = READY_RANDOM;
    ready_percent = 50;

    for (int k = 0; k < 12; k++) begin
      add(0, h2c_capsule(0, 0, 0));
      add(1, h2c_capsule(1, k * 37 + 1, k % 3));
      add(4, h2c_capsule(4, k == 0 ? 512 : rng.range(1, 600), 0));
      add(5, h2c_capsule(5, 0, 0));
      append(5, build_term(rng, 16'(k), k * 10));
    end
    add(0, h2c_capsule(0, 512, 0));
    add(0, h2c_capsule(0, 513, 0));
    wait_west_idle();

    // framing faults: PLEN below 24 and above 16,640
    spec = h2c_capsule(2, 64, 0);
    spec.plen_field = 16;
    add(2, h2c_capsule(2, 100, 0));
    add(2, spec);
    add(2, h2c_capsule(2, 100, 0));
    add(2, h2c_capsule(2, 0, 0));
    spec = h2c_capsule(3, 0, 0);
    spec.plen_field = 20000;
    add(3, spec);
    add(3, h2c_capsule(3, 0, 0));
    wait_west_idle();
    repeat (200) @(posedge clk);
    for (int c = 2; c < 4; c++) begin
      conn_command(c, CMD_OPEN);
      add(c, h2c_capsule(c, 200, 0));
      add(c, h2c_capsule(c, 0, 0));
    end
    wait_west_idle();

    // disable: connection 5 discards its beats until it is opened again
    conn_command(5, CMD_DISABLE);
    check_conn_state(5);
    add(5, h2c_capsule(5, 100, 0));
    append(5, build_term(rng, 16'h0005, 20));
    wait_west_idle();
    conn_command(5, CMD_OPEN);
    check_conn_state(5);
    add(5, h2c_capsule(5, 100, 0));
    wait_west_idle();
    drain();
    if (model.stat_faults != 2)
      bench_fail($sformatf("%0d framing faults in the model, expected 2", model.stat_faults));

    capsules_at_full_rate();
    sqe_behind_last_beat();
    capsule_port_refill();
    two_beat_capsules();
    capsules_without_data();
    event_between_capsules();
    east_beside_waiting_sqe();
    capsule_sizes();
    h2c_data_rates();
  endtask

  function automatic pdu_spec_t h2c_capsule(int conn, int icd_len, int pad);
    pdu_spec_t spec;
    spec = pdu_spec_default();
    spec.ptype = PDU_CAPSULE;
    spec.hdgst = conn_hd[conn];
    spec.ddgst = conn_dd[conn];
    spec.cccid = next_cid++;
    spec.data_len = icd_len;
    spec.pad = icd_len > 0 ? pad : 0;
    return spec;
  endfunction

  // CAPSULE PORT WATCH
  bit     cap_watch = 0;
  int     cap_watch_conn_first = 0;
  int     cap_watch_conn_last = 0;
  longint cap_watch_beats = 0;
  longint cap_watch_east = 0;
  longint cap_watch_first = 0;
  longint cap_watch_last = 0;
  longint cap_watch_cap_last = 0;   // last capsule beat
  longint cap_watch_idle = 0;       // neither port offers between the first and last beat
  int     cap_watch_split = 0;      // second SQE beat not in the cycle after the first

  task automatic watch_capsule_port();
    bit second_due;
    longint idle_run;
    second_due = 0;
    idle_run = 0;
    while (cap_watch) begin
      @(posedge sample_clk);
      if (second_due && !(cap_valid === 1'b1 && cap_last === 1'b1))
        cap_watch_split++;
      second_due = 0;
      if (cap_valid === 1'b1 && cap_ready === 1'b1 && cap_conn >= cap_watch_conn_first && cap_conn <= cap_watch_conn_last) begin
        if (cap_watch_beats == 0)
          cap_watch_first = cycle;
        cap_watch_last = cycle;
        cap_watch_cap_last = cycle;
        cap_watch_beats++;
        cap_watch_idle += idle_run;
        idle_run = 0;
        second_due = cap_last !== 1'b1;
      end
      if (dma_valid === 1'b1 && dma_ready === 1'b1 && cap_watch_beats > 0) begin
        cap_watch_east++;
        cap_watch_last = cycle;
        cap_watch_idle += idle_run;
        idle_run = 0;
      end
      if (cap_watch_beats > 0 && cap_valid !== 1'b1 && dma_valid !== 1'b1)
        idle_run++;
    end
  endtask

  // Back-to-back capsules with in-capsule data on 32 connections, both
  // digests on. Sizes of 160 to 512 bytes move the lane from PDU to PDU, and
  // each connection's last capsule rounds its stream up to a whole word, so
  // that every segment is full and counts towards the west rate.
  task automatic capsules_at_full_rate();
    int conns[$];
    int per_conn;
    int words;
    int plen;
    longint total_words;
    int rate;

    per_conn = 12;
    range_list(conns, 16, 32);
    open_mixed(conns, 512, 4096, 1, 1);
    mux.set_active(conns);
    cap_mode = READY_ALWAYS;
    dma_mode = READY_ALWAYS;
    repeat (20) @(posedge clk);

    cap_watch_conn_first = conns[0];
    cap_watch_conn_last = conns[$];
    cap_watch = 1;
    fork
      watch_capsule_port();
    join_none

    west_phase = 4;
    total_words = 0;
    foreach (conns[i]) begin
      longint bytes;
      bytes = 0;
      for (int k = 0; k < per_conn; k++) begin
        plen = rng.range(160, k == per_conn - 1 ? 448 : 512);
        if (k == per_conn - 1)
          plen += int'((64 - (bytes + plen) % 64) % 64);
        add(conns[i], h2c_capsule(conns[i], plen - 80, 0));
        bytes += plen;
      end
      words = int'(bytes / 64);
      plan_segments(conns[i], words);
      total_words += words;
    end
    wait_west_idle();
    west_phase = 0;
    drain();
    cap_watch = 0;

    // west rate
    rate = phase_rate(4);
    $display("capsule phase: %0d beats in %0d cycles from cycle %0d, %0d per 1,000, %0d cycles stalled by tcp_ready (first at %0d), %0d idle",
             phase_beats[4], phase_last[4] - phase_first[4] + 1, phase_first[4], rate, phase_stall[4],
             phase_first_stall[4], phase_idle[4]);
    $display("FIGURE capsule_beats_per_kcycle %0d", rate);
    if (rate < 1000)
      bench_fail($sformatf("capsules run at %0d beats per 1,000 cycles, below full rate", rate));
    if (phase_beats[4] != total_words)
      bench_fail($sformatf("capsule phase counted %0d steady beats, expected %0d", phase_beats[4], total_words));

    // capsule port
    $display("capsule port: %0d beats and %0d east beats in %0d cycles from cycle %0d, %0d cycles with neither port offering",
             cap_watch_beats, cap_watch_east, cap_watch_last - cap_watch_first + 1, cap_watch_first, cap_watch_idle);
    if (cap_watch_beats != 2 * per_conn * conns.size())
      bench_fail($sformatf("%0d capsule beats for %0d capsules", cap_watch_beats, per_conn * conns.size()));
    if (cap_watch_split != 0)
      bench_fail($sformatf("%0d SQEs had a gap between their two beats with cap_ready high", cap_watch_split));
    foreach (conns[i]) begin
      int dropped;
      dropped = 0;
      for (int reason = 0; reason < 16; reason++)
        dropped += drops_of[conns[i]][reason];
      if (dropped != 0 || east_pdus[conns[i]] != per_conn)
        bench_fail($sformatf("connection %0d: %0d capsules with data released and %0d dropped, expected %0d and 0",
                             conns[i], east_pdus[conns[i]], dropped, per_conn));
    end
  endtask

  // Cuts a connection's queued words into segments of two to four beats,
  // with no one-beat segment at the end.
  function automatic void plan_segments(int conn, int words);
    int left;
    int size;
    left = words;
    while (left > 0) begin
      size = left <= 4 ? left : rng.range(2, 4);
      if (left - size == 1)
        size = 3;
      mux.streams[conn].plan.push_back(64 * size);
      left -= size;
    end
  endfunction

  // The PDUs of a connection that the model saw start from the given cycle on, in order
  function automatic void pdus_since(int conn, longint since, ref pdu_rec found[$]);
    found.delete();
    foreach (model.all[i])
      if (model.all[i].conn == conn && model.all[i].first_cycle >= since)
        found.push_back(model.all[i]);
  endfunction

  // SQE BEHIND THE LAST BEAT BEFORE IT
  // Connection 9 sends a capsule's words up to the one that ends its SQE,
  // connection 8 then sends a whole H2C data PDU, and connection 9 the rest of
  // the capsule. The SQE words are staged ahead of the H2C payload but
  // released after it, so in some bank an SQE word waits behind the word of
  // the H2C PDU's last beat, and the bank gives both in one cycle. The H2C
  // payload grows by one word a pass, which moves its last word through the
  // four banks. From lane 56 the SQE fills one word.
  task automatic sqe_behind_last_beat();
    int lanes[5];
    int pair[$];
    pdu_rec capsules[$];
    pdu_rec leaders[$];
    int released;
    lanes = '{0, 24, 48, 56, 60};
    range_list(pair, 8, 2);
    open_mixed(pair, 512, 4096, 1, 1);
    mux.set_active(pair);
    mux.mode = CUT_BEATS;
    mux.seg_min = 8;
    mux.seg_max = 8;
    start_transfer(8, 800, 32'h8000);

    foreach (lanes[i])
      for (int k = 0; k < 4; k++) begin
        octets_t capsule;
        octets_t head;
        octets_t tail;
        int split;
        bit [31:0] offset;
        head.delete();
        tail.delete();
        align_conn(9, lanes[i]);
        wait_conn_quiet(9);
        capsule = build_capsule(rng, next_cid++, 40 + 24 * k, conn_hd[9], conn_dd[9]);
        split = ((lanes[i] + 71) / 64 + 1) * 64 - lanes[i];
        for (int b = 0; b < capsule.size(); b++)
          if (b < split)
            head.push_back(capsule[b]);
          else
            tail.push_back(capsule[b]);
        append(9, head);
        wait_conn_quiet(9);
        offset = xfer_offset[8];
        append_h2c(8, 512 + 64 * k);
        while (mux.streams[8].pending() != 0)
          @(posedge clk);
        append(9, tail);
        wait_conn_quiet(9);
        capsules.push_back(find_capsule(9));
        leaders.push_back(find_pdu(8, 800, offset));
      end
    wait_west_idle();
    drain();

    released = 0;
    foreach (capsules[i]) begin
      if (capsules[i] != null && leaders[i] != null && capsules[i].cap_seen == 2 && capsules[i].dma_done &&
          leaders[i].dma_done)
        released++;
      else
        bench_fail($sformatf("capsule %0d behind the last beat of an H2C PDU (lane %0d) or the PDU before it not released whole",
                             i, lanes[i / 4]));
    end
    $display("SQE behind the last beat of the PDU before it: %0d of %0d capsules from lanes 0, 24, 48, 56 and 60 released whole",
             released, capsules.size());
  endtask

  // CAPSULE PORT REFILL
  // Once a last SQE beat is taken, the next SQE must be on offer in the next
  // cycle if its capsule completed long before and the release ahead of it
  // has at most one data beat, which the caller sees to.
  bit refill_watch = 0;
  int refill_seen = 0;
  int refill_missed = 0;

  task automatic watch_capsule_refill();
    bit due;
    due = 0;
    while (refill_watch) begin
      @(posedge sample_clk);
      if (due) begin
        if (cap_valid === 1'b1 && cap_last !== 1'b1) begin
          refill_seen++;
        end else begin
          refill_missed++;
          bench_fail("capsule port empty in the cycle after a last SQE beat was taken, with the next SQE waiting");
        end
      end
      due = cap_valid === 1'b1 && cap_ready === 1'b1 && cap_last === 1'b1 && model.cap_q.size() != 0 &&
            model.cap_q[0].complete_cycle + 64 <= cycle;
    end
  endtask

  task automatic start_refill_watch();
    refill_seen = 0;
    refill_missed = 0;
    refill_watch = 1;
    fork
      watch_capsule_refill();
    join_none
  endtask

  task automatic stop_refill_watch();
    refill_watch = 0;
    repeat (2) @(posedge clk);
  endtask

  // Capsules without data or with one data beat on connections 10 to 13,
  // with cap_ready held low for three cycles on each first SQE beat, on each
  // last SQE beat, or low at random.
  task automatic capsule_port_refill();
    int quad[$];
    int modes[3];
    string names[3];
    modes = '{READY_FIRST_LOW, READY_LAST_LOW, READY_RANDOM};
    names = '{"low on first beats", "low on last beats", "at random"};
    range_list(quad, 10, 4);
    open_mixed(quad, 512, 4096, 1, 1);
    mux.set_active(quad);
    mux.mode = CUT_BEATS;
    mux.seg_min = 1;
    mux.seg_max = 3;
    ready_percent = 50;
    ready_hold = 3;
    foreach (modes[m]) begin
      int sent;
      sent = 0;
      cap_mode = modes[m];
      start_refill_watch();
      for (int k = 0; k < 12; k++)
        foreach (quad[i]) begin
          add(quad[i], h2c_capsule(quad[i], (k + i) % 3 == 0 ? 0 : rng.range(1, 52), 0));
          sent++;
        end
      wait_west_idle();
      drain();
      stop_refill_watch();
      $display("capsule port refill, cap_ready %s: %0d SQEs, %0d on offer in the cycle after the last beat before them, %0d late",
               names[m], sent, refill_seen, refill_missed);
    end
    cap_mode = READY_ALWAYS;
  endtask

  // 128-byte capsules, both digests, 48 data bytes, each in a two-beat
  // segment from lane 0, on connections 48 to 55 in turn. The capsule port
  // then has to give a beat in every cycle.
  task automatic two_beat_capsules();
    int conns[$];
    int count;
    int rate;
    range_list(conns, 48, 8);
    open_mixed(conns, 512, 4096, 1, 1);
    mux.set_active(conns);
    mux.mode = CUT_BEATS;
    mux.seg_min = 2;
    mux.seg_max = 2;
    cap_mode = READY_ALWAYS;
    dma_mode = READY_ALWAYS;
    count = 16;
    repeat (20) @(posedge clk);

    cap_watch_conn_first = conns[0];
    cap_watch_conn_last = conns[$];
    cap_watch_beats = 0;
    cap_watch_east = 0;
    cap_watch_idle = 0;
    cap_watch_split = 0;
    cap_watch = 1;
    fork
      watch_capsule_port();
    join_none

    west_phase = 5;
    foreach (conns[i])
      for (int k = 0; k < count; k++) begin
        add(conns[i], h2c_capsule(conns[i], 48, 0));
        mux.streams[conns[i]].plan.push_back(128);
      end
    wait_west_idle();
    west_phase = 0;
    drain();
    cap_watch = 0;

    rate = phase_rate(5);
    $display("two-beat capsules: %0d beats in %0d cycles from cycle %0d, %0d per 1,000, %0d cycles stalled by tcp_ready",
             phase_beats[5], phase_last[5] - phase_first[5] + 1, phase_first[5], rate, phase_stall[5]);
    $display("two-beat capsules: capsule port %0d beats in %0d cycles from cycle %0d", cap_watch_beats,
             cap_watch_cap_last - cap_watch_first + 1, cap_watch_first);
    if (rate < 1000)
      bench_fail($sformatf("two-beat capsules run at %0d beats per 1,000 cycles, below full rate", rate));
    if (cap_watch_cap_last - cap_watch_first + 1 != cap_watch_beats)
      bench_fail($sformatf("two-beat capsules: the capsule port gave %0d beats in %0d cycles, expected one in every cycle",
                           cap_watch_beats, cap_watch_cap_last - cap_watch_first + 1));
  endtask

  // CAPSULES WITHOUT DATA
  // Connections 14 and 15 each send eight capsules without data back to
  // back, then 40 PDUs mixed from capsules without data, capsules with data,
  // H2C data, termination requests and PDUs dropped for their tag or their
  // data digest, with every ready input at random.
  task automatic capsules_without_data();
    int pair[$];
    longint since;
    int bare;
    int bare_out;
    int dropped;
    int dropped_out;
    range_list(pair, 14, 2);
    open_mixed(pair, 512, 4096, 1, 1);
    mux.set_active(pair);
    mux.mode = CUT_BEATS;
    mux.seg_min = 1;
    mux.seg_max = 4;
    foreach (pair[i])
      start_transfer(pair[i], 4 * pair[i], 32'h8000);
    since = cycle;
    dma_mode = READY_RANDOM;
    cap_mode = READY_RANDOM;
    evt_mode = READY_RANDOM;
    ready_percent = 60;

    foreach (pair[i])
      for (int k = 0; k < 8; k++)
        add(pair[i], h2c_capsule(pair[i], 0, 0));
    for (int k = 0; k < 40; k++)
      foreach (pair[i]) begin
        int conn;
        int pick;
        pdu_spec_t spec;
        conn = pair[i];
        pick = rng.range(0, 99);
        if (pick < 40) begin
          add(conn, h2c_capsule(conn, 0, 0));
        end else if (pick < 50) begin
          add(conn, h2c_capsule(conn, rng.range(1, 200), 0));
        end else if (pick < 65) begin
          append_h2c(conn, rng.range(1, 256));
        end else if (pick < 75) begin
          int info_len;
          info_len = rng.range(0, 24);
          append(conn, build_term(rng, 16'(k), info_len));
        end else if (pick < 88) begin
          spec = h2c_spec(conn, 16'h0E0E, 4 * conn + 1, 0, rng.range(1, 256));
          add(conn, spec);
        end else begin
          spec = h2c_spec(conn, xfer_cid[conn], xfer_tag[conn], xfer_offset[conn], rng.range(1, 256));
          spec.bad_ddgst = 1;
          add(conn, spec);
          xfer_offset[conn] += spec.data_len;
          xfer_left[conn] -= spec.data_len;
        end
      end
    wait_west_idle();
    dma_mode = READY_ALWAYS;
    cap_mode = READY_ALWAYS;
    evt_mode = READY_ALWAYS;
    drain();

    bare = 0;
    bare_out = 0;
    dropped = 0;
    dropped_out = 0;
    foreach (pair[i]) begin
      pdu_rec seen[$];
      pdus_since(pair[i], since, seen);
      foreach (seen[j]) begin
        if (seen[j].ptype() == PDU_CAPSULE && seen[j].outcome == OUT_RELEASE && seen[j].payload.size() == 0) begin
          bare++;
          if (seen[j].cap_seen == 2 && !seen[j].evt_seen)
            bare_out++;
        end
        if (seen[j].outcome == OUT_DROP) begin
          dropped++;
          if (seen[j].evt_seen && !seen[j].released())
            dropped_out++;
        end
      end
    end
    $display("capsules without data, back to back and mixed: %0d of %0d gave both SQE beats, %0d of %0d drops reported between them",
             bare_out, bare, dropped_out, dropped);
    if (bare_out != bare || dropped_out != dropped)
      bench_fail("a capsule without data or a drop among them went missing");
  endtask

  // EVENT BETWEEN TWO CAPSULES
  // Connection 6 sends a capsule, then a PDU that raises an event (dropped
  // for its tag or over the in-capsule limit, or a termination request),
  // then at once another capsule. The event must follow both SQE beats of the
  // first capsule, which the scoreboard checks. The second SQE waits behind
  // the event, not the event behind the second SQE. The event queue adds two
  // cycles on its way out, so the second SQE may be offered a cycle before
  // the event. When cap_ready holds SQE beats for 20 cycles, the event must
  // be offered before the second SQE's last beat is taken.
  task automatic event_between_capsules();
    int single[$];
    longint since;
    pdu_rec seen[$];
    int cap_modes[3];
    int triples;
    int in_order;
    int held;
    int ahead;
    cap_modes = '{READY_RANDOM, READY_FIRST_LOW, READY_LAST_LOW};
    range_list(single, 6, 1);
    open_mixed(single, 512, 4096, 1, 1);
    mux.set_active(single);
    mux.mode = CUT_BEATS;
    mux.seg_min = 1;
    mux.seg_max = 4;
    ready_percent = 50;
    ready_hold = 20;
    since = cycle;
    triples = 0;
    for (int k = 0; k < 24; k++) begin
      cap_mode = cap_modes[k % 3];
      evt_mode = k % 2 == 0 ? READY_RANDOM : READY_ALWAYS;
      add(6, h2c_capsule(6, k % 4 == 0 ? 0 : rng.range(1, 300), 0));
      case (k % 3)
        0: add(6, h2c_spec(6, 16'h0606, 24, 0, rng.range(1, 200)));
        1: add(6, h2c_capsule(6, 600, 0));
        default: append(6, build_term(rng, 16'(k), 8));
      endcase
      add(6, h2c_capsule(6, k % 4 == 1 ? 0 : rng.range(1, 300), 0));
      triples++;
      wait_conn_quiet(6);
      while (model.outstanding() != 0)
        @(posedge clk);
    end
    wait_west_idle();
    cap_mode = READY_ALWAYS;
    evt_mode = READY_ALWAYS;
    ready_hold = 3;
    drain();

    in_order = 0;
    held = 0;
    ahead = 0;
    pdus_since(6, since, seen);
    for (int t = 0; t + 2 < seen.size(); t += 3) begin
      pdu_rec first;
      pdu_rec middle;
      pdu_rec second;
      first = seen[t];
      middle = seen[t + 1];
      second = seen[t + 2];
      // the scoreboard reports a lost SQE or event
      if (first.cap_seen != 2 || !middle.evt_seen || second.cap_seen != 2)
        continue;
      if (middle.evt_offer_cycle > first.last_beat_cycle)
        in_order++;
      if (cap_modes[(t / 3) % 3] == READY_RANDOM)
        continue;
      held++;
      if (middle.evt_offer_cycle < second.cap_done_cycle)
        ahead++;
      else
        bench_fail($sformatf("event between two capsules, pass %0d: the event was offered in cycle %0d, after the held SQE behind it was taken in cycle %0d",
                             t / 3, middle.evt_offer_cycle, second.cap_done_cycle));
    end
    $display("event between two capsules: %0d of %0d events after the SQE before them, %0d of %0d ahead of a held SQE after them",
             in_order, triples, ahead, held);
  endtask

  // One SQE waits in the capsule port while cap_ready is low, and the east
  // beats of a later H2C data PDU are taken meanwhile. With a second capsule
  // between them the second SQE waits in the SQE stage, and the H2C PDU
  // waits with it.
  task automatic east_beside_waiting_sqe();
    int waiting[2];
    int pair[$];
    waiting = '{1, 2};
    range_list(pair, 7, 1);
    open_mixed(pair, 512, 4096, 1, 1);
    range_list(pair, 6, 2);
    mux.set_active(pair);
    mux.mode = CUT_BEATS;
    mux.seg_min = 2;
    mux.seg_max = 4;
    start_transfer(7, 28, 32'h1000);
    foreach (waiting[w]) begin
      pdu_rec data_pdu;
      bit [31:0] offset;
      int east_before;
      cap_force_low = 1;
      for (int c = 0; c < waiting[w]; c++) begin
        add(6, h2c_capsule(6, 0, 0));
        wait_conn_quiet(6);
      end
      offset = xfer_offset[7];
      east_before = east_beats_of[7];
      append_h2c(7, 256);
      wait_conn_quiet(7);
      repeat (200) @(posedge clk);
      data_pdu = find_pdu(7, 28, offset);
      $display("H2C PDU behind %0d held capsules: %0d of 4 east beats taken", waiting[w], east_beats_of[7] - east_before);
      if (waiting[w] == 1 && (data_pdu == null || !data_pdu.dma_done))
        bench_fail("east beats of an H2C PDU waited behind one SQE held in the capsule port");
      cap_force_low = 0;
      drain();
    end
  endtask

  // CAPSULE SIZES
  // Command capsules of 128 bytes and up, without digests and with in-capsule
  // data, in two-beat segments with every ready input high. On one
  // connection, a train from each start lane runs through every size in
  // turn, each block of one size starting at the lane, with no gap between
  // blocks, so that a release side slower than the west port fills the
  // tracker within the train. Two connections then switch every two beats.
  // After the first four beats of a train, no offered beat may be refused.
  int     train_last_word[$];   // last stream word of each block of the train
  int     train_refused[$];     // refused beats of each block
  longint train_start = 0;      // west_beats when the train started
  bit     train_watch = 0;

  task automatic capsule_sizes();
    int lanes[5];
    int sizes[$];
    int single[$];
    int pair[$];
    int blocks;
    int failed;

    lanes = '{0, 12, 54, 31, 63};
    for (int size = 128; size <= 256; size += 8)
      sizes.push_back(size);
    sizes = {sizes, 296, 344, 400, 512};
    range_list(single, 60, 1);
    range_list(pair, 60, 2);
    open_mixed(pair, 16'hFFFF, 4096, 0, 0);
    mux.mode = CUT_BEATS;
    mux.seg_min = 2;
    mux.seg_max = 2;
    dma_mode = READY_ALWAYS;
    cap_mode = READY_ALWAYS;
    evt_mode = READY_ALWAYS;
    blocks = 0;
    failed = 0;

    // one connection
    mux.set_active(single);
    foreach (lanes[l]) begin
      capsule_train(single, lanes[l], sizes, 4096);
      foreach (sizes[s]) begin
        blocks++;
        if (train_refused[s] != 0) begin
          failed++;
          bench_fail($sformatf("capsules of %0d bytes from lane %0d on one connection: %0d offered beats refused",
                               sizes[s], lanes[l], train_refused[s]));
        end
      end
    end

    // two connections
    mux.set_active(pair);
    for (int k = 0; k < 2; k++) begin
      int lane;
      int size[$];
      lane = k == 0 ? 54 : 12;
      size = '{k == 0 ? 149 : 136};
      capsule_train(pair, lane, size, 12000);
      blocks++;
      if (train_refused[0] != 0) begin
        failed++;
        bench_fail($sformatf("capsules of %0d bytes from lane %0d on two connections: %0d offered beats refused", size[0],
                             lane, train_refused[0]));
      end
    end
    drain();
    $display("capsule sizes 128 to 512 from lanes 0, 12, 54, 31 and 63: %0d blocks, %0d with refused beats", blocks,
             failed);
  endtask

  // Queues a lead-in capsule to the lane, then for each size capsules of
  // about block_bytes, the last of each block stretched back to the lane and
  // the last of all to a segment edge, on every listed connection. Block
  // edges are kept for the first connection, so they hold for one alone.
  task automatic capsule_train(int conns[$], int lane, int sizes[$], int block_bytes);
    longint start;
    train_last_word.delete();
    train_refused.delete();
    foreach (conns[i]) begin
      int conn;
      longint bytes;
      conn = conns[i];
      hold_conn(conn);
      bytes = 128 + lane;
      add(conn, h2c_capsule(conn, int'(bytes) - HLEN_CAPSULE, 0));
      foreach (sizes[s]) begin
        int count;
        count = block_bytes / sizes[s];
        for (int k = 0; k < count; k++) begin
          int plen;
          plen = sizes[s];
          if (k == count - 1 && s == sizes.size() - 1)
            plen += int'((128 - (bytes + plen) % 128) % 128);
          else if (k == count - 1)
            plen += int'((64 + lane - (bytes + plen) % 64) % 64);
          add(conn, h2c_capsule(conn, plen - HLEN_CAPSULE, 0));
          bytes += plen;
        end
        if (i == 0) begin
          train_last_word.push_back(int'((bytes - 1) / 64));
          train_refused.push_back(0);
        end
      end
    end

    // refused beats by block
    train_start = west_beats;
    train_watch = 1;
    fork
      watch_train();
    join_none
    foreach (conns[i])
      release_conn(conns[i]);
    wait_west_idle();
    train_watch = 0;
    @(posedge clk);
    start = cycle;
    while (model.outstanding() != 0 && cycle < start + 2000)
      @(posedge clk);
  endtask

  task automatic watch_train();
    while (train_watch) begin
      @(posedge sample_clk);
      if (tcp_valid === 1'b1 && tcp_ready !== 1'b1 && west_beats - train_start >= 4) begin
        int block;
        block = 0;
        while (block < train_last_word.size() - 1 && west_beats - train_start > train_last_word[block])
          block++;
        train_refused[block]++;
      end
    end
  endtask

  // H2C DATA RATES
  // H2C data PDUs with every PDO from HLEN plus the header digest to the last
  // that leaves data, and PDUs of 16,384 to 16,640 bytes, back to back with
  // every ready input high. Connections 64 to 79 are opened in four groups of
  // four, one for each digest setting, with MAXH2CDATA 0xFFFF, and each has
  // one tag with 0xFFFFFFFF bytes of credit. A train on each listed
  // connection is a lead-in PDU to the start lane, the measured blocks and a
  // tail PDU to a segment edge, cut by an explicit plan so that no segment
  // has one beat. Every PDO and PLEN used keeps the payload within the east
  // beats that the PDU brings, so no beat of a measured block may be refused.
  typedef struct {
    int plen;
    int lane;
    int group;      // bit 0 header digest, bit 1 data digest
    int beats;      // segment length
    int conns;
    int count;      // PDO values at most, spread over the connections
  } rate_case_t;

  int rate_first_word[$];   // stream words of each block from the train start, a shared word in the first
  int rate_last_word[$];
  int rate_offered[$];      // cycles with a beat of the block on offer
  int rate_refused[$];
  int rate_word[256] = '{default: 0};
  bit rate_watch = 0;

  task automatic h2c_data_rates();
    rate_case_t cases[$];
    int conns[$];
    int blocks;
    int failed;
    longint refused;
    longint offered;
    longint start;

    for (int group = 0; group < 4; group++) begin
      range_list(conns, 64 + 4 * group, 4);
      open_mixed(conns, 512, 16'hFFFF, group[0], group[1]);
    end
    for (int conn = 64; conn < 80; conn++)
      start_transfer(conn, 4 * conn + 1, 32'hFFFF_FFFF, 0);
    wait_r2t_idle();
    mux.mode = CUT_BEATS;
    mux.shuffle = 0;
    dma_mode = READY_ALWAYS;
    cap_mode = READY_ALWAYS;
    evt_mode = READY_ALWAYS;
    repeat (20) @(posedge clk);
    start = cycle;
    blocks = 0;
    failed = 0;
    refused = 0;
    offered = 0;

    // padded PDUs
    cases = '{'{128, 0, 0, 2, 1, 104}, '{128, 12, 1, 4, 2, 104}, '{128, 40, 2, 2, 4, 104},
              '{128, 63, 3, 4, 1, 104}, '{128, 0, 3, 2, 4, 104}, '{128, 40, 0, 4, 2, 104},
              '{204, 0, 2, 2, 1, 96}, '{204, 12, 0, 4, 4, 96}, '{204, 40, 3, 2, 2, 96},
              '{204, 63, 1, 4, 1, 96}, '{449, 40, 0, 4, 1, 48}, '{449, 0, 1, 2, 2, 48},
              '{449, 63, 2, 2, 4, 48}, '{449, 12, 3, 4, 1, 48}, '{1000, 0, 0, 2, 1, 24},
              '{1000, 12, 3, 4, 4, 24}, '{1000, 40, 1, 2, 2, 24}, '{1000, 63, 2, 4, 1, 24},
              '{128, 57, 1, 2, 3, 104}, '{128, 60, 2, 4, 1, 104}, '{449, 54, 0, 2, 3, 48}};
    foreach (cases[c]) begin
      int plens[$];
      int pdos[$];
      int sizes[$];
      int per_conn;
      int low;
      int high;
      string labels[$];
      rate_case_t rc;
      rc = cases[c];
      range_list(conns, 64 + 4 * rc.group, rc.conns);
      pdo_sample(rc.plen, rc.group, rc.count, c, pdos, low, high);
      per_conn = (pdos.size() + rc.conns - 1) / rc.conns;
      for (int k = 0; pdos.size() < per_conn * rc.conns; k++)
        pdos.push_back(pdos[k]);
      for (int k = 0; k < per_conn; k++)
        plens.push_back(rc.plen);
      sizes = '{per_conn};
      labels = '{$sformatf("PLEN %0d, PDO %0d to %0d, lane %0d, %s, %0d-beat segments, %0d connection%s", rc.plen,
                           low, high, rc.lane, digest_name(rc.group), rc.beats, rc.conns, rc.conns > 1 ? "s" : "")};
      rate_train(conns, rc.lane, rc.beats, rc.beats, plens, pdos, sizes);
      rate_report(labels, blocks, failed, refused, offered);
    end

    // the data of two PDUs starting in one word, the first PDU's in its last word
    for (int t = 0; t < 2; t++) begin
      int plens[$];
      int pdos[$];
      int sizes[$];
      int plen;
      int pdo[2];
      int lane;
      int group;
      int beats;
      string labels[$];
      plen = t ? 256 : 160;
      pdo = t ? '{248, 28} : '{131, 28};
      lane = t ? 8 : 0;
      group = t ? 3 : 2;
      beats = t ? 4 : 2;
      range_list(conns, 64 + 4 * group, t + 1);
      for (int k = 0; k < 16; k++) begin
        plens.push_back(plen);
        foreach (conns[i])
          pdos.push_back(pdo[k % 2]);
      end
      sizes = '{16};
      labels = '{$sformatf("PLEN %0d, PDO %0d and %0d in turn, lane %0d, %s, %0d-beat segments, %0d connection%s", plen,
                           pdo[0], pdo[1], lane, digest_name(group), beats, conns.size(), conns.size() > 1 ? "s" : "")};
      rate_train(conns, lane, beats, beats, plens, pdos, sizes);
      rate_report(labels, blocks, failed, refused, offered);
    end

    // long PDUs, two of each PLEN in each block, the first with the least
    // padding that the east beats allow and the second with more
    for (int t = 0; t < 3; t++) begin
      int plens[$];
      int pdos[$];
      int sizes[$];
      int lanes[3];
      int groups[3];
      int min_beats[3];
      int max_beats[3];
      int copies;
      int long_plens[5];
      string segments;
      string labels[$];
      lanes = '{0, 40, 63};
      groups = '{0, 3, 1};
      min_beats = '{2, 16, 2};
      max_beats = '{2, 16, 16};
      long_plens = '{16384, 16391, 16500, 16594, 16640};
      segments = min_beats[t] == max_beats[t] ? $sformatf("%0d-beat", min_beats[t]) :
                 $sformatf("%0d to %0d-beat", min_beats[t], max_beats[t]);
      range_list(conns, 64 + 4 * groups[t], t == 2 ? 2 : 1);
      copies = 2 / conns.size();
      foreach (long_plens[p]) begin
        int low;
        string values;
        low = lowest_pdo(long_plens[p], groups[t]);
        values = "";
        for (int k = 0; k < copies; k++) begin
          plens.push_back(long_plens[p]);
          foreach (conns[i]) begin
            pdos.push_back(pdos.size() % 2 == 0 ? low : rng.range(low + 1, 255));
            values = {values, values == "" ? "" : ", ", $sformatf("%0d", pdos[$])};
          end
        end
        sizes.push_back(copies);
        labels.push_back($sformatf("PLEN %0d, PDO %s, lane %0d, %s, %s segments, %0d connection%s", long_plens[p],
                                   values, lanes[t], digest_name(groups[t]), segments, conns.size(),
                                   conns.size() > 1 ? "s" : ""));
      end
      rate_train(conns, lanes[t], min_beats[t], max_beats[t], plens, pdos, sizes);
      rate_report(labels, blocks, failed, refused, offered);
    end
    $display("H2C data rate: %0d blocks, %0d with refused beats, %0d of %0d offered beats refused, %0d cycles", blocks,
             failed, refused, offered, cycle - start);
  endtask

  function automatic string digest_name(int group);
    case (group)
      0:       return "no digests";
      1:       return "header digest";
      2:       return "data digest";
      default: return "both digests";
    endcase
  endfunction

  // The full-rate rule needs the payload to take no more east beats than
  // the PDU brings in west beats.
  function automatic bit east_fits(int plen, int pdo, int group);
    return 64 * ((plen - pdo - (group[1] ? 4 : 0) + 63) / 64) <= plen;
  endfunction

  function automatic int lowest_pdo(int plen, int group);
    int pdo;
    pdo = HLEN_H2CDATA + (group[0] ? 4 : 0);
    while (!east_fits(plen, pdo, group))
      pdo++;
    return pdo;
  endfunction

  // All PDO values of the range, or the five lowest, the highest and an even
  // spread from a start that moves with the case, in random order
  function automatic void pdo_sample(int plen, int group, int count, int phase, ref int pdos[$], output int low,
                                     output int high);
    int span;
    low = lowest_pdo(plen, group);
    high = plen - (group[1] ? 4 : 0) - 1;
    if (high > 255)
      high = 255;
    span = high - low + 1;
    pdos.delete();
    if (count >= span) begin
      for (int pdo = low; pdo <= high; pdo++)
        pdos.push_back(pdo);
    end else begin
      for (int k = 0; k < 5; k++)
        pdos.push_back(low + k);
      pdos.push_back(high);
      for (int k = 0; k < count - 6; k++)
        pdos.push_back(low + 5 + (7 * phase + k * (span - 6) / (count - 6)) % (span - 6));
    end
    for (int i = pdos.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = rng.range(0, i);
      swap = pdos[i];
      pdos[i] = pdos[j];
      pdos[j] = swap;
    end
  endfunction

  function automatic void append_padded(int conn, int plen, int pdo);
    int header;
    header = HLEN_H2CDATA + (conn_hd[conn] ? 4 : 0);
    append_h2c(conn, plen - pdo - (conn_dd[conn] ? 4 : 0), conn_hd[conn], conn_dd[conn], pdo - header);
  endfunction

  // Segments of min_beats to max_beats words, none of one word
  function automatic void plan_cuts(int conn, int words, int min_beats, int max_beats);
    int left;
    int size;
    left = words;
    while (left > 0) begin
      size = rng.range(min_beats, max_beats);
      if (size > left)
        size = left;
      if (left - size == 1)
        size = size < max_beats ? size + 1 : size - 1;
      mux.streams[conn].plan.push_back(64 * size);
      left -= size;
    end
  endfunction

  // One train on each listed connection. Every connection sends the PLENs
  // in order, connection i taking PDO i, i + n and so on of pdos, so the
  // block edges are the same stream words on all of them. sizes gives the
  // PDUs of each block.
  task automatic rate_train(int conns[$], int lane, int min_beats, int max_beats, int plens[$], int pdos[$],
                            int sizes[$]);
    int group;
    int lead;
    int tail;
    int unit;
    longint at;
    longint start;
    int words;
    int released_before[$];
    int dropped_before[$];

    group = (conn_hd[conns[0]] ? 1 : 0) + (conn_dd[conns[0]] ? 2 : 0);
    lead = 256 + lane;
    at = lead;
    rate_first_word.delete();
    rate_last_word.delete();
    rate_offered.delete();
    rate_refused.delete();
    begin
      int k;
      k = 0;
      foreach (sizes[b]) begin
        int first;
        first = int'(at / 64);
        if (b > 0 && first <= rate_last_word[b - 1])
          first = rate_last_word[b - 1] + 1;
        rate_first_word.push_back(first);
        for (int n = 0; n < sizes[b]; n++)
          at += plens[k++];
        rate_last_word.push_back(int'((at - 1) / 64));
        rate_offered.push_back(0);
        rate_refused.push_back(0);
      end
    end
    unit = min_beats == max_beats ? 64 * min_beats : 64;
    tail = 128 + int'((unit - (at + 128) % unit) % unit);
    words = int'((at + tail) / 64);

    mux.set_active(conns);
    foreach (conns[i]) begin
      int conn;
      int dropped;
      conn = conns[i];
      hold_conn(conn);
      wait_segment_clear(conn, 1);
      if ((mux.streams[conn].base + mux.streams[conn].bytes.size()) % 64 != 0)
        bench_fail($sformatf("connection %0d starts a rate train inside a stream word", conn));
      append_padded(conn, lead, lowest_pdo(lead, group));
      foreach (plens[k])
        append_padded(conn, plens[k], pdos[k * conns.size() + i]);
      append_padded(conn, tail, lowest_pdo(tail, group));
      plan_cuts(conn, words, min_beats, max_beats);
      rate_word[conn] = 0;
      released_before.push_back(east_pdus[conn]);
      dropped = 0;
      for (int reason = 0; reason < 16; reason++)
        dropped += drops_of[conn][reason];
      dropped_before.push_back(dropped);
    end

    rate_watch = 1;
    fork
      watch_rate();
    join_none
    foreach (conns[i])
      release_conn(conns[i]);
    wait_west_idle();
    rate_watch = 0;
    @(posedge clk);
    start = cycle;
    while (model.outstanding() != 0 && cycle < start + 3000)
      @(posedge clk);

    // every PDU released, every measured word counted
    foreach (conns[i]) begin
      int dropped;
      dropped = -dropped_before[i];
      for (int reason = 0; reason < 16; reason++)
        dropped += drops_of[conns[i]][reason];
      if (dropped != 0 || east_pdus[conns[i]] - released_before[i] != plens.size() + 2)
        bench_fail($sformatf("connection %0d: %0d PDUs of a rate train released and %0d dropped, expected %0d and 0",
                             conns[i], east_pdus[conns[i]] - released_before[i], dropped, plens.size() + 2));
    end
    foreach (rate_offered[b])
      if (rate_offered[b] - rate_refused[b] != (rate_last_word[b] - rate_first_word[b] + 1) * conns.size())
        bench_fail($sformatf("rate block %0d took %0d beats, expected %0d", b, rate_offered[b] - rate_refused[b],
                             (rate_last_word[b] - rate_first_word[b] + 1) * conns.size()));
  endtask

  task automatic watch_rate();
    while (rate_watch) begin
      @(posedge sample_clk);
      if (tcp_valid === 1'b1) begin
        int conn;
        int block;
        conn = tcp_conn;
        block = -1;
        foreach (rate_first_word[b])
          if (block < 0 && rate_word[conn] >= rate_first_word[b] && rate_word[conn] <= rate_last_word[b])
            block = b;
        if (block >= 0) begin
          rate_offered[block]++;
          if (tcp_ready !== 1'b1)
            rate_refused[block]++;
        end
        if (tcp_ready === 1'b1)
          rate_word[conn]++;
      end
    end
  endtask

  function automatic void rate_report(string labels[$], ref int blocks, ref int failed, ref longint refused,
                                      ref longint offered);
    foreach (labels[b]) begin
      $display("H2C data %s: %0d of %0d offered beats refused", labels[b], rate_refused[b], rate_offered[b]);
      blocks++;
      refused += rate_refused[b];
      offered += rate_offered[b];
      if (rate_refused[b] != 0) begin
        failed++;
        bench_fail($sformatf("H2C data %s: %0d of %0d offered beats refused, below full rate", labels[b],
                             rate_refused[b], rate_offered[b]));
      end
    end
  endfunction

  // RANDOM
  // Mixed traffic with random cuts, readies, errors, commands and a teardown.
  task automatic test_random();
    int conns[$];
    int group[$];
    int victim;
    range_list(conns, 0, 24);
    power_on_reset();
    for (int g = 0; g < 4; g++) begin
      range_list(group, 6 * g, 6);
      open_mixed(group, 64 * rng.range(1, 32), 4096, g[0], g[1]);
    end
    foreach (conns[i])
      check_conn_state(conns[i]);
    mux.set_active(conns);
    mux.shuffle = 1;
    mux.mode = CUT_BEATS;
    mux.seg_min = 1;
    mux.seg_max = 6;
    mix_error_pct = 8;
    mix_capsule_pct = 15;
    mix_term_pct = 6;
    mix_max_data = 1500;
    dma_mode = READY_RANDOM;
    cap_mode = READY_RANDOM;
    evt_mode = READY_RANDOM;
    ready_percent = 85;
    start_mixed(conns);
    for (int step = 0; step < 8; step++) begin
      repeat (1200) @(posedge clk);
      case (rng.range(0, 3))
        0: begin
          mux.mode = CUT_BYTES;
          mux.byte_min = 1;
          mux.byte_max = rng.range(64, 512);
        end
        1: begin
          mux.mode = CUT_BEATS;
          mux.seg_max = rng.range(1, 8);
        end
        2: begin
          int conn;
          conn = conns[rng.range(0, conns.size() - 1)];
          conn_maxh2c[conn] = rng.range(256, 4096);
          set_config(conn_icd[conn], conn_maxh2c[conn], conn_hd[conn], conn_dd[conn]);
          conn_command(conn, CMD_CONFIGURE);
        end
        default:
          ready_percent = rng.range(30, 100);
      endcase
    end
    victim = conns[rng.range(0, conns.size() - 1)];
    bg_stop[victim] = 1;
    teardown(victim, 0);
    wait_teardown(victim);
    discard_stream(victim);
    conn_command(victim, CMD_OPEN);
    xfer_left[victim] = 0;
    bg_stop[victim] = 0;
    repeat (2000) @(posedge clk);
    stop_traffic();
    dma_mode = READY_ALWAYS;
    cap_mode = READY_ALWAYS;
    evt_mode = READY_ALWAYS;
  endtask

  // MAIN
  initial begin
    longint budget;
    wait (settings_ready);
    model = new();
    void'($value$plusargs("trace=%d", model.trace_conn));
    mux = new();
    rng = new(64'(seed) * 64'd7919 + 64'd17);
    ready_rng = new(64'(seed) * 64'd104729 + 64'd3);
    ready_percent = 70;
    for (int i = 0; i < 1024; i++)
      credit_taken[i] = -1;
    west_run = 1;
    crc_init();

    // cycles each run may take before the watchdog ends it
    case (test_name)
      "workload":     budget = 60000;
      "teardown":     budget = 150000;
      "backpressure": budget = 60000;
      "overflow":     budget = 150000;
      "random":       budget = 60000;
      "config":       budget = 100000;
      "core_reset":   budget = 100000;
      "resume":       budget = 60000;
      "capsule":      budget = 60000;
      "r2t_order":    budget = 60000;
      default:        budget = 40000;
    endcase
    fork
      begin
        #(budget * period_ns);
        if (!finished) begin
          $display("ERROR watchdog: test %s still running after %0d cycles", test_name, budget);
          $display("BENCH FAIL");
          $fatal(1, "test %s timed out", test_name);
        end
      end
    join_none

    // the bench checks its own parts first in every run
    test_selftest();
    case (test_name)
      "selftest":      ;
      "workload":      test_workload();
      "teardown":      test_teardown();
      "errors":        test_errors();
      "backpressure":  test_backpressure();
      "core_reset":    test_core_reset();
      "apb_reset":     test_apb_reset();
      "resume":        test_resume();
      "banks":         test_banks();
      "overflow":      test_overflow();
      "config":        test_config();
      "capsule":       test_capsule();
      "random":        test_random();
      "r2t_order":     test_r2t_order();
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $fatal(1, "no test %s", test_name);
      end
    endcase
    end_run();
  end

endmodule
