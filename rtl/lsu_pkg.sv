// Shared sizes and codes of the segment load/store unit.
package lsu_pkg;

  // SIZES
  localparam int QUEUE_DEPTH = 14;       // write-back and store-data queue entries per slice
  localparam int STORE_ROWS = 4;         // store-row buffer entries in the memory port
  localparam int LINE_BUFFER_ROWS = 64;
  localparam int CONTEXTS = 3;
  localparam int DESCRIPTORS = 6;        // memory-port descriptors outstanding
  localparam int DESCRIPTOR_BITS = $clog2(DESCRIPTORS);
  localparam int INTAKE_DEPTH = DESCRIPTORS;  // micro-ops held behind the issue port
  localparam int INTAKE_COUNT_BITS = $clog2(INTAKE_DEPTH + 1);

  // ELEMENT WIDTH CODES
  localparam logic [1:0] EEW_8 = 2'd0;
  localparam logic [1:0] EEW_16 = 2'd1;
  localparam logic [1:0] EEW_32 = 2'd2;
  localparam logic [1:0] EEW_64 = 2'd3;

  // MICRO-OP FIELDS
  localparam int UOP_ADDR_LSB = 0;
  localparam int UOP_VL_LSB = 48;
  localparam int UOP_LOGNF_LSB = 56;
  localparam int UOP_EEW_LSB = 58;
  localparam int UOP_STORE_BIT = 60;

endpackage
