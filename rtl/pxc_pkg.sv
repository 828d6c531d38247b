package pxc_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int COLUMNS = 64;
  localparam int ROWS = 64;
  localparam int GROUPS = COLUMNS / 4;
  localparam int PIXELS = COLUMNS * ROWS;

  // pixel and result formats
  localparam int COUNT_BITS = 14;
  localparam int RESIDUE_BITS = 10;
  localparam int ENERGY_BITS = 22;
  localparam int COUNT_MAX = (1 << COUNT_BITS) - 1;
  localparam int ENERGY_MAX = (1 << ENERGY_BITS) - 1;

  // state memory
  localparam int WORD_BITS = 64;
  localparam int ADDR_BITS = 9;
  localparam int BANKS = 2;

  // state word fields
  localparam int Q_LSB = 0;
  localparam int Q_BITS = 12;
  localparam int P_LSB = 12;
  localparam int P_BITS = 16;
  localparam int G_LSB = 28;
  localparam int G_BITS = 10;
  localparam int PREV_COUNT_LSB = 38;
  localparam int PREV_RESIDUE_LSB = 52;
  localparam int PREV_VALID_BIT = 62;
  localparam int TRACK_BIT = 63;

  // stage numbers, as the edge at which each stage loads
  localparam int STAGE_PORT = 0;
  localparam int STAGE_READ = 1;
  localparam int STAGE_CAPTURE = 2;
  localparam int STAGE_REFERENCE = 3;
  localparam int STAGE_SCORE = 4;
  localparam int STAGE_CHOICE = 5;
  localparam int STAGE_WRITE = 6;
  localparam int STAGE_SUM = 7;
  localparam int STAGE_GAIN = 9;
  localparam int STAGE_ROUND = 10;
  localparam int STAGE_RESULT = 11;

  // write-back distance in advances, from the read sample to the write sample
  localparam int WRITE_DISTANCE = STAGE_WRITE - STAGE_READ;

  // register map
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CONTROL = 6'h01;
  localparam logic [5:0] REG_STATUS = 6'h02;
  localparam logic [5:0] REG_THRESH = 6'h03;
  localparam logic [5:0] REG_GUARD = 6'h04;
  localparam logic [5:0] REG_DARK_MAX = 6'h05;
  localparam logic [5:0] REG_CAL_ADDR = 6'h08;
  localparam logic [5:0] REG_CAL_DATA_LO = 6'h09;
  localparam logic [5:0] REG_CAL_DATA_HI = 6'h0A;
  localparam logic [5:0] REG_CAL_CMD = 6'h0B;
  localparam logic [31:0] ID_VALUE = {24'h505843, 8'(LANES)};

  // calibration commands
  localparam logic [1:0] CAL_OP_READ = 2'd0;
  localparam logic [1:0] CAL_OP_WRITE = 2'd1;
  localparam logic [1:0] CAL_OP_FILL = 2'd2;
  localparam int CAL_CMD_WHOLE_BIT = 2;
  localparam int CAL_CMD_CLEAR_PREV_BIT = 3;
  localparam int CAL_CMD_INCREMENT_BIT = 4;

endpackage
