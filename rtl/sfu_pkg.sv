package sfu_pkg;

  // pixels per tile per cycle, 2 or 4
  parameter int INTERP_LANES = 4;

  // acceptance edge to the edge that samples res_valid
  parameter int LATENCY = 14;

  // operations
  localparam logic [3:0] OP_RCP = 4'd0;
  localparam logic [3:0] OP_RSQ = 4'd1;
  localparam logic [3:0] OP_LOG2 = 4'd2;
  localparam logic [3:0] OP_EXP2 = 4'd3;
  localparam logic [3:0] OP_SIN = 4'd4;
  localparam logic [3:0] OP_COS = 4'd5;
  localparam logic [3:0] OP_IPA = 4'd8;

  // special result classes
  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_ZERO = 2'd1;
  localparam logic [1:0] SPECIAL_INF = 2'd2;
  localparam logic [1:0] SPECIAL_NAN = 2'd3;

  localparam logic [31:0] CANONICAL_NAN = 32'h7fc0_0000;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_TABLE_ADDR = 8'h03;
  localparam logic [7:0] REG_TABLE_DATA0 = 8'h04;
  localparam logic [7:0] REG_TABLE_DATA1 = 8'h05;
  localparam logic [7:0] REG_TABLE_DATA2 = 8'h06;
  localparam logic [7:0] REG_TABLE_DATA3 = 8'h07;
  localparam logic [7:0] REG_READ_SELECT = 8'h08;
  localparam logic [7:0] REG_READ_DATA = 8'h09;

  localparam logic [31:0] ID_WORD = 32'h5346_5531;

  // commands from the register domain to the core
  localparam logic [1:0] CMD_TABLE_WRITE = 2'd0;
  localparam logic [1:0] CMD_TABLE_READ = 2'd1;
  localparam logic [1:0] CMD_CONTROL = 2'd2;

endpackage
