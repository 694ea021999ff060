`timescale 1ns / 1ps

module lsu_model_selftest;

  import lsu_model::*;

  int failures;

  task automatic expect_value(string what, logic [127:0] actual, logic [127:0] expected);
    if (actual !== expected) begin
      $display("MISMATCH %s: %h, expected %h", what, actual, expected);
      failures++;
    end
  endtask

  // memory whose byte at address a holds a[7:0], so that every expected value below reads off its address
  function automatic lsu_memory address_memory();
    lsu_memory memory;
    memory = new();
    for (int a = 'h1000; a < 'h4200; a++) begin
      memory.write(48'(a), 8'(a));
    end
    return memory;
  endfunction

  function automatic lsu_access access_of(logic [63:0] word);
    lsu_access access;
    access = new(word, 0);
    return access;
  endfunction

  initial begin
    lsu_memory memory;
    lsu_access access;
    lsu_access store;
    lsu_scoreboard scoreboard;
    int errors_before;
    failures = 0;
    memory = address_memory();

    // LOAD, NF 2, EEW 8, VL 4, ALIGNED
    access = access_of(uop_word(0, 1, 0, 4, 48'h1000, 0));
    access.build_load(memory);
    expect_value("A rows", access.rows, 4);
    expect_value("A lines", access.line_count, 1);
    expect_value("A first line", access.first_line, 42'h40);
    expect_value("A row 0 lane 0 data", access.beat_data[0][0][31:0], 32'h0604_0200);
    expect_value("A row 0 lane 0 strb", access.beat_strobe[0][0], 16'h000F);
    expect_value("A row 2 lane 0 data", access.beat_data[2][0][31:0], 32'h0705_0301);
    expect_value("A row 2 lane 0 strb", access.beat_strobe[2][0], 16'h000F);
    expect_value("A row 1 lane 0 strb", access.beat_strobe[1][0], 16'h0000);
    expect_value("A row 0 lane 1 strb", access.beat_strobe[0][1], 16'h0000);

    // LOAD, NF 4, EEW 16, VL 3, BASE ACROSS A LINE BOUNDARY
    access = access_of(uop_word(0, 2, 1, 3, 48'h103E, 0));
    access.build_load(memory);
    expect_value("B bytes", access.total_bytes, 24);
    expect_value("B lines", access.line_count, 2);
    expect_value("B field 1 element 2", access.beat_data[2][0][47:32], 16'h5150);
    expect_value("B field 3 element 0", access.beat_data[6][0][15:0], 16'h4544);
    expect_value("B field 0 element 1", access.beat_data[0][0][31:16], 16'h4746);
    expect_value("B row 2 lane 0 strb", access.beat_strobe[2][0], 16'h003F);
    expect_value("B row 7 lane 0 strb", access.beat_strobe[7][0], 16'h0000);

    // LOAD, NF 8, EEW 64, VL ABOVE VLMAX
    access = access_of(uop_word(0, 3, 3, 200, 48'h2000, 0));
    access.build_load(memory);
    expect_value("C vl", access.vl, 16);
    expect_value("C lines", access.line_count, 16);
    expect_value("C field 7 element 9", access.beat_data[15][0][127:64], 64'h7F7E_7D7C_7B7A_7978);
    expect_value("C field 7 element 14", access.beat_data[15][3][63:0], 64'hBFBE_BDBC_BBBA_B9B8);
    expect_value("C row 15 lane 3 strb", access.beat_strobe[15][3], 16'hFFFF);

    // STORE, NF 2, EEW 32, VL 5, UNALIGNED BASE
    store = access_of(uop_word(1, 1, 2, 5, 48'h3004, 0));
    for (int r = 0; r < 4; r++) begin
      for (int l = 0; l < 4; l++) begin
        for (int b = 0; b < 16; b++) begin
          store.beat_data[r][l][8*b +: 8] = 8'(r * 64 + l * 16 + b);
        end
      end
    end
    store.build_store(memory);
    expect_value("D lines", store.line_count, 1);
    expect_value("D mask", store.line_mask[0], 64'h0000_0FFF_FFFF_FFF0);
    expect_value("D field 1 element 4", {memory.read(48'h302B), memory.read(48'h302A), memory.read(48'h3029),
                                         memory.read(48'h3028)}, 32'h9392_9190);
    expect_value("D field 0 element 0", store.line_data[0][8*4 +: 32], 32'h0302_0100);
    expect_value("D field 1 element 0", store.line_data[0][8*8 +: 32], 32'h8382_8180);
    expect_value("D byte before the base", memory.read(48'h3000), 8'h00);
    expect_value("D byte after the access", memory.read(48'h302C), 8'h2C);

    // STORE, NF 2, EEW 8, VL 40, TWO LINES
    store = access_of(uop_word(1, 1, 0, 40, 48'h40F0, 0));
    store.build_store(memory);
    expect_value("H lines", store.line_count, 2);
    expect_value("H first line", store.first_line, 42'h103);
    expect_value("H mask 0", store.line_mask[0], 64'hFFFF_0000_0000_0000);
    expect_value("H mask 1", store.line_mask[1], 64'hFFFF_FFFF_FFFF_FFFF);

    // NOTHING TO MOVE
    access = access_of(uop_word(0, 2, 0, 0, 48'h1000, 0));
    expect_value("E vl 0 moves", access.moves_data(), 0);
    expect_value("E vl 0 lines", access.line_count, 0);
    access = access_of(uop_word(1, 0, 0, 16, 48'h1000, 0));
    expect_value("E reserved nf moves", access.moves_data(), 0);

    // STROBES AGAINST THE RULE OF THE INTERFACE
    for (int lognf = 1; lognf <= 3; lognf++) begin
      for (int eew = 0; eew < 4; eew++) begin
        for (int vl = 0; vl <= 130; vl += 13) begin
          access = access_of(uop_word(0, lognf, eew, vl, 48'h1000, 0));
          access.build_load(memory);
          for (int r = 0; r < 2 << lognf; r++) begin
            for (int l = 0; l < 4; l++) begin
              for (int b = 0; b < 16; b++) begin
                if (access.beat_strobe[r][l][b] !==
                    ((((r % 2) * 64 + 16 * l + b) / (1 << eew)) < ((vl > (128 >> eew)) ? (128 >> eew) : vl))) begin
                  $display("MISMATCH strobe nf %0d eew %0d vl %0d row %0d lane %0d byte %0d", 1 << lognf,
                           8 << eew, vl, r, l, b);
                  failures++;
                end
              end
            end
          end
        end
      end
    end

    // SCOREBOARD: A LOAD AFTER A STORE OF THE SAME SHAPE RETURNS THE STORED BEATS
    scoreboard = new(64'd7);
    scoreboard.accept(uop_word(1, 2, 1, 50, 48'h5010, 1));
    scoreboard.accept(uop_word(0, 2, 1, 50, 48'h5010, 2));
    for (int r = 0; r < 8; r++) begin
      for (int l = 0; l < 4; l++) begin
        lane_beat_t stored;
        lane_beat_t loaded;
        stored = scoreboard.store_beats[l][r];
        loaded = scoreboard.writeback[l][r];
        for (int b = 0; b < 16; b++) begin
          if (loaded.strobe[b] && loaded.data[8*b +: 8] !== stored.data[8*b +: 8]) begin
            $display("MISMATCH load after store row %0d lane %0d byte %0d", r, l, b);
            failures++;
          end
        end
      end
    end

    // SCOREBOARD: A READ OF A LINE BEFORE AN OLDER STORE WROTE IT IS AN ERROR
    errors_before = scoreboard.errors;
    void'(scoreboard.check_read_request(42'h140));
    expect_value("read before the older store's write is flagged", scoreboard.errors - errors_before, 1);
    scoreboard = new(64'd7);
    scoreboard.accept(uop_word(1, 1, 0, 8, 48'h5000, 1));
    scoreboard.accept(uop_word(0, 1, 0, 8, 48'h5000, 2));
    store = scoreboard.store_writes[0];
    scoreboard.check_write_request(42'h140, store.line_data[0], store.line_mask[0]);
    void'(scoreboard.check_read_request(42'h140));
    expect_value("write then read is clean", scoreboard.errors, 0);
    expect_value("store writes done", store.writes_done(), 1);

    if (failures == 0) begin
      $display("MODEL SELF-TEST PASS");
    end else begin
      $display("MODEL SELF-TEST FAIL: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
