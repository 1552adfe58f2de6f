// West stream parse: connection state, PDU boundaries, headers and staging requests.
module rxv_ingress
  import rxv_pkg::*;
  import rxv_conn_state_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              core_ready,

  // WEST PORT
  input  logic              tcp_valid,
  output logic              tcp_ready,
  input  logic [511:0]      tcp_data,
  input  logic [63:0]       tcp_keep,
  input  logic [7:0]        tcp_conn,
  input  logic              tcp_sos,
  input  logic              tcp_eos,

  // CONNECTION FLAGS
  input  logic [255:0]      conn_enable,
  input  logic [255:0]      conn_valid,
  input  logic [255:0][3:0] conn_epoch,

  // COMMANDS AND TEARDOWN, TAKEN IN STREAM ORDER
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [1:0]        cmd_kind,
  input  logic [7:0]        cmd_conn,
  input  conn_cfg_t         cmd_cfg,
  input  logic              td_valid,
  output logic              td_ready,
  input  logic [7:0]        td_conn,
  output logic              td_done,

  // HEADER RECORDS TO ADMISSION
  output logic              hdr_valid,
  input  logic              hdr_ready,
  output hdr_rec_t          hdr,
  output logic [1:0]        hdr_r2ts,       // R2Ts taken before the record's item, modulo 4

  // ORDER AGAINST R2TS
  input  logic [1:0]        r2t_count,
  input  logic [1:0][1:0]   r2t_number,
  output logic [1:0]        r2t_held,       // an item or record here came before the R2T in that slot

  // STAGING WRITES
  output logic              wr_valid,
  input  logic              wr_ready,
  output logic [511:0]      wr_data,
  output wr_target_t [1:0]  wr_target,

  // PAGES
  input  logic [3:0]        pg_avail,
  input  logic [3:0][7:0]   pg_page,
  output logic [1:0]        pg_take,
  output logic [1:0]        pg_link_valid,
  output logic [1:0][7:0]   pg_link_from,
  input  logic              pg_wait_helps,

  // COMPLETION RECORDS
  output logic              cpl_valid,
  input  logic              cpl_ready,
  output cpl_rec_t          cpl,

  // FRAMING FAULT EVENTS AND COUNTS
  output logic              ev_fault_valid,
  input  logic              ev_fault_ready,
  output logic [63:0]       ev_fault_data,
  output logic              cnt_discarded
);

  // FRONT
  logic       rq_push;
  logic [7:0] rq_conn;
  logic       head_valid;
  item_t      head;
  logic       p_load;
  logic [1:0] front_held;

  rxv_west_in u_west_in (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .core_ready  (core_ready),
    .tcp_valid   (tcp_valid),
    .tcp_ready   (tcp_ready),
    .tcp_data    (tcp_data),
    .tcp_keep    (tcp_keep),
    .tcp_conn    (tcp_conn),
    .tcp_sos     (tcp_sos),
    .tcp_eos     (tcp_eos),
    .conn_enable (conn_enable),
    .conn_valid  (conn_valid),
    .conn_epoch  (conn_epoch),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_kind    (cmd_kind),
    .cmd_conn    (cmd_conn),
    .cmd_cfg     (cmd_cfg),
    .td_valid    (td_valid),
    .td_ready    (td_ready),
    .td_conn     (td_conn),
    .rq_push     (rq_push),
    .rq_conn     (rq_conn),
    .head_valid  (head_valid),
    .head        (head),
    .head_take   (p_load),
    .r2t_count   (r2t_count),
    .r2t_number  (r2t_number),
    .r2t_held    (front_held)
  );

  // PIPELINE
  // Two stages cover the connection-state read; all stages move together
  // whenever the parse takes a new item.
  logic  s2_valid;
  logic  s3_valid;
  logic  pin_valid;
  item_t s2;
  item_t s3;
  item_t pin;
  logic  s2_gclk;
  logic  s3_gclk;
  logic  pin_gclk;
  logic  done;

  assign p_load = !pin_valid || done;

  rxv_clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (p_load),
    .scan_en (scan_en),
    .gclk    (s2_gclk)
  );

  rxv_clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (p_load),
    .scan_en (scan_en),
    .gclk    (s3_gclk)
  );

  rxv_clock_gate u_pin_gate (
    .clk     (clk),
    .enable  (p_load),
    .scan_en (scan_en),
    .gclk    (pin_gclk)
  );

  always_ff @(posedge s2_gclk) begin
    s2 <= head;
  end

  // Lanes of the word that the digest takes, two stages ahead of the parse.
  logic [63:0] s2_keep;

  assign s2_keep = (s2.none || (s2.kind != ITEM_BEAT)) ? 64'h0 : ((~64'h0 << s2.lo) & (~64'h0 >> (6'd63 - s2.hi)));

  always_ff @(posedge s3_gclk) begin
    s3 <= s2;
  end

  always_ff @(posedge pin_gclk) begin
    pin <= s3;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      pin_valid <= 1'b0;
    end else if (p_load) begin
      s2_valid <= head_valid;
      s3_valid <= s2_valid;
      pin_valid <= s3_valid;
    end
  end

  // What the parse needs to know of the item behind it, decoded a stage
  // early into registers of their own, which sit by the parse.
  logic s3_due;
  logic s3_more;
  logic s3_next;
  logic s3_open;
  logic s2_continues;

  // The first beat of a segment right behind a beat of its own connection,
  // from lane 0, holds that connection's next word, as a segment's next beat
  // does.
  assign s2_continues = s2.sos && s2.open && (s2.lo == 6'd0)
                     && s3_valid && (s3.kind == ITEM_BEAT) && (s3.conn == s2.conn);

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_due <= 1'b0;
      s3_more <= 1'b0;
      s3_next <= 1'b0;
    end else if (p_load) begin
      s3_due <= s2_valid && (s2.sos || (s2.kind != ITEM_BEAT));
      s3_more <= s2_valid && (s2.kind == ITEM_BEAT) && !s2.sos && !s2.none;
      s3_next <= s2_valid && (s2.kind == ITEM_BEAT) && !s2.none && (!s2.sos || s2_continues);
    end
  end

  logic [63:0] s3_lo_hot;

  always_ff @(posedge s3_gclk) begin
    s3_open <= (s2.kind != ITEM_BEAT) || s2.open;
    s3_lo_hot <= 64'h1 << s2.lo;
  end

  // CONNECTION STATE
  logic              res_avail;
  conn_state_t       res_state;
  logic              res_pop;
  logic              wb_push;
  logic [7:0]        wb_push_conn;
  conn_state_t       wb_push_state;
  logic              wb_push_td;
  logic [1:0]        wb_count;
  logic              wb_writing;
  logic [1:0][7:0]   wb_conn;
  conn_state_t [1:0] wb_state;
  logic              td_landed;

  rxv_conn_store u_conn_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rq_push       (rq_push),
    .rq_conn       (rq_conn),
    .res_pop       (res_pop),
    .res_avail     (res_avail),
    .res_state     (res_state),
    .wb_push       (wb_push),
    .wb_push_conn  (wb_push_conn),
    .wb_push_state (wb_push_state),
    .wb_push_td    (wb_push_td),
    .wb_count      (wb_count),
    .wb_writing    (wb_writing),
    .wb_conn       (wb_conn),
    .wb_state      (wb_state),
    .td_landed     (td_landed)
  );

  // LANE FACTS AND DIGEST
  lane_facts_t lane_facts;

  rxv_lane_scan u_lane_scan (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (p_load),
    .word      (s3.data),
    .keep_hi   (s3.hi),
    .facts     (lane_facts)
  );

  logic [31:0] dg_r_in;
  logic        dg_fresh;
  logic        dg_advance;
  logic [63:0] dg_h_end;
  logic        dg_h_match;
  logic [63:0] dg_h_fits;
  logic [63:0] dg_s_lane;
  logic [63:0] dg_d_end;
  logic        dg_d_start;
  logic [5:0]  dg_a_lane;
  logic [5:0]  dg_v_lane;
  logic        dg_d_match;
  logic        dg_d_hold;
  logic [1:0]  dg_r_pick;
  logic [31:0] dg_r_out;

  rxv_digest u_digest (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (p_load),
    .word         (s2.data),
    .keep         (s2_keep),
    .r_in         (dg_r_in),
    .fresh        (dg_fresh),
    .advance      (dg_advance),
    .h_end        (dg_h_end),
    .h_match      (dg_h_match),
    .h_fits       (dg_h_fits),
    .s_lane       (dg_s_lane),
    .d_end        (dg_d_end),
    .d_start_here (dg_d_start),
    .a_lane       (dg_a_lane),
    .v_lane       (dg_v_lane),
    .d_hold       (dg_d_hold),
    .d_match      (dg_d_match),
    .r_pick       (dg_r_pick),
    .r_out        (dg_r_out)
  );

  // PARSE
  // Pages also drain from completed PDUs whose records are still queued here,
  // which the tracker does not see yet.
  logic             wait_helps;
  logic             queued_pages;
  logic             out_space;
  logic             hdr_space;
  logic             hdr_push;
  logic             hdr_new;
  logic             hdr_late;
  hdr_rec_t         hdr_d;
  logic             cpl_space;
  logic             cpl_push;
  cpl_rec_t         cpl_d;
  logic             cpl_td;
  logic             cpl_check;
  logic             ev_space;
  logic             ev_push;
  logic [63:0]      ev_d;
  logic             wr_space;
  logic             wr_push;
  wr_target_t [1:0] wr_d;
  logic             td_commit;
  logic             td_has_cpl;
  logic             discard;

  rxv_parse u_parse (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pin_valid     (pin_valid),
    .pin           (pin),
    .s3_due        (s3_due),
    .s3_open       (s3_open),
    .s3_more       (s3_more),
    .s3_next       (s3_next),
    .s3_conn       (s3.conn),
    .s3_lo         (s3.lo),
    .s3_lo_hot     (s3_lo_hot),
    .s3_beat       ((s3.kind == ITEM_BEAT) && !s3.none),
    .s3_hi         (s3.hi),
    .s3_head       (s3.data[55:0]),
    .p_load        (p_load),
    .done          (done),
    .facts         (lane_facts),
    .dg_r_in       (dg_r_in),
    .dg_fresh      (dg_fresh),
    .dg_advance    (dg_advance),
    .dg_h_end      (dg_h_end),
    .dg_h_match    (dg_h_match),
    .dg_h_fits     (dg_h_fits),
    .dg_s_lane     (dg_s_lane),
    .dg_d_end      (dg_d_end),
    .dg_d_start    (dg_d_start),
    .dg_a_lane     (dg_a_lane),
    .dg_v_lane     (dg_v_lane),
    .dg_d_hold     (dg_d_hold),
    .dg_r_pick     (dg_r_pick),
    .dg_r_out      (dg_r_out),
    .res_avail     (res_avail),
    .res_state     (res_state),
    .res_pop       (res_pop),
    .wb_count      (wb_count),
    .wb_conn       (wb_conn),
    .wb_state      (wb_state),
    .wb_push       (wb_push),
    .wb_push_conn  (wb_push_conn),
    .wb_push_state (wb_push_state),
    .wb_push_td    (wb_push_td),
    .out_space     (out_space),
    .hdr_space     (hdr_space),
    .hdr_push      (hdr_push),
    .hdr_new       (hdr_new),
    .hdr_late      (hdr_late),
    .hdr_out       (hdr_d),
    .cpl_push      (cpl_push),
    .cpl_out       (cpl_d),
    .cpl_td        (cpl_td),
    .cpl_check     (cpl_check),
    .ev_push       (ev_push),
    .ev_out        (ev_d),
    .wr_push       (wr_push),
    .wr_out        (wr_d),
    .pg_avail      (pg_avail),
    .pg_page       (pg_page),
    .pg_take       (pg_take),
    .pg_link_valid (pg_link_valid),
    .pg_link_from  (pg_link_from),
    .pg_wait_helps (wait_helps),
    .td_commit     (td_commit),
    .td_has_cpl    (td_has_cpl),
    .cnt_discarded (discard)
  );

  // A pass goes ahead only when every output it might use has room, so the
  // decision does not wait for the pass's own outcome.
  assign out_space = cpl_space && ev_space && wr_space
                  && ((wb_count - 2'(wb_writing)) != 2'd2);

  // STAGING WRITE REGISTER
  // This register and the other output registers load whenever they have
  // room, so their enables do not wait for the outcome of the pass. Valid
  // alone says whether one holds a request.
  logic wr_gclk;

  assign wr_space = !wr_valid || wr_ready;

  rxv_clock_gate u_wr_gate (
    .clk     (clk),
    .enable  (wr_space),
    .scan_en (scan_en),
    .gclk    (wr_gclk)
  );

  always_ff @(posedge wr_gclk) begin
    wr_data <= pin.data;
    wr_target <= wr_d;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= wr_push || (wr_valid && !wr_ready);
    end
  end

  // FRAMING FAULT EVENT REGISTER
  // Only the connection, epoch and type vary; the rest of the event is fixed.
  // A fault is found late in its pass, so the event is raised a cycle after
  // it, and the parse waits in that cycle.
  logic [19:0] ev_fields;
  logic        ev_req;

  assign ev_space = !ev_req && (!ev_fault_valid || ev_fault_ready);
  assign ev_fault_data = {ev_d[63:56], ev_fields, ev_d[35:0]};

  always_ff @(posedge clk) begin
    if (ev_space) begin
      ev_fields <= ev_d[55:36];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_req <= 1'b0;
      ev_fault_valid <= 1'b0;
    end else begin
      ev_req <= ev_push;
      ev_fault_valid <= ev_req || (ev_fault_valid && !ev_fault_ready);
    end
  end

  // COMPLETION RECORD QUEUE
  // A record leaves no earlier than the cycle its last write request is
  // taken, when the tracker's write count already covers it. Its data digest
  // result comes from the digest a cycle after it enters, which is also the
  // first cycle it can leave, so the result is passed straight through then.
  logic [1:0]       cq_count;
  logic [1:0]       cq_wait;
  logic [1:0]       cq_td;
  logic [1:0]       cq_ok;
  cpl_rec_t         cq0;
  cpl_rec_t         cq1;
  logic             cq_pop;
  logic [1:0]       cq_pos;
  logic             cq_load0;
  logic             cq_load1;
  logic             cq_gclk0;
  logic             cq_gclk1;
  logic             wr_taken;
  logic             new_wait;
  logic             check_q;
  logic             check_pos_q;
  logic [1:0]       ok_next;

  assign queued_pages = ((cq_count != 2'd0) && (cq0.words != '0)) || ((cq_count == 2'd2) && (cq1.words != '0));
  assign wait_helps = pg_wait_helps || queued_pages;
  assign wr_taken = wr_valid && wr_ready;
  assign new_wait = wr_push || (wr_valid && !wr_ready);
  assign cpl_valid = (cq_count != 2'd0) && (!cq_wait[0] || wr_taken);
  assign cq_pop = cpl_valid && cpl_ready;
  assign cq_pos = cq_count - 2'(cq_pop);
  assign cpl_space = (cq_count != 2'd2);
  assign cq_load0 = (cq_count == 2'd0) || cq_pop;
  assign cq_load1 = (cq_pos == 2'd1);

  always_comb begin
    cpl = cq0;
    cpl.ddgst_ok = (check_q && !check_pos_q) ? dg_d_match : cq_ok[0];
  end

  rxv_clock_gate u_cq0_gate (
    .clk     (clk),
    .enable  (cq_load0),
    .scan_en (scan_en),
    .gclk    (cq_gclk0)
  );

  rxv_clock_gate u_cq1_gate (
    .clk     (clk),
    .enable  (cq_load1),
    .scan_en (scan_en),
    .gclk    (cq_gclk1)
  );

  always_ff @(posedge cq_gclk0) begin
    cq0 <= (cq_pop && (cq_count == 2'd2)) ? cq1 : cpl_d;
  end

  always_ff @(posedge cq_gclk1) begin
    cq1 <= cpl_d;
  end

  // Digest results land in the entry that holds their record now.
  always_comb begin
    ok_next = cq_ok;
    if (check_q) begin
      ok_next[check_pos_q] = dg_d_match;
    end
    if (cq_pop && (cq_count == 2'd2)) begin
      ok_next[0] = ok_next[1];
    end
    if (cpl_push) begin
      ok_next[cq_pos[0]] = cpl_d.ddgst_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cq_count <= '0;
      cq_wait <= '0;
      cq_td <= '0;
      cq_ok <= '0;
      check_q <= 1'b0;
      check_pos_q <= 1'b0;
    end else begin
      cq_count <= cq_pos + 2'(cpl_push);
      cq_ok <= ok_next;
      check_q <= cpl_push && cpl_check;
      check_pos_q <= cq_pos[0];
      if (cq_pop && (cq_count == 2'd2)) begin
        cq_wait[0] <= cq_wait[1] && !wr_taken;
        cq_td[0] <= cq_td[1];
      end else if (cpl_push && (cq_pos == 2'd0)) begin
        cq_wait[0] <= new_wait;
        cq_td[0] <= cpl_td;
      end else begin
        cq_wait[0] <= cq_wait[0] && !wr_taken;
      end
      if (cpl_push && (cq_pos == 2'd1)) begin
        cq_wait[1] <= new_wait;
        cq_td[1] <= cpl_td;
      end else begin
        cq_wait[1] <= cq_wait[1] && !wr_taken;
      end
    end
  end

  // HEADER RECORD QUEUE
  // A record waits until every completion record queued ahead of it has been
  // taken, because the tracker keeps one early decision per connection. A
  // record of the same pass counts only for a new PDU's header.
  hdr_rec_t [1:0]  hq;
  logic [1:0][1:0] hq_r2ts;
  logic [1:0]      hq_full;
  logic [1:0][1:0] hq_block;
  logic [1:0]      hq_late;
  logic [1:0]      hq_hdgst;
  logic [1:0]      hq_load;
  logic [1:0]      hq_gclk;
  logic            hq_wptr;
  logic            hq_rptr;
  logic [1:0]      hdr_ahead;
  logic            hdr_taken;

  assign hdr_valid = hq_full[hq_rptr] && (hq_block[hq_rptr] == 2'd0);
  assign hdr_taken = hdr_valid && hdr_ready;
  assign hdr_space = !hq_full[hq_wptr] || hdr_taken;
  assign hdr_ahead = cq_pos + 2'(cpl_push && hdr_new);

  // A free entry loads on every pass, so that its enable does not wait for the
  // push.
  for (genvar k = 0; k < 2; k++) begin : g_hq
    hdr_rec_t entry;
    logic [1:0] entry_r2ts;

    assign hq_load[k] = !hq_full[k] || (hdr_taken && (hq_rptr == 1'(k)));

    rxv_clock_gate u_hq_gate (
      .clk     (clk),
      .enable  (hq_load[k]),
      .scan_en (scan_en),
      .gclk    (hq_gclk[k])
    );

    always_ff @(posedge hq_gclk[k]) begin
      entry <= hdr_d;
      entry_r2ts <= pin.r2ts;
    end

    assign hq_r2ts[k] = entry_r2ts;

    assign hq[k] = entry;

    // A late header digest result is joined as the record leaves, and kept
    // here if the record waits.
    always_ff @(posedge clk) begin
      if (hq_load[k]) begin
        hq_hdgst[k] <= hdr_d.hdgst_ok;
      end else if (hq_late[k]) begin
        hq_hdgst[k] <= dg_h_match;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        hq_full[k] <= 1'b0;
        hq_block[k] <= '0;
        hq_late[k] <= 1'b0;
      end else begin
        hq_late[k] <= hdr_push && hdr_late && (hq_wptr == 1'(k));
        if (hdr_push && (hq_wptr == 1'(k))) begin
          hq_full[k] <= 1'b1;
          hq_block[k] <= hdr_ahead;
        end else begin
          if (hdr_taken && (hq_rptr == 1'(k))) begin
            hq_full[k] <= 1'b0;
          end
          if (cq_pop && (hq_block[k] != 2'd0)) begin
            hq_block[k] <= hq_block[k] - 2'd1;
          end
        end
      end
    end
  end

  // ORDER AGAINST R2TS
  assign hdr_r2ts = hq_r2ts[hq_rptr];

  for (genvar s = 0; s < 2; s++) begin : g_held
    assign r2t_held[s] = front_held[s]
                      || (s2_valid && (s2.r2ts == r2t_number[s]))
                      || (s3_valid && (s3.r2ts == r2t_number[s]))
                      || (pin_valid && (pin.r2ts == r2t_number[s]))
                      || (hq_full[0] && (hq_r2ts[0] == r2t_number[s]))
                      || (hq_full[1] && (hq_r2ts[1] == r2t_number[s]));
  end

  always_comb begin
    hdr = hq[hq_rptr];
    hdr.hdgst_ok = hq_late[hq_rptr] ? dg_h_match : hq_hdgst[hq_rptr];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hq_wptr <= 1'b0;
      hq_rptr <= 1'b0;
    end else begin
      if (hdr_push) begin
        hq_wptr <= !hq_wptr;
      end
      if (hdr_taken) begin
        hq_rptr <= !hq_rptr;
      end
    end
  end

  // TEARDOWN DONE
  // Pulsed once the teardown's record has been taken, its state write has
  // landed and every header record ahead of it has gone to admission, which
  // starts the credit sweep only after those headers.
  logic       td_active;
  logic       td_wait_cpl;
  logic       td_wait_wb;
  logic [1:0] td_hdr_ahead;
  logic [1:0] td_hdr_left;

  assign td_hdr_ahead = 2'(hq_full[0]) + 2'(hq_full[1]) - 2'(hdr_taken);
  assign td_done = td_active && !td_wait_cpl && !td_wait_wb && (td_hdr_left == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      td_active <= 1'b0;
      td_wait_cpl <= 1'b0;
      td_wait_wb <= 1'b0;
      td_hdr_left <= '0;
    end else if (td_commit) begin
      td_active <= 1'b1;
      td_wait_cpl <= td_has_cpl;
      td_wait_wb <= 1'b1;
      td_hdr_left <= td_hdr_ahead;
    end else begin
      if (td_done) begin
        td_active <= 1'b0;
      end
      if (cq_pop && cq_td[0]) begin
        td_wait_cpl <= 1'b0;
      end
      if (td_landed) begin
        td_wait_wb <= 1'b0;
      end
      if (hdr_taken && (td_hdr_left != 2'd0)) begin
        td_hdr_left <= td_hdr_left - 2'd1;
      end
    end
  end

  // COUNTS
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_discarded <= 1'b0;
    end else begin
      cnt_discarded <= discard;
    end
  end

  // CHECKS
  // A record whose data digest is being compared waits for its write request.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    check_q |-> cq_wait[check_pos_q]);

  // One teardown at a time.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    td_commit |-> !td_active);

  // Completion records held ahead of the header record are all still queued,
  // so none of them can be on its way to the tracker when the header leaves.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    hq_full[0] |-> (hq_block[0] <= cq_count));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    hq_full[1] |-> (hq_block[1] <= cq_count));

  // Oldest entry read
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (hq_full != 2'b00) |-> hq_full[hq_rptr]);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    hdr_valid && !hdr_ready |=> hdr_valid && $stable(hdr));

endmodule
