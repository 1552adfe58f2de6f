package rxv_stream_pkg;

  import rxv_pdu_pkg::*;

  typedef struct {
    bit [511:0] data;
    bit [63:0]  keep;
    bit [7:0]   conn;
    bit         sos;
    bit         eos;
  } tcp_beat_t;

  typedef tcp_beat_t tcp_beats_t[$];

  // SEGMENT SIZES
  typedef enum int {
    CUT_BEATS,       // segments of seg_min to seg_max stream words
    CUT_BYTES        // segments of byte_min to byte_max bytes
  } cut_mode_t;

  // One connection's byte stream. Bytes are appended as whole PDUs and cut
  // into segments by the west stream rules.
  class conn_stream;
    int      conn;
    longint  base;           // stream offset of bytes[0], a word boundary
    longint  sent;           // stream offset of the next byte to send
    octets_t bytes;          // rest of the word holding sent, then unsent bytes
    int      plan[$];        // explicit byte counts for the next segments
    longint  appended;

    function new(int conn_number);
      conn = conn_number;
      base = 0;
      sent = 0;
      appended = 0;
    endfunction

    function longint pending();
      return base + bytes.size() - sent;
    endfunction

    function void append(octets_t pdu);
      foreach (pdu[i])
        bytes.push_back(pdu[i]);
      appended += pdu.size();
    endfunction

    function int lane();
      return int'(sent % 64);
    endfunction

    // bytes from sent to the end of the n-th stream word, or fewer
    function longint bytes_for_beats(int beats);
      longint stop;
      stop = (sent / 64 + beats) * 64;
      if (stop - sent > pending())
        return pending();
      return stop - sent;
    endfunction

    function tcp_beats_t cut(longint count, rxv_random rng);
      longint stop;
      longint first_word;
      longint last_word;
      longint offset;
      int index;
      tcp_beat_t beat;
      tcp_beats_t beats;

      if (count < 1 || count > pending())
        $fatal(1, "bench: segment of %0d bytes cut from %0d pending on connection %0d", count, pending(), conn);
      stop = sent + count;
      first_word = sent / 64;
      last_word = (stop - 1) / 64;
      for (longint word = first_word; word <= last_word; word++) begin
        beat.conn = 8'(conn);
        beat.sos = word == first_word;
        beat.eos = word == last_word;
        beat.keep = 0;
        for (int lane_index = 0; lane_index < 64; lane_index++) begin
          offset = word * 64 + lane_index;
          if (offset < stop) begin
            index = int'(offset - base);
            beat.data[8*lane_index +: 8] = bytes[index];
            beat.keep[lane_index] = offset >= sent;
          end else begin
            beat.data[8*lane_index +: 8] = rng.next_octet();
          end
        end
        beats.push_back(beat);
      end
      sent = stop;

      // keep only the word that a resumed segment must send again
      while (base + 64 <= sent - (sent % 64)) begin
        for (int i = 0; i < 64; i++)
          void'(bytes.pop_front());
        base += 64;
      end
      return beats;
    endfunction
  endclass

  // Interleaver over connections. Each call gives the next segment of one
  // connection that is not held.
  class stream_mux;
    conn_stream streams[256];
    bit         hold[256];
    int         active[$];        // connections taking part, in round-robin order
    int         next_index;
    bit         shuffle;          // random choice instead of round robin
    cut_mode_t  mode;
    int         seg_min;
    int         seg_max;
    int         byte_min;
    int         byte_max;
    bit         whole_only;       // cut only when the full segment is available

    function new();
      for (int i = 0; i < 256; i++) begin
        streams[i] = new(i);
        hold[i] = 0;
      end
      next_index = 0;
      shuffle = 0;
      mode = CUT_BEATS;
      seg_min = 2;
      seg_max = 2;
      byte_min = 1;
      byte_max = 256;
      whole_only = 0;
    endfunction

    function void set_active(int conns[$]);
      active = conns;
      next_index = 0;
    endfunction

    function bit plans_left();
      foreach (streams[i])
        if (streams[i].plan.size() != 0)
          return 1;
      return 0;
    endfunction

    function longint total_pending();
      longint total;
      total = 0;
      foreach (streams[i])
        total += streams[i].pending();
      return total;
    endfunction

    function longint segment_size(conn_stream stream, rxv_random rng);
      if (stream.plan.size() != 0)
        return stream.plan[0] < stream.pending() ? stream.plan[0] : stream.pending();
      if (mode == CUT_BEATS)
        return stream.bytes_for_beats(rng.range(seg_min, seg_max));
      begin
        longint count;
        count = rng.range(byte_min, byte_max);
        return count < stream.pending() ? count : stream.pending();
      end
    endfunction

    function bit eligible(int conn);
      conn_stream stream;
      stream = streams[conn];
      if (hold[conn] || stream.pending() == 0)
        return 0;
      if (stream.plan.size() != 0)
        return stream.pending() >= stream.plan[0];
      if (whole_only && mode == CUT_BEATS)
        return stream.bytes_for_beats(seg_max) == (stream.sent / 64 + seg_max) * 64 - stream.sent;
      return 1;
    endfunction

    function bit next_segment(rxv_random rng, output tcp_beats_t beats, output int chosen);
      int candidates[$];
      longint count;

      chosen = -1;
      if (active.size() == 0)
        return 0;
      if (shuffle) begin
        foreach (active[i])
          if (eligible(active[i]))
            candidates.push_back(active[i]);
        if (candidates.size() == 0)
          return 0;
        chosen = candidates[rng.range(0, candidates.size() - 1)];
      end else begin
        for (int step = 0; step < active.size(); step++) begin
          int index;
          index = (next_index + step) % active.size();
          if (eligible(active[index])) begin
            chosen = active[index];
            next_index = (index + 1) % active.size();
            break;
          end
        end
        if (chosen < 0)
          return 0;
      end

      count = segment_size(streams[chosen], rng);
      if (streams[chosen].plan.size() != 0)
        void'(streams[chosen].plan.pop_front());
      beats = streams[chosen].cut(count, rng);
      return 1;
    endfunction
  endclass

endpackage
