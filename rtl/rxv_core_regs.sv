// Core side of the register crossing: commands, teardown requests, state reads and counters.
module rxv_core_regs
  import rxv_pkg::*;
  import rxv_regs_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // REQUEST FROM THE APB DOMAIN
  input  logic              req,
  input  logic [4:0]        req_addr,    // word address bits 6:2
  input  logic              req_write,
  input  logic [7:0]        req_wdata,
  input  logic [7:0]        req_sel,
  input  conn_cfg_t         req_cfg,

  // ANSWER TO THE APB DOMAIN
  output logic              ack,
  output logic [31:0]       ans_data,
  output logic              ans_error,
  output logic              finish_toggle,
  output logic              running,

  // CORE STATE
  input  logic              core_ready,
  input  logic [255:0]      conn_enable,
  input  logic [255:0]      conn_valid,
  input  logic [255:0][3:0] conn_epoch,

  // COMMANDS
  output logic              cmd_valid,
  input  logic              cmd_ready,
  output logic [1:0]        cmd_kind,
  output logic [7:0]        cmd_conn,
  output conn_cfg_t         cmd_cfg,

  // TEARDOWN
  output logic              td_req,
  output logic [7:0]        td_req_conn,
  input  logic              td_busy,
  input  logic              td_flag,
  input  logic              td_finished,

  // COUNTS
  input  logic              cnt_released,
  input  logic              cnt_dropped,
  input  logic              cnt_discarded,
  input  logic              cnt_r2t_overwrite
);

  typedef enum logic [2:0] {
    IDLE,
    EXEC,
    STATE_READ,
    TD_HOLD,
    ANSWER
  } state_t;

  state_t state;
  state_t next_state;
  logic request;
  logic [4:0] cap_addr;
  logic cap_write;
  logic [7:0] cap_wdata;
  logic [7:0] cap_sel;
  conn_cfg_t cap_cfg;
  logic is_command;
  logic is_teardown;
  logic is_state;
  logic is_count;
  logic td_wait;             // requested, not yet taken by the ingress
  logic in_order;
  logic go;
  logic command_issue;
  logic teardown_issue;
  logic answer_load;
  logic [31:0] answer_value;
  logic answer_error;
  logic [15:0][5:0] group_state;
  logic [5:0] selected_state;
  logic [3:0][31:0] counts;
  logic [3:0] count_pulse;

  // REQUEST SYNCHRONIZER
  rxv_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (request)
  );

  // REQUEST CAPTURE
  // The request fields are held by the APB side while req is up, so they are
  // sampled once here, on the first cycle that the synchronized request is seen.
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      cap_addr <= req_addr;
      cap_write <= req_write;
      cap_wdata <= req_wdata;
      cap_sel <= req_sel;
      cap_cfg <= req_cfg;
    end
  end

  // DECODE
  assign is_command = cap_write && cap_addr == ADDR_CONN_CMD[6:2];
  assign is_teardown = cap_write && cap_addr == ADDR_TEARDOWN[6:2];
  assign is_state = !cap_write && cap_addr == ADDR_CONN_STATE[6:2];
  assign is_count = !cap_write && cap_addr[4:2] == ADDR_PDUS_RELEASED[6:4];

  // Commands, teardowns and state reads wait until the ingress has taken every
  // earlier command or teardown, which keeps them in APB order.
  assign in_order = !(is_command || is_teardown || is_state) || !(cmd_valid || td_wait);
  assign go = state == EXEC && request && core_ready && in_order;
  assign command_issue = go && is_command && cap_wdata[1:0] != 2'd0;
  assign teardown_issue = go && is_teardown && !td_busy;

  // SEQUENCE
  // A request left up across a core reset is answered with an error and never
  // acted on, because core_ready stays low through the credit walk.
  always_comb begin
    next_state = state;
    case (state)
      IDLE:       if (request) next_state = EXEC;
      EXEC: begin
        if (!request) begin
          next_state = IDLE;
        end else if (!core_ready) begin
          next_state = ANSWER;
        end else if (!in_order) begin
          next_state = EXEC;
        end else if (teardown_issue) begin
          next_state = TD_HOLD;
        end else if (is_state) begin
          next_state = STATE_READ;
        end else begin
          next_state = ANSWER;
        end
      end
      STATE_READ: next_state = ANSWER;
      TD_HOLD:    next_state = ANSWER;
      ANSWER:     if (!request) next_state = IDLE;
      default:    next_state = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  // ANSWER
  // A TEARDOWN answer leaves on the edge that raises td_busy, so a STATUS read
  // that follows the write already sees td_busy. The answer word loads only
  // while a request is served, so it holds from the rise of ack until the next
  // request, also across a core reset.
  assign answer_load = state == EXEC || state == STATE_READ || state == TD_HOLD;
  assign answer_error = !core_ready || (is_teardown && td_busy && state == EXEC);

  always_comb begin
    if (state == STATE_READ) begin
      answer_value = {24'd0, selected_state[5:2], 2'd0, selected_state[1:0]};
    end else if (is_count && core_ready) begin
      answer_value = counts[cap_addr[1:0]];
    end else begin
      answer_value = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_load) begin
      ans_data <= answer_value;
      ans_error <= answer_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else begin
      ack <= next_state == ANSWER;
    end
  end

  // OUT OF RESET
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // CONNECTION STATE READ
  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      group_state[group] <= {conn_epoch[16 * group + int'(cap_sel[3:0])],
                             conn_valid[16 * group + int'(cap_sel[3:0])],
                             conn_enable[16 * group + int'(cap_sel[3:0])]};
    end
  end

  assign selected_state = group_state[cap_sel[7:4]];

  // COMMAND CHANNEL
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else if (command_issue) begin
      cmd_valid <= 1'b1;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_kind <= '0;
      cmd_conn <= '0;
      cmd_cfg <= '0;
    end else if (command_issue) begin
      cmd_kind <= cap_wdata[1:0];
      cmd_conn <= cap_sel;
      cmd_cfg <= cap_cfg;
    end
  end

  // TEARDOWN REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      td_req <= 1'b0;
    end else begin
      td_req <= teardown_issue;
    end
  end

  assign td_req_conn = cap_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      td_wait <= 1'b0;
    end else if (teardown_issue) begin
      td_wait <= 1'b1;
    end else if (td_flag) begin
      td_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_toggle <= 1'b0;
    end else if (td_finished) begin
      finish_toggle <= !finish_toggle;
    end
  end

  // COUNTERS
  assign count_pulse = {cnt_r2t_overwrite, cnt_discarded, cnt_dropped, cnt_released};

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (rst) begin
        counts[index] <= '0;
      end else if (count_pulse[index]) begin
        counts[index] <= counts[index] + 32'd1;
      end
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) td_flag |-> td_wait)
    else $error("teardown flag without a waiting request");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !rst && td_req |=> td_busy)
    else $error("teardown request not taken by the sequence");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(cmd_valid && td_wait))
    else $error("command and teardown wait for the ingress together");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !rst && cmd_valid && !cmd_ready |=> cmd_valid && $stable({cmd_kind, cmd_conn, cmd_cfg}))
    else $error("command dropped or changed before it was taken");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) ack && !$past(ack) |-> $past(request))
    else $error("answer raised without a request");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) ack && $past(ack) |-> $stable({ans_data, ans_error}))
    else $error("answer changed while ack was up");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(rst) |-> !core_ready)
    else $error("core ready in the first cycle after a core reset");

endmodule
