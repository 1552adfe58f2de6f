// Release plan of a completed PDU: which staged words hold its SQE and its data.
module rxv_stage_plan
  import rxv_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        check,              // the plan is taken in this cycle
  input  logic [1:0]  mode,
  input  logic [7:0]  ptype,
  input  logic [5:0]  start_lane,
  input  logic [7:0]  pdo,
  input  logic [15:0] pay_len,
  input  logic [1:0]  start_bank,
  input  logic [8:0]  words,

  output logic        plan_cap,           // SQE to the capsule port
  output logic        plan_data,          // payload to the east port
  output logic [5:0]  cap_shift,
  output logic [1:0]  cap_bank,
  output logic        cap_hop,            // SQE starts on the second page
  output logic [1:0]  cap_words,
  output logic [5:0]  data_shift,
  output logic [1:0]  data_bank,
  output logic        data_hop,
  output logic [8:0]  data_words,
  output logic [10:0] data_beats,
  output logic [6:0]  data_last           // bytes in the last beat
);

  logic is_capsule;
  logic is_data;

  assign is_capsule = ptype == TYPE_CAPSULE;
  assign is_data = ptype == TYPE_H2CDATA;
  assign plan_cap = (mode == 2'd1) & is_capsule;
  assign plan_data = (mode == 2'd1) & (is_capsule | is_data) & (pay_len != 16'd0);

  // SQE, HEADER BYTES 8 TO 71
  logic [6:0] cap_start;
  logic [1:0] cap_end_word;
  logic [2:0] cap_place;

  assign cap_start = {1'b0, start_lane} + 7'd8;
  assign cap_end_word = 2'(({2'b0, start_lane} + 8'd71) >> 6);
  assign cap_shift = cap_start[5:0];
  assign cap_words = cap_end_word - {1'b0, cap_start[6]} + 2'd1;
  assign cap_place = {1'b0, start_bank} + {2'b0, cap_start[6]};
  assign cap_bank = cap_place[1:0];
  assign cap_hop = cap_place[2];

  // DATA, PAY_LEN BYTES FROM PDO
  logic [8:0]  data_start;
  logic [10:0] data_end_word;
  logic [2:0]  data_place;

  assign data_start = {3'b0, start_lane} + {1'b0, pdo};
  assign data_end_word = 11'(({8'b0, data_start} + {1'b0, pay_len} - 17'd1) >> 6);
  assign data_shift = data_start[5:0];
  assign data_words = 9'(data_end_word - {8'b0, data_start[8:6]} + 11'd1);
  assign data_place = {1'b0, start_bank} + data_start[8:6];
  assign data_bank = data_place[1:0];
  assign data_hop = data_place[2];
  assign data_beats = 11'(({1'b0, pay_len} + 17'd63) >> 6);
  assign data_last = (pay_len[5:0] == 6'd0) ? 7'd64 : {1'b0, pay_len[5:0]};

  // CHECKS
  // Every planned word must have been staged.
  cap_staged  : assert property (@(posedge clk) disable iff (rst !== 1'b0) check && plan_cap |-> {8'b0, cap_end_word} < {1'b0, words});
  data_staged : assert property (@(posedge clk) disable iff (rst !== 1'b0) check && plan_data |-> data_end_word < {2'b0, words});

endmodule
