// Shared sizes, codes and records of the validator's units.
package rxv_pkg;

  // SIZES
  localparam int CONNS     = 256;
  localparam int MAX_PLEN  = 16640;
  localparam int MIN_PLEN  = 24;
  localparam int PAGES     = 256;

  // PDU TYPES
  localparam logic [7:0] TYPE_TERM    = 8'h02;
  localparam logic [7:0] TYPE_CAPSULE = 8'h04;
  localparam logic [7:0] TYPE_H2CDATA = 8'h06;

  // DROP REASONS
  localparam logic [3:0] RSN_PASS    = 4'd0;
  localparam logic [3:0] RSN_HDGST   = 4'd1;
  localparam logic [3:0] RSN_TYPE    = 4'd2;
  localparam logic [3:0] RSN_FORMAT  = 4'd3;
  localparam logic [3:0] RSN_TAG     = 4'd4;
  localparam logic [3:0] RSN_EPOCH   = 4'd5;
  localparam logic [3:0] RSN_CCCID   = 4'd6;
  localparam logic [3:0] RSN_OFFSET  = 4'd7;
  localparam logic [3:0] RSN_LENGTH  = 4'd8;
  localparam logic [3:0] RSN_DDGST   = 4'd9;
  localparam logic [3:0] RSN_FENCED  = 4'd10;
  localparam logic [3:0] RSN_NOSPACE = 4'd11;
  localparam logic [3:0] RSN_FRAMING = 4'd12;   // internal: dropped without a PDU event

  // EVENT KINDS
  localparam logic [3:0] EVT_DROP     = 4'd1;
  localparam logic [3:0] EVT_TERM     = 4'd2;
  localparam logic [3:0] EVT_TEARDOWN = 4'd3;
  localparam logic [3:0] EVT_FAULT    = 4'd4;

  // CONNECTION COMMANDS
  localparam logic [1:0] CMD_OPEN      = 2'd1;
  localparam logic [1:0] CMD_CONFIGURE = 2'd2;
  localparam logic [1:0] CMD_DISABLE   = 2'd3;

  // Connection configuration, as written by a command
  typedef struct packed {
    logic [15:0] icd_limit;
    logic [15:0] maxh2c;
    logic        hdgst_en;
    logic        ddgst_en;
  } conn_cfg_t;

  // Header record, ingress to admission, sent once the header and its digest are in
  typedef struct packed {
    logic [7:0]  conn;
    logic [3:0]  epoch;
    logic [7:0]  ptype;
    logic [7:0]  flags;
    logic [7:0]  hlen;
    logic [7:0]  pdo;
    logic [17:0] plen;       // bit 17: a higher PLEN bit was set
    logic [15:0] cid;        // CCCID, capsule command identifier or FES
    logic [10:0] ttag;       // bit 10: a higher TTAG bit was set
    logic [31:0] datao;
    logic [17:0] datal;      // bit 17: a higher DATAL bit was set
    logic        hdgst_ok;   // header digest matched, or none was present
    conn_cfg_t   cfg;
  } hdr_rec_t;

  // Admission decision, in header order
  typedef struct packed {
    logic [7:0]  conn;
    logic [3:0]  reason;     // RSN_PASS or the first failed check
  } decision_t;

  // Completion record, ingress to tracker, one for every PDU the ingress started
  typedef struct packed {
    logic [7:0]  conn;
    logic [3:0]  epoch;
    logic [7:0]  ptype;
    logic        last_pdu;   // FLAGS bit 2
    logic [15:0] cid;
    logic [9:0]  ttag;
    logic [31:0] datao;
    logic [5:0]  start_lane; // lane of the PDU's first byte in its first word
    logic [7:0]  pdo;
    logic [15:0] pay_len;    // data bytes (H2C data) or in-capsule bytes (capsule)
    logic [7:0]  first_page;
    logic [7:0]  last_page;
    logic [1:0]  start_bank;
    logic [8:0]  words;      // stream words staged, 0 when none was
    logic        expect_decision;
    logic        ddgst_ok;   // data digest matched, or none was present
    logic [3:0]  early;      // RSN_PASS, or RSN_NOSPACE, RSN_FENCED or RSN_FRAMING when ended early
  } cpl_rec_t;

  // Staging write target of one word
  typedef struct packed {
    logic        valid;
    logic [7:0]  page;
    logic [1:0]  bank;
  } wr_target_t;

endpackage
