// Kumasi-TSQ shared constants
package tsq_pkg;

  // sizing
  parameter int NUM_SELECTORS = 16;
  parameter int NUM_RETAINED = 16;
  parameter int NUM_TAGS = 256;
  parameter int ROB_ENTRIES = 512;
  parameter int NUM_PROFILES = 64;

  // word widths
  parameter int DESC_FIELDS_W = 512;
  parameter int PKT_ID_W = 24;
  parameter int PROFILE_W = 6;
  parameter int REQ_W = 384;
  parameter int RSP_W = 128;
  parameter int RES_W = 224;
  parameter int KEY_W = 320;
  parameter int INDEX_W = 23;

  // request and response types
  parameter logic [3:0] REQ_FIRST = 4'h1;
  parameter logic [3:0] REQ_SECOND = 4'h2;
  parameter logic [3:0] RSP_RESULT = 4'h1;
  parameter logic [3:0] RSP_REQ_CRC_ERROR = 4'h2;

  // result status bits
  parameter int ST_FIRST_ABANDONED = 0;
  parameter int ST_SECOND_ABANDONED = 1;
  parameter int ST_CHAINED = 2;

  // ring opcodes
  parameter logic [3:0] RING_WRITE = 4'h1;
  parameter logic [3:0] RING_READ = 4'h2;
  parameter logic [3:0] RING_POLL = 4'h3;
  parameter logic [3:0] RING_REPLY = 4'h8;

  // ring reply status
  parameter logic [3:0] RS_DONE = 4'h0;
  parameter logic [3:0] RS_ACCEPTED = 4'h1;
  parameter logic [3:0] RS_BUSY = 4'h2;
  parameter logic [3:0] RS_PENDING = 4'h3;
  parameter logic [3:0] RS_ERROR = 4'h4;

  // register map
  parameter logic [15:0] REG_ID = 16'h0000;
  parameter logic [15:0] REG_CONTROL = 16'h0001;
  parameter logic [15:0] REG_TIMEOUT = 16'h0002;
  parameter logic [15:0] REG_DRAIN_LIMIT = 16'h0003;
  parameter logic [15:0] REG_STATUS = 16'h0004;
  parameter logic [15:0] REG_STALE = 16'h0005;
  parameter logic [15:0] REG_BAD_CRC = 16'h0006;
  parameter logic [15:0] REG_RESENDS = 16'h0007;
  parameter logic [15:0] REG_ABANDONED = 16'h0008;
  parameter logic [63:0] ID_VALUE = 64'h0000_0000_7453_0001;
  parameter logic [15:0] REG_PROFILE_BASE = 16'h1000;
  parameter logic [15:0] REG_COUNTER_BASE = 16'h2000;

  // register defaults, in ticks of 16 core cycles (20 ns)
  parameter logic [7:0] TIMEOUT_DEFAULT = 8'd52;
  parameter logic [7:0] DRAIN_LIMIT_DEFAULT = 8'd128;
  parameter int RESET_DRAIN_TICKS = 256;
  parameter int TICK_CYCLES = 16;

endpackage
