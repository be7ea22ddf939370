// Metal revision bits, each the choice of a tie-high or tie-low cell in the wiring.
module arlb_metal_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // Both cells of a bit are kept, so that a metal-only change can move the bit's net to the other one.
  for (genvar b = 0; b < 8; b++) begin : g_bit
    (* dont_touch = "true" *) logic high;
    (* dont_touch = "true" *) logic low;

    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_high (.H(high));
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_low  (.L(low));

    assign revision[b] = VALUE[b] ? high : low;
  end

endmodule
