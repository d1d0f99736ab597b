// Self-test word select and read compare of one SRAM
module sram_select
  import tof_pkg::*;
(
  input  logic                  select,
  input  logic                  polarity,
  input  logic [ECC_CODE_W-1:0] function_din,
  output logic [ECC_CODE_W-1:0] din,

  input  logic                  compare,
  input  logic                  expected,
  input  logic [ECC_CODE_W-1:0] q,
  output logic                  mismatch
);

  logic [ECC_CODE_W-1:0] flipped;

  assign din = select ? (polarity ? BACKGROUND_INVERSE : BACKGROUND) : function_din;

  // The word read is B when q ^ B is all zeros and ~B when it is all ones.
  assign flipped = q ^ BACKGROUND;
  assign mismatch = compare & (expected ? ~&flipped : |flipped);

endmodule
