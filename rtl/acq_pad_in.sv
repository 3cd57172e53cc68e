// Input pad cell of the ring.
module acq_pad_in (
  input  wire pad,
  output wire core
);

  (* keep *) sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );

endmodule
