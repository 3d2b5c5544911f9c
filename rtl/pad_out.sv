// Output pad cell with 16 mA drive.
module pad_out (
  input  logic core,
  inout  wire  pad
);

  sg13g2_IOPadOut16mA u_cell (
    .c2p (core),
    .pad (pad)
  );

endmodule
