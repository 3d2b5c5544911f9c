`timescale 1ns / 1ps

module time_base_tb;

  import fld_pkg::*;

  localparam real PERIOD_NS = 8.477;           // clk_core, 117.9648 MHz
  localparam longint CYCLE_LIMIT = 3_200_000;  // just over 33,000 chips

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        align = 1'b0;
  logic        tag_check = 1'b0;
  logic [14:0] tag_chip = '0;
  logic        wr_done = 1'b0;
  logic [14:0] wr_done_chip = '0;
  logic [6:0]  frame_cycle;
  logic [14:0] wr_chip;
  logic        aligned;
  logic        armed;
  logic        strobe_err;

  time_base dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .smp_reset           (1'b0),
    .resync              (1'b0),
    .smp_overflow_toggle (1'b0),
    .buf_overflow        (1'b0),
    .buf_underflow       (1'b0),
    .align               (align),
    .tag_check           (tag_check),
    .tag_chip            (tag_chip),
    .wr_done             (wr_done),
    .wr_done_chip        (wr_done_chip),
    .frame_cycle         (frame_cycle),
    .wr_chip             (wr_chip),
    .aligned             (aligned),
    .armed               (armed),
    .strobe_err          (strobe_err)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // STROBES
  // Each strobe is given by the absolute count of chips written when its tag arrives, so
  // its chip is the next one to be written. The tag before chip 0 comes between the
  // aligning tag and the write of chip 0 and must be ignored. Frame cycles are spread so
  // that a tag also meets a write slot.
  typedef struct {
    int       written;
    int       chip;
    int       cycle;
    bit       error;
  } strobe_t;

  strobe_t strobes [$] = '{
    '{0, 5, 40, 1'b0},
    '{1, 1, 3, 1'b0},
    '{2, 2, 95, 1'b1},
    '{32766, 32766, 48, 1'b1},
    '{32767, 32767, 95, 1'b0},
    '{32768, 0, 0, 1'b0},
    '{32769, 1, 94, 1'b0},
    '{32770, 2, 17, 1'b1}
  };

  // REPORTING
  int failures = 0;
  int checks = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL %0s", message);
  endfunction

  function automatic void expect_bit(input logic seen, input logic expected, input string what);
    checks++;
    if (seen !== expected)
      fail($sformatf("%0s: %b, expected %b", what, seen, expected));
  endfunction

  // RUN
  // Inputs change at the falling edge and outputs are read there, half a cycle after the
  // rising edge that moved them.
  initial begin : main
    longint cycle;
    int     written;
    int     next_strobe;
    int     expected_frame;
    int     strobe_index;
    longint end_cycle;
    bit     aligning_done;
    logic [14:0] wr_chip_before;

    cycle = 0;
    written = 0;
    next_strobe = 0;
    strobe_index = -1;
    end_cycle = 0;
    aligning_done = 1'b0;

    // reset
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    expected_frame = 0;
    @(negedge clk);
    expected_frame = 1;
    expect_bit(armed, 1'b1, "armed after reset");
    expect_bit(aligned, 1'b0, "aligned after reset");

    while (cycle < CYCLE_LIMIT && (end_cycle == 0 || cycle < end_cycle)) begin
      // frame counter
      checks++;
      if (int'(frame_cycle) != expected_frame)
        fail($sformatf("frame_cycle %0d, expected %0d, at cycle %0d", frame_cycle, expected_frame, cycle));
      expected_frame = (int'(frame_cycle) + 1) % FRAME_CYCLES;

      // write pointer and alignment
      if (align)
        aligning_done = 1'b1;
      if (wr_done)
        written++;
      checks++;
      if (armed !== !aligning_done || aligned !== (written > 0))
        fail($sformatf("armed %b aligned %b after %0d chips written, at cycle %0d", armed, aligned, written, cycle));
      if (written > 0) begin
        checks++;
        if (wr_chip !== 15'(written - 1))
          fail($sformatf("wr_chip %0d, expected %0d, at cycle %0d", wr_chip, 15'(written - 1), cycle));
      end

      // strobe result, one cycle after its tag
      if (tag_check) begin
        expect_bit(strobe_err, strobes[strobe_index].error,
                   $sformatf("strobe tagged at system chip %0d (wr_chip %0d, frame cycle %0d), STROBE_ERR",
                             strobes[strobe_index].chip, wr_chip_before, strobes[strobe_index].cycle));
        if (strobe_err === strobes[strobe_index].error)
          $display("strobe tagged at system chip %0d (wr_chip %0d, frame cycle %0d): STROBE_ERR %b as expected",
                   strobes[strobe_index].chip, wr_chip_before, strobes[strobe_index].cycle, strobe_err);
        if (next_strobe == strobes.size())
          end_cycle = cycle + 3 * FRAME_CYCLES;
      end else if (strobe_err !== 1'b0) begin
        fail($sformatf("STROBE_ERR without a strobe at cycle %0d", cycle));
      end

      // inputs for the next cycle
      align = !aligning_done && cycle > 1000 && frame_cycle == 7'd10;
      wr_done = aligning_done && frame_cycle == 7'(WR_SLOT_ANT1);
      wr_done_chip = 15'(written);
      tag_check = 1'b0;
      if (next_strobe < strobes.size() && aligning_done && written == strobes[next_strobe].written
          && int'(frame_cycle) == strobes[next_strobe].cycle) begin
        tag_check = 1'b1;
        tag_chip = 15'(strobes[next_strobe].chip);
        wr_chip_before = wr_chip;
        strobe_index = next_strobe;
        next_strobe++;
      end

      @(negedge clk);
      cycle++;
    end

    if (end_cycle == 0)
      fail($sformatf("%0d of %0d strobes seen after %0d cycles", next_strobe, strobes.size(), cycle));
    if (failures == 0)
      $display("PASS time_base_tb: %0d strobes, %0d chips written, wr_chip %0d, %0d checks in %0d cycles",
               strobes.size(), written, wr_chip, checks, cycle);
    else
      $display("FAIL time_base_tb: %0d of %0d checks failed in %0d cycles", failures, checks, cycle);
    $finish;
  end

endmodule
