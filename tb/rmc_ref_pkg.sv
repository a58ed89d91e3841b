package rmc_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [639:0] line_t;
  typedef logic [703:0] codeword_t;
  typedef logic [63:0] slice_t;

  typedef struct {
    bit remapped;
    bit uncorrectable;
    bit corrected;
    int way;
    logic [31:0] spare;
    logic [2:0] slice;
  } lookup_t;

  function automatic logic [1:0] tag_hash(logic [17:0] tag);
    logic [1:0] hash;
    hash = 2'b00;
    for (int i = 0; i < 9; i++)
      hash ^= tag[2*i +: 2];
    return hash;
  endfunction

  // tag n in bits 17:2, with bits 1:0 chosen to give the wanted hash
  function automatic logic [17:0] tag_with_hash(int n, logic [1:0] hash);
    logic [17:0] tag;
    tag = {n[15:0], 2'b00};
    tag[1:0] = tag_hash(tag) ^ hash;
    return tag;
  endfunction

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned x;
    x = value + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic line_t dram_init(logic [31:0] addr);
    line_t line;
    for (int i = 0; i < 10; i++)
      line[64*i +: 64] = mix64({addr, i[31:0]} ^ 64'h0d1e_5ea5_c0de_0000);
    return line;
  endfunction

  // extended hamming (64,57) code of an entry
  function automatic logic [63:0] secded_encode(logic [56:0] data);
    logic [63:0] word;
    int d;
    word = '0;
    d = 0;
    for (int pos = 3; pos < 64; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        word[pos] = data[d];
        d++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      logic parity;
      parity = 1'b0;
      for (int pos = 1; pos < 64; pos++)
        if (((pos >> k) & 1) != 0 && pos != (1 << k))
          parity ^= word[pos];
      word[1 << k] = parity;
    end
    word[0] = ^word[63:1];
    return word;
  endfunction

  // 0 clean, 1 corrected, 2 uncorrectable
  function automatic int secded_decode(logic [63:0] word, output logic [56:0] data);
    logic [5:0] syndrome;
    logic parity;
    int status;
    int d;
    syndrome = '0;
    for (int pos = 1; pos < 64; pos++)
      if (word[pos])
        syndrome ^= pos[5:0];
    parity = ^word;
    if (syndrome == 0 && !parity)
      status = 0;
    else if (parity) begin
      status = 1;
      word[syndrome] = ~word[syndrome];
    end
    else
      status = 2;
    d = 0;
    data = '0;
    for (int pos = 3; pos < 64; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        data[d] = word[pos];
        d++;
      end
    end
    return status;
  endfunction

  // position in the stored entry of data bit n
  function automatic int data_position(int bit_index);
    int count;
    count = 0;
    for (int pos = 3; pos < 64; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        if (count == bit_index)
          return pos;
        count++;
      end
    end
    return -1;
  endfunction

  function automatic logic [95:0] entry_packet(logic [7:0] set, logic [1:0] way, logic [17:0] tag,
                                               logic [9:0] pointer, bit valid,
                                               bit flip_a = 0, int pos_a = 0,
                                               bit flip_b = 0, int pos_b = 0);
    logic [95:0] packet;
    packet = '0;
    packet[95:94] = 2'd1;
    packet[93:90] = 4'd0;
    packet[7:0] = set;
    packet[9:8] = way;
    packet[27:10] = tag;
    packet[37:28] = pointer;
    packet[38] = valid;
    packet[39] = flip_a;
    packet[45:40] = pos_a[5:0];
    packet[46] = flip_b;
    packet[52:47] = pos_b[5:0];
    return packet;
  endfunction

  function automatic logic [95:0] base_packet(logic [1:0] region, logic [31:0] base);
    logic [95:0] packet;
    packet = '0;
    packet[95:94] = 2'd1;
    packet[93:90] = 4'd1;
    packet[1:0] = region;
    packet[33:2] = base;
    return packet;
  endfunction

  class slice_history;
    slice_t values[$];
    int written_back;

    function new(slice_t initial_value);
      values.push_back(initial_value);
      written_back = 0;
    endfunction
  endclass

  class random_source;
    longint unsigned state = 64'h2545_f491_4f6c_dd1d;

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function codeword_t codeword();
      codeword_t word;
      for (int i = 0; i < 22; i++)
        word[32*i +: 32] = next();
      return word;
    endfunction
  endclass

  typedef struct {
    bit packet_only;
    logic [95:0] packet;
    bit rd;
    logic [31:0] rd_addr;
    bit wr;
    logic [31:0] wr_addr;
    codeword_t wr_data;
    int label;
  } beat_t;

  class request_source;
    beat_t queue[$];
    int next_label = 1;
    random_source rng;

    function new(random_source source);
      rng = source;
    endfunction

    function int send(bit rd, logic [31:0] rd_addr, bit wr, logic [31:0] wr_addr);
      beat_t beat;
      beat.packet_only = 0;
      beat.packet = '0;
      beat.rd = rd;
      beat.rd_addr = rd_addr;
      beat.wr = wr;
      beat.wr_addr = wr_addr;
      beat.wr_data = rng.codeword();
      beat.label = next_label++;
      queue.push_back(beat);
      return beat.label;
    endfunction

    function int send_packet(logic [95:0] packet);
      beat_t beat;
      beat.packet_only = 1;
      beat.packet = packet;
      beat.rd = 0;
      beat.rd_addr = '0;
      beat.wr = 0;
      beat.wr_addr = '0;
      beat.wr_data = '0;
      beat.label = next_label++;
      queue.push_back(beat);
      return beat.label;
    endfunction
  endclass

  class write_record;
    int id;
    int label;
    logic [31:0] addr;
    line_t line;
    longint taken_at;
    bit exempt;
    bit combined;
    int blockers[$];
    longint left_edge;
    int packets_before;
  endclass

  class return_record;
    longint due;
    logic [8:0] tag;
    logic [31:0] addr;
    line_t data;
    int generation;
    bit forged;
    int read_id;
  endclass

  class dram_model;
    line_t lines[logic [31:0]];

    function line_t read(logic [31:0] addr);
      if (lines.exists(addr))
        return lines[addr];
      return dram_init(addr);
    endfunction

    function void write(logic [31:0] addr, line_t data);
      lines[addr] = data;
    endfunction
  endclass

  // transfers in request order: table, region bases, home lines and spare slices
  class remap_model;
    logic [63:0] stored[4][256];
    bit copy_valid[4][256];
    logic [1:0] copy_hash[4][256];
    logic [17:0] field_tag[4][256];
    logic [9:0] field_pointer[4][256];
    logic [31:0] base[4];
    line_t home[logic [31:0]];
    line_t snapshot[logic [31:0]];
    slice_history spare[longint unsigned];
    bit spare_legal[logic [31:0]];

    // a line's last slice, the version of its page's entries when it was written, and whether
    // its page was remapped then
    slice_t last_slice[logic [31:0]];
    int last_slice_version[logic [31:0]];
    bit last_slice_remapped[logic [31:0]];
    int page_version[logic [25:0]];

    function new();
      clear_table();
    endfunction

    function void clear_table();
      for (int way = 0; way < 4; way++) begin
        for (int set = 0; set < 256; set++) begin
          stored[way][set] = secded_encode('0);
          copy_valid[way][set] = 0;
          copy_hash[way][set] = '0;
          field_tag[way][set] = '0;
          field_pointer[way][set] = '0;
        end
      end
      for (int region = 0; region < 4; region++)
        base[region] = '0;
    endfunction

    function logic [31:0] spare_line(logic [9:0] pointer, logic [31:0] addr);
      return base[pointer[9:8]] + {21'd0, pointer[7:0], addr[5:3]};
    endfunction

    function void mark_legal(int way, int set);
      for (int group = 0; group < 8; group++)
        spare_legal[spare_line(field_pointer[way][set], {26'd0, group[2:0], 3'd0})] = 1;
    endfunction

    function void bump_version(logic [25:0] page);
      if (page_version.exists(page))
        page_version[page]++;
      else
        page_version[page] = 1;
    endfunction

    function int version_of(logic [31:0] addr);
      return page_version.exists(addr[31:6]) ? page_version[addr[31:6]] : 0;
    endfunction

    function void write_entry(logic [95:0] packet);
      logic [7:0] set;
      logic [1:0] way;
      logic [63:0] word;
      set = packet[7:0];
      way = packet[9:8];
      word = secded_encode({28'd0, packet[38], packet[37:28], packet[27:10]});
      if (packet[39])
        word[packet[45:40]] = ~word[packet[45:40]];
      if (packet[46])
        word[packet[52:47]] = ~word[packet[52:47]];
      bump_version({field_tag[way][set], set});
      bump_version({packet[27:10], set});
      stored[way][set] = word;
      copy_valid[way][set] = packet[38];
      copy_hash[way][set] = tag_hash(packet[27:10]);
      field_tag[way][set] = packet[27:10];
      field_pointer[way][set] = packet[37:28];
      if (packet[38])
        mark_legal(way, set);
    endfunction

    function void write_base(logic [95:0] packet);
      base[packet[1:0]] = packet[33:2];
      for (int way = 0; way < 4; way++)
        for (int set = 0; set < 256; set++)
          if (copy_valid[way][set] && field_pointer[way][set][9:8] == packet[1:0])
            mark_legal(way, set);
    endfunction

    function lookup_t lookup(logic [31:0] addr);
      lookup_t result;
      logic [7:0] set;
      logic [17:0] tag;
      set = addr[13:6];
      tag = addr[31:14];
      result.remapped = 0;
      result.uncorrectable = 0;
      result.corrected = 0;
      result.way = -1;
      result.spare = '0;
      result.slice = addr[2:0];
      for (int way = 0; way < 4; way++) begin
        if (copy_valid[way][set] && copy_hash[way][set] == tag_hash(tag)) begin
          logic [56:0] data;
          int status;
          status = secded_decode(stored[way][set], data);
          if (status == 2)
            result.uncorrectable = 1;
          else begin
            if (status == 1)
              result.corrected = 1;
            if (data[28] && data[17:0] == tag) begin
              result.remapped = 1;
              result.way = way;
              result.spare = spare_line(data[27:18], addr);
            end
          end
        end
      end
      if (result.remapped)
        result.uncorrectable = 0;
      return result;
    endfunction

    function line_t home_line(logic [31:0] addr);
      if (home.exists(addr))
        return home[addr];
      if (snapshot.exists(addr))
        return snapshot[addr];
      return dram_init(addr);
    endfunction

    function slice_history history(logic [31:0] spare_addr, logic [2:0] slice);
      longint unsigned key;
      key = {29'd0, spare_addr, slice};
      if (!spare.exists(key)) begin
        line_t line;
        line = home_line(spare_addr);
        spare[key] = new(line[64*slice +: 64]);
      end
      return spare[key];
    endfunction

    // The slice is read from the spare line that the entry names now. When the page's entries
    // changed after the line's last write, a forward can still give that write's own slice. A
    // line last written while its page was not remapped has no defined slice.
    function lookup_t read(logic [31:0] addr, output codeword_t data, output logic [1:0] status,
                           output bit ambiguous, output slice_t alternative, output bit undefined);
      lookup_t result;
      slice_history entry;
      result = lookup(addr);
      data = '0;
      data[639:0] = home_line(addr);
      ambiguous = 0;
      alternative = '0;
      undefined = 0;
      if (result.remapped) begin
        entry = history(result.spare, result.slice);
        data[703:640] = entry.values[entry.values.size() - 1];
        if (last_slice.exists(addr) && last_slice_version[addr] != version_of(addr)) begin
          ambiguous = 1;
          alternative = last_slice[addr];
          undefined = !last_slice_remapped[addr];
        end
      end
      status = {result.uncorrectable, result.remapped};
      return result;
    endfunction

    function lookup_t write(logic [31:0] addr, codeword_t data);
      lookup_t result;
      slice_history entry;
      result = lookup(addr);
      home[addr] = data[639:0];
      last_slice[addr] = data[703:640];
      last_slice_version[addr] = version_of(addr);
      last_slice_remapped[addr] = result.remapped;
      if (result.remapped) begin
        entry = history(result.spare, result.slice);
        entry.values.push_back(data[703:640]);
      end
      return result;
    endfunction

    // a reset loses everything not yet sent east, so the model restarts from the DRAM
    function void restart(dram_model dram);
      home.delete();
      spare.delete();
      spare_legal.delete();
      last_slice.delete();
      last_slice_version.delete();
      last_slice_remapped.delete();
      page_version.delete();
      snapshot = dram.lines;
      clear_table();
    endfunction
  endclass

  // Lines of the check-symbol cache while no line is pinned, so for accesses made one at a
  // time. A miss takes a free line first, then a clean one, then a dirty one. The lowest and
  // the highest index of the class are taken in turn, one turn for every allocation, lowest
  // first after reset.
  class cache_model;
    localparam int LINES = 32;

    bit used[LINES];
    bit dirty[LINES];
    logic [31:0] spare_of[LINES];
    bit high_turn;

    function new();
      clear();
    endfunction

    function void clear();
      for (int line = 0; line < LINES; line++) begin
        used[line] = 0;
        dirty[line] = 0;
        spare_of[line] = '0;
      end
      high_turn = 0;
    endfunction

    function int find(logic [31:0] spare);
      for (int line = 0; line < LINES; line++)
        if (used[line] && spare_of[line] == spare)
          return line;
      return -1;
    endfunction

    function bit in_class(int line, int kind);
      case (kind)
        0: return !used[line];
        1: return used[line] && !dirty[line];
        default: return used[line] && dirty[line];
      endcase
    endfunction

    function int victim();
      for (int kind = 0; kind < 3; kind++) begin
        int low;
        int high;
        low = -1;
        high = -1;
        for (int line = 0; line < LINES; line++) begin
          if (in_class(line, kind)) begin
            if (low < 0)
              low = line;
            high = line;
          end
        end
        if (low >= 0)
          return high_turn ? high : low;
      end
      return -1;
    endfunction

    // a probe by a read or a slice update; on a miss, evicted is the spare line written back
    function int probe(logic [31:0] spare, output bit miss, output bit write_back, output logic [31:0] evicted);
      int line;
      line = find(spare);
      miss = line < 0;
      write_back = 0;
      evicted = '0;
      if (miss) begin
        line = victim();
        write_back = used[line] && dirty[line];
        evicted = spare_of[line];
        used[line] = 1;
        dirty[line] = 0;
        spare_of[line] = spare;
        high_turn = !high_turn;
      end
      return line;
    endfunction
  endclass

endpackage
