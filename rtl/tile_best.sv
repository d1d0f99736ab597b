// Best hypothesis of each lane over the tile's three slots
//
// The running best is loaded with slot 0 of every crossing and then replaced by
// slot 1 only when slot 1 is strictly better, so ties keep the lower slot. Slot 2
// is compared as it arrives and the winner goes straight into the output flops.
// An invalid hypothesis is ranked below every valid one by an extra top key bit.
// Nothing here is clock gated, so a crossing without vertices still reports.
module tile_best
  import tof_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [N_LANES-1:0]         result_valid,
  input  logic [N_LANES-1:0]         result_first,
  input  logic [CHI2_W*N_LANES-1:0]  result_chi2,
  input  logic [RESID_W*N_LANES-1:0] result_resid,

  output logic                       pr_valid,
  output logic [N_LANES-1:0]         pr_hit,
  output logic [CHI2_W*N_LANES-1:0]  pr_chi2,
  output logic [SLOT_W*N_LANES-1:0]  pr_slot,
  output logic [RESID_W*N_LANES-1:0] pr_resid
);

  localparam int KEY_W = 1 + CHI2_W;
  localparam logic [KEY_W-1:0] NO_KEY = '1;
  localparam logic [SLOT_W-1:0] NO_SLOT = '1;
  localparam logic [RESID_W-1:0] NO_RESID = {1'b1, {(RESID_W - 1){1'b0}}};

  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    logic [KEY_W-1:0]   key;
    logic               slot_one;
    logic               slot_two;
    logic [KEY_W-1:0]   best_key;
    logic [SLOT_W-1:0]  best_slot;
    logic [RESID_W-1:0] best_resid;
    logic               beats_best;
    logic [KEY_W-1:0]   out_key;
    logic [SLOT_W-1:0]  out_slot;
    logic [RESID_W-1:0] out_resid;

    // ranking key, miss bit on top
    assign key = result_valid[l] ? {1'b0, result_chi2[CHI2_W*l +: CHI2_W]} : NO_KEY;
    assign beats_best = key < best_key;

    // running best
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_one <= 1'b0;
        slot_two <= 1'b0;
        best_key <= NO_KEY;
        best_slot <= NO_SLOT;
        best_resid <= NO_RESID;
      end else begin
        slot_one <= result_first[l];
        slot_two <= slot_one;
        if (result_first[l]) begin
          best_key <= key;
          best_slot <= result_valid[l] ? SLOT_W'(0) : NO_SLOT;
          best_resid <= result_valid[l] ? result_resid[RESID_W*l +: RESID_W] : NO_RESID;
        end else if (slot_one && beats_best) begin
          best_key <= key;
          best_slot <= SLOT_W'(1);
        end
      end
    end

    // output flops
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_key <= NO_KEY;
        out_slot <= NO_SLOT;
        out_resid <= NO_RESID;
      end else if (slot_two) begin
        out_key <= beats_best ? key : best_key;
        out_slot <= beats_best ? SLOT_W'(2) : best_slot;
        out_resid <= best_resid;
      end
    end

    assign pr_hit[l] = ~out_key[KEY_W-1];
    assign pr_chi2[CHI2_W*l +: CHI2_W] = out_key[CHI2_W-1:0];
    assign pr_slot[SLOT_W*l +: SLOT_W] = out_slot;
    assign pr_resid[RESID_W*l +: RESID_W] = out_resid;
  end

  // Every lane runs on the same slot tags, so lane 0 times the output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pr_valid <= 1'b0;
    end else begin
      pr_valid <= g_lane[0].slot_two;
    end
  end

endmodule
