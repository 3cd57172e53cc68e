// Output pad cell of the ring, sized for the 10 pF board load.
module acq_pad_out (
  input  wire core,
  output wire pad
);

  // The 16 mA driver is the smallest whose delay tables reach past 10 pF.
  (* keep *) sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (core)
  );

endmodule
