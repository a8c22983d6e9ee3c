// Trigger concentrator shared constants

package tcc_pkg;

  // sizing parameter, 6 to 10 allowed
  localparam int NUM_GROUPS = 10;

  localparam int CODE_BITS = 7;
  localparam int TAG_BITS = 3;
  localparam int WORD_BITS = 26;
  localparam int HALF_BITS = 13;
  localparam int ENERGY_BITS = 19;
  localparam int GROUP_BITS = 4;
  localparam int SUM_BITS = 23;
  localparam int CELLS = 9;
  localparam int LOCATION_BITS = 7;
  localparam int FIFO_POINTER_BITS = 6;

  localparam logic [6:0] NO_LOCATION = 7'd127;
  localparam logic [31:0] IDLE_WORD = 32'h001F_C07F;
  localparam logic [23:0] CHIP_ID = 24'h7CC200;

endpackage
