// Packing of the 256-bit connection-state word kept between segments.
package rxv_conn_state_pkg;

  import rxv_pkg::*;

  // Positions are {word, lane}: the word counts from the PDU's first word,
  // the lane is the byte lane in that word.
  typedef struct packed {
    conn_cfg_t   cfg;
    logic        pdu;          // a PDU is open
    logic        live;         // its completion record is still to come
    logic        framed;       // PLEN known, positions valid
    logic        fault;        // framing fault, bytes discarded
    logic        partial;      // last word taken ended below lane 63
    logic        paged;        // the PDU holds its first page
    logic        hrun_ok;      // header digest present and checkable
    logic        hcheck_done;  // header digest compared
    logic        hdgst_ok;     // header digest result
    logic        hdr_sent;     // header record sent
    logic        drun_ok;      // data digest present and checkable
    logic [5:0]  start_lane;
    logic [8:0]  word;         // word of the PDU taken last
    logic [14:0] last_at;      // PLEN - 1
    logic [8:0]  hend_at;      // HLEN + 3, last byte of the header digest
    logic [8:0]  rec_at;       // byte that completes the header record
    logic [8:0]  data_at;      // PDO, first byte of the data digest run
    logic [31:0] residue;      // CRC32C register aligned to the end of the word
    logic [7:0]  first_page;
    logic [7:0]  cur_page;
    logic [1:0]  start_bank;
    logic [7:0]  ptype;
    logic [7:0]  flags;
    logic [31:0] id_bytes;     // header bytes 8 to 11, PLEN bytes until framed
    logic [31:0] datao;        // header bytes 12 to 15, HLEN and PDO until framed
    logic [17:0] datal;        // bit 17: a higher DATAL bit was set
  } conn_state_t;

  localparam int STATE_BITS = $bits(conn_state_t);

  // Facts of a new PDU at each lane of a word, each already tested against
  // the word's last kept lane, and the data start against the word's end.
  typedef struct packed {
    logic [63:0] odd;          // PLEN or the header needs a decode pass
    logic [63:0] rec;          // HLEN 24, and the header and its digest are in the word
    logic [63:0] hchk;         // as rec, with a header digest to check
    logic [63:0] drun;         // as rec, with DDGSTF and PDO past the header digest, inside the word
  } lane_facts_t;

  // ITEMS OF THE INGRESS PIPELINE
  // A command or teardown travels as an item of its own between the beats.
  typedef enum logic [1:0] {
    ITEM_BEAT      = 2'd0,
    ITEM_OPEN      = 2'd1,
    ITEM_CONFIGURE = 2'd2,
    ITEM_TEARDOWN  = 2'd3
  } item_kind_t;

  typedef struct packed {
    item_kind_t   kind;
    logic [7:0]   conn;
    logic         sos;
    logic         eos;
    logic         open;       // segment of an open connection
    logic [3:0]   epoch;      // segment's epoch, or the connection's when a command was taken
    logic         was_valid;  // command: state-valid when taken
    logic         none;       // beat without kept lanes
    logic [5:0]   lo;
    logic [5:0]   hi;
    logic [511:0] data;       // command: the configuration in the low bits
    logic [1:0]   r2ts;       // R2Ts taken before the item, modulo 4
  } item_t;

endpackage
