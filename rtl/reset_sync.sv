// Triplicated reset synchronizer with majority vote
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [2:0] released;
  logic voted;

  // Three copies so that one upset flop cannot reset the domain. Synthesis
  // must keep them apart, or the vote collapses onto a single synchronizer.
  for (genvar i = 0; i < 3; i++) begin : g_copy
    (* keep, keep_hierarchy *) sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (1'b1),
      .q     (released[i])
    );
  end

  assign voted = (released[0] & released[1]) | (released[0] & released[2]) | (released[1] & released[2]);

  // scan test drives the tree from the pin
  assign rst_n_sync = test_mode ? rst_n : voted;

endmodule
