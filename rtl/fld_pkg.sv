// Constants shared by the Yser-FLD core and the rake.
package fld_pkg;

  // SIZE
  localparam int FINGERS = 8;                  // 6 to 12
  localparam int STREAMS = 2 * FINGERS;        // finger-antenna streams

  // CHIP FRAME AND HALF SLOT
  localparam int FRAME_CYCLES = 96;            // clk_core cycles a chip
  localparam int WR_SLOT_ANT0 = 94;            // ring write slots
  localparam int WR_SLOT_ANT1 = 95;
  localparam int RD_FIRST_CYCLE = 1;           // reads stay in 1..90
  localparam int RD_LAST_CYCLE = 90;
  localparam int HSLOT_CHIPS = 1024;
  localparam int MAC0_FIRST = 400;
  localparam int PILOT_FIRST = 464;
  localparam int PILOT_LAST = 559;
  localparam int MAC1_FIRST = 560;
  localparam int DATA1_FIRST = 624;
  localparam int START_MARGIN = 2;             // chips after the last pilot word

  // WIDTHS
  localparam int CHIP_W = 15;                  // system time, modulo 32768
  localparam int RING_ADDR_W = 12;             // {chip[10:0], antenna}
  localparam int DELAY_W = 10;                 // quarter chips
  localparam int PN_OFFSET_W = 9;              // 64-chip units
  localparam int SECTOR_W = 3;
  localparam int SECTORS = 6;
  localparam int CODE_VALUE_W = 13;            // walsh16 output
  localparam int PILOT_SUM_W = 16;

endpackage
