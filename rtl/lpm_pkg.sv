// Raiatea-LPM common definitions
package lpm_pkg;

  // ways per class, the sizing parameter
  localparam int WAYS = 4;
  localparam int WAY_BITS = 3;

  // key and table sizes
  localparam int KEY_BITS = 76;
  localparam int VRF_BITS = 12;
  localparam int ADDR_BITS = 64;
  localparam int LEN_BITS = 7;
  localparam int CLASSES = 4;
  localparam int BUCKET_BITS = 8;
  localparam int INDEX_BITS = 12;
  localparam int STASH_ENTRIES = 4;

  // class entry: valid, masked key, next-hop index
  localparam int ENTRY_BITS = 1 + KEY_BITS + INDEX_BITS;
  localparam int ENTRY_CHECK_BITS = 8;
  localparam int ENTRY_CODE_BITS = ENTRY_BITS + ENTRY_CHECK_BITS;
  localparam int ENTRY_VALID = 88;
  localparam int ENTRY_KEY_LSB = 12;

  // next-hop record
  localparam int RECORD_BITS = 32;
  localparam int RECORD_CHECK_BITS = 7;
  localparam int RECORD_CODE_BITS = RECORD_BITS + RECORD_CHECK_BITS;

  // default-index entry: [15] valid, [14:12] zero, [11:0] index
  localparam int DEFAULT_ENTRY_BITS = 16;

  // class operations on the uq_ port
  localparam logic [2:0] UQ_SEARCH = 3'd0;
  localparam logic [2:0] UQ_READ_BUCKET = 3'd1;
  localparam logic [2:0] UQ_WRITE_SLOT = 3'd2;
  localparam logic [2:0] UQ_WRITE_STASH = 3'd3;
  localparam logic [2:0] UQ_READ_STASH = 3'd4;

  localparam int UA_BITS = 182;

  // table operations on the tbl_ port
  localparam logic [1:0] TBL_WRITE_DEFAULT = 2'd0;
  localparam logic [1:0] TBL_WRITE_RECORD = 2'd1;
  localparam logic [1:0] TBL_READ_RECORD = 2'd2;

  // command opcodes
  localparam logic [3:0] CMD_INSERT = 4'h1;
  localparam logic [3:0] CMD_DELETE = 4'h2;
  localparam logic [3:0] CMD_SEARCH = 4'h3;
  localparam logic [3:0] CMD_WRITE_DEFAULT = 4'h4;
  localparam logic [3:0] CMD_WRITE_RECORD = 4'h5;
  localparam logic [3:0] CMD_READ_RECORD = 4'h6;
  localparam logic [3:0] CMD_SET_LENGTH = 4'h7;
  localparam logic [3:0] CMD_READ_COUNTER = 4'h8;
  localparam logic [3:0] CMD_INJECT_ENTRY = 4'h9;
  localparam logic [3:0] CMD_CLEAR_SLOT = 4'hA;

  // response status codes
  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_INSERTED = 4'd1;
  localparam logic [3:0] ST_UPDATED = 4'd2;
  localparam logic [3:0] ST_STASHED = 4'd3;
  localparam logic [3:0] ST_FULL = 4'd4;
  localparam logic [3:0] ST_NOT_FOUND = 4'd5;
  localparam logic [3:0] ST_BAD_COMMAND = 4'd6;
  localparam logic [3:0] ST_IN_STASH = 4'd7;

  // register map, byte offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CMD0 = 12'h010;
  localparam logic [11:0] REG_CMD1 = 12'h014;
  localparam logic [11:0] REG_CMD2 = 12'h018;
  localparam logic [11:0] REG_CMD3 = 12'h01C;
  localparam logic [11:0] REG_PUSH = 12'h020;
  localparam logic [11:0] REG_RSP0 = 12'h030;
  localparam logic [11:0] REG_RSP1 = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;

  // search and node table limits
  localparam int NODES = 96;
  localparam int COUNTERS = 5;

endpackage
