// Bench of the evaluator tile alone, checking its partial results in every cycle
`timescale 1ns/1ps

module tof3_tile_tb;
  import tof_pkg::*;
  import tof_ref_pkg::*;

  localparam int LOAD_DELAY = 14;
  localparam int PHOTON_W = TCL_W + R2_W + 2 * Z_W;

  logic                       clk;
  logic                       rst_n;
  logic [N_LANES-1:0]         bc_valid;
  logic [TCL_W*N_LANES-1:0]   bc_tcl;
  logic [R2_W*N_LANES-1:0]    bc_r2;
  logic [Z_W*N_LANES-1:0]     bc_zcell;
  logic [Z_W*N_LANES-1:0]     bc_zpnt;
  logic                       vx_first;
  logic                       vx_valid;
  logic [Z_W-1:0]             vx_z;
  logic [T_W-1:0]             vx_t;
  logic [W_W-1:0]             cf_wt;
  logic [W_W-1:0]             cf_wz;
  logic [SHIFT_W-1:0]         cf_shift;
  logic                       pr_valid;
  logic [N_LANES-1:0]         pr_hit;
  logic [CHI2_W*N_LANES-1:0]  pr_chi2;
  logic [SLOT_W*N_LANES-1:0]  pr_slot;
  logic [RESID_W*N_LANES-1:0] pr_resid;
  logic                       scan_out;

  tof3_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .test_mode(1'b0),
    .scan_in  (1'b0),
    .scan_out (scan_out),
    .bc_valid (bc_valid),
    .bc_tcl   (bc_tcl),
    .bc_r2    (bc_r2),
    .bc_zcell (bc_zcell),
    .bc_zpnt  (bc_zpnt),
    .vx_first (vx_first),
    .vx_valid (vx_valid),
    .vx_z     (vx_z),
    .vx_t     (vx_t),
    .cf_wt    (cf_wt),
    .cf_wz    (cf_wz),
    .cf_shift (cf_shift),
    .pr_valid (pr_valid),
    .pr_hit   (pr_hit),
    .pr_chi2  (pr_chi2),
    .pr_slot  (pr_slot),
    .pr_resid (pr_resid)
  );

  // partial results of one crossing
  typedef struct {
    longint                     load;
    bit [N_LANES-1:0]           hit;
    bit [CHI2_W*N_LANES-1:0]    chi2;
    bit [SLOT_W*N_LANES-1:0]    slot;
    bit [RESID_W*N_LANES-1:0]   resid;
  } partial_t;

  partial_t in_flight[$];
  partial_t shown;
  partial_t reset_value;
  bit       loaded_now;

  longint cycle;
  int     errors;
  int     checked;
  int     loads;
  int     ties;
  real    period_ns;
  prng    random;
  settings_t setting;

  function void fail(string message);
    errors++;
    if (errors <= 30)
      $display("[%0t] cycle %0d ERROR %s", $time, cycle, message);
  endfunction

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.316;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog expired at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

  // reference of one crossing: the earlier slot wins a tie, a valid slot beats none
  function partial_t reference(bit [N_LANES-1:0] photon_valid, bit [PHOTON_W-1:0] photon[N_LANES],
                               bit slot_valid[3], bit [Z_W-1:0] slot_z[3], bit [T_W-1:0] slot_t[3]);
    partial_t r;
    photon_t p;
    longint dt;
    longint chi2;
    longint best_chi2;
    longint residual;
    int best_slot;
    int tied;
    for (int l = 0; l < N_LANES; l++) begin
      p.valid = photon_valid[l];
      p.tcl = longint'($signed(photon[l][TCL_W-1:0]));
      p.r2 = longint'(photon[l][TCL_W +: R2_W]);
      p.zcell = longint'($signed(photon[l][TCL_W + R2_W +: Z_W]));
      p.zpnt = longint'($signed(photon[l][TCL_W + R2_W + Z_W +: Z_W]));
      best_slot = 3;
      best_chi2 = 65535;
      residual = -8192;
      tied = 0;
      for (int s = 0; s < 3; s++) begin
        if (!(photon_valid[l] && slot_valid[s]))
          continue;
        hypothesis(p, longint'($signed(slot_z[s])), longint'($signed(slot_t[s])), setting, dt, chi2);
        if (s == 0)
          residual = (dt > 8191) ? 8191 : (dt < -8191) ? -8191 : dt;
        if (best_slot != 3 && chi2 == best_chi2)
          tied = 1;
        if (best_slot == 3 || chi2 < best_chi2) begin
          best_slot = s;
          best_chi2 = chi2;
        end
      end
      ties += tied;
      r.hit[l] = (best_slot != 3);
      r.chi2[CHI2_W*l +: CHI2_W] = CHI2_W'(best_chi2);
      r.slot[SLOT_W*l +: SLOT_W] = SLOT_W'(best_slot);
      r.resid[RESID_W*l +: RESID_W] = RESID_W'(residual);
    end
    return r;
  endfunction

  // Outputs are checked at every falling edge after the first rising one,
  // against the last crossing loaded.
  always @(negedge clk)
    if (cycle > 0) begin
      loaded_now = 1'b0;
      if (rst_n === 1'b1) begin
        while (in_flight.size() > 0 && in_flight[0].load <= cycle) begin
          if (in_flight[0].load == cycle) begin
            shown = in_flight[0];
            loaded_now = 1'b1;
            loads++;
          end else
            fail("a crossing passed its load cycle");
          void'(in_flight.pop_front());
        end
      end
      check_outputs(loaded_now, "");
    end

  function void check_outputs(bit valid_expected, string what);
    checked++;
    if (pr_valid !== valid_expected)
      fail($sformatf("%spr_valid %b, expected %b", what, pr_valid, valid_expected));
    if (pr_hit !== shown.hit || pr_chi2 !== shown.chi2 || pr_slot !== shown.slot || pr_resid !== shown.resid)
      fail($sformatf("%shit %b chi2 %h slot %b resid %h, expected hit %b chi2 %h slot %b resid %h", what,
                     pr_hit, pr_chi2, pr_slot, pr_resid, shown.hit, shown.chi2, shown.slot, shown.resid));
    if (scan_out !== 1'b0)
      fail("scan_out not 0");
  endfunction

  // inputs of idle cycles, which the tile must ignore
  task drive_idle();
    vx_first = 1'b0;
    vx_valid = random.chance(50);
    vx_z = Z_W'(random.next());
    vx_t = T_W'(random.next());
    bc_valid = N_LANES'(random.next());
    for (int l = 0; l < N_LANES; l++) begin
      bc_tcl[TCL_W*l +: TCL_W] = TCL_W'(random.next());
      bc_r2[R2_W*l +: R2_W] = R2_W'(random.next());
      bc_zcell[Z_W*l +: Z_W] = Z_W'(random.next());
      bc_zpnt[Z_W*l +: Z_W] = Z_W'(random.next());
    end
  endtask

  // One crossing of three slots, driven after the falling edges. pattern -1
  // draws vertices from a short list so that equal chi2 values are common.
  task crossing(int pattern);
    bit [N_LANES-1:0] photon_valid;
    bit [PHOTON_W-1:0] photon[N_LANES];
    bit slot_valid[3];
    bit [Z_W-1:0] slot_z[3];
    bit [T_W-1:0] slot_t[3];
    bit [Z_W-1:0] pool_z[4];
    bit [T_W-1:0] pool_t[4];
    partial_t r;

    // one draw a statement, so that every simulator takes the same sequence
    for (int l = 0; l < N_LANES; l++) begin
      photon_valid[l] = random.chance(90);
      photon[l][TCL_W-1:0] = TCL_W'(random.range(-500, 600));
      photon[l][TCL_W +: R2_W] = R2_W'(random.range(0, 131071));
      photon[l][TCL_W + R2_W +: Z_W] = Z_W'(random.range(-300, 300));
      photon[l][TCL_W + R2_W + Z_W +: Z_W] = Z_W'(random.range(-400, 400));
    end
    for (int i = 0; i < 4; i++) begin
      pool_z[i] = Z_W'(random.range(-300, 300));
      pool_t[i] = T_W'(random.range(-300, 300));
    end
    for (int s = 0; s < 3; s++) begin
      slot_valid[s] = random.chance(85);
      slot_z[s] = pool_z[random.range(0, 3)];
      slot_t[s] = pool_t[random.range(0, 3)];
    end
    case (pattern)
      0: begin
        // one vertex in every slot
        slot_valid = '{1'b1, 1'b1, 1'b1};
        slot_z = '{pool_z[0], pool_z[0], pool_z[0]};
        slot_t = '{pool_t[0], pool_t[0], pool_t[0]};
      end
      1: begin
        // slot 0 invalid, slots 1 and 2 equal
        slot_valid = '{1'b0, 1'b1, 1'b1};
        slot_z = '{pool_z[1], pool_z[2], pool_z[2]};
        slot_t = '{pool_t[1], pool_t[2], pool_t[2]};
      end
      2: begin
        // slot 2 alone
        slot_valid = '{1'b0, 1'b0, 1'b1};
      end
      3: begin
        // no valid slot
        slot_valid = '{1'b0, 1'b0, 1'b0};
      end
      4: begin
        // far vertices, chi2 saturated in every slot
        slot_valid = '{1'b1, 1'b1, 1'b1};
        slot_z = '{14'h1fff, 14'h2000, 14'h1fff};
        slot_t = '{14'h2000, 14'h1fff, 14'h2000};
      end
      5: begin
        // slots 0 and 2 equal, slot 1 different
        slot_valid = '{1'b1, 1'b1, 1'b1};
        slot_z = '{pool_z[3], pool_z[1], pool_z[3]};
        slot_t = '{pool_t[3], pool_t[1], pool_t[3]};
      end
      default: ;
    endcase

    r = reference(photon_valid, photon, slot_valid, slot_z, slot_t);
    r.load = cycle + 1 + LOAD_DELAY;
    in_flight.push_back(r);

    for (int s = 0; s < 3; s++) begin
      vx_first = (s == 0);
      vx_valid = slot_valid[s];
      vx_z = slot_z[s];
      vx_t = slot_t[s];
      if (s == 0) begin
        bc_valid = photon_valid;
        for (int l = 0; l < N_LANES; l++) begin
          bc_tcl[TCL_W*l +: TCL_W] = photon[l][TCL_W-1:0];
          bc_r2[R2_W*l +: R2_W] = photon[l][TCL_W +: R2_W];
          bc_zcell[Z_W*l +: Z_W] = photon[l][TCL_W + R2_W +: Z_W];
          bc_zpnt[Z_W*l +: Z_W] = photon[l][TCL_W + R2_W + Z_W +: Z_W];
        end
      end else begin
        // the photon is held only in the cycle of vx_first
        bc_valid = N_LANES'(random.next());
        for (int l = 0; l < N_LANES; l++) begin
          bc_tcl[TCL_W*l +: TCL_W] = TCL_W'(random.next());
          bc_zcell[Z_W*l +: Z_W] = Z_W'(random.next());
        end
      end
      @(negedge clk);
    end
  endtask

  task set_weights(bit [7:0] wt, bit [7:0] wz, bit [4:0] shift);
    // no crossing may be in flight across a change
    drive_idle();
    repeat (LOAD_DELAY + 2) @(negedge clk);
    cf_wt = wt;
    cf_wz = wz;
    cf_shift = shift;
    setting.wt = wt;
    setting.wz = wz;
    setting.shift = shift;
    repeat (2) @(negedge clk);
  endtask

  // Reset asserted in the middle of the cycle in which pr_valid is high. Every
  // output must take its reset value at once, before the next clock edge.
  task reset_during_valid();
    crossing(-1);
    drive_idle();
    while (!(in_flight.size() > 0 && in_flight[0].load == cycle + 1))
      @(negedge clk);
    @(negedge clk);
    #(period_ns / 8.0);
    if (pr_valid !== 1'b1)
      fail("no pr_valid before the reset");
    rst_n = 1'b0;
    #(period_ns / 8.0);
    in_flight.delete();
    shown = reset_value;
    check_outputs(1'b0, "at reset: ");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    int seed;
    errors = 0;
    checked = 0;
    loads = 0;
    ties = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(64'h7e11_0000_0000_0000 + seed);
    setting = reset_settings();
    reset_value.hit = '0;
    reset_value.chi2 = '1;
    reset_value.slot = '1;
    reset_value.resid = {(N_LANES){1'b1, {(RESID_W - 1){1'b0}}}};
    shown = reset_value;
    $display("tile bench, seed %0d, clk period %0.3f ns", seed, period_ns);

    // power-up
    rst_n = 1'b0;
    cf_wt = 8'd1;
    cf_wz = 8'd1;
    cf_shift = 5'd0;
    drive_idle();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    set_weights(8'd16, 8'd2, 5'd4);

    // directed patterns, then crossings back to back and with gaps
    for (int pattern = 0; pattern < 6; pattern++)
      repeat (4) crossing(pattern);
    for (int i = 0; i < 300; i++) begin
      crossing(random.chance(20) ? random.range(0, 5) : -1);
      if (random.chance(10)) begin
        drive_idle();
        repeat (random.range(1, 5)) @(negedge clk);
      end
    end
    set_weights(8'd200, 8'd255, 5'd10);
    for (int i = 0; i < 200; i++)
      crossing(random.chance(20) ? random.range(0, 5) : -1);

    // reset in the cycle of pr_valid, twice
    reset_during_valid();
    for (int i = 0; i < 20; i++)
      crossing(-1);
    reset_during_valid();
    set_weights(8'd1, 8'd0, 5'd0);
    for (int i = 0; i < 100; i++)
      crossing(random.chance(30) ? random.range(0, 5) : -1);

    drive_idle();
    repeat (LOAD_DELAY + 4) @(negedge clk);
    if (in_flight.size() != 0)
      fail($sformatf("%0d crossings never loaded", in_flight.size()));
    if (ties == 0)
      fail("no tie was tested");
    $display("%0d crossings loaded, %0d lanes with a tie, outputs checked in %0d cycles", loads, ties, checked);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
