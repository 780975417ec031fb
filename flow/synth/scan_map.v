// plain flop to scan flop, keeping the instance name
module DFFHQNx1_ASAP7_75t_L (
  input  D,
  input  CLK,
  output QN
);

  SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .D   (D),
    .SE  (1'b0),
    .SI  (),
    .CLK (CLK),
    .QN  (QN)
  );

endmodule
