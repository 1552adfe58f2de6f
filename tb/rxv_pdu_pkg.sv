package rxv_pdu_pkg;

  typedef bit [7:0] octet_t;
  typedef octet_t octets_t[$];

  // PDU TYPES AND LAYOUT
  localparam octet_t PDU_TERM    = 8'h02;
  localparam octet_t PDU_CAPSULE = 8'h04;
  localparam octet_t PDU_H2CDATA = 8'h06;
  localparam int HLEN_TERM    = 24;
  localparam int HLEN_CAPSULE = 72;
  localparam int HLEN_H2CDATA = 24;
  localparam int PLEN_MIN     = 24;
  localparam int PLEN_MAX     = 16640;
  localparam int TERM_PLEN_MAX = 152;

  localparam octet_t FLAG_HDGST = 8'h01;
  localparam octet_t FLAG_DDGST = 8'h02;
  localparam octet_t FLAG_LAST  = 8'h04;

  // Repeatable random source. The simulator's own generator is reseeded by
  // the netlist runs, so stimulus takes its numbers from here instead.
  class rxv_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next64());
    endfunction

    function bit [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    // uniform in lo..hi
    function int range(int lo, int hi);
      bit [63:0] span;
      if (hi <= lo)
        return lo;
      span = 64'(hi - lo) + 1;
      return lo + int'(64'(next32()) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function octet_t next_octet();
      return octet_t'(next32() >> 5);
    endfunction

    function octets_t bytes(int count);
      octets_t value;
      for (int i = 0; i < count; i++)
        value.push_back(next_octet());
      return value;
    endfunction
  endclass

  // CRC32C
  // The digest and the builders below live in a class, so that the
  // simulator compiles them once instead of at every call.
  class pdu_lib;
    static bit [31:0] crc_table[256];
    static bit        crc_ready;

    static function void crc_init();
      bit [31:0] value;
      for (int i = 0; i < 256; i++) begin
        value = 32'(i);
        for (int k = 0; k < 8; k++)
          value = value[0] ? (value >> 1) ^ 32'h82F6_3B78 : value >> 1;
        crc_table[i] = value;
      end
      crc_ready = 1;
    endfunction

    static function bit [31:0] crc32c(octets_t bytes, int first, int count);
      bit [31:0] crc;
      if (!crc_ready)
        crc_init();
      crc = 32'hFFFF_FFFF;
      for (int i = first; i < first + count; i++)
        crc = crc_table[(crc ^ 32'(bytes[i])) & 32'hFF] ^ (crc >> 8);
      return ~crc;
    endfunction
  endclass

  function automatic void crc_init();
    pdu_lib::crc_init();
  endfunction

  function automatic bit [31:0] crc32c(octets_t bytes, int first, int count);
    return pdu_lib::crc32c(bytes, first, count);
  endfunction

  // LITTLE-ENDIAN FIELDS
  function automatic bit [31:0] get_le(octets_t bytes, int at, int width);
    bit [31:0] value;
    value = 0;
    for (int i = width - 1; i >= 0; i--)
      value = (value << 8) | 32'(bytes[at + i]);
    return value;
  endfunction

  function automatic octets_t le(int width, bit [31:0] value);
    octets_t bytes;
    for (int i = 0; i < width; i++)
      bytes.push_back(octet_t'(value >> (8 * i)));
    return bytes;
  endfunction

  // PDU DESCRIPTION
  // A builder takes this record and lays out header, digests, padding and
  // data. The override fields let a test break one rule at a time.
  typedef struct {
    octet_t      ptype;
    octet_t      flags;          // digest flags are set from hdgst and ddgst
    bit          hdgst;
    bit          ddgst;
    bit          last_pdu;
    int          pad;            // bytes between the header digest and PDO
    bit [15:0]   cccid;          // CCCID, capsule command identifier or FES
    bit [15:0]   ttag;
    bit [31:0]   datao;
    int          data_len;       // data bytes (H2C data, in-capsule data, term request data)
    bit          bad_hdgst;
    bit          bad_ddgst;
    int          hlen_field;     // -1 keeps the table value
    longint      plen_field;     // -1 keeps the computed value
    int          pdo_field;      // -1 keeps the computed value
    longint      datal_field;    // -1 keeps the data length
    octet_t      flags_xor;      // flipped after the layout is built
  } pdu_spec_t;

  function automatic pdu_spec_t pdu_spec_default();
    pdu_spec_t s;
    s.ptype = PDU_H2CDATA;
    s.flags = 0;
    s.hdgst = 1;
    s.ddgst = 1;
    s.last_pdu = 0;
    s.pad = 0;
    s.cccid = 0;
    s.ttag = 0;
    s.datao = 0;
    s.data_len = 96;
    s.bad_hdgst = 0;
    s.bad_ddgst = 0;
    s.hlen_field = -1;
    s.plen_field = -1;
    s.pdo_field = -1;
    s.datal_field = -1;
    s.flags_xor = 0;
    return s;
  endfunction

  function automatic int table_hlen(octet_t ptype);
    case (ptype)
      PDU_TERM:    return HLEN_TERM;
      PDU_CAPSULE: return HLEN_CAPSULE;
      PDU_H2CDATA: return HLEN_H2CDATA;
      default:     return 24;
    endcase
  endfunction

  // BUILDERS
  class pdu_factory;
    // Builds one PDU. The sqe and data arguments give capsule header bytes 8
    // to 71 and the payload, and are drawn from rng when empty.
    static function octets_t build_pdu(pdu_spec_t s, rxv_random rng, octets_t data = {}, octets_t sqe = {});
      octets_t pdu;
      int hlen;
      int hd;
      int dd;
      int pdo;
      longint plen;
      bit [31:0] digest;
      octet_t flags;

      hlen = table_hlen(s.ptype);
      hd = s.hdgst ? 4 : 0;
      dd = (s.ddgst && s.data_len > 0) ? 4 : 0;
      if (s.ptype == PDU_TERM) begin
        pdo = 0;
        plen = hlen + hd + s.data_len;
      end else if (s.data_len > 0) begin
        pdo = hlen + hd + s.pad;
        plen = pdo + s.data_len + dd;
      end else begin
        pdo = 0;
        plen = hlen + hd;
      end
      flags = s.flags | (s.hdgst ? FLAG_HDGST : 8'h00) | (dd != 0 ? FLAG_DDGST : 8'h00) |
              (s.last_pdu ? FLAG_LAST : 8'h00);

      // common header
      pdu.push_back(s.ptype);
      pdu.push_back(flags ^ s.flags_xor);
      pdu.push_back(octet_t'(s.hlen_field >= 0 ? s.hlen_field : hlen));
      pdu.push_back(octet_t'(s.pdo_field >= 0 ? s.pdo_field : pdo));
      pdu = {pdu, le(4, 32'(s.plen_field >= 0 ? s.plen_field : plen))};

      // type-specific header
      case (s.ptype)
        PDU_H2CDATA: begin
          pdu = {pdu, le(2, 32'(s.cccid))};
          pdu = {pdu, le(2, 32'(s.ttag))};
          pdu = {pdu, le(4, s.datao)};
          pdu = {pdu, le(4, 32'(s.datal_field >= 0 ? s.datal_field : s.data_len))};
          pdu = {pdu, le(4, 0)};
        end
        PDU_CAPSULE: begin
          if (sqe.size() == 0)
            sqe = rng.bytes(64);
          sqe[2] = octet_t'(s.cccid);
          sqe[3] = octet_t'(s.cccid >> 8);
          for (int i = 0; i < 64; i++)
            pdu.push_back(sqe[i]);
        end
        PDU_TERM: begin
          pdu = {pdu, le(2, 32'(s.cccid))};
          pdu = {pdu, rng.bytes(14)};
        end
        default: begin
          pdu = {pdu, le(2, 32'(s.cccid))};
          pdu = {pdu, rng.bytes(hlen - 10)};
        end
      endcase

      // header digest, padding, data, data digest
      if (hd != 0) begin
        digest = crc32c(pdu, 0, hlen);
        if (s.bad_hdgst)
          digest ^= 32'h0000_0100;
        pdu = {pdu, le(4, digest)};
      end
      for (int i = 0; i < s.pad && s.ptype != PDU_TERM && s.data_len > 0; i++)
        pdu.push_back(8'h00);
      if (data.size() == 0)
        data = rng.bytes(s.data_len);
      for (int i = 0; i < s.data_len; i++)
        pdu.push_back(data[i]);
      if (dd != 0) begin
        digest = crc32c(pdu, pdo, s.data_len);
        if (s.bad_ddgst)
          digest ^= 32'h0100_0000;
        pdu = {pdu, le(4, digest)};
      end
      return pdu;
    endfunction

    // SHORTHANDS
    static function octets_t build_h2c(rxv_random rng, bit [15:0] cccid, bit [15:0] ttag, bit [31:0] datao,
                                          int data_len, bit hdgst = 1, bit ddgst = 1, int pad = 0,
                                          bit last_pdu = 0);
      pdu_spec_t s;
      s = pdu_spec_default();
      s.ptype = PDU_H2CDATA;
      s.cccid = cccid;
      s.ttag = ttag;
      s.datao = datao;
      s.data_len = data_len;
      s.hdgst = hdgst;
      s.ddgst = ddgst;
      s.pad = pad;
      s.last_pdu = last_pdu;
      return pdu_factory::build_pdu(s, rng);
    endfunction

    static function octets_t build_capsule(rxv_random rng, bit [15:0] command_id, int icd_len,
                                              bit hdgst = 1, bit ddgst = 1, int pad = 0);
      pdu_spec_t s;
      s = pdu_spec_default();
      s.ptype = PDU_CAPSULE;
      s.cccid = command_id;
      s.data_len = icd_len;
      s.hdgst = hdgst;
      s.ddgst = ddgst;
      s.pad = pad;
      return pdu_factory::build_pdu(s, rng);
    endfunction

    static function octets_t build_term(rxv_random rng, bit [15:0] fes, int info_len);
      pdu_spec_t s;
      s = pdu_spec_default();
      s.ptype = PDU_TERM;
      s.cccid = fes;
      s.data_len = info_len;
      s.hdgst = 0;
      s.ddgst = 0;
      return pdu_factory::build_pdu(s, rng);
    endfunction
  endclass

  function automatic octets_t build_pdu(pdu_spec_t s, rxv_random rng);
    return pdu_factory::build_pdu(s, rng);
  endfunction

  function automatic octets_t build_h2c(rxv_random rng, bit [15:0] cccid, bit [15:0] ttag, bit [31:0] datao,
                                        int data_len, bit hdgst = 1, bit ddgst = 1, int pad = 0,
                                        bit last_pdu = 0);
    return pdu_factory::build_h2c(rng, cccid, ttag, datao, data_len, hdgst, ddgst, pad, last_pdu);
  endfunction

  function automatic octets_t build_capsule(rxv_random rng, bit [15:0] command_id, int icd_len,
                                            bit hdgst = 1, bit ddgst = 1, int pad = 0);
    return pdu_factory::build_capsule(rng, command_id, icd_len, hdgst, ddgst, pad);
  endfunction

  function automatic octets_t build_term(rxv_random rng, bit [15:0] fes, int info_len);
    return pdu_factory::build_term(rng, fes, info_len);
  endfunction

endpackage
