// APB slave with the APB-domain registers and the request side of the core crossing.
module rxv_apb_slave
  import rxv_pkg::*;
  import rxv_regs_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // REQUEST TO THE CORE
  output logic        req,
  output logic [4:0]  req_addr,
  output logic        req_write,
  output logic [7:0]  req_wdata,
  output logic [7:0]  req_sel,
  output conn_cfg_t   req_cfg,

  // FROM THE CORE, ASYNCHRONOUS
  input  logic        ack,
  input  logic [31:0] ans_data,
  input  logic        ans_error,
  input  logic        core_running,
  input  logic        core_ready,
  input  logic        cmd_busy,
  input  logic        td_busy,
  input  logic        finish_toggle
);

  typedef enum logic [1:0] {
    IDLE,
    QUIET,      // last answer still up
    WAIT,
    DONE
  } state_t;

  state_t state;
  state_t next_state;
  logic ack_seen;
  logic running_seen;
  logic ready_seen;
  logic cmd_busy_seen;
  logic td_busy_seen;
  logic finish_seen;
  logic [1:0] finish_delay;
  logic [1:0] busy_delay;
  logic busy_hold;
  logic td_busy_status;
  logic td_done;
  logic [7:0] td_conn;
  logic [7:0] conn_sel;
  logic [15:0] conn_icd;
  logic [15:0] conn_maxh2c;
  logic [1:0] conn_flags;
  logic is_core;
  logic [31:0] read_value;
  logic answer_error;
  logic write_done;
  logic [1:0] status_wait;   // cycles a STATUS access has waited

  // SYNCHRONIZERS
  rxv_sync u_ack_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  rxv_sync u_running_sync (
    .clk (apb_clk),
    .d   (core_running),
    .q   (running_seen)
  );

  rxv_sync u_ready_sync (
    .clk (apb_clk),
    .d   (core_ready),
    .q   (ready_seen)
  );

  rxv_sync u_cmd_busy_sync (
    .clk (apb_clk),
    .d   (cmd_busy),
    .q   (cmd_busy_seen)
  );

  rxv_sync u_td_busy_sync (
    .clk (apb_clk),
    .d   (td_busy),
    .q   (td_busy_seen)
  );

  rxv_sync u_finish_sync (
    .clk (apb_clk),
    .d   (finish_toggle),
    .q   (finish_seen)
  );

  // DECODE
  always_comb begin
    case (apb_paddr)
      ADDR_CONN_CMD,
      ADDR_TEARDOWN,
      ADDR_CONN_STATE,
      ADDR_PDUS_RELEASED,
      ADDR_PDUS_DROPPED,
      ADDR_BEATS_DISCARDED,
      ADDR_R2T_OVERWRITES: is_core = 1'b1;
      default:             is_core = 1'b0;
    endcase
  end

  always_comb begin
    case (apb_paddr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_STATUS:      read_value = {16'd0, td_conn, 4'd0, td_done, td_busy_status, cmd_busy_seen, ready_seen};
      ADDR_CONN_SEL:    read_value = {24'd0, conn_sel};
      ADDR_CONN_ICD:    read_value = {16'd0, conn_icd};
      ADDR_CONN_MAXH2C: read_value = {16'd0, conn_maxh2c};
      ADDR_CONN_FLAGS:  read_value = {30'd0, conn_flags};
      default:          read_value = '0;
    endcase
  end

  // STATUS WAIT
  // A STATUS access is answered two cycles late. A core reset of a few clk cycles
  // can begin and end inside one APB period, and core_ready falls at most one clk
  // cycle after rst_n rises, so the wait lets ready_seen show that fall to the
  // first access after the reset.
  always_ff @(posedge apb_clk) begin
    if (apb_rst || state != IDLE || !apb_psel) begin
      status_wait <= '0;
    end else if (status_wait != 2'd2) begin
      status_wait <= status_wait + 2'd1;
    end
  end

  // TRANSFER SEQUENCE
  // An access may start in its access phase, because the reset synchronizer can
  // hide the setup phase of an access made just after apb_rst_n rises. A new
  // request waits for the last answer to fall, and the answer to a request
  // abandoned by an APB reset falls within one APB period. Core accesses cross
  // whenever the core is out of reset, and the core itself gives the error while
  // it is not ready.
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (apb_psel && is_core && running_seen) begin
          next_state = QUIET;
        end else if (apb_psel && (apb_paddr != ADDR_STATUS || status_wait == 2'd2)) begin
          next_state = DONE;
        end
      end
      QUIET: begin
        if (!running_seen) begin
          next_state = DONE;
        end else if (!ack_seen) begin
          next_state = WAIT;
        end
      end
      WAIT:    if (ack_seen || !running_seen) next_state = DONE;
      DONE:    next_state = IDLE;
      default: next_state = IDLE;
    endcase
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  // REQUEST
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      req <= 1'b0;
    end else if (state == QUIET && next_state == WAIT) begin
      req <= 1'b1;
    end else if (state == WAIT && next_state == DONE) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (state == IDLE && apb_psel) begin
      req_addr <= apb_paddr[6:2];
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata[7:0];
    end
  end

  assign req_sel = conn_sel;
  assign req_cfg = '{icd_limit: conn_icd, maxh2c: conn_maxh2c, hdgst_en: conn_flags[0], ddgst_en: conn_flags[1]};

  // RESPONSE
  // A core access that meets a core reset fails without an answer.
  assign answer_error = (state == WAIT && ack_seen) ? ans_error : is_core;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= next_state == DONE;
      apb_pslverr <= next_state == DONE && answer_error;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_prdata <= '0;
    end else if (state == WAIT && ack_seen) begin
      apb_prdata <= ans_data;
    end else if (state != DONE && next_state == DONE) begin
      apb_prdata <= read_value;
    end
  end

  // APB-DOMAIN REGISTERS
  assign write_done = state == DONE && apb_psel && apb_penable && apb_pwrite;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      conn_sel <= '0;
      conn_icd <= '0;
      conn_maxh2c <= '0;
      conn_flags <= '0;
    end else if (write_done) begin
      if (apb_paddr == ADDR_CONN_SEL) conn_sel <= apb_pwdata[7:0];
      if (apb_paddr == ADDR_CONN_ICD) conn_icd <= apb_pwdata[15:0];
      if (apb_paddr == ADDR_CONN_MAXH2C) conn_maxh2c <= apb_pwdata[15:0];
      if (apb_paddr == ADDR_CONN_FLAGS) conn_flags <= apb_pwdata[1:0];
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      td_conn <= '0;
    end else if (write_done && apb_paddr == ADDR_TEARDOWN && !apb_pslverr) begin
      td_conn <= apb_pwdata[7:0];
    end
  end

  // TEARDOWN STATUS
  // The finish toggle is compared one cycle late and only while the core is
  // ready, because a core reset clears the toggle together with core_ready.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      finish_delay <= {2{finish_seen}};
    end else begin
      finish_delay <= {finish_delay[0], finish_seen};
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      td_done <= 1'b0;
    end else if (finish_delay[1] != finish_delay[0] && ready_seen) begin
      td_done <= 1'b1;
    end else if (write_done && apb_paddr == ADDR_STATUS_CLR && apb_pwdata[STATUS_CLR_TD_DONE]) begin
      td_done <= 1'b0;
    end
  end

  // td_busy reads 1 for three cycles past its synchronized fall, so that td_done
  // is up before td_busy reads 0.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      busy_delay <= '0;
      busy_hold <= 1'b0;
    end else begin
      busy_delay <= {busy_delay[0], td_busy_seen};
      busy_hold <= td_busy_seen || busy_delay[0] || busy_delay[1];
    end
  end

  assign td_busy_status = td_busy_seen || busy_hold;

  // ASSERTIONS
  assert property (@(posedge apb_clk) disable iff (apb_rst !== 1'b0) apb_pslverr |-> apb_pready)
    else $error("pslverr without pready");

  // The master drops an access when apb_rst_n falls, but apb_rst rises two
  // cycles later, and a pready decided before then is still shown. Outside an
  // access phase pready is therefore allowed only when apb_rst rises within two
  // cycles.
  assert property (@(posedge apb_clk) disable iff (apb_rst !== 1'b0)
                   $past(!apb_rst && apb_pready && !(apb_psel && apb_penable), 2) |-> $past(apb_rst))
    else $error("pready outside an access phase");

  assert property (@(posedge apb_clk) disable iff (apb_rst !== 1'b0)
                   apb_psel && apb_penable && !apb_pready |=> !(apb_psel && apb_penable) || ($stable(apb_paddr) && $stable(apb_pwrite)))
    else $error("APB access changed while waiting");

  // The master may drop a waiting access when apb_rst_n falls, which reaches
  // apb_rst up to two cycles later through the reset synchronizer.
  assert property (@(posedge apb_clk) disable iff (apb_rst !== 1'b0)
                   $past(!apb_rst && apb_psel && apb_penable && !apb_pready, 3) && !$past(apb_psel && apb_penable, 2)
                   |-> apb_rst || $past(apb_rst) || $past(apb_rst, 2))
    else $error("APB access dropped while waiting");

  assert property (@(posedge apb_clk) disable iff (apb_rst !== 1'b0) req && !$past(req) |-> $past(!ack_seen && running_seen && !apb_rst))
    else $error("request raised before the answer of the last one fell");

endmodule
