// izar-dem parameters

package izar_pkg;

  // branch-metric units per lane, accepted 2 to 8
  localparam int BMU_COUNT = 3;

  // burst buffer slots
  localparam int SLOT_COUNT = 3;
  localparam int SLOT_WORDS = 170;

  // IR store
  localparam int IR_SLOTS = 44;
  localparam int IR_SLOT_WORDS = 184;
  localparam int BANK_COUNT = 8;

  // lane link FIFOs
  localparam int LINK_DEPTH = 8;
  localparam int LINK_PERMIT_FREE = 6;

  // memory BIST macro numbers
  localparam int MBIST_BUF0 = 8;
  localparam int MBIST_LANE0 = 10;

endpackage
