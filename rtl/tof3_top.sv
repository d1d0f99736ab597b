// Amboseli-TOF photon time-of-flight vertex trigger
module tof3_top
  import tof_pkg::*;
#(
  parameter bit DELAYED_VETO = DELAYED_VETO_DEFAULT
)
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [CL_WORDS-1:0]          cl_valid,
  input  logic [CL_WORDS*CL_WIDTH-1:0] cl_data,
  input  logic                         cl_first,
  input  logic [VX_WORDS-1:0]          vx_valid,
  input  logic [VX_WORDS*VX_WIDTH-1:0] vx_data,
  input  logic                         vx_first,

  output logic                         res_valid,
  output logic [RES_W-1:0]             res_data,

  input  logic                         cfg_clk,
  input  logic                         cfg_rst_n,
  input  logic                         reg_req,
  input  logic                         reg_we,
  input  logic [REG_ADDR_W-1:0]        reg_addr,
  input  logic [REG_DATA_W-1:0]        reg_wdata,
  output logic                         reg_ack,
  output logic [REG_DATA_W-1:0]        reg_rdata,

  input  logic                         scan_en,
  input  logic                         test_mode,
  // chain 4 holds the cfg_clk flops and is stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  // Clock gates open for shift only, so that capture sees their enables.
  logic test_enable;

  assign test_enable = scan_en;

  // resets
  logic core_rst_n;
  logic cfg_core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(cfg_core_rst_n)
  );

  // register port
  logic                    core_req;
  logic                    core_we;
  logic [REG_ADDR_W-1:0]   core_addr;
  logic [REG_DATA_W-1:0]   core_wdata;
  logic                    core_done;
  logic [REG_DATA_W-1:0]   core_rdata;

  reg_bridge u_reg_bridge (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_core_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .clk       (clk),
    .rst_n     (core_rst_n),
    .core_req  (core_req),
    .core_we   (core_we),
    .core_addr (core_addr),
    .core_wdata(core_wdata),
    .core_done (core_done),
    .core_rdata(core_rdata)
  );

  logic                    cfg_run;
  logic                    cfg_scrub;
  logic                    cfg_veto;
  logic [BANK_ADDR_W-1:0]  cfg_d;
  logic [W_W-1:0]          cfg_wt;
  logic [W_W-1:0]          cfg_wz;
  logic [SHIFT_W-1:0]      cfg_shift;
  logic [CHI2_W-1:0]       cfg_thr_chi2;
  logic [RESID_W-1:0]      cfg_thr_dt;
  logic                    tbl_req;
  logic [1:0]              tbl_op;
  logic [1:0]              tbl_lane;
  logic [TABLE_ADDR_W-1:0] tbl_addr;
  logic [ECC_CODE_W-1:0]   tbl_wdata;
  logic                    tbl_done;
  logic [ECC_CODE_W-1:0]   tbl_rdata;
  logic                    ev_cl_disagree;
  logic                    ev_vx_disagree;
  logic                    ev_cl_realign;
  logic                    ev_vx_realign;
  logic [3:0]              ev_corr_n;
  logic [3:0]              ev_uncorr_n;

  logic                    bist_run;
  logic                    bist_test_end;
  logic                    bist_march_end;
  logic [N_LANES-1:0]      bank_mismatch;
  logic [N_LANES-1:0]      table_mismatch;
  logic [TABLE_ADDR_W-1:0] bist_compare_addr;
  logic [BIST_STEP_W-1:0]  bist_compare_step;

  reg_file #(
    .DELAYED_VETO(DELAYED_VETO)
  ) u_reg_file (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .core_req      (core_req),
    .core_we       (core_we),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_done     (core_done),
    .core_rdata    (core_rdata),
    .cfg_run       (cfg_run),
    .cfg_scrub     (cfg_scrub),
    .cfg_veto      (cfg_veto),
    .cfg_d         (cfg_d),
    .cfg_wt        (cfg_wt),
    .cfg_wz        (cfg_wz),
    .cfg_shift     (cfg_shift),
    .cfg_thr_chi2  (cfg_thr_chi2),
    .cfg_thr_dt    (cfg_thr_dt),
    .tbl_req       (tbl_req),
    .tbl_op        (tbl_op),
    .tbl_lane      (tbl_lane),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_done      (tbl_done),
    .tbl_rdata     (tbl_rdata),
    .ev_cl_disagree(ev_cl_disagree),
    .ev_vx_disagree(ev_vx_disagree),
    .ev_cl_realign (ev_cl_realign),
    .ev_vx_realign (ev_vx_realign),
    .ev_corr_n     (ev_corr_n),
    .ev_uncorr_n   (ev_uncorr_n),
    .bist_run      (bist_run),
    .bist_test_end (bist_test_end),
    .bist_march_end(bist_march_end),
    .bank_mismatch (bank_mismatch),
    .table_mismatch(table_mismatch),
    .compare_addr  (bist_compare_addr),
    .compare_step  (bist_compare_step)
  );

  // SRAM self-test
  logic                    test_select;
  logic [TABLE_ADDR_W-1:0] test_addr;
  logic                    test_bank_men;
  logic                    test_bank_wen;
  logic                    test_bank_ren;
  logic                    test_table_men;
  logic                    test_table_wen;
  logic                    test_table_ren;
  logic                    test_polarity;
  logic                    test_bank_compare;
  logic                    test_table_compare;
  logic                    test_expect;

  mbist u_mbist (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bist_run          (bist_run),
    .test_select       (test_select),
    .test_addr         (test_addr),
    .test_bank_men     (test_bank_men),
    .test_bank_wen     (test_bank_wen),
    .test_bank_ren     (test_bank_ren),
    .test_table_men    (test_table_men),
    .test_table_wen    (test_table_wen),
    .test_table_ren    (test_table_ren),
    .test_polarity     (test_polarity),
    .test_bank_compare (test_bank_compare),
    .test_table_compare(test_table_compare),
    .test_expect       (test_expect),
    .compare_addr      (bist_compare_addr),
    .compare_step      (bist_compare_step),
    .march_end         (bist_march_end),
    .test_end          (bist_test_end)
  );

  // input registers
  logic [CL_WORDS-1:0]           cl_valid_q;
  logic [CL_WORDS*CL_USED_W-1:0] cl_word_q;
  logic                          cl_first_q;
  logic [VX_WORDS-1:0]           vx_valid_q;
  logic [VX_WORDS*Z_W-1:0]       vx_z_q;
  logic [VX_WORDS*T_W-1:0]       vx_t_q;
  logic                          vx_first_q;

  in_stage u_in_stage (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .cl_valid  (cl_valid),
    .cl_data   (cl_data),
    .cl_first  (cl_first),
    .vx_valid  (vx_valid),
    .vx_data   (vx_data),
    .vx_first  (vx_first),
    .cl_valid_q(cl_valid_q),
    .cl_word_q (cl_word_q),
    .cl_first_q(cl_first_q),
    .vx_valid_q(vx_valid_q),
    .vx_z_q    (vx_z_q),
    .vx_t_q    (vx_t_q),
    .vx_first_q(vx_first_q)
  );

  // framing and schedule
  logic                   cl_restart;
  logic                   bank_write;
  logic [BANK_ADDR_W-1:0] bank_write_addr;
  logic                   bank_read;
  logic                   bank_read_valid;
  logic [BANK_ADDR_W-1:0] bank_read_addr;
  logic                   table_access_slot;
  logic                   scrub_slot;
  logic                   port_phase;
  logic                   photon_load;
  logic                   tile_vx_first;
  logic                   side_valid;
  logic [XING_W-1:0]      side_xing;
  logic [STATUS_W-1:0]    side_status;
  logic [N_LANES-1:0]     side_lane_valid;

  logic [N_LANES-1:0]       photon_valid;
  logic [TCL_W*N_LANES-1:0] photon_tcl;
  logic [R2_W*N_LANES-1:0]  photon_r2;
  logic [Z_W*N_LANES-1:0]   photon_zcell;
  logic [Z_W*N_LANES-1:0]   photon_zpnt;
  logic [N_LANES-1:0]       photon_bank_corr;
  logic [N_LANES-1:0]       photon_bank_uncorr;
  logic [N_LANES-1:0]       photon_table_corr;
  logic [N_LANES-1:0]       photon_table_uncorr;
  logic [N_LANES-1:0]       scrub_corr;
  logic [N_LANES-1:0]       scrub_uncorr;

  xing_ctrl u_xing_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (test_enable),
    .cl_first_q         (cl_first_q),
    .vx_first_q         (vx_first_q),
    .cfg_run            (cfg_run),
    .cfg_scrub          (cfg_scrub),
    .cfg_d              (cfg_d),
    .bist_run           (bist_run),
    .cl_restart         (cl_restart),
    .bank_write         (bank_write),
    .bank_write_addr    (bank_write_addr),
    .bank_read          (bank_read),
    .bank_read_valid    (bank_read_valid),
    .bank_read_addr     (bank_read_addr),
    .table_access_slot  (table_access_slot),
    .scrub_slot         (scrub_slot),
    .port_phase         (port_phase),
    .photon_load        (photon_load),
    .photon_valid       (photon_valid),
    .photon_bank_corr   (photon_bank_corr),
    .photon_bank_uncorr (photon_bank_uncorr),
    .photon_table_corr  (photon_table_corr),
    .photon_table_uncorr(photon_table_uncorr),
    .scrub_corr         (scrub_corr),
    .scrub_uncorr       (scrub_uncorr),
    .tile_vx_first      (tile_vx_first),
    .side_valid         (side_valid),
    .side_xing          (side_xing),
    .side_status        (side_status),
    .side_lane_valid    (side_lane_valid),
    .ev_cl_disagree     (ev_cl_disagree),
    .ev_vx_disagree     (ev_vx_disagree),
    .ev_cl_realign      (ev_cl_realign),
    .ev_vx_realign      (ev_vx_realign),
    .ev_corr_n          (ev_corr_n),
    .ev_uncorr_n        (ev_uncorr_n)
  );

  // cluster merge
  logic [N_LANES-1:0]           merged_valid;
  logic [N_LANES*CL_USED_W-1:0] merged_word;

  merge u_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .cl_valid_q  (cl_valid_q),
    .cl_word_q   (cl_word_q),
    .restart     (cl_restart),
    .merged_valid(merged_valid),
    .merged_word (merged_word)
  );

  // lane memories
  logic [N_LANES-1:0]    lane_tbl_done;
  logic [ECC_CODE_W-1:0] lane_tbl_rdata [N_LANES];

  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    lane_mem u_lane_mem (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .test_enable        (test_enable),
      .bank_write         (bank_write),
      .bank_write_addr    (bank_write_addr),
      .write_valid        (merged_valid[l]),
      .write_word         (merged_word[CL_USED_W*l +: CL_USED_W]),
      .bank_read          (bank_read),
      .bank_read_valid    (bank_read_valid),
      .bank_read_addr     (bank_read_addr),
      .table_access_slot  (table_access_slot),
      .scrub_slot         (scrub_slot),
      .port_phase         (port_phase),
      .tbl_req            (tbl_req & (tbl_lane == 2'(l))),
      .tbl_op             (tbl_op),
      .tbl_addr           (tbl_addr),
      .tbl_wdata          (tbl_wdata),
      .tbl_done           (lane_tbl_done[l]),
      .tbl_rdata          (lane_tbl_rdata[l]),
      .photon_valid       (photon_valid[l]),
      .photon_tcl         (photon_tcl[TCL_W*l +: TCL_W]),
      .photon_r2          (photon_r2[R2_W*l +: R2_W]),
      .photon_zcell       (photon_zcell[Z_W*l +: Z_W]),
      .photon_zpnt        (photon_zpnt[Z_W*l +: Z_W]),
      .photon_bank_corr   (photon_bank_corr[l]),
      .photon_bank_uncorr (photon_bank_uncorr[l]),
      .photon_table_corr  (photon_table_corr[l]),
      .photon_table_uncorr(photon_table_uncorr[l]),
      .scrub_corr         (scrub_corr[l]),
      .scrub_uncorr       (scrub_uncorr[l]),
      .test_select        (test_select),
      .test_addr          (test_addr),
      .test_bank_men      (test_bank_men),
      .test_bank_wen      (test_bank_wen),
      .test_bank_ren      (test_bank_ren),
      .test_table_men     (test_table_men),
      .test_table_wen     (test_table_wen),
      .test_table_ren     (test_table_ren),
      .test_polarity      (test_polarity),
      .test_bank_compare  (test_bank_compare),
      .test_table_compare (test_table_compare),
      .test_expect        (test_expect),
      .bank_mismatch      (bank_mismatch[l]),
      .table_mismatch     (table_mismatch[l])
    );
  end

  // table response of the lane that served the command
  always_comb begin
    tbl_rdata = '0;
    for (int l = 0; l < N_LANES; l++) begin
      tbl_rdata = tbl_rdata | (lane_tbl_rdata[l] & {ECC_CODE_W{lane_tbl_done[l]}});
    end
  end

  assign tbl_done = |lane_tbl_done;

  // broadcast
  logic [N_LANES-1:0]       bc_valid;
  logic [TCL_W*N_LANES-1:0] bc_tcl;
  logic [R2_W*N_LANES-1:0]  bc_r2;
  logic [Z_W*N_LANES-1:0]   bc_zcell;
  logic [Z_W*N_LANES-1:0]   bc_zpnt;

  bcast u_bcast (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .photon_load  (photon_load),
    .photon_valid (photon_valid),
    .photon_tcl   (photon_tcl),
    .photon_r2    (photon_r2),
    .photon_zcell (photon_zcell),
    .photon_zpnt  (photon_zpnt),
    .bc_valid     (bc_valid),
    .bc_tcl       (bc_tcl),
    .bc_r2        (bc_r2),
    .bc_zcell     (bc_zcell),
    .bc_zpnt      (bc_zpnt)
  );

  // evaluator tiles
  logic [N_TILES-1:0]                 pr_valid;
  logic [N_TILES*N_LANES-1:0]         pr_hit;
  logic [N_TILES*N_LANES*CHI2_W-1:0]  pr_chi2;
  logic [N_TILES*N_LANES*SLOT_W-1:0]  pr_slot;
  logic [N_TILES*N_LANES*RESID_W-1:0] pr_resid;

  tof3_tile u_tile0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[0]),
    .scan_out (scan_out[0]),
    .bc_valid (bc_valid),
    .bc_tcl   (bc_tcl),
    .bc_r2    (bc_r2),
    .bc_zcell (bc_zcell),
    .bc_zpnt  (bc_zpnt),
    .vx_first (tile_vx_first),
    .vx_valid (vx_valid_q[0]),
    .vx_z     (vx_z_q[Z_W*0 +: Z_W]),
    .vx_t     (vx_t_q[T_W*0 +: T_W]),
    .cf_wt    (cfg_wt),
    .cf_wz    (cfg_wz),
    .cf_shift (cfg_shift),
    .pr_valid (pr_valid[0]),
    .pr_hit   (pr_hit[N_LANES*0 +: N_LANES]),
    .pr_chi2  (pr_chi2[N_LANES*CHI2_W*0 +: N_LANES*CHI2_W]),
    .pr_slot  (pr_slot[N_LANES*SLOT_W*0 +: N_LANES*SLOT_W]),
    .pr_resid (pr_resid[N_LANES*RESID_W*0 +: N_LANES*RESID_W])
  );

  tof3_tile u_tile1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[1]),
    .scan_out (scan_out[1]),
    .bc_valid (bc_valid),
    .bc_tcl   (bc_tcl),
    .bc_r2    (bc_r2),
    .bc_zcell (bc_zcell),
    .bc_zpnt  (bc_zpnt),
    .vx_first (tile_vx_first),
    .vx_valid (vx_valid_q[1]),
    .vx_z     (vx_z_q[Z_W*1 +: Z_W]),
    .vx_t     (vx_t_q[T_W*1 +: T_W]),
    .cf_wt    (cfg_wt),
    .cf_wz    (cfg_wz),
    .cf_shift (cfg_shift),
    .pr_valid (pr_valid[1]),
    .pr_hit   (pr_hit[N_LANES*1 +: N_LANES]),
    .pr_chi2  (pr_chi2[N_LANES*CHI2_W*1 +: N_LANES*CHI2_W]),
    .pr_slot  (pr_slot[N_LANES*SLOT_W*1 +: N_LANES*SLOT_W]),
    .pr_resid (pr_resid[N_LANES*RESID_W*1 +: N_LANES*RESID_W])
  );

  tof3_tile u_tile2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[2]),
    .scan_out (scan_out[2]),
    .bc_valid (bc_valid),
    .bc_tcl   (bc_tcl),
    .bc_r2    (bc_r2),
    .bc_zcell (bc_zcell),
    .bc_zpnt  (bc_zpnt),
    .vx_first (tile_vx_first),
    .vx_valid (vx_valid_q[2]),
    .vx_z     (vx_z_q[Z_W*2 +: Z_W]),
    .vx_t     (vx_t_q[T_W*2 +: T_W]),
    .cf_wt    (cfg_wt),
    .cf_wz    (cfg_wz),
    .cf_shift (cfg_shift),
    .pr_valid (pr_valid[2]),
    .pr_hit   (pr_hit[N_LANES*2 +: N_LANES]),
    .pr_chi2  (pr_chi2[N_LANES*CHI2_W*2 +: N_LANES*CHI2_W]),
    .pr_slot  (pr_slot[N_LANES*SLOT_W*2 +: N_LANES*SLOT_W]),
    .pr_resid (pr_resid[N_LANES*RESID_W*2 +: N_LANES*RESID_W])
  );

  tof3_tile u_tile3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in[3]),
    .scan_out (scan_out[3]),
    .bc_valid (bc_valid),
    .bc_tcl   (bc_tcl),
    .bc_r2    (bc_r2),
    .bc_zcell (bc_zcell),
    .bc_zpnt  (bc_zpnt),
    .vx_first (tile_vx_first),
    .vx_valid (vx_valid_q[3]),
    .vx_z     (vx_z_q[Z_W*3 +: Z_W]),
    .vx_t     (vx_t_q[T_W*3 +: T_W]),
    .cf_wt    (cfg_wt),
    .cf_wz    (cfg_wz),
    .cf_shift (cfg_shift),
    .pr_valid (pr_valid[3]),
    .pr_hit   (pr_hit[N_LANES*3 +: N_LANES]),
    .pr_chi2  (pr_chi2[N_LANES*CHI2_W*3 +: N_LANES*CHI2_W]),
    .pr_slot  (pr_slot[N_LANES*SLOT_W*3 +: N_LANES*SLOT_W]),
    .pr_resid (pr_resid[N_LANES*RESID_W*3 +: N_LANES*RESID_W])
  );

  assign scan_out[SCAN_CHAINS-1] = 1'b0;

  // reduction and output register
  logic             result_valid;
  logic [RES_W-1:0] result_data;

  reduce u_reduce (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .pr_valid       (pr_valid),
    .pr_hit         (pr_hit),
    .pr_chi2        (pr_chi2),
    .pr_slot        (pr_slot),
    .pr_resid       (pr_resid),
    .side_valid     (side_valid),
    .side_xing      (side_xing),
    .side_status    (side_status),
    .side_lane_valid(side_lane_valid),
    .cfg_thr_chi2   (cfg_thr_chi2),
    .cfg_thr_dt     (cfg_thr_dt),
    .result_valid   (result_valid),
    .result_data    (result_data)
  );

  out_stage #(
    .DELAYED_VETO(DELAYED_VETO)
  ) u_out_stage (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .result_valid(result_valid),
    .result_data (result_data),
    .cfg_veto    (cfg_veto),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

endmodule
