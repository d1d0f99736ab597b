// Merge of the cluster words of a crossing into the photon lanes
//
// Every cycle the valid words of the cycle are ranked against the running list
// of the crossing's N_LANES most energetic words, and the best N_LANES are kept.
// Equal energies go to the list (the earlier cycle) and then to the lower word
// index, and invalid words always rank last. The list restarts empty at cluster
// phase 0 of the corrected phase counter, and the finished list of the crossing
// before is then copied to the lane outputs, where it stays for three cycles.
module merge
  import tof_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,

  input  logic [CL_WORDS-1:0]            cl_valid_q,
  input  logic [CL_WORDS*CL_USED_W-1:0]  cl_word_q,
  input  logic                           restart,

  output logic [N_LANES-1:0]             merged_valid,
  output logic [N_LANES*CL_USED_W-1:0]   merged_word
);

  localparam int RANK_W = $clog2(N_LANES + CL_WORDS);

  logic [CL_USED_W-1:0] new_word [CL_WORDS];
  logic [E_W-1:0]       new_energy [CL_WORDS];
  logic [N_LANES-1:0]   top_valid;
  logic [CL_USED_W-1:0] top_word [N_LANES];
  logic [E_W-1:0]       top_energy [N_LANES];
  logic [N_LANES-1:0]   kept_valid;
  logic [RANK_W-1:0]    top_rank [N_LANES];
  logic [RANK_W-1:0]    new_rank [CL_WORDS];
  logic [N_LANES-1:0]   top_valid_next;
  logic [CL_USED_W-1:0] top_word_next [N_LANES];

  for (genvar w = 0; w < CL_WORDS; w++) begin : g_new
    assign new_word[w] = cl_word_q[CL_USED_W*w +: CL_USED_W];
    assign new_energy[w] = new_word[w][CL_E_LSB +: E_W];
  end

  for (genvar i = 0; i < N_LANES; i++) begin : g_top
    assign top_energy[i] = top_word[i][CL_E_LSB +: E_W];
  end

  // the list is emptied at phase 0
  assign kept_valid = top_valid & {N_LANES{~restart}};

  // ranks: the list is sorted, so entry i is beaten by the entries before it and
  // by the new words above it
  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      top_rank[i] = RANK_W'(i);
    end
    for (int j = 0; j < CL_WORDS; j++) begin
      new_rank[j] = '0;
    end

    for (int i = 0; i < N_LANES; i++) begin
      for (int j = 0; j < CL_WORDS; j++) begin
        if (cl_valid_q[j] & (~kept_valid[i] | (new_energy[j] > top_energy[i]))) begin
          top_rank[i] = top_rank[i] + 1'b1;
        end else begin
          new_rank[j] = new_rank[j] + 1'b1;
        end
      end
    end

    for (int k = 0; k < CL_WORDS; k++) begin
      for (int m = 0; m < CL_WORDS; m++) begin
        if (m < k) begin
          if ((cl_valid_q[m] & (~cl_valid_q[k] | (new_energy[m] >= new_energy[k])))
              | (~cl_valid_q[m] & ~cl_valid_q[k])) begin
            new_rank[k] = new_rank[k] + 1'b1;
          end
        end else if (m > k) begin
          if (cl_valid_q[m] & (~cl_valid_q[k] | (new_energy[m] > new_energy[k]))) begin
            new_rank[k] = new_rank[k] + 1'b1;
          end
        end
      end
    end

    // entry i of the list can only move down, so slot r takes list entries up to r
    for (int r = 0; r < N_LANES; r++) begin
      top_valid_next[r] = 1'b0;
      top_word_next[r] = '0;
      for (int i = 0; i <= r; i++) begin
        if (top_rank[i] == RANK_W'(r)) begin
          top_valid_next[r] = top_valid_next[r] | kept_valid[i];
          top_word_next[r] = top_word_next[r] | top_word[i];
        end
      end
      for (int j = 0; j < CL_WORDS; j++) begin
        if (new_rank[j] == RANK_W'(r)) begin
          top_valid_next[r] = top_valid_next[r] | cl_valid_q[j];
          top_word_next[r] = top_word_next[r] | new_word[j];
        end
      end
    end
  end

  // running list
  logic top_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_valid <= '0;
      merged_valid <= '0;
    end else begin
      top_valid <= top_valid_next;
      if (restart) begin
        merged_valid <= top_valid;
      end
    end
  end

  clock_gate u_top_gate (
    .clk        (clk),
    .enable     (|cl_valid_q),
    .test_enable(test_enable),
    .gated_clk  (top_clk)
  );

  always_ff @(posedge top_clk) begin
    for (int r = 0; r < N_LANES; r++) begin
      top_word[r] <= top_word_next[r];
    end
  end

  // finished crossing
  logic merged_clk;

  clock_gate u_merged_gate (
    .clk        (clk),
    .enable     (restart),
    .test_enable(test_enable),
    .gated_clk  (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      merged_word[CL_USED_W*l +: CL_USED_W] <= top_word[l];
    end
  end

endmodule
