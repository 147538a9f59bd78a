// Tie-cell pairs that hold the tile's revision in metal.
module revision_ties
  import ltm_pkg::*;
(
  output logic [7:0] revision
);

  logic [7:0] high;
  logic [7:0] low;

  // TIE PAIRS
  // Kit cells, not constants, so that synthesis and layout keep every pair and a metal-only change can
  // move a bit from one tie to the other. The tie that ID_REVISION does not select is left without a load.
  TIEHIx1_ASAP7_75t_R u_tie_high_0 (.H(high[0]));
  TIELOx1_ASAP7_75t_R u_tie_low_0 (.L(low[0]));
  TIEHIx1_ASAP7_75t_R u_tie_high_1 (.H(high[1]));
  TIELOx1_ASAP7_75t_R u_tie_low_1 (.L(low[1]));
  TIEHIx1_ASAP7_75t_R u_tie_high_2 (.H(high[2]));
  TIELOx1_ASAP7_75t_R u_tie_low_2 (.L(low[2]));
  TIEHIx1_ASAP7_75t_R u_tie_high_3 (.H(high[3]));
  TIELOx1_ASAP7_75t_R u_tie_low_3 (.L(low[3]));
  TIEHIx1_ASAP7_75t_R u_tie_high_4 (.H(high[4]));
  TIELOx1_ASAP7_75t_R u_tie_low_4 (.L(low[4]));
  TIEHIx1_ASAP7_75t_R u_tie_high_5 (.H(high[5]));
  TIELOx1_ASAP7_75t_R u_tie_low_5 (.L(low[5]));
  TIEHIx1_ASAP7_75t_R u_tie_high_6 (.H(high[6]));
  TIELOx1_ASAP7_75t_R u_tie_low_6 (.L(low[6]));
  TIEHIx1_ASAP7_75t_R u_tie_high_7 (.H(high[7]));
  TIELOx1_ASAP7_75t_R u_tie_low_7 (.L(low[7]));

  // SELECTION
  assign revision = (ID_REVISION & high) | (~ID_REVISION & low);

endmodule
