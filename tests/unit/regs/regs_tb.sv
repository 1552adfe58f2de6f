`timescale 1ns/1ps

// Unit testbench of the registers, the crossing, the event queue and the teardown sequence.
module regs_tb;

  import rxv_pkg::*;
  import rxv_regs_pkg::*;


  // CLOCKS
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  // The APB phase is random but never on a core clock edge.
  initial begin
    #(0.1 + 0.001 * $urandom_range(0, 300) + 0.5 * $urandom_range(0, 1));
    forever #5 apb_clk = ~apb_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic              rst;
  logic              apb_rst;
  logic              scan_en = 1'b0;
  logic              apb_psel;
  logic              apb_penable;
  logic              apb_pwrite;
  logic [11:0]       apb_paddr;
  logic [31:0]       apb_pwdata;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic              core_ready;
  logic [255:0]      conn_enable;
  logic [255:0]      conn_valid;
  logic [255:0][3:0] conn_epoch;
  logic              cmd_valid;
  logic              cmd_ready;
  logic [1:0]        cmd_kind;
  logic [7:0]        cmd_conn;
  conn_cfg_t         cmd_cfg;
  logic              td_req;
  logic [7:0]        td_req_conn;
  logic              td_busy;
  logic              td_flag;
  logic [7:0]        td_flag_conn;
  logic              td_finished;
  logic              td_valid;
  logic              td_ready;
  logic [7:0]        td_conn;
  logic              td_done;
  logic              sw_start;
  logic [7:0]        sw_conn;
  logic [3:0]        sw_epoch;
  logic              sw_done;
  logic              rel_active;
  logic [7:0]        rel_conn;
  logic [3:0]        rel_epoch;
  logic              ev_pdu_valid;
  logic              ev_pdu_ready;
  logic [63:0]       ev_pdu_data;
  logic              ev_fault_valid;
  logic              ev_fault_ready;
  logic [63:0]       ev_fault_data;
  logic              ev_td_valid;
  logic              ev_td_ready;
  logic [63:0]       ev_td_data;
  logic              evt_valid;
  logic              evt_ready;
  logic [63:0]       evt_data;
  logic              cnt_released;
  logic              cnt_dropped;
  logic              cnt_discarded;
  logic              cnt_r2t_overwrite;

  rxv_regs u_regs (
    .clk               (clk),
    .rst               (rst),
    .apb_clk           (apb_clk),
    .apb_rst           (apb_rst),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_ready        (core_ready),
    .conn_enable       (conn_enable),
    .conn_valid        (conn_valid),
    .conn_epoch        (conn_epoch),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_kind          (cmd_kind),
    .cmd_conn          (cmd_conn),
    .cmd_cfg           (cmd_cfg),
    .td_req            (td_req),
    .td_req_conn       (td_req_conn),
    .td_busy           (td_busy),
    .td_flag           (td_flag),
    .td_flag_conn      (td_flag_conn),
    .td_finished       (td_finished),
    .ev_pdu_valid      (ev_pdu_valid),
    .ev_pdu_ready      (ev_pdu_ready),
    .ev_pdu_data       (ev_pdu_data),
    .ev_fault_valid    (ev_fault_valid),
    .ev_fault_ready    (ev_fault_ready),
    .ev_fault_data     (ev_fault_data),
    .ev_td_valid       (ev_td_valid),
    .ev_td_ready       (ev_td_ready),
    .ev_td_data        (ev_td_data),
    .evt_valid         (evt_valid),
    .evt_ready         (evt_ready),
    .evt_data          (evt_data),
    .cnt_released      (cnt_released),
    .cnt_dropped       (cnt_dropped),
    .cnt_discarded     (cnt_discarded),
    .cnt_r2t_overwrite (cnt_r2t_overwrite)
  );

  rxv_sweep u_sweep (
    .clk          (clk),
    .rst          (rst),
    .conn_epoch   (conn_epoch),
    .td_req       (td_req),
    .td_req_conn  (td_req_conn),
    .td_busy      (td_busy),
    .td_flag      (td_flag),
    .td_flag_conn (td_flag_conn),
    .td_finished  (td_finished),
    .td_valid     (td_valid),
    .td_ready     (td_ready),
    .td_conn      (td_conn),
    .td_done      (td_done),
    .sw_start     (sw_start),
    .sw_conn      (sw_conn),
    .sw_epoch     (sw_epoch),
    .sw_done      (sw_done),
    .rel_active   (rel_active),
    .rel_conn     (rel_conn),
    .rel_epoch    (rel_epoch),
    .ev_td_valid  (ev_td_valid),
    .ev_td_ready  (ev_td_ready),
    .ev_td_data   (ev_td_data)
  );

  // CHECKS
  int checks = 0;
  int failures = 0;
  bit model_live = 1'b0;    // set once the first reset has acted

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("%s", what);
    end
  endfunction

  // STEPS
  // Stimulus changes on falling clock edges and is sampled 50 ps after them, so
  // that no check races a rising edge or another stimulus in either simulator.
  task automatic core_step();
    @(negedge clk);
    #0.05;
  endtask

  task automatic apb_step();
    @(negedge apb_clk);
    #0.05;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ADMISSION MODEL: RESET WALK AND CREDIT SWEEP
  // The model walks longer than the real 256 cycles, so that every access of a
  // series made after a core reset falls inside the walk.
  int walk_length = 1000;
  int walk_count;
  bit sweep_auto = 1'b1;
  int sweep_delay = 40;
  int sweep_left = 0;
  logic sweep_running;
  logic sw_done_auto;
  logic sw_done_manual = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
      walk_count <= 0;
    end else if (!core_ready) begin
      walk_count <= walk_count + 1;
      if (walk_count == walk_length - 1) core_ready <= 1'b1;
    end
  end

  always @(posedge clk) begin
    sw_done_auto <= 1'b0;
    if (rst) begin
      sweep_running <= 1'b0;
    end else if (sw_start) begin
      sweep_running <= sweep_auto;
      sweep_left <= sweep_delay;
    end else if (sweep_running) begin
      if (sweep_left <= 1) begin
        sw_done_auto <= 1'b1;
        sweep_running <= 1'b0;
      end else begin
        sweep_left <= sweep_left - 1;
      end
    end
  end

  assign sw_done = sw_done_auto || sw_done_manual;

  // INGRESS MODEL: COMMANDS AND TEARDOWN OFFERS
  bit cmd_accept = 1'b1;
  bit td_auto = 1'b1;
  int td_ready_delay = 3;
  int td_done_delay = 12;
  int td_offer_count = 0;
  int td_done_left = 0;
  logic td_ready_auto;
  logic td_ready_manual = 1'b0;
  logic td_done_auto;
  logic td_done_manual = 1'b0;
  logic td_pending;

  always @(posedge clk) begin
    cmd_ready <= !rst && cmd_accept && $urandom_range(0, 3) != 0;
  end

  always @(posedge clk) begin
    td_ready_auto <= 1'b0;
    if (rst || !td_valid || td_ready) begin
      td_offer_count <= 0;
    end else if (td_auto) begin
      td_offer_count <= td_offer_count + 1;
      if (td_offer_count + 1 >= td_ready_delay) td_ready_auto <= 1'b1;
    end
  end

  assign td_ready = td_ready_auto || td_ready_manual;

  always @(posedge clk) begin
    td_done_auto <= 1'b0;
    if (rst) begin
      td_pending <= 1'b0;
    end else if (td_valid && td_ready) begin
      td_pending <= td_auto;
      td_done_left <= td_done_delay;
    end else if (td_pending) begin
      if (td_done_left <= 1) begin
        td_done_auto <= 1'b1;
        td_pending <= 1'b0;
      end else begin
        td_done_left <= td_done_left - 1;
      end
    end
  end

  assign td_done = td_done_auto || td_done_manual;

  // EVENT CONSUMER
  typedef enum int {HOLD, TAKE, TOGGLE, RANDOM} ready_mode_t;
  ready_mode_t ready_mode = TAKE;

  always @(posedge clk) begin
    case (ready_mode)
      HOLD:    evt_ready <= 1'b0;
      TAKE:    evt_ready <= 1'b1;
      TOGGLE:  evt_ready <= !evt_ready;
      default: evt_ready <= $urandom_range(0, 2) != 0;
    endcase
  end

  // LOGS
  logic [63:0] evt_log[$];
  longint evt_time[$];
  int cmd_count = 0;
  logic [1:0] cmd_log_kind[$];
  logic [7:0] cmd_log_conn[$];
  conn_cfg_t cmd_log_cfg[$];
  longint cmd_time[$];
  int td_count = 0;
  longint td_time[$];
  longint sw_time[$];
  logic [7:0] td_req_log[$];

  always @(posedge clk) begin
    if (model_live && evt_valid && evt_ready) begin
      evt_log.push_back(evt_data);
      evt_time.push_back(cycle);
    end
    if (model_live && cmd_valid && cmd_ready) begin
      cmd_count++;
      cmd_log_kind.push_back(cmd_kind);
      cmd_log_conn.push_back(cmd_conn);
      cmd_log_cfg.push_back(cmd_cfg);
      cmd_time.push_back(cycle);
    end
    if (model_live && td_valid && td_ready) begin
      td_count++;
      td_time.push_back(cycle);
    end
    if (model_live && sw_start) begin
      sw_time.push_back(cycle);
    end
    if (model_live && td_req) begin
      td_req_log.push_back(td_req_conn);
    end
  end

  // FLAG REFERENCE
  logic [255:0] model_enable;
  logic [255:0] model_valid;
  logic [255:0][3:0] model_epoch;
  logic [7:0] last_td_conn;
  longint last_td_cycle = -10;

  always @(posedge clk) begin
    if (rst) begin
      model_enable <= '0;
      model_valid <= '0;
      model_epoch <= '0;
    end else begin
      if (cmd_valid && cmd_ready && cmd_kind == CMD_OPEN) begin
        model_enable[cmd_conn] <= 1'b1;
        model_valid[cmd_conn] <= 1'b1;
      end
      if (cmd_valid && cmd_ready && cmd_kind == CMD_DISABLE) begin
        model_enable[cmd_conn] <= 1'b0;
      end
      if (td_valid && td_ready) begin
        model_valid[td_conn] <= 1'b0;
        model_epoch[td_conn] <= model_epoch[td_conn] + 4'd1;
        last_td_conn <= td_conn;
        last_td_cycle <= cycle;
      end
    end
  end

  always @(negedge clk) begin
    #0.05;
    if (model_live) begin
      check(conn_enable == model_enable, "conn_enable differs from the reference");
      check(conn_valid == model_valid, "conn_valid differs from the reference");
      check(conn_epoch == model_epoch, "conn_epoch differs from the reference");
      check(td_flag == (td_valid && td_ready), "td_flag is not the cycle of the ingress taking the teardown");
      if (td_flag) check(td_flag_conn == td_conn, "td_flag_conn differs from td_conn");
      if (sw_start) begin
        check(cycle == last_td_cycle + 1, "sw_start is not the cycle after the teardown was taken");
        check(sw_conn == last_td_conn, "sw_conn differs from the torn-down connection");
        check(sw_epoch == model_epoch[last_td_conn], "sw_epoch is not the new epoch");
      end
      if (ev_td_valid) begin
        check(ev_td_data == {EVT_TEARDOWN, 4'd0, last_td_conn, model_epoch[last_td_conn], 44'd0},
              $sformatf("teardown event %h is not kind 3 with the connection and new epoch", ev_td_data));
      end
      if (ev_fault_valid && ev_fault_ready) check(!ev_td_valid, "fault event taken while a teardown event waited");
      if (ev_pdu_valid && ev_pdu_ready) check(!ev_td_valid && !ev_fault_valid, "PDU event taken while a higher one waited");
    end
  end

  // STATUS ORDER
  // STATUS.td_busy may read 0 only once STATUS.td_done reads 1, unless the core
  // went out of ready or the APB side was reset a few cycles before.
  int apb_since_reset = 0;
  logic status_busy_before = 1'b0;

  always @(negedge apb_clk) begin
    if (apb_rst) begin
      apb_since_reset = 0;
    end else begin
      apb_since_reset++;
    end
    if (model_live && apb_since_reset > 4 && status_busy_before && !u_regs.u_apb.td_busy_status) begin
      check(u_regs.u_apb.td_done || !u_regs.u_apb.ready_seen, "STATUS.td_busy fell before STATUS.td_done rose");
    end
    status_busy_before = u_regs.u_apb.td_busy_status;
  end

  // EVENT SOURCES
  // A sender is called on a falling clock edge and returns on one.
  task automatic send_fault(input logic [63:0] data);
    ev_fault_valid = 1'b1;
    ev_fault_data = data;
    #0.05;
    while (!ev_fault_ready) core_step();
    @(negedge clk);
    ev_fault_valid = 1'b0;
  endtask

  task automatic send_pdu(input logic [63:0] data);
    ev_pdu_valid = 1'b1;
    ev_pdu_data = data;
    #0.05;
    while (!ev_pdu_ready) core_step();
    @(negedge clk);
    ev_pdu_valid = 1'b0;
  endtask

  // MANUAL INGRESS AND SWEEP
  task automatic take_teardown();
    @(negedge clk);
    td_ready_manual = 1'b1;
    @(negedge clk);
    td_ready_manual = 1'b0;
  endtask

  task automatic pulse_done(input bit stream, input bit credits);
    @(negedge clk);
    td_done_manual = stream;
    sw_done_manual = credits;
    @(negedge clk);
    td_done_manual = 1'b0;
    sw_done_manual = 1'b0;
  endtask

  function automatic logic [63:0] td_event(input logic [7:0] conn, input logic [3:0] epoch);
    return {EVT_TEARDOWN, 4'd0, conn, epoch, 44'd0};
  endfunction

  // APB MASTER
  // An access starts its setup phase at the next falling apb_clk edge, or at
  // once when apb_start_now is set by a caller that stands on such an edge.
  bit apb_start_now = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output bit abandoned);
    int waited;
    if (!apb_start_now) @(negedge apb_clk);
    apb_start_now = 1'b0;
    waited = 0;
    abandoned = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #0.05;
    forever begin
      if (apb_rst) begin
        abandoned = 1'b1;
        break;
      end
      if (apb_pready) break;
      waited++;
      if (waited > 20000) begin
        check(1'b0, $sformatf("APB access to %h never ended", addr));
        break;
      end
      apb_step();
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (!abandoned) @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output logic error);
    bit abandoned;
    apb_access(1'b0, addr, '0, rdata, error, abandoned);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, output logic error);
    logic [31:0] rdata;
    bit abandoned;
    apb_access(1'b1, addr, wdata, rdata, error, abandoned);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic error_expected);
    logic [31:0] rdata;
    logic error;
    apb_read(addr, rdata, error);
    check(error === error_expected, $sformatf("read of %h: pslverr %b, expected %b", addr, error, error_expected));
    if (!error_expected) check(rdata === value, $sformatf("read of %h gave %h, expected %h", addr, rdata, value));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata, input logic error_expected);
    logic error;
    apb_write(addr, wdata, error);
    check(error === error_expected, $sformatf("write of %h to %h: pslverr %b, expected %b", wdata, addr, error, error_expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic error;
    apb_read(ADDR_STATUS, status, error);
    check(!error, "STATUS read failed");
  endtask

  // RESETS
  // Both end on the falling edge after which the domain runs again.
  task automatic core_reset(input int length);
    @(negedge clk);
    rst = 1'b1;
    repeat (length) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic apb_reset(input int length);
    @(negedge apb_clk);
    apb_rst = 1'b1;
    repeat (length) @(negedge apb_clk);
    apb_rst = 1'b0;
  endtask

  task automatic wait_core_ready();
    wait (core_ready === 1'b1);
    repeat (4) apb_step();
  endtask

  // COUNTER PULSES
  int expected_count[4];

  task automatic pulse_counters(input logic [3:0] which, input int times);
    repeat (times) begin
      @(negedge clk);
      {cnt_r2t_overwrite, cnt_discarded, cnt_dropped, cnt_released} = which;
      for (int index = 0; index < 4; index++) begin
        if (which[index]) expected_count[index]++;
      end
    end
    @(negedge clk);
    {cnt_r2t_overwrite, cnt_discarded, cnt_dropped, cnt_released} = '0;
  endtask

  task automatic check_counters();
    expect_read(ADDR_PDUS_RELEASED, 32'(expected_count[0]), 1'b0);
    expect_read(ADDR_PDUS_DROPPED, 32'(expected_count[1]), 1'b0);
    expect_read(ADDR_BEATS_DISCARDED, 32'(expected_count[2]), 1'b0);
    expect_read(ADDR_R2T_OVERWRITES, 32'(expected_count[3]), 1'b0);
  endtask

  // CONNECTION HELPERS
  task automatic select_conn(input logic [7:0] conn);
    expect_write(ADDR_CONN_SEL, {24'd0, conn}, 1'b0);
  endtask

  task automatic command(input logic [7:0] conn, input logic [1:0] kind);
    select_conn(conn);
    expect_write(ADDR_CONN_CMD, {30'd0, kind}, 1'b0);
  endtask

  task automatic wait_commands_taken();
    wait (cmd_valid === 1'b0);
    apb_step();
  endtask

  task automatic expect_conn_state(input logic [7:0] conn);
    select_conn(conn);
    expect_read(ADDR_CONN_STATE, {24'd0, model_epoch[conn], 2'd0, model_valid[conn], model_enable[conn]}, 1'b0);
  endtask

  // TEST: REGISTER MAP
  task automatic test_register_map();
    logic [31:0] status;
    logic [11:0] unlisted[7] = '{12'h00C, 12'h02C, 12'h030, 12'h050, 12'h011, 12'h7FC, 12'hFFC};
    $display("test: register map");
    expect_read(ADDR_ID, ID_VALUE, 1'b0);
    read_status(status);
    check(status == 32'h0000_0001, $sformatf("STATUS after reset is %h", status));

    expect_write(ADDR_CONN_SEL, 32'hFFFF_FFFF, 1'b0);
    expect_write(ADDR_CONN_ICD, 32'hFFFF_FFFF, 1'b0);
    expect_write(ADDR_CONN_MAXH2C, 32'hFFFF_FFFF, 1'b0);
    expect_write(ADDR_CONN_FLAGS, 32'hFFFF_FFFF, 1'b0);
    expect_read(ADDR_CONN_SEL, 32'h0000_00FF, 1'b0);
    expect_read(ADDR_CONN_ICD, 32'h0000_FFFF, 1'b0);
    expect_read(ADDR_CONN_MAXH2C, 32'h0000_FFFF, 1'b0);
    expect_read(ADDR_CONN_FLAGS, 32'h0000_0003, 1'b0);
    expect_write(ADDR_CONN_SEL, 32'h0000_005A, 1'b0);
    expect_write(ADDR_CONN_ICD, 32'h0000_1234, 1'b0);
    expect_write(ADDR_CONN_MAXH2C, 32'h0000_8765, 1'b0);
    expect_write(ADDR_CONN_FLAGS, 32'h0000_0002, 1'b0);
    expect_read(ADDR_CONN_SEL, 32'h0000_005A, 1'b0);
    expect_read(ADDR_CONN_ICD, 32'h0000_1234, 1'b0);
    expect_read(ADDR_CONN_MAXH2C, 32'h0000_8765, 1'b0);
    expect_read(ADDR_CONN_FLAGS, 32'h0000_0002, 1'b0);

    // read-only, write-only and unlisted addresses
    expect_write(ADDR_ID, 32'h0, 1'b0);
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0);
    expect_read(ADDR_ID, ID_VALUE, 1'b0);
    read_status(status);
    check(status == 32'h0000_0001, $sformatf("STATUS changed by a write: %h", status));
    expect_read(ADDR_STATUS_CLR, 32'h0, 1'b0);
    foreach (unlisted[index]) begin
      expect_write(unlisted[index], 32'hFFFF_FFFF, 1'b0);
      expect_read(unlisted[index], 32'h0, 1'b0);
    end
    expect_read(ADDR_CONN_SEL, 32'h0000_005A, 1'b0);
    expect_read(ADDR_CONN_ICD, 32'h0000_1234, 1'b0);
    expect_read(ADDR_CONN_MAXH2C, 32'h0000_8765, 1'b0);
    expect_read(ADDR_CONN_FLAGS, 32'h0000_0002, 1'b0);
    expect_read(ADDR_CONN_CMD, 32'h0, 1'b0);
    expect_read(ADDR_TEARDOWN, 32'h0, 1'b0);
    expect_write(ADDR_CONN_STATE, 32'hFFFF_FFFF, 1'b0);
    expect_write(ADDR_PDUS_RELEASED, 32'hFFFF_FFFF, 1'b0);
    check(cmd_count == 0 && td_count == 0 && td_req_log.size() == 0, "an ignored access started a command or teardown");
    check_counters();
  endtask

  // TEST: COUNTERS
  task automatic test_counters();
    $display("test: counters");
    pulse_counters(4'b0001, 5);
    pulse_counters(4'b0010, 3);
    pulse_counters(4'b0100, 7);
    pulse_counters(4'b1000, 2);
    pulse_counters(4'b1111, 9);
    pulse_counters(4'b0101, 4);
    check_counters();
  endtask

  // TEST: CONNECTION COMMANDS
  task automatic test_commands();
    logic [31:0] status;
    logic [31:0] rdata;
    logic error;
    longint read_end;
    $display("test: connection commands");
    expect_write(ADDR_CONN_ICD, 32'h0000_1234, 1'b0);
    expect_write(ADDR_CONN_MAXH2C, 32'h0000_5678, 1'b0);
    expect_write(ADDR_CONN_FLAGS, 32'h0000_0003, 1'b0);
    command(8'd5, CMD_OPEN);
    wait_commands_taken();
    check(cmd_count == 1, "open was not delivered once");
    check(cmd_log_kind[0] == CMD_OPEN && cmd_log_conn[0] == 8'd5, "open delivered with the wrong kind or connection");
    check(cmd_log_cfg[0] == conn_cfg_t'{icd_limit: 16'h1234, maxh2c: 16'h5678, hdgst_en: 1'b1, ddgst_en: 1'b1},
          "open delivered with the wrong configuration");
    expect_conn_state(8'd5);
    expect_read(ADDR_CONN_STATE, 32'h0000_0003, 1'b0);

    // a command held by the ingress shows in cmd_busy, and a state read waits for it
    cmd_accept = 1'b0;
    expect_write(ADDR_CONN_FLAGS, 32'h0000_0001, 1'b0);
    expect_write(ADDR_CONN_CMD, {30'd0, CMD_CONFIGURE}, 1'b0);
    read_status(status);
    check(status[1] == 1'b1, "STATUS.cmd_busy is 0 after a command was written and not taken");
    fork
      begin
        apb_read(ADDR_CONN_STATE, rdata, error);
        read_end = cycle;
      end
      begin
        wait_cycles(200);
        cmd_accept = 1'b1;
      end
    join
    check(!error && rdata == 32'h0000_0003, "CONN_STATE read behind a command failed");
    check(cmd_count == 2 && read_end > cmd_time[1], "CONN_STATE read ended before the command was taken");
    check(cmd_log_kind[1] == CMD_CONFIGURE && cmd_log_cfg[1].hdgst_en && !cmd_log_cfg[1].ddgst_en,
          "configure delivered wrongly");
    read_status(status);
    check(status[1] == 1'b0, "STATUS.cmd_busy stays 1 after the command was taken");

    // a second command waits for the first
    cmd_accept = 1'b0;
    command(8'd6, CMD_OPEN);
    fork
      begin
        command(8'd6, CMD_DISABLE);
      end
      begin
        wait_cycles(100);
        cmd_accept = 1'b1;
      end
    join
    wait_commands_taken();
    check(cmd_count == 4, "two commands in a row were not both delivered");
    check(cmd_log_kind[2] == CMD_OPEN && cmd_log_kind[3] == CMD_DISABLE && cmd_log_conn[3] == 8'd6,
          "two commands in a row delivered out of order");
    expect_conn_state(8'd6);
    expect_read(ADDR_CONN_STATE, 32'h0000_0002, 1'b0);

    // disable, and a command code of 0
    command(8'd5, CMD_DISABLE);
    wait_commands_taken();
    expect_conn_state(8'd5);
    expect_write(ADDR_CONN_CMD, 32'h0000_0000, 1'b0);
    expect_write(ADDR_CONN_CMD, 32'hFFFF_FFFC, 1'b0);
    wait_cycles(50);
    check(cmd_count == 5, "a command code of 0 was delivered");
    command(8'd5, CMD_OPEN);
    command(8'd255, CMD_OPEN);
    command(8'd0, CMD_OPEN);
    command(8'd128, CMD_OPEN);
    wait_commands_taken();
    expect_conn_state(8'd255);
    expect_conn_state(8'd0);
    expect_conn_state(8'd128);
    expect_conn_state(8'd200);
    expect_read(ADDR_CONN_STATE, 32'h0, 1'b0);
  endtask

  // TEST: TEARDOWN WAITS
  // A completion pulsed across rising edge e raises ev_td_valid at e, which the
  // next falling edge sees one count of cycle later.
  task automatic expect_event_after(input longint last_cycle, input logic [7:0] conn,
                                    input logic [3:0] new_epoch, input int events_before);
    for (int waited = 0; !ev_td_valid && waited < 5000; waited++) core_step();
    check(ev_td_valid, "no teardown event after the last wait");
    check(cycle == last_cycle + 1, $sformatf("teardown event %0d cycles after its last wait", cycle - last_cycle - 1));
    wait (evt_log.size() == events_before + 1);
    check(evt_log[events_before] == td_event(conn, new_epoch), "teardown event data wrong");
    wait (!td_busy);
  endtask

  // which: 0 the ingress offer, 1 td_done, 2 sw_done
  task automatic test_teardown_wait(input int which, input logic [7:0] conn);
    logic [31:0] status;
    longint last_cycle;
    logic [3:0] new_epoch;
    int events_before;
    int starts_before;
    $display("test: teardown, last wait %0d", which);
    td_auto = 1'b0;
    sweep_auto = 1'b0;
    events_before = evt_log.size();
    starts_before = sw_time.size();
    new_epoch = model_epoch[conn] + 4'd1;
    expect_write(ADDR_TEARDOWN, {24'd0, conn}, 1'b0);
    read_status(status);
    check(status[2] == 1'b1 && status[15:8] == conn, $sformatf("STATUS after TEARDOWN write is %h", status));
    check(td_valid && td_conn == conn, "teardown not offered to the ingress");
    if (which == 0) begin
      wait_cycles(150);
      check(td_valid && sw_time.size() == starts_before && conn_valid[conn] == model_valid[conn],
            "teardown went on before the ingress took it");
    end
    take_teardown();
    wait_cycles(3);
    check(conn_valid[conn] == 1'b0 && conn_epoch[conn] == new_epoch, "flags not updated by the teardown");
    check(sw_time.size() == starts_before + 1, "credit sweep not started once");
    if (which != 0) begin
      pulse_done(which == 2, which == 1);
      wait_cycles(150);
      check(!ev_td_valid && evt_log.size() == events_before, "teardown event raised before its last wait");
    end
    @(negedge clk);
    last_cycle = cycle;
    td_done_manual = which != 2;
    sw_done_manual = which != 1;
    @(negedge clk);
    td_done_manual = 1'b0;
    sw_done_manual = 1'b0;
    expect_event_after(last_cycle, conn, new_epoch, events_before);
  endtask

  task automatic test_teardown_release(input logic [7:0] conn);
    longint last_cycle;
    logic [3:0] new_epoch;
    int events_before;
    $display("test: teardown held by an old-epoch release");
    td_auto = 1'b0;
    sweep_auto = 1'b0;
    events_before = evt_log.size();
    new_epoch = model_epoch[conn] + 4'd1;
    @(negedge clk);
    rel_active = 1'b1;
    rel_conn = conn;
    rel_epoch = model_epoch[conn];
    expect_write(ADDR_TEARDOWN, {24'd0, conn}, 1'b0);
    take_teardown();
    pulse_done(1'b1, 1'b1);
    wait_cycles(100);
    check(!ev_td_valid && evt_log.size() == events_before, "teardown event raised while an old-epoch release was active");
    @(negedge clk);
    rel_epoch = new_epoch - 4'd2;
    wait_cycles(50);
    check(!ev_td_valid && evt_log.size() == events_before, "teardown event raised while an older-epoch release was active");
    @(negedge clk);
    last_cycle = cycle;
    rel_epoch = new_epoch;
    expect_event_after(last_cycle, conn, new_epoch, events_before);

    // a release of another connection does not hold it
    events_before = evt_log.size();
    new_epoch = model_epoch[conn] + 4'd1;
    @(negedge clk);
    rel_conn = conn + 8'd1;
    rel_epoch = model_epoch[conn];
    expect_write(ADDR_TEARDOWN, {24'd0, conn}, 1'b0);
    take_teardown();
    @(negedge clk);
    last_cycle = cycle;
    td_done_manual = 1'b1;
    sw_done_manual = 1'b1;
    @(negedge clk);
    td_done_manual = 1'b0;
    sw_done_manual = 1'b0;
    expect_event_after(last_cycle, conn, new_epoch, events_before);
    @(negedge clk);
    rel_active = 1'b0;
  endtask

  // TEST: STATUS SEQUENCE OF A TEARDOWN
  task automatic test_teardown_status(input logic [7:0] conn);
    logic [31:0] status;
    bit seen_done;
    int polls;
    int requests_before;
    $display("test: teardown status and rejected second teardown");
    td_auto = 1'b1;
    sweep_auto = 1'b1;
    sweep_delay = 600;
    expect_write(ADDR_STATUS_CLR, 32'h0000_0008, 1'b0);
    requests_before = td_req_log.size();
    expect_write(ADDR_TEARDOWN, {24'd0, conn}, 1'b0);
    expect_write(ADDR_TEARDOWN, {24'd0, conn + 8'd1}, 1'b1);
    seen_done = 1'b0;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      check(status[15:8] == conn, "a rejected TEARDOWN changed STATUS.td_conn");
      check(status[2] || status[3], $sformatf("STATUS shows neither td_busy nor td_done during a teardown: %h", status));
      if (status[3]) seen_done = 1'b1;
    end while (status[2] && polls < 1000);
    check(seen_done, "td_done not set when td_busy fell");
    check(td_req_log.size() == requests_before + 1 && td_req_log[requests_before] == conn,
          "a rejected teardown was requested");
    expect_write(ADDR_STATUS_CLR, 32'hFFFF_FFF7, 1'b0);
    read_status(status);
    check(status[3] == 1'b1, "STATUS_CLR without bit 3 cleared td_done");
    expect_write(ADDR_STATUS_CLR, 32'h0000_0008, 1'b0);
    read_status(status);
    check(status[3] == 1'b0 && status[2] == 1'b0, "STATUS_CLR did not clear td_done");
    sweep_delay = 40;
  endtask

  // TEST: ORDER OF COMMANDS AND TEARDOWNS
  task automatic test_order(input logic [7:0] conn);
    int commands_before;
    int teardowns_before;
    $display("test: command and teardown order");
    td_auto = 1'b1;
    sweep_auto = 1'b1;
    commands_before = cmd_count;
    teardowns_before = td_count;
    cmd_accept = 1'b0;
    command(conn, CMD_OPEN);
    fork
      begin
        expect_write(ADDR_TEARDOWN, {24'd0, conn}, 1'b0);
      end
      begin
        wait_cycles(120);
        check(!td_valid, "teardown offered while an earlier command waited");
        cmd_accept = 1'b1;
      end
    join
    wait (td_count == teardowns_before + 1);
    check(cmd_count == commands_before + 1 && td_time[td_time.size() - 1] > cmd_time[cmd_time.size() - 1],
          "teardown taken before the earlier command");

    // a command after a teardown waits until the ingress took the teardown
    wait (!td_busy);
    td_ready_delay = 150;
    commands_before = cmd_count;
    teardowns_before = td_count;
    expect_write(ADDR_TEARDOWN, {24'd0, conn}, 1'b0);
    command(conn, CMD_OPEN);
    wait_commands_taken();
    check(td_count == teardowns_before + 1 && cmd_count == commands_before + 1, "teardown or command lost");
    check(cmd_time[cmd_time.size() - 1] > td_time[td_time.size() - 1], "command taken before the earlier teardown");
    td_ready_delay = 3;
    wait (!td_busy);
    expect_conn_state(conn);
    expect_read(ADDR_CONN_STATE, {24'd0, model_epoch[conn], 4'b0011}, 1'b0);
  endtask

  // TEST: EVENTS
  task automatic test_events_same_cycle(input logic [7:0] conn);
    int base;
    logic [3:0] new_epoch;
    $display("test: three event sources in one cycle");
    ready_mode = TOGGLE;
    td_auto = 1'b0;
    sweep_auto = 1'b0;
    base = evt_log.size();
    new_epoch = model_epoch[conn] + 4'd1;
    @(negedge clk);
    rel_active = 1'b1;
    rel_conn = conn;
    rel_epoch = model_epoch[conn];
    expect_write(ADDR_TEARDOWN, {24'd0, conn}, 1'b0);
    take_teardown();
    pulse_done(1'b1, 1'b1);
    wait_cycles(5);
    @(negedge clk);
    rel_active = 1'b0;
    @(negedge clk);
    fork
      begin
        send_fault(64'h4000_0000_0000_0001);
      end
      begin
        send_pdu(64'h1000_0000_0000_0001);
      end
      begin
        #0.05;
        check(ev_td_valid && ev_fault_valid && ev_pdu_valid, "the three sources were not up in one cycle");
      end
    join
    wait (evt_log.size() == base + 3);
    check(evt_log[base] == td_event(conn, new_epoch), "teardown event not first");
    check(evt_log[base + 1] == 64'h4000_0000_0000_0001, "fault event not second");
    check(evt_log[base + 2] == 64'h1000_0000_0000_0001, "PDU event not third");
    wait (!td_busy);

    // the same with a full queue
    $display("test: three event sources while the queue is full");
    ready_mode = HOLD;
    base = evt_log.size();
    wait_cycles(2);
    for (int index = 0; index < 5; index++) begin
      send_pdu(64'h1000_0000_0000_0100 + 64'(index));
    end
    new_epoch = model_epoch[conn] + 4'd1;
    expect_write(ADDR_TEARDOWN, {24'd0, conn}, 1'b0);
    take_teardown();
    pulse_done(1'b1, 1'b1);
    @(negedge clk);
    fork
      begin
        send_pdu(64'h1000_0000_0000_0200);
      end
      begin
        send_fault(64'h4000_0000_0000_0200);
      end
      begin
        wait (ev_td_valid);
        wait_cycles(30);
        check(ev_td_valid && ev_fault_valid && ev_pdu_valid && !ev_td_ready, "sources not held while the queue was full");
        check(evt_log.size() == base, "event taken while evt_ready was low");
        ready_mode = TOGGLE;
      end
    join
    wait (evt_log.size() == base + 8);
    for (int index = 0; index < 5; index++) begin
      check(evt_log[base + index] == 64'h1000_0000_0000_0100 + 64'(index), "queued PDU event lost or reordered");
    end
    check(evt_log[base + 5] == td_event(conn, new_epoch), "teardown event not first after the queue drained");
    check(evt_log[base + 6] == 64'h4000_0000_0000_0200, "fault event not second after the queue drained");
    check(evt_log[base + 7] == 64'h1000_0000_0000_0200, "PDU event not third after the queue drained");
    for (int index = 1; index < 8; index++) begin
      check(evt_time[base + index] > evt_time[base + index - 1], "two events in one cycle");
    end
    wait (!td_busy);
    ready_mode = TAKE;
  endtask

  task automatic test_events_random();
    int base;
    int faults;
    int pdus;
    int next_fault;
    int next_pdu;
    $display("test: random event traffic");
    ready_mode = RANDOM;
    base = evt_log.size();
    faults = 40;
    pdus = 120;
    @(negedge clk);
    fork
      begin
        for (int index = 0; index < faults; index++) begin
          wait_cycles($urandom_range(0, 6));
          send_fault(64'h4000_0000_0001_0000 + 64'(index));
        end
      end
      begin
        for (int index = 0; index < pdus; index++) begin
          wait_cycles($urandom_range(0, 2));
          send_pdu(64'h1000_0000_0001_0000 + 64'(index));
        end
      end
    join
    wait (evt_log.size() == base + faults + pdus);
    wait_cycles(20);
    check(evt_log.size() == base + faults + pdus, "more events out than in");
    next_fault = 0;
    next_pdu = 0;
    for (int index = base; index < evt_log.size(); index++) begin
      if (evt_log[index][63:60] == 4'h4) begin
        check(evt_log[index] == 64'h4000_0000_0001_0000 + 64'(next_fault), "fault events reordered");
        next_fault++;
      end else begin
        check(evt_log[index] == 64'h1000_0000_0001_0000 + 64'(next_pdu), "PDU events reordered");
        next_pdu++;
      end
    end
    check(next_fault == faults && next_pdu == pdus, "events lost");
    ready_mode = TAKE;
  endtask

  // TEST: CORE RESET
  task automatic access_each_kind(input bit core_expected_ready, input string when);
    logic [31:0] rdata;
    logic [31:0] status;
    logic error;
    int commands_before;
    int requests_before;
    commands_before = cmd_count;
    requests_before = td_req_log.size();
    expect_read(ADDR_ID, ID_VALUE, 1'b0);
    expect_write(ADDR_CONN_SEL, 32'h0000_0033, 1'b0);
    expect_read(ADDR_CONN_SEL, 32'h0000_0033, 1'b0);
    read_status(status);
    check(status[0] == core_expected_ready, $sformatf("STATUS.core_ready %b %s", status[0], when));
    expect_write(ADDR_CONN_CMD, {30'd0, CMD_OPEN}, !core_expected_ready);
    expect_write(ADDR_TEARDOWN, 32'h0000_0033, !core_expected_ready);
    apb_read(ADDR_CONN_STATE, rdata, error);
    check(error == !core_expected_ready, $sformatf("CONN_STATE pslverr %b %s", error, when));
    apb_read(ADDR_PDUS_DROPPED, rdata, error);
    check(error == !core_expected_ready, $sformatf("counter pslverr %b %s", error, when));
    if (!core_expected_ready) begin
      check(cmd_count == commands_before && td_req_log.size() == requests_before && !cmd_valid && !td_valid,
            $sformatf("a core access acted %s", when));
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    int events_before;
    int commands_before;
    int starts_before;
    $display("test: core reset");

    // The finish toggle is set first, so that the reset clears it and the APB
    // side must not take that for a finished teardown.
    td_auto = 1'b1;
    sweep_auto = 1'b1;
    if (!u_regs.u_core.finish_toggle) begin
      events_before = evt_log.size();
      expect_write(ADDR_TEARDOWN, 32'h0000_0045, 1'b0);
      wait (evt_log.size() == events_before + 1);
      do begin
        read_status(status);
      end while (!status[3]);
    end
    check(u_regs.u_core.finish_toggle, "finish toggle not set before the core reset");

    // a teardown in progress ends without an event
    sweep_delay = 2000;
    events_before = evt_log.size();
    expect_write(ADDR_STATUS_CLR, 32'h0000_0008, 1'b0);
    starts_before = sw_time.size();
    expect_write(ADDR_TEARDOWN, 32'h0000_0044, 1'b0);
    wait (sw_time.size() == starts_before + 1);

    // accesses of each kind during the reset
    fork
      begin
        core_reset(900);
      end
      begin
        repeat (4) apb_step();
        access_each_kind(1'b0, "during a core reset");
        check(rst === 1'b1, "core reset ended before the accesses");
      end
    join
    sweep_delay = 40;
    check(!td_busy && !ev_td_valid && evt_log.size() == events_before, "core reset did not end the teardown quietly");

    // the first APB cycle after the core reset, for each kind
    for (int kind = 0; kind < 6; kind++) begin
      core_reset(20);
      apb_start_now = 1'b1;
      case (kind)
        0: expect_read(ADDR_ID, ID_VALUE, 1'b0);
        1: expect_write(ADDR_CONN_ICD, 32'h0000_0077, 1'b0);
        2: expect_write(ADDR_CONN_CMD, {30'd0, CMD_OPEN}, 1'b1);
        3: expect_write(ADDR_TEARDOWN, 32'h0000_0001, 1'b1);
        4: expect_read(ADDR_CONN_STATE, 32'h0, 1'b1);
        default: expect_read(ADDR_PDUS_RELEASED, 32'h0, 1'b1);
      endcase
    end
    expect_read(ADDR_CONN_ICD, 32'h0000_0077, 1'b0);
    core_reset(5);
    access_each_kind(1'b0, "during the credit walk");
    wait_core_ready();
    for (int index = 0; index < 4; index++) expected_count[index] = 0;
    check_counters();
    read_status(status);
    check(status[3:0] == 4'b0001, $sformatf("STATUS after a core reset is %h", status));
    check(conn_enable == '0 && conn_valid == '0 && conn_epoch == '0, "core reset left connection flags");
    expect_conn_state(8'h44);

    // a request up across a core reset ends with an error and is never acted on
    cmd_accept = 1'b0;
    command(8'd9, CMD_OPEN);
    commands_before = cmd_count;
    fork
      begin
        expect_write(ADDR_CONN_CMD, {30'd0, CMD_DISABLE}, 1'b1);
      end
      begin
        wait (u_regs.u_core.state == 3'd1);   // EXEC
        wait_cycles(30);
        core_reset(3);
        while (u_regs.u_apb.req) begin
          core_step();
          if (u_regs.u_core.ack) check(u_regs.u_core.ans_error, "core answered a request left up across its reset without an error");
        end
      end
    join
    cmd_accept = 1'b1;
    wait_cycles(400);
    check(cmd_count == commands_before && !cmd_valid, "command delivered after the core reset");
    wait_core_ready();

    // the first core access after that runs normally
    command(8'd9, CMD_OPEN);
    wait_commands_taken();
    expect_conn_state(8'd9);
    expect_read(ADDR_CONN_STATE, 32'h0000_0003, 1'b0);

    // An access in the first APB cycle after the walk ends is served, although
    // STATUS.core_ready cannot read 1 yet.
    for (int kind = 0; kind < 3; kind++) begin
      core_reset(5);
      wait (core_ready === 1'b1);
      @(negedge apb_clk);
      check(!u_regs.u_apb.ready_seen, "STATUS.core_ready already 1 in the first APB cycle after the walk");
      apb_start_now = 1'b1;
      case (kind)
        0: expect_read(ADDR_CONN_STATE, 32'h0, 1'b0);
        1: expect_read(ADDR_PDUS_RELEASED, 32'h0, 1'b0);
        default: expect_write(ADDR_CONN_CMD, {30'd0, CMD_OPEN}, 1'b0);
      endcase
      read_status(status);
      check(status[0], "STATUS.core_ready still 0 after a served core access");
    end
    wait_commands_taken();
    expect_read(ADDR_CONN_STATE, 32'h0000_0003, 1'b0);
  endtask

  // TEST: APB RESET
  // The top synchronizes apb_rst_n, so an access started in the first APB cycle
  // after the pin rises has its setup phase, and possibly its first access
  // cycle, inside the reset that the APB side sees. Overlap counts those cycles.
  task automatic access_at_reset_end(input int overlap, input bit write, input logic [11:0] addr,
                                     input logic [31:0] wdata, input logic [31:0] value,
                                     input logic error_expected);
    int waited;
    @(negedge apb_clk);
    apb_rst = 1'b1;
    for (int step = 1; step <= 4; step++) begin
      @(negedge apb_clk);
      if (step == 4 - overlap) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = addr;
        apb_pwdata = wdata;
      end
      if (step == 5 - overlap) apb_penable = 1'b1;
      if (step == 4) apb_rst = 1'b0;
    end
    #0.05;
    waited = 0;
    while (!apb_pready && waited < 100) begin
      apb_step();
      waited++;
    end
    check(apb_pready === 1'b1, $sformatf("access to %h %0d cycles into the APB reset never ended", addr, overlap));
    check(apb_pslverr === error_expected, $sformatf("access to %h %0d cycles into the APB reset: pslverr %b",
                                                   addr, overlap, apb_pslverr));
    if (!write) check(apb_prdata === value, $sformatf("read of %h %0d cycles into the APB reset gave %h, expected %h",
                                                      addr, overlap, apb_prdata, value));
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic test_apb_reset_end();
    $display("test: access at the end of an APB reset");
    for (int overlap = 1; overlap <= 2; overlap++) begin
      access_at_reset_end(overlap, 1'b0, ADDR_ID, '0, ID_VALUE, 1'b0);
      access_at_reset_end(overlap, 1'b1, ADDR_CONN_SEL, 32'h0000_00A5, '0, 1'b0);
      expect_read(ADDR_CONN_SEL, 32'h0000_00A5, 1'b0);
      access_at_reset_end(overlap, 1'b0, ADDR_CONN_SEL, '0, '0, 1'b0);
      access_at_reset_end(overlap, 1'b0, ADDR_PDUS_DROPPED, '0, 32'(expected_count[1]), 1'b0);
      command(8'd0, overlap == 1 ? CMD_OPEN : CMD_DISABLE);
      wait_commands_taken();
      access_at_reset_end(overlap, 1'b0, ADDR_CONN_STATE, '0, {24'd0, model_epoch[0], 2'd0, model_valid[0], model_enable[0]}, 1'b0);
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] rdata;
    logic [31:0] status;
    logic error;
    bit abandoned;
    int commands_before;
    $display("test: APB reset");
    pulse_counters(4'b0010, 6);

    // before the core acted: an access waiting behind a held command
    cmd_accept = 1'b0;
    command(8'd20, CMD_OPEN);
    commands_before = cmd_count;
    fork
      begin
        apb_access(1'b1, ADDR_CONN_CMD, {30'd0, CMD_DISABLE}, rdata, error, abandoned);
        check(abandoned, "access was not abandoned by the APB reset");
      end
      begin
        repeat (8) apb_step();
        check(u_regs.u_apb.req && !u_regs.u_core.ack, "the core access was not waiting");
        apb_reset(2);
      end
    join
    apb_start_now = 1'b1;
    expect_read(ADDR_PDUS_DROPPED, 32'(expected_count[1]), 1'b0);
    expect_read(ADDR_CONN_SEL, 32'h0, 1'b0);
    expect_read(ADDR_CONN_ICD, 32'h0, 1'b0);
    cmd_accept = 1'b1;
    wait_commands_taken();
    wait_cycles(100);
    check(cmd_count == commands_before + 1, "abandoned command was delivered, or the held one lost");
    check(cmd_log_kind[cmd_log_kind.size() - 1] == CMD_OPEN, "held command changed by the APB reset");

    // after the core acted: the command stays in effect, once
    cmd_accept = 1'b0;
    commands_before = cmd_count;
    select_conn(8'd21);
    fork
      begin
        apb_access(1'b1, ADDR_CONN_CMD, {30'd0, CMD_OPEN}, rdata, error, abandoned);
        check(abandoned, "access was not abandoned by the APB reset");
      end
      begin
        while (!cmd_valid) core_step();
        check(!apb_pready, "access ended before the APB reset");
        apb_reset(1);
      end
    join
    apb_start_now = 1'b1;
    expect_read(ADDR_R2T_OVERWRITES, 32'(expected_count[3]), 1'b0);
    cmd_accept = 1'b1;
    wait_commands_taken();
    wait_cycles(100);
    check(cmd_count == commands_before + 1, "command taken before the APB reset not delivered exactly once");
    expect_conn_state(8'd21);
    expect_read(ADDR_CONN_STATE, 32'h0000_0003, 1'b0);

    // a state read whose answer is already on its way
    select_conn(8'd21);
    fork
      begin
        apb_access(1'b0, ADDR_CONN_STATE, '0, rdata, error, abandoned);
        check(abandoned, "state read was not abandoned by the APB reset");
      end
      begin
        while (!u_regs.u_core.ack) core_step();
        apb_reset(1);
      end
    join
    apb_start_now = 1'b1;
    expect_read(ADDR_PDUS_RELEASED, 32'(expected_count[0]), 1'b0);

    // a teardown in progress keeps running and its status comes back
    td_auto = 1'b1;
    sweep_auto = 1'b1;
    sweep_delay = 300;
    expect_write(ADDR_TEARDOWN, 32'h0000_0015, 1'b0);
    apb_reset(2);
    apb_start_now = 1'b1;
    read_status(status);
    check(status[2] == 1'b1 && status[3] == 1'b0, $sformatf("STATUS after an APB reset mid-teardown is %h", status));
    wait (!td_busy);
    repeat (6) apb_step();
    read_status(status);
    check(status[3:2] == 2'b10, $sformatf("td_done not set after a teardown that outlived an APB reset: %h", status));
    sweep_delay = 40;
  endtask

  // TEST: TEARDOWN LATENCY
  task automatic test_latency();
    longint start;
    $display("test: teardown latency with a full-length credit sweep");
    td_auto = 1'b1;
    sweep_auto = 1'b1;
    td_ready_delay = 9;
    td_done_delay = 40;
    sweep_delay = 1050;
    @(negedge apb_clk);
    start = cycle;
    apb_start_now = 1'b1;
    expect_write(ADDR_TEARDOWN, 32'h0000_0063, 1'b0);
    while (!ev_td_valid) core_step();
    $display("teardown with a 1,050-cycle credit sweep: %0d cycles from the APB write to the event", cycle - start);
    check(cycle - start <= 2000, "teardown took more than 2000 cycles");
    check(cycle - start <= 1050 + 150, "teardown overhead beyond the credit sweep above 150 cycles");
    wait (!td_busy);
    td_ready_delay = 3;
    td_done_delay = 12;
    sweep_delay = 40;
  endtask

  // SEQUENCE
  initial begin
    rst = 1'b1;
    apb_rst = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    ev_pdu_valid = 1'b0;
    ev_pdu_data = '0;
    ev_fault_valid = 1'b0;
    ev_fault_data = '0;
    rel_active = 1'b0;
    rel_conn = '0;
    rel_epoch = '0;
    {cnt_r2t_overwrite, cnt_discarded, cnt_dropped, cnt_released} = '0;
    repeat (10) @(negedge apb_clk);
    @(negedge clk);
    rst = 1'b0;
    @(negedge apb_clk);
    apb_rst = 1'b0;
    model_live = 1'b1;

    // while the core clears its tables
    access_each_kind(1'b0, "during the first credit walk");
    wait_core_ready();

    test_register_map();
    test_counters();
    test_commands();
    test_teardown_wait(0, 8'd5);
    test_teardown_wait(1, 8'd5);
    test_teardown_wait(2, 8'd6);
    test_teardown_release(8'd5);
    test_teardown_status(8'd5);
    test_order(8'd7);
    test_events_same_cycle(8'd8);
    test_events_random();
    test_core_reset();
    test_apb_reset();
    test_apb_reset_end();
    test_latency();

    wait_cycles(20);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $error("watchdog: the unit test did not finish");
    $finish;
  end

endmodule
