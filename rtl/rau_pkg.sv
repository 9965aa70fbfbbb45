// Shared sizes of the reassembly unit
package rau_pkg;

  localparam int NUM_PORTS = 4;
  localparam int NUM_CTX = 8;
  localparam int CTX_BITS = 3;
  localparam int HOLES = 9;
  localparam int UNITS = 256;
  localparam int UNIT_BITS = 8;

  localparam int KEY_BITS = 88;
  localparam int OFFSET_BITS = 13;
  localparam int LENGTH_BITS = 16;
  localparam int DGRAM_LEN_BITS = 12;

  localparam int NUM_EVENTS = 9;
  localparam int EV_ACCEPTED = 0;
  localparam int EV_COMPLETED = 1;
  localparam int EV_OVERLAP = 2;
  localparam int EV_DESC_OVERFLOW = 3;
  localparam int EV_TIMEOUT = 4;
  localparam int EV_NO_CONTEXT = 5;
  localparam int EV_DUPLICATE = 6;
  localparam int EV_MALFORMED = 7;
  localparam int EV_OVERSIZE = 8;

  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = NUM_PORTS * PART_CHAINS + TOP_CHAINS;

  localparam int NUM_MACROS = 19;

endpackage
