// Constants shared by the Yser-FLD core and the rake.
// Each unit uses only some of these constants.
/* verilator lint_off UNUSEDPARAM */
package fld_pkg;

  // SIZE
  localparam int FINGERS = 6;                  // 6 to 12, set from the first synthesis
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

  // RAKE
  localparam int FINGER_W = 4;                 // finger field of cfg_addr and ds_finger
  localparam int HSLOT_W = 5;                  // half slot modulo 32
  localparam int PERIOD_W = 6;
  localparam int WALSH_CODES = 16;
  localparam int PILOT_WORDS = 97;             // words of the pilot run
  localparam int RUN_WORDS = 465;              // words of each data and MAC run
  localparam int WALSH_BLOCKS = 58;            // 50 data periods and 8 MAC groups
  localparam int DESPREAD_W = 9;               // x * conj(c), -254 to 254
  localparam int RD_SLOT_FIRST = 6;            // frame cycle of the first read slot

endpackage
/* verilator lint_on UNUSEDPARAM */
