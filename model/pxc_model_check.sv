module pxc_model_check;

  import pxc_pkg::*;
  import pxc_model_pkg::*;

  pxc_model model;
  int failures;
  longint unsigned ready_count;
  int image_count [ROWS][COLUMNS];
  int image_residue [ROWS][COLUMNS];
  bit [95:0] result_data [$];
  bit result_sof [$];
  bit result_sol [$];

  // helpers

  function automatic bit [63:0] state_word(int q, int pedestal, int gain, int previous_count, int previous_residue,
                                           bit previous_valid, bit track);
    bit [63:0] word;
    word = '0;
    word[Q_LSB +: Q_BITS] = Q_BITS'(q);
    word[P_LSB +: P_BITS] = P_BITS'(pedestal);
    word[G_LSB +: G_BITS] = G_BITS'(gain);
    word[PREV_COUNT_LSB +: COUNT_BITS] = COUNT_BITS'(previous_count);
    word[PREV_RESIDUE_LSB +: RESIDUE_BITS] = RESIDUE_BITS'(previous_residue);
    word[PREV_VALID_BIT] = previous_valid;
    word[TRACK_BIT] = track;
    return word;
  endfunction

  // Q = 1000.0, P = 0, G = 1.0, so a result is floor(250 c + r / 4 + 0.5)
  function automatic bit [63:0] base_word();
    return state_word(4000, 0, 256, 0, 0, 1'b0, 1'b0);
  endfunction

  function automatic bit [63:0] previous_word(int previous_count);
    return state_word(4000, 0, 256, previous_count, 0, 1'b1, 1'b0);
  endfunction

  function automatic bit [23:0] result(bit wrap, bit saturated, int energy);
    return {wrap, saturated, ENERGY_BITS'(energy)};
  endfunction

  function automatic void check(string name, bit [63:0] actual, bit [63:0] expected);
    if (actual !== expected) begin
      failures++;
      $display("MODEL FAIL %s: got %0d (0x%0h), expected %0d (0x%0h)", name, actual, actual, expected, expected);
    end
  endfunction

  function automatic void write(bit [5:0] addr, bit [31:0] data);
    check($sformatf("write of register 0x%02h accepted", addr), model.reg_write(addr, data), 0);
  endfunction

  function automatic bit [31:0] read(bit [5:0] addr);
    bit [31:0] data;
    check($sformatf("read of register 0x%02h accepted", addr), model.reg_read(addr, data), 0);
    return data;
  endfunction

  function automatic void fill(bit [63:0] word);
    write(REG_CAL_DATA_LO, word[31:0]);
    write(REG_CAL_DATA_HI, word[63:32]);
    write(REG_CAL_CMD, 32'h6);
  endfunction

  function automatic void begin_case(int thresh, int guard, int dark_max);
    model = new();
    ready_count = 0;
    result_data.delete();
    result_sof.delete();
    result_sol.delete();
    write(REG_THRESH, thresh);
    write(REG_GUARD, guard);
    write(REG_DARK_MAX, dark_max);
    write(REG_CONTROL, 1);
    fill(base_word());
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        image_count[row][column] = 100;
        image_residue[row][column] = 500;
      end
    end
  endfunction

  function automatic void set_pixel(int row, int column, int count, int residue);
    image_count[row][column] = count;
    image_residue[row][column] = residue;
  endfunction

  // stream

  function automatic void idle(int cycles);
    repeat (cycles) begin
      ready_count++;
      model.deadline(ready_count);
    end
  endfunction

  function automatic void send(int row, int group, bit sof, bit sol);
    bit [95:0] data;
    for (int index = 0; index < 4; index++)
      data[24 * index +: 24] = {COUNT_BITS'(image_count[row][4 * group + index]),
                                RESIDUE_BITS'(image_residue[row][4 * group + index])};
    ready_count++;
    model.accept(data, sof, sol, ready_count);
  endfunction

  function automatic void send_rows(int first_row, int last_row);
    for (int row = first_row; row <= last_row; row++) begin
      for (int group = 0; group < GROUPS; group++)
        send(row, group, row == 0 && group == 0, group == 0);
    end
  endfunction

  function automatic void collect(int limit = 1 << 30);
    bit [95:0] data;
    bit sof;
    bit sol;
    while (model.result_available() && limit > 0) begin
      model.pop_result(data, sof, sol);
      result_data.push_back(data);
      result_sof.push_back(sof);
      result_sol.push_back(sol);
      limit--;
    end
  endfunction

  function automatic void check_pixel(string name, int beat, int index, bit wrap, bit saturated, int energy);
    if (beat >= result_data.size()) begin
      failures++;
      $display("MODEL FAIL %s: result beat %0d missing, %0d collected", name, beat, result_data.size());
      return;
    end
    check(name, result_data[beat][24 * index +: 24], result(wrap, saturated, energy));
  endfunction

  // register map, calibration accesses and known flags
  function automatic void case_registers();
    bit [31:0] data;
    bit [63:0] word;

    model = new();
    check("ID", read(REG_ID), 32'h5058_4304);
    check("CONTROL reset", read(REG_CONTROL), 0);
    check("STATUS reset", read(REG_STATUS), 0);
    check("THRESH reset", read(REG_THRESH), 0);
    check("GUARD reset", read(REG_GUARD), 0);
    check("DARK_MAX reset", read(REG_DARK_MAX), 0);
    check("CAL_ADDR reset", read(REG_CAL_ADDR), 0);
    check("CAL_DATA_LO reset", read(REG_CAL_DATA_LO), 0);
    check("CAL_DATA_HI reset", read(REG_CAL_DATA_HI), 0);
    check("CAL_CMD reset", read(REG_CAL_CMD), 0);

    // unmapped addresses
    check("read 0x06 refused", model.reg_read(6'h06, data), 1);
    check("read 0x06 data", data, 0);
    check("read 0x07 refused", model.reg_read(6'h07, data), 1);
    check("read 0x0C refused", model.reg_read(6'h0C, data), 1);
    check("read 0x3F refused", model.reg_read(6'h3F, data), 1);
    check("write 0x06 refused", model.reg_write(6'h06, 1), 1);
    check("write 0x3F refused", model.reg_write(6'h3F, 1), 1);

    // field widths
    write(REG_ID, 0);
    check("ID read only", read(REG_ID), 32'h5058_4304);
    write(REG_CONTROL, '1);
    check("CONTROL width", read(REG_CONTROL), 1);
    write(REG_THRESH, '1);
    check("THRESH width", read(REG_THRESH), 32'h3FF);
    write(REG_GUARD, '1);
    check("GUARD width", read(REG_GUARD), 32'h3FF);
    write(REG_DARK_MAX, '1);
    check("DARK_MAX width", read(REG_DARK_MAX), 32'h3FF);
    write(REG_CAL_ADDR, '1);
    check("CAL_ADDR width", read(REG_CAL_ADDR), 32'hFFF);
    write(REG_STATUS, '1);
    check("STATUS not settable", read(REG_STATUS), 0);
    check("pixel 7 unknown after construction", model.known(7), 0);

    // whole write and read back
    write(REG_CAL_ADDR, 7);
    write(REG_CAL_DATA_LO, 32'h89AB_CDEF);
    write(REG_CAL_DATA_HI, 32'h7654_3210);
    write(REG_CAL_CMD, 32'h5);
    check("whole write", model.peek(7), 64'h7654_3210_89AB_CDEF);
    check("pixel 7 known after whole write", model.known(7), 1);
    check("CAL_CMD read back", read(REG_CAL_CMD), 32'h5);
    write(REG_CAL_DATA_LO, 0);
    write(REG_CAL_DATA_HI, 0);
    write(REG_CAL_CMD, 32'h0);
    check("read CAL_DATA_LO", read(REG_CAL_DATA_LO), 32'h89AB_CDEF);
    check("read CAL_DATA_HI", read(REG_CAL_DATA_HI), 32'h7654_3210);

    // partial writes: Q, P, G and TRACK from the data, bits 61:38 kept, bit 62 cleared or kept
    write(REG_CAL_DATA_LO, '1);
    write(REG_CAL_DATA_HI, '1);
    write(REG_CAL_CMD, 32'h9);
    check("partial write with CLEAR_PREV", model.peek(7), 64'hB654_323F_FFFF_FFFF);
    write(REG_CAL_DATA_LO, 0);
    write(REG_CAL_DATA_HI, 0);
    write(REG_CAL_CMD, 32'h1);
    check("partial write", model.peek(7), 64'h3654_3200_0000_0000);

    // OP 3 is refused and changes nothing
    check("OP 3 refused", model.reg_write(REG_CAL_CMD, 32'h3), 1);
    check("OP 3 leaves CAL_CMD", read(REG_CAL_CMD), 32'h1);
    check("OP 3 leaves the word", model.peek(7), 64'h3654_3200_0000_0000);

    // INCREMENT wraps 4095 to 0, after writes and reads
    write(REG_CAL_ADDR, 4095);
    write(REG_CAL_DATA_LO, '1);
    write(REG_CAL_DATA_HI, '1);
    write(REG_CAL_CMD, 32'h15);
    check("write with INCREMENT", model.peek(4095), '1);
    check("CAL_ADDR wraps after write", read(REG_CAL_ADDR), 0);
    write(REG_CAL_ADDR, 4095);
    write(REG_CAL_DATA_LO, 0);
    write(REG_CAL_CMD, 32'h10);
    check("read with INCREMENT", read(REG_CAL_DATA_LO), 32'hFFFF_FFFF);
    check("CAL_ADDR wraps after read", read(REG_CAL_ADDR), 0);

    // partial fill with CLEAR_PREV leaves the previous fields unknown but usable
    word = base_word();
    write(REG_CAL_ADDR, 5);
    write(REG_CAL_DATA_LO, word[31:0]);
    write(REG_CAL_DATA_HI, word[63:32]);
    write(REG_CAL_CMD, 32'h1A);
    check("fill leaves CAL_ADDR", read(REG_CAL_ADDR), 5);
    check("partial fill of an unknown word", model.peek(100), base_word());
    check("partial fill keeps previous fields", model.peek(7), 64'h3654_3210_0000_0FA0);
    check("pixel 100 partly known", model.known(100), 0);
    check("pixel 7 known", model.known(7), 1);
    model.accept('0, 1'b1, 1'b1, 1);
    model.flush();
    check("pixel 0 known after a beat", model.known(0), 1);
    check("pixel 0 written back", model.peek(0), state_word(4000, 0, 256, 0, 0, 1'b1, 1'b0));

    // poke and peek
    model.poke(9, 64'h0123_4567_89AB_CDEF);
    check("poke", model.peek(9), 64'h0123_4567_89AB_CDEF);
    check("poke marks known", model.known(9), 1);
  endfunction

  // resolver, THRESH 1000 and GUARD 10, so the band is residue 990 to 1010. The subject is pixel 1 of each
  // group of row 1 with count 100 and residue 1000, its left and right neighbors are pixels 0 and 2, its
  // upper neighbor is row 0 and its previous count is in its word. Scores are listed for c-1, c, c+1.
  // A tie of c-1 and c+1 alone never occurs, because the score is convex in the candidate.
  function automatic void case_resolver();
    int left [12] = '{99, 99, 101, 101, 99, 101, 101, 101, 101, 101, 0, 16383};
    int right [12] = '{101, 99, 101, 101, 99, 101, 101, 101, 101, 101, 0, 16383};
    int upper [12] = '{99, 99, 101, 100, 100, 101, 101, 101, 101, 100, 0, 16383};
    int previous [12] = '{101, 100, -1, -1, -1, 101, 101, 101, 101, -1, 0, 16383};
    int count [12] = '{100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 16383, 0};
    int residue [12] = '{1000, 1000, 1000, 1000, 1000, 989, 990, 1010, 1011, 1000, 1000, 1000};

    begin_case(1000, 10, 0);
    for (int group = 0; group < 12; group++) begin
      set_pixel(1, 4 * group, left[group], 500);
      set_pixel(1, 4 * group + 1, count[group], residue[group]);
      set_pixel(1, 4 * group + 2, right[group], 500);
      set_pixel(0, 4 * group + 1, upper[group], 500);
      if (previous[group] >= 0)
        model.poke(COLUMNS + 4 * group + 1, previous_word(previous[group]));
    end
    model.poke(COLUMNS + 4 * 9 + 1, state_word(4000, 0, 256, 110, 0, 1'b0, 1'b0));

    // upper neighbor resolved in row 0 group 12, left neighbor from the previous beat in row 1 group 13
    set_pixel(0, 48, 101, 500);
    set_pixel(0, 49, 100, 1000);
    set_pixel(0, 50, 101, 500);
    model.poke(49, previous_word(101));
    set_pixel(1, 48, 101, 500);
    set_pixel(1, 49, 100, 1000);
    set_pixel(1, 50, 101, 500);
    set_pixel(0, 52, 101, 500);
    set_pixel(1, 51, 101, 500);
    set_pixel(1, 52, 100, 1000);
    set_pixel(1, 53, 101, 500);
    send_rows(0, 1);
    model.flush();
    collect();
    check("resolver beats", result_data.size(), 32);

    // 4, 4, 4: keeps 100, 250 * 100 + 250 + 0.5
    check_pixel("three-way tie keeps c", 16, 1, 1'b0, 1'b0, 25250);
    // 1, 3, 5: 99, 250 * 99 + 250.5
    check_pixel("c-1 wins", 17, 1, 1'b1, 1'b0, 25000);
    // 7, 3, 1: 101, 250 * 101 + 250.5
    check_pixel("c+1 wins", 18, 1, 1'b1, 1'b0, 25500);
    // 6, 2, 2: keeps 100
    check_pixel("tie of c and c+1 keeps c", 19, 1, 1'b0, 1'b0, 25250);
    // 2, 2, 6: keeps 100
    check_pixel("tie of c and c-1 keeps c", 20, 1, 1'b0, 1'b0, 25250);
    // residue 989 is 11 from THRESH: count stands, 25000 + 247.25 + 0.5
    check_pixel("residue 989 outside band", 21, 1, 1'b0, 1'b0, 25247);
    // residue 990: 101 (scores 8, 4, 0), 25250 + 247.5 + 0.5 = 25498 exactly
    check_pixel("residue 990 inside band", 22, 1, 1'b1, 1'b0, 25498);
    // residue 1010: 101, 25250 + 252.5 + 0.5
    check_pixel("residue 1010 inside band", 23, 1, 1'b1, 1'b0, 25503);
    // residue 1011: count stands, 25000 + 252.75 + 0.5
    check_pixel("residue 1011 outside band", 24, 1, 1'b0, 1'b0, 25253);
    // PREV_COUNT 110 with PREV_VALID 0 is ignored: 6, 2, 2 keeps 100 (with 110 it would be 101)
    check_pixel("PREV_VALID 0 ignores PREV_COUNT", 25, 1, 1'b0, 1'b0, 25250);
    // count 16383 with references 0: 16382 wins (a wrapped 16384 would score 0), 4095500 + 250.5
    check_pixel("count 16383 has no c+1", 26, 1, 1'b1, 1'b0, 4095750);
    // count 0 with references 16383: 1 wins, 250 + 250.5
    check_pixel("count 0 has no c-1", 27, 1, 1'b1, 1'b0, 500);
    // row 0 L 101, R 101, U missing, V 101: 7, 3, 1 gives 101
    check_pixel("row 0 wraps", 12, 1, 1'b1, 1'b0, 25500);
    // L 101, R 101, V missing, U 101 as resolved: 7, 3, 1 gives 101 (U 100 as raw would give 6, 2, 2)
    check_pixel("upper neighbor is the resolved count", 28, 1, 1'b1, 1'b0, 25500);
    // pixel 0, L 101 from the previous beat, R 101, U 101, V missing: 7, 3, 1 gives 101
    check_pixel("left neighbor from the previous beat", 29, 0, 1'b1, 1'b0, 25500);
    // neighbors outside the band: 250 * 99 + 125.5 and 250 * 101 + 125.5
    check_pixel("neighbor 99", 16, 0, 1'b0, 1'b0, 24875);
    check_pixel("neighbor 101", 16, 2, 1'b0, 1'b0, 25375);
  endfunction

  // missing left reference in column 0 and right reference in column 63 of row 1. Row 0 column 63
  // (the beat before column 0) and row 2 column 0 (the beat after column 63) hold 110, which would win
  // if taken as a neighbor.
  function automatic void case_edges();
    begin_case(1000, 10, 0);
    set_pixel(0, 63, 110, 500);
    set_pixel(0, 0, 101, 500);
    set_pixel(1, 0, 100, 1000);
    set_pixel(1, 1, 101, 500);
    set_pixel(1, 62, 101, 500);
    set_pixel(1, 63, 100, 1000);
    set_pixel(2, 0, 110, 500);
    send_rows(0, 1);
    send(2, 0, 1'b0, 1'b1);
    model.flush();
    collect();
    check("edge beats", result_data.size(), 33);

    // L 100, R 101, U 101, V 100: 6, 2, 2 keeps 100 (with L 110: 12, 10 gives 101)
    check_pixel("column 0 left missing", 16, 0, 1'b0, 1'b0, 25250);
    // L 101, U 110, R 100, V 100: 11, 11 keeps 100 (with R 110: 21, 19 gives 101)
    check_pixel("column 63 right missing", 31, 3, 1'b0, 1'b0, 25250);
  endfunction

  // energy, pixels outside the band in row 0, words poked per pixel.
  function automatic void case_energy();
    begin_case(1000, 10, 0);
    set_pixel(0, 0, 16383, 0);
    set_pixel(0, 1, 16383, 1023);
    set_pixel(0, 2, 16383, 0);
    set_pixel(0, 3, 0, 0);
    set_pixel(0, 4, 0, 0);
    set_pixel(0, 5, 0, 0);
    set_pixel(0, 6, 0, 2);
    set_pixel(0, 7, 0, 1);
    set_pixel(0, 8, 1000, 512);
    set_pixel(0, 9, 16325, 0);
    set_pixel(0, 10, 16325, 0);
    set_pixel(0, 11, 100, 500);
    model.poke(0, state_word(4095, 0, 256, 0, 0, 1'b0, 1'b0));
    model.poke(1, state_word(4095, 0, 256, 0, 0, 1'b0, 1'b0));
    model.poke(2, state_word(4095, 0, 1023, 0, 0, 1'b0, 1'b0));
    model.poke(3, state_word(4000, 1000, 256, 0, 0, 1'b0, 1'b0));
    model.poke(4, state_word(4000, 128, 256, 0, 0, 1'b0, 1'b0));
    model.poke(5, state_word(4000, 129, 256, 0, 0, 1'b0, 1'b0));
    model.poke(8, state_word(4000, 3200, 384, 0, 0, 1'b0, 1'b0));
    model.poke(9, state_word(4095, 50288, 257, 0, 0, 1'b0, 1'b0));
    model.poke(10, state_word(4095, 50287, 257, 0, 0, 1'b0, 1'b0));
    model.poke(11, state_word(4000, 0, 0, 0, 0, 1'b0, 1'b0));
    send(0, 0, 1'b1, 1'b1);
    send(0, 1, 1'b0, 1'b0);
    send(0, 2, 1'b0, 1'b0);
    model.flush();
    collect();
    check("energy beats", result_data.size(), 3);

    // S = 16 * 16383 * 4095 = 1073414160, S / 256 + 0.5 = 4193024.56
    check_pixel("count 16383, Q 1023.75, G 1.0", 0, 0, 1'b0, 1'b0, 4193024);
    // S = 1073414160 + 64 * 1023 = 1073479632, S / 256 + 0.5 = 4193280.31
    check_pixel("count 16383, residue 1023", 0, 1, 1'b0, 1'b0, 4193280);
    // S * 1023 / 65536 = 16755717
    check_pixel("high clamp", 0, 2, 1'b0, 1'b1, 4194303);
    // S = -1000, (-256000 + 32768) / 65536 = -3.41, floor -4
    check_pixel("low clamp", 0, 3, 1'b0, 1'b1, 0);
    // S = -128, -32768 + 32768 = 0
    check_pixel("S = -128 rounds to 0", 1, 0, 1'b0, 1'b0, 0);
    // S = -129, -33024 + 32768 = -256, floor -1 (truncation would give 0)
    check_pixel("S = -129 floors to -1", 1, 1, 1'b0, 1'b1, 0);
    // S = 128, 32768 + 32768 = 65536: a half rounds up
    check_pixel("half rounds up", 1, 2, 1'b0, 1'b0, 1);
    // S = 64, 16384 + 32768 = 49152
    check_pixel("quarter rounds down", 1, 3, 1'b0, 1'b0, 0);
    // S = 64000000 + 32768 - 3200 = 64029568, S * 384 + 32768 = 24587386880, / 65536 = 375173.75
    check_pixel("gain 1.5 with pedestal 50.0", 2, 0, 1'b0, 1'b0, 375173);
    // S = 16 * 16325 * 4095 - 50288 = 1069563712, S * 257 + 32768 = 2^38 - 192
    check_pixel("largest energy not clamped", 2, 1, 1'b0, 1'b0, 4194303);
    // S one more, S * 257 + 32768 = 2^38 + 65, 4194304 clamps
    check_pixel("smallest energy clamped", 2, 2, 1'b0, 1'b1, 4194303);
    // G = 0
    check_pixel("gain 0", 2, 3, 1'b0, 1'b0, 0);
  endfunction

  // pedestal tracking, DARK_MAX 40, row 0 outside the band. Q 1000.0, G 1.0.
  function automatic void case_pedestal();
    begin_case(1000, 10, 40);
    set_pixel(0, 0, 0, 20);
    set_pixel(0, 1, 0, 10);
    set_pixel(0, 2, 0, 41);
    set_pixel(0, 3, 0, 20);
    set_pixel(0, 4, 1, 20);
    set_pixel(0, 5, 0, 40);
    set_pixel(0, 6, 0, 0);
    set_pixel(0, 7, 0, 0);
    model.poke(0, state_word(4000, 1000, 256, 0, 0, 1'b0, 1'b1));
    model.poke(1, state_word(4000, 1001, 256, 0, 0, 1'b0, 1'b1));
    model.poke(2, state_word(4000, 1000, 256, 0, 0, 1'b0, 1'b1));
    model.poke(3, state_word(4000, 1000, 256, 0, 0, 1'b0, 1'b0));
    model.poke(4, state_word(4000, 1000, 256, 0, 0, 1'b0, 1'b1));
    model.poke(5, state_word(4000, 0, 256, 0, 0, 1'b0, 1'b1));
    model.poke(6, state_word(4000, 65535, 256, 0, 0, 1'b0, 1'b1));
    model.poke(7, state_word(4000, 9, 256, 0, 0, 1'b0, 1'b1));
    send(0, 0, 1'b1, 1'b1);
    send(0, 1, 1'b0, 1'b0);
    model.flush();
    collect();

    // up: 1000 + floor((1280 - 1000 + 8) / 16) = 1000 + 18, energy from P 1000: S 280, 1.59
    check_pixel("step up energy", 0, 0, 1'b0, 1'b0, 1);
    check("step up", model.peek(0), state_word(4000, 1018, 256, 0, 20, 1'b1, 1'b1));
    // down: 1001 + floor((640 - 1001 + 8) / 16) = 1001 - 23, S -361 clamps
    check_pixel("step down energy", 0, 1, 1'b0, 1'b1, 0);
    check("step down", model.peek(1), state_word(4000, 978, 256, 0, 10, 1'b1, 1'b1));
    // residue 41 above DARK_MAX: S 1624, 6.84
    check_pixel("not dark energy", 0, 2, 1'b0, 1'b0, 6);
    check("residue above DARK_MAX", model.peek(2), state_word(4000, 1000, 256, 0, 41, 1'b1, 1'b1));
    check("TRACK 0", model.peek(3), state_word(4000, 1000, 256, 0, 20, 1'b1, 1'b0));
    // count 1: S 64280, 251.59
    check_pixel("count 1 energy", 1, 0, 1'b0, 1'b0, 251);
    check("count 1 not dark", model.peek(4), state_word(4000, 1000, 256, 1, 20, 1'b1, 1'b1));
    // residue equal to DARK_MAX: 0 + floor(2568 / 16) = 160, S 2560, 10.5
    check_pixel("residue at DARK_MAX energy", 1, 1, 1'b0, 1'b0, 10);
    check("residue at DARK_MAX", model.peek(5), state_word(4000, 160, 256, 0, 40, 1'b1, 1'b1));
    // 65535 + floor(-65527 / 16) = 65535 - 4096
    check("largest pedestal", model.peek(6), state_word(4000, 61439, 256, 0, 0, 1'b1, 1'b1));
    // 9 + floor(-1 / 16) = 8
    check("small pedestal", model.peek(7), state_word(4000, 8, 256, 0, 0, 1'b1, 1'b1));

    // next frame tracks from the new pedestal
    idle(8);
    send(0, 0, 1'b1, 1'b1);
    model.flush();
    collect();
    // 1018 + floor(270 / 16) = 1034, S 262 from P 1018, 1.52
    check_pixel("second step up energy", 2, 0, 1'b0, 1'b0, 1);
    check("second step up", model.peek(0), state_word(4000, 1034, 256, 0, 20, 1'b1, 1'b1));
    // 978 + floor(-330 / 16) = 978 - 21
    check("second step down", model.peek(1), state_word(4000, 957, 256, 0, 10, 1'b1, 1'b1));
  endfunction

  // dark test uses the resolved count. THRESH 30, GUARD 5, DARK_MAX 40. Pixel 1: count 1, residue 30,
  // L 0, R 0, U missing (1), V 0: scores 1, 3, 7 give 0. P 1000 + floor((1920 - 1000 + 8) / 16) = 1058,
  // energy from P as read: S = 1920 - 1000 = 920, (235520 + 32768) / 65536 = 4.09.
  function automatic void case_dark_after_wrap();
    begin_case(30, 5, 40);
    set_pixel(0, 0, 0, 0);
    set_pixel(0, 1, 1, 30);
    set_pixel(0, 2, 0, 0);
    set_pixel(0, 3, 0, 0);
    model.poke(1, state_word(4000, 1000, 256, 0, 0, 1'b1, 1'b1));
    send(0, 0, 1'b1, 1'b1);
    model.flush();
    collect();
    check_pixel("wrap to 0 energy", 0, 1, 1'b1, 1'b0, 4);
    check("wrap to 0 is dark", model.peek(1), state_word(4000, 1058, 256, 0, 30, 1'b1, 1'b1));
    check_pixel("count 0 outside band", 0, 0, 1'b0, 1'b0, 0);
  endfunction

  // right neighbor of column 23 (group 5, pixel 3) in a gap-free row 1: count 100, residue 1000, left 101,
  // right 101, upper 100, previous 101. Candidate 101 scores 1 and 100 scores 3, so 101, energy
  // 25250 + 250 + 0.5. With the right neighbor missing both score 2 and 100 stays, energy 25250.
  function automatic void run_right_neighbor(int gap, bit use_flush, string name, bit wrap, int energy);
    begin_case(1000, 10, 0);
    set_pixel(1, 22, 101, 500);
    set_pixel(1, 23, 100, 1000);
    set_pixel(1, 24, 101, 500);
    model.poke(COLUMNS + 23, previous_word(101));
    send_rows(0, 0);
    check({name, ": last beat of a row needs no neighbor"}, model.result_count(), 16);
    for (int group = 0; group <= 5; group++)
      send(1, group, 1'b0, group == 0);
    check({name, ": waits for the next beat"}, model.result_count(), 21);
    if (use_flush) begin
      model.flush();
    end
    else begin
      idle(gap);
      check({name, ": deadline before 4"}, model.result_count(), gap < 4 ? 21 : 22);
      for (int group = 6; group < GROUPS; group++)
        send(1, group, 1'b0, 1'b0);
      model.flush();
    end
    collect();
    check_pixel(name, 21, 3, wrap, 1'b0, energy);
  endfunction

  function automatic void case_right_neighbor();
    run_right_neighbor(0, 1'b0, "next beat at once", 1'b1, 25500);
    run_right_neighbor(2, 1'b0, "next beat 3 ready cycles later", 1'b1, 25500);
    run_right_neighbor(3, 1'b0, "next beat 4 ready cycles later", 1'b0, 25250);
    run_right_neighbor(4, 1'b0, "deadline at 4 ready cycles", 1'b0, 25250);
    run_right_neighbor(0, 1'b1, "flush", 1'b0, 25250);
  endfunction

  // markers, column 3 of row 0: count 100, residue 1000, L 101, V 101, U missing. With R missing 100 and
  // 101 score 2, 2 and 100 stays. With R 101 from a discarded beat they would score 3, 1.
  function automatic void case_markers();
    begin_case(1000, 10, 0);
    set_pixel(0, 2, 101, 500);
    set_pixel(0, 3, 100, 1000);
    set_pixel(0, 4, 101, 500);
    model.poke(3, previous_word(101));

    // missing sof
    send(0, 0, 1'b0, 1'b1);
    send(0, 1, 1'b0, 1'b0);
    model.flush();
    check("no result before sof", model.result_count(), 0);
    check("no error before alignment", read(REG_STATUS), 0);

    // wrong sol, then discard until sof
    send(0, 0, 1'b1, 1'b1);
    check("sof processed", model.result_count(), 0);
    send(0, 1, 1'b0, 1'b1);
    check("SOL_ERR on wrong sol", read(REG_STATUS), 2);
    check("pending beat ends at a discard", model.result_count(), 1);
    send(0, 1, 1'b0, 1'b0);
    send(0, 2, 1'b0, 1'b0);
    model.flush();
    check("discard until sof", model.result_count(), 1);
    check("no SOF_ERR while not aligned", read(REG_STATUS), 2);
    collect();
    check_pixel("discarded beat is no neighbor", 0, 3, 1'b0, 1'b0, 25250);

    // write one to clear
    write(REG_STATUS, 1);
    check("W1C leaves SOL_ERR", read(REG_STATUS), 2);
    write(REG_STATUS, 2);
    check("W1C clears SOL_ERR", read(REG_STATUS), 0);

    // sof without sol is processed
    idle(8);
    send(0, 0, 1'b1, 1'b0);
    check("SOL_ERR on sof without sol", read(REG_STATUS), 2);
    for (int group = 1; group < GROUPS; group++)
      send(0, group, 1'b0, 1'b0);
    model.flush();
    collect();
    check("row after sof without sol", result_data.size(), 17);
    check("res_sof repeats the marker", result_sof[1], 1);
    check("res_sol repeats the marker", result_sol[1], 0);
    check("res_sof of a later beat", result_sof[2], 0);

    // missing sol at a row start
    write(REG_STATUS, 3);
    send(1, 0, 1'b0, 1'b0);
    check("SOL_ERR on missing sol", read(REG_STATUS), 2);
    send(1, 0, 1'b0, 1'b1);
    send(1, 1, 1'b0, 1'b0);
    model.flush();
    check("missing sol discards", model.result_count(), 0);
    check("one SOL_ERR", read(REG_STATUS), 2);
    send(0, 0, 1'b1, 1'b1);
    model.flush();
    check("sof realigns", model.result_count(), 1);
    check("sof after a discard sets no SOF_ERR", read(REG_STATUS), 2);
  endfunction

  // early sof in row 2. Row 1 column 9 holds 110, so the line buffer holds it when the new frame starts.
  // New row 0 column 9: count 100, residue 1000, L 101, R 101, V 100 (written by the first frame),
  // U missing: 2, 2 keeps 100 (with U 110, 100 scores 12 and 101 scores 10). Row 2 column 7: count 100, residue
  // 1000, L 101, U 101, V missing, R missing: 2, 2 keeps 100 (the sof beat's 101 would give 101).
  function automatic void case_early_sof();
    begin_case(1000, 10, 0);
    set_pixel(1, 9, 110, 500);
    set_pixel(1, 7, 101, 500);
    set_pixel(2, 6, 101, 500);
    set_pixel(2, 7, 100, 1000);
    send_rows(0, 1);
    send(2, 0, 1'b0, 1'b1);
    send(2, 1, 1'b0, 1'b0);
    check("no error before early sof", read(REG_STATUS), 0);

    set_pixel(0, 0, 101, 500);
    set_pixel(0, 8, 101, 500);
    set_pixel(0, 9, 100, 1000);
    set_pixel(0, 10, 101, 500);
    send_rows(0, 0);
    check("SOF_ERR on early sof", read(REG_STATUS), 1);
    model.flush();
    collect();
    check("early sof beats", result_data.size(), 50);
    check_pixel("beat before early sof has no right neighbor", 33, 3, 1'b0, 1'b0, 25250);
    check_pixel("row 0 after early sof has no upper neighbor", 36, 1, 1'b0, 1'b0, 25250);
  endfunction

  // frame end, FRAMES and sof missing at row 0 group 0.
  function automatic void case_frame_end();
    begin_case(1000, 10, 0);
    send_rows(0, ROWS - 1);
    model.flush();
    collect();
    check("frame beats", result_data.size(), 1024);
    check("FRAMES after one frame", read(REG_STATUS), 32'h0001_0000);
    check("first result res_sof", result_sof[0], 1);
    check("first result res_sol", result_sol[0], 1);
    check("second result res_sol", result_sol[1], 0);
    check("row 1 res_sol", result_sol[16], 1);
    check("row 1 res_sof", result_sof[16], 0);
    // 250 * 100 + 125 + 0.5
    check_pixel("last pixel", 1023, 3, 1'b0, 1'b0, 25125);

    send(0, 0, 1'b0, 1'b1);
    check("SOF_ERR on missing sof", read(REG_STATUS), 32'h0001_0001);
    send(0, 1, 1'b0, 1'b0);
    model.flush();
    check("discarded after frame end", model.result_count(), 0);
    write(REG_STATUS, 32'hFFFF_0001);
    check("FRAMES read only", read(REG_STATUS), 32'h0001_0000);

    send_rows(0, ROWS - 1);
    model.flush();
    check("FRAMES after two frames", read(REG_STATUS), 32'h0002_0000);
    check("no error in second frame", read(REG_STATUS) & 3, 0);
  endfunction

  // core reset with results queued and a beat pending.
  function automatic void case_core_reset();
    bit [63:0] written;

    begin_case(1000, 10, 0);
    written = state_word(4000, 0, 256, 100, 500, 1'b1, 1'b0);
    send_rows(0, 0);
    send(1, 0, 1'b0, 1'b1);
    send(1, 1, 1'b0, 1'b0);
    collect(10);
    model.core_reset();

    check("results dropped", model.result_available(), 0);
    check("THRESH reset", read(REG_THRESH), 0);
    check("CONTROL reset", read(REG_CONTROL), 0);
    check("word of a popped beat known", model.known(39), 1);
    check("word of a popped beat", model.peek(39), written);
    check("word of a queued beat uncertain", model.known(40), 0);
    check("word of the pending beat uncertain", model.known(COLUMNS + 4), 0);
    check("word of an unsent beat known", model.known(COLUMNS + 8), 1);
    check("settle rejects another word", model.settle(40, 64'h1234), 0);
    check("settle takes the old word", model.settle(40, base_word()), 1);
    check("settled word", model.peek(40), base_word());
    check("settled word known", model.known(40), 1);
    check("settle takes the new word", model.settle(41, written), 1);
    check("settle takes the pending beat's new word", model.settle(COLUMNS + 4, written), 1);
    check("settle takes the pending beat's old word", model.settle(COLUMNS + 5, base_word()), 1);

    // input waits for sof
    for (int column = 0; column < 8; column++)
      set_pixel(0, column, 100, 600);
    send(0, 0, 1'b0, 1'b1);
    model.flush();
    check("discard after reset", model.result_count(), 0);
    check("no error after reset", read(REG_STATUS), 0);
    send(0, 0, 1'b1, 1'b1);
    send(0, 1, 1'b0, 1'b0);

    // a calibration access orders every earlier write-back
    write(REG_CAL_CMD, 0);
    check("calibration access ends the pending beat", model.result_count(), 2);
    model.core_reset();
    check("words before a calibration access stay known", model.known(4), 1);
    check("word after a calibration access", model.peek(4), state_word(4000, 0, 256, 100, 600, 1'b1, 1'b0));
  endfunction

  initial begin
    failures = 0;
    case_registers();
    case_resolver();
    case_edges();
    case_energy();
    case_pedestal();
    case_dark_after_wrap();
    case_right_neighbor();
    case_markers();
    case_early_sof();
    case_frame_end();
    case_core_reset();
    if (failures != 0) begin
      $display("MODEL FAIL, %0d checks failed", failures);
      $fatal(1, "model check failed");
    end
    $display("MODEL PASS");
    $finish;
  end

endmodule
