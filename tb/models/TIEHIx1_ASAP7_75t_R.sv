// Behavioural model of the tie-high cell for simulation only.
module TIEHIx1_ASAP7_75t_R (
  output logic H
);

  assign H = 1'b1;

endmodule
