`timescale 1ns / 1ps

package lsu_model;

  // SIZES
  localparam int LANES = 4;
  localparam int MAX_ROWS = 16;
  localparam int MAX_LINES = 17;
  localparam int LINE_BUFFER_ROWS = 64;
  localparam int QUEUE_DEPTH = 14;             // the unit's write-back and store-data queue depth
  localparam int MESSAGE_LIMIT = 20;

  // PSEUDO-RANDOM NUMBERS
  // Own generator (xorshift64*), so that a run repeats exactly whatever the simulator does to $urandom.
  class lsu_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == '0) begin
        state = 64'h1;
      end
    endfunction

    function logic [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] value;
      if (limit == 0) begin
        return 0;
      end
      value = next64();
      return int'(value[63:32] % limit);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [127:0] next128();
      return {next64(), next64()};
    endfunction

    function logic [511:0] next512();
      return {next128(), next128(), next128(), next128()};
    endfunction
  endclass

  // MICRO-OP WORD
  function automatic logic [63:0] uop_word(bit store, int lognf, int eew_code, int vl, logic [47:0] base,
                                           int tag);
    logic [63:0] word;
    word[47:0] = base;
    word[55:48] = 8'(vl);
    word[57:56] = 2'(lognf);
    word[59:58] = 2'(eew_code);
    word[60] = store;
    word[63:61] = 3'(tag);
    return word;
  endfunction

  function automatic int vlmax_of(int eew_code);
    return 128 >> eew_code;
  endfunction

  function automatic string uop_text(logic [63:0] word);
    return $sformatf("%s nf=%0d eew=%0d vl=%0d base=%h tag=%0d", word[60] ? "store" : "load",
                     (word[57:56] == 0) ? 0 : (1 << word[57:56]), 8 << word[59:58], word[55:48],
                     word[47:0], word[63:61]);
  endfunction

  // CONTENTS OF UNWRITTEN MEMORY
  function automatic logic [7:0] initial_byte(logic [47:0] address);
    logic [63:0] mixed;
    mixed = {16'h0, address} * 64'h9E37_79B9_7F4A_7C15;
    mixed = mixed ^ (mixed >> 29);
    return mixed[47:40] ^ mixed[63:56];
  endfunction

  // SPARSE BYTE-ADDRESSED MEMORY
  class lsu_memory;
    logic [7:0] contents [logic [47:0]];

    function logic [7:0] read(logic [47:0] address);
      if (contents.exists(address)) begin
        return contents[address];
      end
      return initial_byte(address);
    endfunction

    function void write(logic [47:0] address, logic [7:0] value);
      contents[address] = value;
    endfunction

    function logic [511:0] read_line(logic [41:0] line);
      logic [511:0] data;
      for (int b = 0; b < 64; b++) begin
        data[8*b +: 8] = read({line, 6'(b)});
      end
      return data;
    endfunction

    function void write_line(logic [41:0] line, logic [511:0] data, logic [63:0] mask);
      for (int b = 0; b < 64; b++) begin
        if (mask[b]) begin
          write({line, 6'(b)}, data[8*b +: 8]);
        end
      end
    endfunction

    function void copy_from(lsu_memory other);
      contents = other.contents;
    endfunction
  endclass

  // ONE MICRO-OP AND WHAT IT MUST DO AT THE PORTS
  class lsu_access;
    int id;
    logic [63:0] word;
    logic [47:0] base;
    bit store;
    int nf;                                        // 0 for the reserved code
    int element_bytes;
    int vl;                                        // after the VLMAX limit
    int rows;
    int total_bytes;
    logic [41:0] first_line;
    int line_count;
    longint issue_cycle;
    longint done_cycle;

    // register-file beats, [row][lane]
    logic [127:0] beat_data [MAX_ROWS][LANES];
    logic [15:0] beat_strobe [MAX_ROWS][LANES];

    // L2 lines, [line - first_line]
    logic [511:0] line_data [MAX_LINES];
    logic [63:0] line_mask [MAX_LINES];
    logic [63:0] line_pending [MAX_LINES];
    int next_line;
    longint first_request_cycle;
    longint last_request_cycle;
    longint last_line_cycle;
    longint last_beat_cycle;

    function new(logic [63:0] uop, int number);
      logic [47:0] last_byte;
      id = number;
      word = uop;
      base = uop[47:0];
      store = uop[60];
      nf = (uop[57:56] == 2'd0) ? 0 : (1 << uop[57:56]);
      element_bytes = 1 << uop[59:58];
      vl = (int'(uop[55:48]) > vlmax_of(uop[59:58])) ? vlmax_of(uop[59:58]) : int'(uop[55:48]);
      rows = 2 * nf;
      total_bytes = nf * vl * element_bytes;
      first_line = base[47:6];
      last_byte = base + 48'(total_bytes) - 48'd1;
      line_count = moves_data() ? int'(42'(last_byte[47:6] - first_line)) + 1 : 0;
      next_line = 0;
      issue_cycle = 0;
      done_cycle = 0;
      first_request_cycle = -1;
      last_request_cycle = -1;
      last_line_cycle = -1;
      last_beat_cycle = -1;
      for (int r = 0; r < MAX_ROWS; r++) begin
        for (int l = 0; l < LANES; l++) begin
          beat_data[r][l] = '0;
          beat_strobe[r][l] = '0;
        end
      end
      for (int i = 0; i < MAX_LINES; i++) begin
        line_data[i] = '0;
        line_mask[i] = '0;
        line_pending[i] = '0;
      end
    endfunction

    function bit moves_data();
      return (nf != 0) && (vl != 0);
    endfunction

    // Byte b of lane l in row r, as a memory address; 0 when the byte lies in an element at or above vl.
    function bit register_byte(int row, int lane, int b, output logic [47:0] address);
      int register_index;
      int field;
      int element;
      int offset;
      register_index = (row % 2) * 64 + 16 * lane + b;
      field = row / 2;
      element = register_index / element_bytes;
      offset = register_index % element_bytes;
      address = base + 48'((element * nf + field) * element_bytes + offset);
      return element < vl;
    endfunction

    function int line_index(logic [41:0] line);
      logic [41:0] distance;
      distance = line - first_line;
      if (distance >= 42'(line_count)) begin
        return -1;
      end
      return int'(distance);
    endfunction

    // expected write-back beats of a load
    function void build_load(lsu_memory memory);
      logic [47:0] address;
      for (int r = 0; r < rows; r++) begin
        for (int l = 0; l < LANES; l++) begin
          for (int b = 0; b < 16; b++) begin
            if (register_byte(r, l, b, address)) begin
              beat_strobe[r][l][b] = 1'b1;
              beat_data[r][l][8*b +: 8] = memory.read(address);
            end
          end
        end
      end
    endfunction

    // expected L2 writes of a store whose beats are in beat_data; applies them to memory
    function void build_store(lsu_memory memory);
      logic [47:0] address;
      int index;
      for (int r = 0; r < rows; r++) begin
        for (int l = 0; l < LANES; l++) begin
          for (int b = 0; b < 16; b++) begin
            if (register_byte(r, l, b, address)) begin
              beat_strobe[r][l][b] = 1'b1;
              memory.write(address, beat_data[r][l][8*b +: 8]);
              index = line_index(address[47:6]);
              line_mask[index][address[5:0]] = 1'b1;
              line_data[index][8*address[5:0] +: 8] = beat_data[r][l][8*b +: 8];
            end
          end
        end
      end
      for (int i = 0; i < MAX_LINES; i++) begin
        line_pending[i] = line_mask[i];
      end
    endfunction

    function bit writes_done();
      return next_line >= line_count;
    endfunction

    function string text();
      return $sformatf("uop %0d (%s)", id, uop_text(word));
    endfunction
  endclass

  typedef struct {
    int id;
    int row;
    logic [127:0] data;
    logic [15:0] strobe;
  } lane_beat_t;

  // SCOREBOARD
  class lsu_scoreboard;
    lsu_memory reference;                          // memory as the micro-ops in order leave it
    lsu_memory l2_memory;                          // the L2 slice's own copy
    lsu_random random;
    logic [63:0] to_issue [$];
    lsu_access in_flight [$];
    lsu_access load_reads [$];
    lsu_access store_writes [$];
    lane_beat_t writeback [LANES][$];
    lane_beat_t store_beats [LANES][$];
    lsu_access done_log [$];
    int next_id;
    longint cycle;
    int errors;
    int completed;
    int beats_written;
    int beats_read;
    int lines_read;
    int lines_written;
    bit verbose;

    function new(logic [63:0] seed);
      reference = new();
      l2_memory = new();
      random = new(seed);
      next_id = 0;
      cycle = 0;
      errors = 0;
      completed = 0;
      beats_written = 0;
      beats_read = 0;
      lines_read = 0;
      lines_written = 0;
      verbose = 1'b0;
    endfunction

    function void error(string message);
      errors++;
      if (errors <= MESSAGE_LIMIT) begin
        $display("BENCH ERROR cycle %0d time %0t: %s", cycle, $time, message);
      end
    endfunction

    // micro-op taken on uop_issue
    function void accept(logic [63:0] word);
      lsu_access access;
      access = new(word, next_id);
      next_id++;
      access.issue_cycle = cycle;
      if (verbose) begin
        $display("cycle %0d issue %s", cycle, access.text());
      end
      if (access.moves_data()) begin
        if (access.store) begin
          for (int r = 0; r < access.rows; r++) begin
            for (int l = 0; l < LANES; l++) begin
              access.beat_data[r][l] = random.next128();
            end
          end
          access.build_store(reference);
          for (int r = 0; r < access.rows; r++) begin
            for (int l = 0; l < LANES; l++) begin
              store_beats[l].push_back('{access.id, r, access.beat_data[r][l], access.beat_strobe[r][l]});
            end
          end
          store_writes.push_back(access);
        end else begin
          access.build_load(reference);
          for (int r = 0; r < access.rows; r++) begin
            for (int l = 0; l < LANES; l++) begin
              writeback[l].push_back('{access.id, r, access.beat_data[r][l], access.beat_strobe[r][l]});
            end
          end
          load_reads.push_back(access);
        end
      end
      in_flight.push_back(access);
    endfunction

    // beat taken on rf_wrN
    function void check_writeback(int lane, logic [127:0] data, logic [15:0] strobe);
      lane_beat_t expected;
      logic [127:0] byte_mask;
      beats_written++;
      if (writeback[lane].size() == 0) begin
        error($sformatf("lane %0d write-back beat %h strb %h with no load waiting", lane, data, strobe));
        return;
      end
      expected = writeback[lane].pop_front();
      if (strobe !== expected.strobe) begin
        error($sformatf("lane %0d uop %0d row %0d strb %h, expected %h", lane, expected.id, expected.row,
                        strobe, expected.strobe));
      end
      for (int b = 0; b < 16; b++) begin
        byte_mask[8*b +: 8] = {8{expected.strobe[b]}};
      end
      if ((data & byte_mask) !== (expected.data & byte_mask)) begin
        error($sformatf("lane %0d uop %0d row %0d data %h, expected %h (strb %h)", lane, expected.id,
                        expected.row, data & byte_mask, expected.data & byte_mask, expected.strobe));
      end
      foreach (in_flight[i]) begin
        if (in_flight[i].id == expected.id) begin
          in_flight[i].last_beat_cycle = cycle;
        end
      end
    endfunction

    function bit has_store_beat(int lane);
      return store_beats[lane].size() != 0;
    endfunction

    function logic [127:0] take_store_beat(int lane);
      lane_beat_t beat;
      beat = store_beats[lane].pop_front();
      beats_read++;
      return beat.data;
    endfunction

    // read request taken by the L2 slice; gives the load that the line belongs to
    function lsu_access check_read_request(logic [41:0] line);
      lsu_access access;
      logic [41:0] expected;
      int index;
      lines_read++;
      if (load_reads.size() == 0) begin
        error($sformatf("read request for line %h with no load waiting", line));
        return null;
      end
      access = load_reads[0];
      expected = access.first_line + 42'(access.next_line);
      if (line !== expected) begin
        error($sformatf("%s read line %h, expected line %h (line %0d of %0d)", access.text(), line,
                        expected, access.next_line, access.line_count));
      end
      foreach (store_writes[i]) begin
        if (store_writes[i].id < access.id) begin
          index = store_writes[i].line_index(line);
          if ((index >= 0) && (store_writes[i].line_pending[index] != '0)) begin
            error($sformatf("%s read line %h before older %s wrote it", access.text(), line,
                            store_writes[i].text()));
          end
        end
      end
      if (access.first_request_cycle < 0) begin
        access.first_request_cycle = cycle;
      end
      access.last_request_cycle = cycle;
      access.next_line++;
      if (access.next_line >= access.line_count) begin
        void'(load_reads.pop_front());
      end
      return access;
    endfunction

    // write request taken by the L2 slice
    function void check_write_request(logic [41:0] line, logic [511:0] data, logic [63:0] mask);
      lsu_access access;
      logic [41:0] expected;
      logic [511:0] byte_mask;
      int index;
      lines_written++;
      if (store_writes.size() == 0) begin
        error($sformatf("write request for line %h mask %h with no store waiting", line, mask));
        return;
      end
      access = store_writes[0];
      foreach (load_reads[i]) begin
        if (load_reads[i].id < access.id) begin
          error($sformatf("%s wrote line %h before older %s made all its read requests", access.text(),
                          line, load_reads[i].text()));
        end
      end
      expected = access.first_line + 42'(access.next_line);
      if (line !== expected) begin
        error($sformatf("%s wrote line %h, expected line %h (line %0d of %0d)", access.text(), line,
                        expected, access.next_line, access.line_count));
      end
      index = access.line_index(line);
      if (index < 0) begin
        index = access.next_line;
      end
      if (mask !== access.line_mask[index]) begin
        error($sformatf("%s line %h mask %h, expected %h", access.text(), line, mask,
                        access.line_mask[index]));
      end
      for (int b = 0; b < 64; b++) begin
        byte_mask[8*b +: 8] = {8{access.line_mask[index][b]}};
      end
      if ((data & byte_mask) !== (access.line_data[index] & byte_mask)) begin
        error($sformatf("%s line %h data %h, expected %h", access.text(), line, data & byte_mask,
                        access.line_data[index] & byte_mask));
      end
      access.line_pending[index] = '0;
      if (access.first_request_cycle < 0) begin
        access.first_request_cycle = cycle;
      end
      access.last_request_cycle = cycle;
      access.next_line++;
      if (access.next_line >= access.line_count) begin
        void'(store_writes.pop_front());
      end
    endfunction

    // completion taken on uop_done
    function void check_done(logic [63:0] word);
      lsu_access access;
      if (in_flight.size() == 0) begin
        error($sformatf("completion %h (%s) with nothing in flight", word, uop_text(word)));
        return;
      end
      access = in_flight.pop_front();
      access.done_cycle = cycle;
      completed++;
      if (verbose) begin
        $display("cycle %0d done %s", cycle, access.text());
      end
      if (word !== access.word) begin
        error($sformatf("completion %h (%s), expected %s", word, uop_text(word), access.text()));
      end
      if (access.moves_data() && !access.store) begin
        for (int l = 0; l < LANES; l++) begin
          if ((writeback[l].size() != 0) && (writeback[l][0].id <= access.id)) begin
            error($sformatf("%s completed before lane %0d took row %0d", access.text(), l,
                            writeback[l][0].row));
          end
        end
      end
      if (access.moves_data() && access.store) begin
        if (!access.writes_done()) begin
          error($sformatf("%s completed before its write %0d of %0d", access.text(), access.next_line,
                          access.line_count));
        end
        for (int l = 0; l < LANES; l++) begin
          if ((store_beats[l].size() != 0) && (store_beats[l][0].id <= access.id)) begin
            error($sformatf("%s completed before lane %0d gave row %0d", access.text(), l,
                            store_beats[l][0].row));
          end
        end
      end
      done_log.push_back(access);
    endfunction

    // ports of the L2 slice, register file and issuer under rst_n
    function void reset_ports();
      in_flight.delete();
      load_reads.delete();
      store_writes.delete();
      for (int l = 0; l < LANES; l++) begin
        writeback[l].delete();
        store_beats[l].delete();
      end
      reference.copy_from(l2_memory);
    endfunction

    function bit idle();
      bit lanes_empty;
      lanes_empty = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        if ((writeback[l].size() != 0) || (store_beats[l].size() != 0)) begin
          lanes_empty = 1'b0;
        end
      end
      return (to_issue.size() == 0) && (in_flight.size() == 0) && (load_reads.size() == 0) &&
             (store_writes.size() == 0) && lanes_empty;
    endfunction

    function string pending_text();
      return $sformatf("to issue %0d, in flight %0d, loads reading %0d, stores writing %0d, write-back beats %0d/%0d/%0d/%0d, store beats %0d/%0d/%0d/%0d",
                       to_issue.size(), in_flight.size(), load_reads.size(), store_writes.size(),
                       writeback[0].size(), writeback[1].size(), writeback[2].size(), writeback[3].size(),
                       store_beats[0].size(), store_beats[1].size(), store_beats[2].size(),
                       store_beats[3].size());
    endfunction
  endclass

  // the bench's one scoreboard, made by the top before the clocks start
  lsu_scoreboard board;

endpackage
