// Release 2.8's xing_ctrl (commit b11fe82), the fault copy of the lanes' tear bench; make lane-tear-copies writes it
// Framing, crossing count and memory schedule of the core
//
// Each stream has a phase counter, and the cluster stream a crossing counter,
// kept in three copies that reload their majority every cycle. A first input
// frames an unframed stream at once and re-aligns a framed one when it comes
// outside phase 0 twice, three cycles apart. The cluster phase places the bank
// write, the bank read three crossings ahead and the table slots, and each vertex
// crossing sends its crossing number and status to the reduction 6 cycles after
// its photons reach the tiles. While a self-test runs, no bank write, bank read
// or scrub is formed and every written flag is cleared.
module xing_ctrl
  import tof_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic                    cl_first_q,
  input  logic                    vx_first_q,

  input  logic                    cfg_run,
  input  logic                    cfg_scrub,
  input  logic [BANK_ADDR_W-1:0]  cfg_d,
  input  logic                    bist_run,

  // merge
  output logic                    cl_restart,

  // banks
  output logic                    bank_write,
  output logic [BANK_ADDR_W-1:0]  bank_write_addr,
  output logic                    bank_read,
  output logic                    bank_read_valid,
  output logic [BANK_ADDR_W-1:0]  bank_read_addr,

  // tables
  output logic                    table_access_slot,
  output logic                    scrub_slot,

  // photons of a read, as the lanes deliver them
  output logic                    photon_load,
  input  logic [N_LANES-1:0]      photon_valid,
  input  logic [N_LANES-1:0]      photon_bank_corr,
  input  logic [N_LANES-1:0]      photon_bank_uncorr,
  input  logic [N_LANES-1:0]      photon_table_corr,
  input  logic [N_LANES-1:0]      photon_table_uncorr,
  input  logic [N_LANES-1:0]      scrub_corr,
  input  logic [N_LANES-1:0]      scrub_uncorr,

  // tiles
  output logic                    tile_vx_first,

  // reduction
  output logic                    side_valid,
  output logic [XING_W-1:0]       side_xing,
  output logic [STATUS_W-1:0]     side_status,
  output logic [N_LANES-1:0]      side_lane_valid,

  // events
  output logic                    ev_cl_disagree,
  output logic                    ev_vx_disagree,
  output logic                    ev_cl_realign,
  output logic                    ev_vx_realign,
  output logic [3:0]              ev_corr_n,
  output logic [3:0]              ev_uncorr_n
);

  localparam int COPIES = 3;
  localparam int READ_STAGES = 8;
  localparam int SIDE_STAGES = 6;
  localparam int READ_AHEAD = 3;
  localparam int FLAG_GROUP = 8;
  localparam int FLAG_BITS = $clog2(FLAG_GROUP);
  localparam int FLAG_GROUPS = BANK_DEPTH / FLAG_GROUP;
  localparam int GROUP_W = XING_W - FLAG_BITS;

  function automatic logic [3:0] count_ones(logic [N_LANES-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int l = 0; l < N_LANES; l++) begin
      total = total + {3'b000, bits[l]};
    end
    return total;
  endfunction

  // triplicated framing state
  (* keep *) logic [1:0]        cl_phase_copy [COPIES];
  (* keep *) logic              cl_framed_copy [COPIES];
  (* keep *) logic [XING_W-1:0] cc_copy [COPIES];
  (* keep *) logic [1:0]        vx_phase_copy [COPIES];
  (* keep *) logic              vx_framed_copy [COPIES];

  logic [1:0]        cl_phase;
  logic              cl_framed;
  logic [XING_W-1:0] cc;
  logic [1:0]        vx_phase;
  logic              vx_framed;

  // majority of the copies
  assign cl_phase = (cl_phase_copy[0] & cl_phase_copy[1]) | (cl_phase_copy[0] & cl_phase_copy[2])
                  | (cl_phase_copy[1] & cl_phase_copy[2]);
  assign cl_framed = (cl_framed_copy[0] & cl_framed_copy[1]) | (cl_framed_copy[0] & cl_framed_copy[2])
                   | (cl_framed_copy[1] & cl_framed_copy[2]);
  assign cc = (cc_copy[0] & cc_copy[1]) | (cc_copy[0] & cc_copy[2]) | (cc_copy[1] & cc_copy[2]);
  assign vx_phase = (vx_phase_copy[0] & vx_phase_copy[1]) | (vx_phase_copy[0] & vx_phase_copy[2])
                  | (vx_phase_copy[1] & vx_phase_copy[2]);
  assign vx_framed = (vx_framed_copy[0] & vx_framed_copy[1]) | (vx_framed_copy[0] & vx_framed_copy[2])
                   | (vx_framed_copy[1] & vx_framed_copy[2]);

  // first inputs of the last three cycles
  logic [2:0] cl_first_history;
  logic [2:0] vx_first_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_first_history <= '0;
      vx_first_history <= '0;
    end else begin
      cl_first_history <= {cl_first_history[1:0], cl_first_q};
      vx_first_history <= {vx_first_history[1:0], vx_first_q};
    end
  end

  // cluster framing of this cycle
  logic              cl_realign;
  logic              cl_disagree;
  logic [1:0]        cl_phase_now;
  logic              cl_framed_now;
  logic [XING_W-1:0] cc_start;
  logic [XING_W-1:0] cc_now;

  assign cl_realign = cl_first_q & cl_framed & (cl_phase != 2'd0) & cl_first_history[2];
  assign cl_disagree = cl_framed & (cl_first_q ? (cl_phase != 2'd0) : (cl_phase == 2'd0));
  assign cl_phase_now = ((cl_first_q & ~cl_framed) | cl_realign) ? 2'd0 : cl_phase;
  assign cl_framed_now = cl_framed | cl_first_q;

  // number of a crossing starting in this cycle, from flops alone
  assign cc_start = cl_framed ? cc + 1'b1 : cc;
  assign cc_now = (cl_phase_now == 2'd0) ? cc_start : cc;

  // vertex framing of this cycle
  logic       vx_realign;
  logic       vx_disagree;
  logic [1:0] vx_phase_now;
  logic       vx_framed_now;

  assign vx_realign = vx_first_q & vx_framed & (vx_phase != 2'd0) & vx_first_history[2];
  assign vx_disagree = vx_framed & (vx_first_q ? (vx_phase != 2'd0) : (vx_phase == 2'd0));
  assign vx_phase_now = ((vx_first_q & ~vx_framed) | vx_realign) ? 2'd0 : vx_phase;
  assign vx_framed_now = vx_framed | vx_first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COPIES; i++) begin
        cl_phase_copy[i] <= 2'd0;
        cl_framed_copy[i] <= 1'b0;
        cc_copy[i] <= '0;
        vx_phase_copy[i] <= 2'd0;
        vx_framed_copy[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < COPIES; i++) begin
        cl_phase_copy[i] <= (cl_phase_now == 2'd2) ? 2'd0 : cl_phase_now + 2'd1;
        cl_framed_copy[i] <= cl_framed_now;
        cc_copy[i] <= cc_now;
        vx_phase_copy[i] <= (vx_phase_now == 2'd2) ? 2'd0 : vx_phase_now + 2'd1;
        vx_framed_copy[i] <= vx_framed_now;
      end
    end
  end

  assign cl_restart = cl_phase_now == 2'd0;
  assign tile_vx_first = vx_framed_now & (vx_phase_now == 2'd0);
  assign table_access_slot = cl_phase_now == 2'd2;
  assign scrub_slot = cfg_scrub & (cl_phase_now == 2'd1) & ~bist_run;

  // crossings framed from their phase 0
  logic current_whole;
  logic prior_whole;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_whole <= 1'b0;
      prior_whole <= 1'b0;
    end else if (cl_phase_now == 2'd0) begin
      current_whole <= cl_framed_now;
      prior_whole <= current_whole & ~cl_realign;
    end
  end

  // bank write of the crossing before last, and written flags
  // The flags are clocked in groups of eight, one clock gate per group.
  /* verilator lint_off MULTIDRIVEN */
  logic [BANK_DEPTH-1:0] written;
  /* verilator lint_on MULTIDRIVEN */
  logic [XING_W-1:0]     flag_addr;
  logic                  flag_update;

  // Phase 2 writes crossing cc-1. A re-alignment comes in place of the write cycle
  // of crossing cc-1, the one before the crossing cut short, so that write never
  // happens and its stale flag is cleared instead.
  assign flag_addr = cc - 1'b1;
  assign flag_update = (cl_phase_now == 2'd2) | cl_realign;
  assign bank_write = (cl_phase_now == 2'd2) & prior_whole & cfg_run & ~bist_run;
  assign bank_write_addr = flag_addr;

  for (genvar g = 0; g < FLAG_GROUPS; g++) begin : g_flag_group
    logic                  flag_clk;
    logic [FLAG_GROUP-1:0] flag_next;

    // A self-test clears every flag, as the core reset does.
    always_comb begin
      flag_next = written[FLAG_GROUP*g +: FLAG_GROUP];
      flag_next[flag_addr[FLAG_BITS-1:0]] = bank_write;
      if (bist_run) begin
        flag_next = '0;
      end
    end

    // The gate stays open while the core reset is held, so that the reset also acts at
    // clock edges there, as in the ungated registers; a simulation that starts with the
    // reset already low sees no falling edge of it.
    clock_gate u_flag_gate (
      .clk        (clk),
      .enable     ((flag_update & (flag_addr[XING_W-1:FLAG_BITS] == GROUP_W'(g))) | ~rst_n | bist_run),
      .test_enable(test_enable),
      .gated_clk  (flag_clk)
    );

    always_ff @(posedge flag_clk or negedge rst_n) begin
      if (!rst_n) begin
        written[FLAG_GROUP*g +: FLAG_GROUP] <= '0;
      end else begin
        written[FLAG_GROUP*g +: FLAG_GROUP] <= flag_next;
      end
    end
  end

  // bank read for the vertex crossing three crossings ahead
  logic [BANK_ADDR_W-1:0] last_d;
  logic                   new_d;
  logic                   read_written;

  assign bank_read = cl_phase_now == 2'd0;
  assign bank_read_addr = cc_start + BANK_ADDR_W'(READ_AHEAD) - cfg_d;
  assign new_d = cfg_d != last_d;

  // At D = 5 a re-aligning cycle reads the crossing whose flag it clears.
  assign read_written = written[bank_read_addr] & ~(cl_realign & (bank_read_addr == flag_addr));
  assign bank_read_valid = read_written & ~new_d & ~bist_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_d <= BANK_ADDR_W'(D_RESET);
    end else if (bank_read) begin
      last_d <= cfg_d;
    end
  end

  // read tags, in step with the lanes' read pipeline
  logic [READ_STAGES:1]   read_valid;
  logic [READ_STAGES:1]   read_not_written;
  logic [XING_W-1:0]      read_target [READ_STAGES+1];
  logic [BANK_ADDR_W-1:0] read_d [READ_STAGES+1];

  // A phase 0 right after the read means its crossing had no phase 1, so the
  // read is dropped as if it had never been made.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_not_written <= '0;
    end else begin
      read_valid[1] <= bank_read;
      read_not_written[1] <= ~bank_read_valid;
      read_valid[2] <= read_valid[1];
      read_not_written[2] <= read_not_written[1] | (cl_phase_now == 2'd0);
      for (int s = 3; s <= READ_STAGES; s++) begin
        read_valid[s] <= read_valid[s-1];
        read_not_written[s] <= read_not_written[s-1];
      end
    end
  end

  // The tags of a stage load only when a read moves into it.
  for (genvar s = 1; s <= READ_STAGES; s++) begin : g_read_stage
    logic read_stage_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (((s == 1) ? bank_read : read_valid[s-1]) | ~rst_n),
      .test_enable(test_enable),
      .gated_clk  (read_stage_clk)
    );

    always_ff @(posedge read_stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_target[s] <= '0;
        read_d[s] <= BANK_ADDR_W'(D_RESET);
      end else if (s == 1) begin
        read_target[s] <= cc_start + XING_W'(READ_AHEAD);
        read_d[s] <= cfg_d;
      end else begin
        read_target[s] <= read_target[s-1];
        read_d[s] <= read_d[s-1];
      end
    end
  end

  assign photon_load = read_valid[READ_STAGES];

  // tags of the photons in the broadcast register
  logic                   ready_valid;
  logic                   ready_not_written;
  logic [XING_W-1:0]      ready_target;
  logic [BANK_ADDR_W-1:0] ready_d;
  logic [N_LANES-1:0]     ready_lane_valid;
  logic [3:0]             ready_corr_n;
  logic [3:0]             ready_uncorr_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_valid <= 1'b0;
      ready_not_written <= 1'b1;
      ready_target <= '0;
      ready_d <= BANK_ADDR_W'(D_RESET);
      ready_lane_valid <= '0;
      ready_corr_n <= '0;
      ready_uncorr_n <= '0;
    end else if (photon_load) begin
      ready_valid <= 1'b1;
      ready_not_written <= read_not_written[READ_STAGES];
      ready_target <= read_target[READ_STAGES];
      ready_d <= read_d[READ_STAGES];
      ready_lane_valid <= photon_valid;
      ready_corr_n <= count_ones(photon_bank_corr) + count_ones(photon_table_corr);
      ready_uncorr_n <= count_ones(photon_bank_uncorr) + count_ones(photon_table_uncorr);
    end
  end

  // side information, one entry per vertex crossing
  logic                   side_entry_valid [SIDE_STAGES+1];
  logic                   side_entry_not_written [SIDE_STAGES+1];
  logic                   side_entry_killed [SIDE_STAGES+1];
  logic                   side_entry_framing [SIDE_STAGES+1];
  logic [XING_W-1:0]      side_entry_xing [SIDE_STAGES+1];
  logic [N_LANES-1:0]     side_entry_lane_valid [SIDE_STAGES+1];
  logic [3:0]             side_entry_corr_n [SIDE_STAGES+1];
  logic [3:0]             side_entry_uncorr_n [SIDE_STAGES+1];
  logic                   framing_now;

  assign framing_now = cl_disagree | vx_disagree;

  // The photons in the broadcast register belong to this vertex crossing only if
  // their read was made for the cluster crossing in progress.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= SIDE_STAGES; s++) begin
        side_entry_valid[s] <= 1'b0;
        side_entry_not_written[s] <= 1'b0;
        side_entry_killed[s] <= 1'b0;
        side_entry_framing[s] <= 1'b0;
      end
    end else begin
      side_entry_valid[1] <= tile_vx_first;
      side_entry_not_written[1] <= ~ready_valid | ready_not_written | (ready_target != cc_now);
      side_entry_killed[1] <= 1'b0;
      side_entry_framing[1] <= framing_now;
      for (int s = 2; s <= SIDE_STAGES; s++) begin
        side_entry_valid[s] <= side_entry_valid[s-1];
        side_entry_not_written[s] <= side_entry_not_written[s-1];
        side_entry_killed[s] <= side_entry_killed[s-1] | vx_realign;
        side_entry_framing[s] <= side_entry_framing[s-1] | ((s <= 3) & framing_now);
      end
    end
  end

  // The fields of a stage load only when an entry moves into it.
  for (genvar s = 1; s <= SIDE_STAGES; s++) begin : g_side_stage
    logic side_stage_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (((s == 1) ? tile_vx_first : side_entry_valid[s-1]) | ~rst_n),
      .test_enable(test_enable),
      .gated_clk  (side_stage_clk)
    );

    always_ff @(posedge side_stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        side_entry_xing[s] <= '0;
        side_entry_lane_valid[s] <= '0;
        side_entry_corr_n[s] <= '0;
        side_entry_uncorr_n[s] <= '0;
      end else if (s == 1) begin
        side_entry_xing[s] <= cc_now - ready_d;
        side_entry_lane_valid[s] <= ready_lane_valid;
        side_entry_corr_n[s] <= ready_corr_n;
        side_entry_uncorr_n[s] <= ready_uncorr_n;
      end else begin
        side_entry_xing[s] <= side_entry_xing[s-1];
        side_entry_lane_valid[s] <= side_entry_lane_valid[s-1];
        side_entry_corr_n[s] <= side_entry_corr_n[s-1];
        side_entry_uncorr_n[s] <= side_entry_uncorr_n[s-1];
      end
    end
  end

  // crossing cut short by a vertex re-alignment, and the one before it
  logic side_dropped;
  logic side_counted;

  assign side_dropped = side_entry_not_written[SIDE_STAGES] | side_entry_killed[SIDE_STAGES];
  assign side_counted = side_entry_valid[SIDE_STAGES] & ~side_dropped;

  assign side_valid = side_entry_valid[SIDE_STAGES];
  assign side_xing = side_entry_xing[SIDE_STAGES];
  assign side_lane_valid = side_entry_lane_valid[SIDE_STAGES];
  assign side_status[0] = side_entry_framing[SIDE_STAGES] | side_entry_killed[SIDE_STAGES];
  assign side_status[1] = ~side_dropped & (side_entry_corr_n[SIDE_STAGES] != '0);
  assign side_status[2] = ~side_dropped & (side_entry_uncorr_n[SIDE_STAGES] != '0);
  assign side_status[3] = side_dropped;

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_cl_disagree <= 1'b0;
      ev_vx_disagree <= 1'b0;
      ev_cl_realign <= 1'b0;
      ev_vx_realign <= 1'b0;
      ev_corr_n <= '0;
      ev_uncorr_n <= '0;
    end else begin
      ev_cl_disagree <= cl_disagree;
      ev_vx_disagree <= vx_disagree;
      ev_cl_realign <= cl_realign;
      ev_vx_realign <= vx_realign;
      ev_corr_n <= (side_counted ? side_entry_corr_n[SIDE_STAGES] : 4'd0) + count_ones(scrub_corr);
      ev_uncorr_n <= (side_counted ? side_entry_uncorr_n[SIDE_STAGES] : 4'd0) + count_ones(scrub_uncorr);
    end
  end

endmodule
