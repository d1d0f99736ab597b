// Lane table accesses formed at the clk edge where the core reset's clear arrives
module lane_reset_tear_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tof_pkg::*;

  localparam realtime CLK_PERIOD = 8.316ns;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 6;
  localparam int DONE_TIMEOUT = 40;
  localparam int WAIT_TIMEOUT = 60;
  localparam int SEED = 28117;
  localparam int SHOWN_ERRORS = 40;

  localparam logic [REG_ADDR_W-1:0] ADDR_CTRL = 8'h01;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_SEL = 8'h10;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_ADDR = 8'h11;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_DATA0 = 8'h12;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_DATA1 = 8'h13;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_CMD = 8'h14;
  localparam logic [REG_DATA_W-1:0] CMD_WRITE = 32'd1;
  localparam logic [REG_DATA_W-1:0] CMD_RAW = 32'd2;
  localparam logic [REG_DATA_W-1:0] CMD_READ = 32'd4;
  localparam logic [REG_DATA_W-1:0] CTRL_SCRUB = 32'd2;

  localparam logic [TABLE_ADDR_W-1:0] ENTRY_A = 9'h0A5;
  localparam logic [TABLE_ADDR_W-1:0] ENTRY_B = 9'h10A;
  localparam int SCRUB_ENTRIES = 4;

  // cycles from a command's core_req to its table slot, by the cluster phase of that cycle
  localparam int SLOT_CYCLES [3] = '{2, 4, 3};

  typedef enum int {READ_BACK, WRITE, RAW_WRITE, WRITE_BACK} scenario_t;
  localparam int SCENARIOS = 4;
  localparam string SCENARIO_NAMES [SCENARIOS] = '{"read back", "write", "raw write", "scrub write-back"};

  typedef enum int {SLOW, FAST, RANDOM} delay_set_t;
  localparam int SETS = 3;
  localparam string SET_NAMES [SETS] = '{"slow", "fast", "random"};

  // clear groups, group 0 being the rest of the unit behind its rst_n port
  localparam int PORT = 0;
  localparam int FILE_GROUPS = 6;
  localparam int REQUEST = 1;
  localparam int OPERATION = 2;
  localparam int FIRST_COPY = 3;
  localparam int LANE_GROUPS = 7;
  localparam int PENDING = 1;
  localparam int LOOKUP = 2;
  localparam int ACCESS = 3;
  localparam int SCRUB_READ = 4;
  localparam int SCRUB_ADDRESS = 5;
  localparam int SCRUB_FLAG = 6;
  localparam string LANE_GROUP_NAMES [LANE_GROUPS] = '{"rest", "access_pending", "lookup", "access", "scrub read",
                                                       "scrub address", "write-back flag"};

  // clear delays from the pin fall in ps, lowest and highest of each set
  // The corners are those of the routed top of release 2.8. At the slow corner the clear reaches
  // lane 0's table_wen D through tbl_op[1] of the register file after 6.04 to 6.62 ns and through
  // access_pending after 7.00 to 7.64 ns, and table_men D through access_pending after 7.71 to
  // 8.02 ns. Every group of the register file takes its range, access_pending its own, and the
  // crossing control and the lanes' other groups the whole range of the lane.
  localparam int FILE_PS [SETS][2] = '{'{6040, 6620}, '{1500, 1900}, '{0, 8000}};
  localparam int PENDING_PS [SETS][2] = '{'{7000, 7640}, '{1950, 2100}, '{0, 8000}};
  localparam int LANE_PS [SETS][2] = '{'{7000, 8020}, '{1950, 2100}, '{0, 8000}};

  // pin falls 20 ps apart, from 0.4 ns before the latest clear can reach E to 0.4 ns after the earliest
  localparam int STEP_PS = 20;
  localparam int MARGIN_PS = 400;

  logic clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // cluster frames, a first word every third cycle
  logic [1:0] frame_cycle = '0;
  logic       cl_first_q;

  always @(posedge clk) frame_cycle <= (frame_cycle == 2'd2) ? 2'd0 : frame_cycle + 2'd1;

  assign cl_first_q = frame_cycle == 2'd0;

  // core reset distribution
  // Each fall is a transport delay from the pin. The rises come together, as the synchronized
  // release reaches every unit in the same cycle.
  logic pin_rst_n = 1'b0;
  int   file_ps [FILE_GROUPS];
  int   xing_ps;
  int   lane_ps [N_LANES][LANE_GROUPS];
  logic file_clear_n [FILE_GROUPS] = '{default: 1'b0};
  logic xing_clear_n = 1'b0;
  logic lane_clear_n [N_LANES][LANE_GROUPS] = '{default: '{default: 1'b0}};

  always @(negedge pin_rst_n) begin
    foreach (file_ps[g]) file_clear_n[g] <= #(file_ps[g] * 1ps) 1'b0;
    xing_clear_n <= #(xing_ps * 1ps) 1'b0;
    foreach (lane_ps[l, g]) lane_clear_n[l][g] <= #(lane_ps[l][g] * 1ps) 1'b0;
  end

  always @(posedge pin_rst_n) begin
    file_clear_n = '{default: 1'b1};
    xing_clear_n = 1'b1;
    lane_clear_n = '{default: '{default: 1'b1}};
  end

  // register file
  logic                    core_req = 1'b0;
  logic                    core_we = 1'b0;
  logic [REG_ADDR_W-1:0]   core_addr = '0;
  logic [REG_DATA_W-1:0]   core_wdata = '0;
  logic                    core_done;
  logic [REG_DATA_W-1:0]   core_rdata;

  logic                    cfg_run;
  logic                    cfg_scrub;
  logic                    cfg_veto;
  logic [BANK_ADDR_W-1:0]  cfg_d;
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
  logic [N_LANES-1:0]      bank_mismatch;
  logic [N_LANES-1:0]      table_mismatch;

  reg_file u_reg_file (
    .clk           (clk),
    .rst_n         (file_clear_n[PORT]),
    .test_enable   (1'b0),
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
    .cfg_wt        (),
    .cfg_wz        (),
    .cfg_shift     (),
    .cfg_thr_chi2  (),
    .cfg_thr_dt    (),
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
    .bist_test_end (1'b0),
    .bist_march_end(1'b0),
    .bank_mismatch (bank_mismatch),
    .table_mismatch(table_mismatch),
    .compare_addr  ('0),
    .compare_step  ('0)
  );

  // crossing control
  logic                   bank_write;
  logic [BANK_ADDR_W-1:0] bank_write_addr;
  logic                   bank_read;
  logic                   bank_read_valid;
  logic [BANK_ADDR_W-1:0] bank_read_addr;
  logic                   table_access_slot;
  logic                   scrub_slot;
  logic                   port_phase;
  logic [N_LANES-1:0]     photon_valid;
  logic [N_LANES-1:0]     photon_bank_corr;
  logic [N_LANES-1:0]     photon_bank_uncorr;
  logic [N_LANES-1:0]     photon_table_corr;
  logic [N_LANES-1:0]     photon_table_uncorr;
  logic [N_LANES-1:0]     scrub_corr;
  logic [N_LANES-1:0]     scrub_uncorr;

  xing_ctrl u_xing_ctrl (
    .clk                (clk),
    .rst_n              (xing_clear_n),
    .test_enable        (1'b0),
    .cl_first_q         (cl_first_q),
    .vx_first_q         (1'b0),
    .cfg_run            (cfg_run),
    .cfg_scrub          (cfg_scrub),
    .cfg_d              (cfg_d),
    .bist_run           (bist_run),
    .cl_restart         (),
    .bank_write         (bank_write),
    .bank_write_addr    (bank_write_addr),
    .bank_read          (bank_read),
    .bank_read_valid    (bank_read_valid),
    .bank_read_addr     (bank_read_addr),
    .table_access_slot  (table_access_slot),
    .scrub_slot         (scrub_slot),
`ifndef RELEASE_2_8
    .port_phase         (port_phase),
`endif
    .photon_load        (),
    .photon_valid       (photon_valid),
    .photon_bank_corr   (photon_bank_corr),
    .photon_bank_uncorr (photon_bank_uncorr),
    .photon_table_corr  (photon_table_corr),
    .photon_table_uncorr(photon_table_uncorr),
    .scrub_corr         (scrub_corr),
    .scrub_uncorr       (scrub_uncorr),
    .tile_vx_first      (),
    .side_valid         (),
    .side_xing          (),
    .side_status        (),
    .side_lane_valid    (),
    .ev_cl_disagree     (ev_cl_disagree),
    .ev_vx_disagree     (ev_vx_disagree),
    .ev_cl_realign      (ev_cl_realign),
    .ev_vx_realign      (ev_vx_realign),
    .ev_corr_n          (ev_corr_n),
    .ev_uncorr_n        (ev_uncorr_n)
  );

  // lane memories, wired as in tof3_top
  // The run enable stays 0, so the banks hold nothing and no lookup is formed.
  logic [N_LANES-1:0]    lane_tbl_done;
  logic [ECC_CODE_W-1:0] lane_tbl_rdata [N_LANES];

  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    lane_mem u_lane_mem (
      .clk                (clk),
      .rst_n              (lane_clear_n[l][PORT]),
      .test_enable        (1'b0),
      .bank_write         (bank_write),
      .bank_write_addr    (bank_write_addr),
      .write_valid        (1'b0),
      .write_word         ('0),
      .bank_read          (bank_read),
      .bank_read_valid    (bank_read_valid),
      .bank_read_addr     (bank_read_addr),
      .table_access_slot  (table_access_slot),
      .scrub_slot         (scrub_slot),
`ifndef RELEASE_2_8
      .port_phase         (port_phase),
`endif
      .tbl_req            (tbl_req & (tbl_lane == 2'(l))),
      .tbl_op             (tbl_op),
      .tbl_addr           (tbl_addr),
      .tbl_wdata          (tbl_wdata),
      .tbl_done           (lane_tbl_done[l]),
      .tbl_rdata          (lane_tbl_rdata[l]),
      .photon_valid       (photon_valid[l]),
      .photon_tcl         (),
      .photon_r2          (),
      .photon_zcell       (),
      .photon_zpnt        (),
      .photon_bank_corr   (photon_bank_corr[l]),
      .photon_bank_uncorr (photon_bank_uncorr[l]),
      .photon_table_corr  (photon_table_corr[l]),
      .photon_table_uncorr(photon_table_uncorr[l]),
      .scrub_corr         (scrub_corr[l]),
      .scrub_uncorr       (scrub_uncorr[l]),
      .test_select        (1'b0),
      .test_addr          ('0),
      .test_bank_men      (1'b0),
      .test_bank_wen      (1'b0),
      .test_bank_ren      (1'b0),
      .test_table_men     (1'b0),
      .test_table_wen     (1'b0),
      .test_table_ren     (1'b0),
      .test_polarity      (1'b0),
      .test_bank_compare  (1'b0),
      .test_table_compare (1'b0),
      .test_expect        (1'b0),
      .bank_mismatch      (bank_mismatch[l]),
      .table_mismatch     (table_mismatch[l])
    );
  end

  always_comb begin
    tbl_rdata = '0;
    for (int l = 0; l < N_LANES; l++) begin
      tbl_rdata = tbl_rdata | (lane_tbl_rdata[l] & {ECC_CODE_W{lane_tbl_done[l]}});
    end
  end

  assign tbl_done = |lane_tbl_done;

  // clears of the flop groups
  // A group is forced to its reset value when its clear arrives and released when the reset
  // rises, and a unit's rst_n port falls with its latest group and clears the rest of the unit.
  // In the register file tbl_req, the table operation and each copy of the map are groups, and
  // in each lane every register that takes part in forming a table access. What is not
  // modelled: a flop's clear reaches all of its destinations at once, so access_pending reaches
  // table_wen D and table_men D together, a register clears as a whole and never bit by bit,
  // and the crossing control clears at one time, since its phase copies can only fall to 0 and
  // so only drop a slot.
  always @(negedge file_clear_n[REQUEST]) force u_reg_file.tbl_req = 1'b0;
  always @(posedge file_clear_n[REQUEST]) release u_reg_file.tbl_req;

`ifdef RELEASE_2_8
  always @(negedge file_clear_n[OPERATION]) force u_reg_file.tbl_op = 2'd1;
  always @(posedge file_clear_n[OPERATION]) release u_reg_file.tbl_op;
`else
  always @(negedge file_clear_n[OPERATION]) force u_reg_file.table_op = 2'd1;
  always @(posedge file_clear_n[OPERATION]) release u_reg_file.table_op;
`endif

  for (genvar c = 0; c < 3; c++) begin : g_copy_clear
    always @(negedge file_clear_n[FIRST_COPY + c]) force u_reg_file.copy[c] = u_reg_file.REGS_RESET;
    always @(posedge file_clear_n[FIRST_COPY + c]) release u_reg_file.copy[c];
  end

  for (genvar l = 0; l < N_LANES; l++) begin : g_lane_clear
    always @(negedge lane_clear_n[l][PENDING]) force g_lane[l].u_lane_mem.access_pending = 1'b0;
    always @(posedge lane_clear_n[l][PENDING]) release g_lane[l].u_lane_mem.access_pending;

    always @(negedge lane_clear_n[l][LOOKUP]) begin
      force g_lane[l].u_lane_mem.read_live = '0;
      force g_lane[l].u_lane_mem.table_lookup = '0;
    end

    always @(posedge lane_clear_n[l][LOOKUP]) begin
      release g_lane[l].u_lane_mem.read_live;
      release g_lane[l].u_lane_mem.table_lookup;
    end

    always @(negedge lane_clear_n[l][ACCESS]) force g_lane[l].u_lane_mem.table_access = '0;
    always @(posedge lane_clear_n[l][ACCESS]) release g_lane[l].u_lane_mem.table_access;
    always @(negedge lane_clear_n[l][SCRUB_READ]) force g_lane[l].u_lane_mem.table_scrub = '0;
    always @(posedge lane_clear_n[l][SCRUB_READ]) release g_lane[l].u_lane_mem.table_scrub;
    always @(negedge lane_clear_n[l][SCRUB_ADDRESS]) force g_lane[l].u_lane_mem.scrub_addr = '0;
    always @(posedge lane_clear_n[l][SCRUB_ADDRESS]) release g_lane[l].u_lane_mem.scrub_addr;

`ifdef RELEASE_2_8
    always @(negedge lane_clear_n[l][SCRUB_FLAG]) force g_lane[l].u_lane_mem.scrub_cancel = 1'b0;
    always @(posedge lane_clear_n[l][SCRUB_FLAG]) release g_lane[l].u_lane_mem.scrub_cancel;
`else
    always @(negedge lane_clear_n[l][SCRUB_FLAG]) force g_lane[l].u_lane_mem.scrub_intact = 1'b0;
    always @(posedge lane_clear_n[l][SCRUB_FLAG]) release g_lane[l].u_lane_mem.scrub_intact;
`endif
  end

  // table arrays of the SRAM models
  logic [ECC_CODE_W-1:0] table_image [N_LANES][TABLE_DEPTH];
  logic [ECC_CODE_W-1:0] table_before [N_LANES][TABLE_DEPTH];
  event copy_tables;
  event load_tables;
  int   tables_done;

  for (genvar l = 0; l < N_LANES; l++) begin : g_table
    always @(copy_tables) begin
      table_image[l] = g_lane[l].u_lane_mem.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory;
      tables_done++;
    end

    always @(load_tables) begin
      g_lane[l].u_lane_mem.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory = table_image[l];
      tables_done++;
    end
  end

  task automatic copy_all();
    tables_done = 0;
    ->copy_tables;
    wait (tables_done == N_LANES);
  endtask

  task automatic load_all();
    tables_done = 0;
    ->load_tables;
    wait (tables_done == N_LANES);
  endtask

  // table SRAM accesses at the macros' pins
  typedef struct {
    realtime                 at;
    int                      lane;
    logic                    write;
    logic                    read;
    logic [TABLE_ADDR_W-1:0] address;
    logic [ECC_CODE_W-1:0]   word;
    bit                      unknown;
  } access_t;

  access_t accesses [$];
  bit      recording = 1'b0;

  for (genvar l = 0; l < N_LANES; l++) begin : g_watch
    logic                    men;
    logic                    wen;
    logic                    ren;
    logic [TABLE_ADDR_W-1:0] address;
    logic [ECC_CODE_W-1:0]   word;

    assign men = g_lane[l].u_lane_mem.u_table.men;
    assign wen = g_lane[l].u_lane_mem.u_table.wen;
    assign ren = g_lane[l].u_lane_mem.u_table.ren;
    assign address = g_lane[l].u_lane_mem.u_table.addr;
    assign word = g_lane[l].u_lane_mem.u_table.din;

    always @(posedge clk) begin
      if (recording && ($isunknown({men, wen, ren}) || (men && (wen || ren)))) begin
        accesses.push_back('{$realtime, l, wen, ren, address, word, $isunknown({men, wen, ren})});
      end
    end
  end

  // SECDED code as the interface gives it
  function automatic logic [ECC_CODE_W-1:0] encode(input logic [ECC_DATA_W-1:0] data);
    logic [ECC_CODE_W-1:0] code = '0;
    int index = 0;
    for (int position = 3; position < ECC_CODE_W; position++) begin
      if ((position & (position - 1)) != 0) code[position] = data[index++];
    end
    for (int k = 0; k < 6; k++) begin
      for (int position = 1; position < ECC_CODE_W; position++) begin
        if (((position >> k) & 1) && ((position & (position - 1)) != 0)) code[1 << k] ^= code[position];
      end
    end
    code[0] = ^code[ECC_CODE_W-1:1];
    return code;
  endfunction

  function automatic logic [ECC_DATA_W-1:0] random_data();
    return ECC_DATA_W'({$urandom, $urandom});
  endfunction

  int errors = 0;
  int shown_errors = SHOWN_ERRORS;

  function automatic void fail(input string message);
    if (errors < shown_errors) $display("%t: %s", $realtime, message);
    errors++;
  endfunction

  // register accesses at the core side
  task automatic core_write(input logic [REG_ADDR_W-1:0] address, input logic [REG_DATA_W-1:0] data);
    int waited = 0;
    @(negedge clk);
    core_req = 1'b1;
    core_we = 1'b1;
    core_addr = address;
    core_wdata = data;
    @(negedge clk);
    core_req = 1'b0;
    while (core_done !== 1'b1 && waited < DONE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (core_done !== 1'b1) fail($sformatf("no core_done for the write of 0x%08h to 0x%02h", data, address));
  endtask

  task automatic stage(input int lane, input logic [TABLE_ADDR_W-1:0] address, input logic [ECC_CODE_W-1:0] data);
    core_write(ADDR_TBL_SEL, lane);
    core_write(ADDR_TBL_ADDR, 32'(address));
    core_write(ADDR_TBL_DATA0, data[31:0]);
    core_write(ADDR_TBL_DATA1, data[63:32]);
  endtask

  // delays of one fall
  function automatic int draw(input int range [2]);
    return $urandom_range(range[1], range[0]);
  endfunction

  function automatic void draw_delays(input delay_set_t set);
    file_ps[PORT] = draw(FILE_PS[set]);
    for (int g = PORT + 1; g < FILE_GROUPS; g++) begin
      file_ps[g] = draw(FILE_PS[set]);
      if (file_ps[g] > file_ps[PORT]) file_ps[PORT] = file_ps[g];
    end
    xing_ps = draw(LANE_PS[set]);
    for (int l = 0; l < N_LANES; l++) begin
      lane_ps[l][PORT] = draw(LANE_PS[set]);
      for (int g = PORT + 1; g < LANE_GROUPS; g++) begin
        lane_ps[l][g] = draw(g == PENDING ? PENDING_PS[set] : LANE_PS[set]);
        if (lane_ps[l][g] > lane_ps[l][PORT]) lane_ps[l][PORT] = lane_ps[l][g];
      end
    end
  endfunction

  function automatic int earliest_ps();
    int earliest = xing_ps;
    foreach (file_ps[g]) if (file_ps[g] < earliest) earliest = file_ps[g];
    foreach (lane_ps[l, g]) if (lane_ps[l][g] < earliest) earliest = lane_ps[l][g];
    return earliest;
  endfunction

  function automatic int latest_ps();
    int latest = xing_ps;
    foreach (file_ps[g]) if (file_ps[g] > latest) latest = file_ps[g];
    foreach (lane_ps[l, g]) if (lane_ps[l][g] > latest) latest = lane_ps[l][g];
    return latest;
  endfunction

  function automatic string delays_text(input int lane);
    string text;
    text = $sformatf({"register file request %.3f ns, operation %.3f ns, copies %.3f, %.3f and %.3f ns, ",
                      "crossing control %.3f ns, lane %0d"}, file_ps[REQUEST] / 1000.0, file_ps[OPERATION] / 1000.0,
                     file_ps[FIRST_COPY] / 1000.0, file_ps[FIRST_COPY + 1] / 1000.0, file_ps[FIRST_COPY + 2] / 1000.0,
                     xing_ps / 1000.0, lane);
    for (int g = PORT + 1; g < LANE_GROUPS; g++) begin
      text = {text, $sformatf(" %s %.3f ns%s", LANE_GROUP_NAMES[g], lane_ps[lane][g] / 1000.0,
                              g < LANE_GROUPS - 1 ? "," : "")};
    end
    return text;
  endfunction

  // accesses asked for in a trial, and words worth naming in a report
  bit                      want_write [N_LANES];
  bit                      want_read [N_LANES];
  logic [TABLE_ADDR_W-1:0] want_address [N_LANES];
  logic [ECC_CODE_W-1:0]   want_word [N_LANES];
  string                   word_names [$];
  logic [ECC_CODE_W-1:0]   named_words [$];

  function automatic string known_word(input logic [ECC_CODE_W-1:0] word);
    if (word === '0) return " (zero)";
    foreach (named_words[i]) if (word === named_words[i]) return $sformatf(" (%s)", word_names[i]);
    return "";
  endfunction

  int tried [SCENARIOS][SETS];
  int split [SCENARIOS][SETS];
  int whole [SCENARIOS][SETS];
  int dropped [SCENARIOS][SETS];
  int wrong [SCENARIOS][SETS];

  // outcome of one trial from the accesses seen at the pins and the arrays after the reset
  // E + 1 is the edge at which the SRAM performs an access formed at E. Reads are judged only in
  // the command scenarios, since the scrub reads on by itself until its enable is cleared.
  function automatic void judge(input scenario_t scenario, input delay_set_t set, input int lane, input int offset_ps,
                                input realtime access_edge);
    realtime performed = access_edge + CLK_PERIOD;
    bit      made [N_LANES];
    bit      bad [N_LANES];
    string   when;

    when = $sformatf("%s, %s delays, fall %.3f ns from E", SCENARIO_NAMES[scenario], SET_NAMES[set],
                     offset_ps / 1000.0);
    foreach (made[l]) begin
      made[l] = 1'b0;
      bad[l] = 1'b0;
    end

    foreach (accesses[i]) begin
      access_t access = accesses[i];
      int      l = access.lane;
      bit      on_time = access.at > performed - 1ps && access.at < performed + 1ps;

      if (access.unknown) begin
        bad[l] = 1'b1;
        fail($sformatf("%s: lane %0d table enables unknown at %t", when, l, access.at));
      end else if (access.write) begin
        if (on_time && want_write[l] && !access.read && access.address === want_address[l]
            && access.word === want_word[l]) begin
          made[l] = 1'b1;
        end else begin
          bad[l] = 1'b1;
          fail($sformatf("%s: lane %0d wrote 0x%016h%s to 0x%03h at %t", when, l, access.word, known_word(access.word),
                         access.address, access.at));
        end
      end else if (scenario != WRITE_BACK) begin
        if (on_time && want_read[l] && access.address === want_address[l]) begin
          made[l] = 1'b1;
        end else begin
          bad[l] = 1'b1;
          fail($sformatf("%s: lane %0d read 0x%03h at %t", when, l, access.address, access.at));
        end
      end
    end

    foreach (table_image[l, address]) begin
      logic [ECC_CODE_W-1:0] found = table_image[l][address];
      bit asked = want_write[l] && address == want_address[l];
      if (found !== table_before[l][address] && !(asked && found === want_word[l])) begin
        bad[l] = 1'b1;
        fail($sformatf("%s: lane %0d 0x%03h holds 0x%016h%s, expected 0x%016h%s%s", when, l, address, found,
                       known_word(found), table_before[l][address], known_word(table_before[l][address]),
                       asked ? $sformatf(" or 0x%016h", want_word[l]) : ""));
      end
    end

    foreach (made[l]) begin
      if (made[l] && want_write[l] && table_image[l][want_address[l]] !== want_word[l]) begin
        bad[l] = 1'b1;
        fail($sformatf("%s: lane %0d wrote 0x%03h at E + 1 but holds 0x%016h there", when, l, want_address[l],
                       table_image[l][want_address[l]]));
      end
    end

    // one access per lane in a write-back, one in all for a command
    tried[scenario][set]++;
    if (offset_ps + earliest_ps() < 0 && offset_ps + latest_ps() > 0) split[scenario][set]++;
    for (int l = 0; l < N_LANES; l++) begin
      bit counted = scenario == WRITE_BACK || l == lane;
      bit is_bad = scenario == WRITE_BACK ? bad[l] : bad.or() != 0;
      if (!counted) continue;
      if (is_bad) begin
        wrong[scenario][set]++;
      end else if (made[l]) begin
        whole[scenario][set]++;
      end else begin
        dropped[scenario][set]++;
        if (offset_ps + earliest_ps() > 0) begin
          fail($sformatf("%s: lane %0d access dropped although every clear came after E (%s)", when, l,
                         delays_text(l)));
        end
      end
      if (is_bad && errors <= shown_errors) $display("%t: %s: delays %s", $realtime, when, delays_text(l));
    end
  endfunction

  function automatic bit scrub_reads(input int entry);
    return g_lane[0].u_lane_mem.scrub_read_now === 1'b1
           && g_lane[0].u_lane_mem.scrub_read_addr === TABLE_ADDR_W'(entry);
  endfunction

  // one table access with the pin falling OFFSET from E, the edge that forms it
  task automatic run_trial(input scenario_t scenario, input delay_set_t set, input int step, input int offset_ps);
    int lane = step % N_LANES;
    int phase = (step / N_LANES) % 3;
    int entry = 1 + step % SCRUB_ENTRIES;
    int waited = 0;
    logic [ECC_CODE_W-1:0] clean [N_LANES];
    logic [ECC_CODE_W-1:0] staged;
    logic [ECC_CODE_W-1:0] word_b;
    logic [TABLE_ADDR_W-1:0] address;
    logic [REG_DATA_W-1:0] command;
    realtime access_edge;
    realtime fall;

    foreach (want_write[l]) begin
      want_write[l] = 1'b0;
      want_read[l] = 1'b0;
    end
    word_names.delete();
    named_words.delete();
    draw_delays(set);

    case (scenario)
      // entries A and B loaded, the staging left with B's word and A's address
      READ_BACK: begin
        staged = {7'($urandom), random_data()};
        word_b = {7'($urandom), random_data()};
        stage(lane, ENTRY_A, staged);
        core_write(ADDR_TBL_CMD, CMD_WRITE);
        core_write(ADDR_TBL_ADDR, 32'(ENTRY_B));
        core_write(ADDR_TBL_DATA0, word_b[31:0]);
        core_write(ADDR_TBL_DATA1, word_b[63:32]);
        core_write(ADDR_TBL_CMD, CMD_WRITE);
        core_write(ADDR_TBL_ADDR, 32'(ENTRY_A));
        named_words = '{encode(staged[ECC_DATA_W-1:0]), encode(word_b[ECC_DATA_W-1:0])};
        word_names = '{"word A", "word B"};
        copy_all();
        if (table_image[lane][ENTRY_A] !== named_words[0] || table_image[lane][ENTRY_B] !== named_words[1]) begin
          fail($sformatf("lane %0d did not load A at 0x%03h and B at 0x%03h", lane, ENTRY_A, ENTRY_B));
        end
        want_read[lane] = 1'b1;
        want_address[lane] = ENTRY_A;
        command = CMD_READ;
      end

      // a new word for a random entry
      WRITE, RAW_WRITE: begin
        address = $urandom_range(TABLE_DEPTH - 1, 1);
        copy_all();
        do begin
          staged = {$urandom, $urandom};
          want_word[lane] = scenario == WRITE ? encode(staged[ECC_DATA_W-1:0]) : staged;
        end while (want_word[lane] === table_image[lane][address]);
        stage(lane, address, staged);
        want_write[lane] = 1'b1;
        want_address[lane] = address;
        named_words = '{want_word[lane]};
        word_names = '{"word asked for"};
        command = scenario == WRITE ? CMD_WRITE : CMD_RAW;
      end

      // a single-bit error at a low entry in every lane, which the scrub reaches in a few crossings
      default: begin
        copy_all();
        for (int l = 0; l < N_LANES; l++) begin
          clean[l] = encode(random_data());
          table_image[l][entry] = clean[l] ^ (64'd1 << $urandom_range(ECC_CODE_W - 1, 0));
          want_write[l] = 1'b1;
          want_address[l] = entry;
          want_word[l] = clean[l];
          named_words.push_back(clean[l]);
          word_names.push_back($sformatf("lane %0d corrected", l));
        end
        load_all();
      end
    endcase

    copy_all();
    table_before = table_image;
    accesses.delete();
    recording = 1'b1;

    // E from the command's cycle, or from the scrub read of the entry three cycles before E - 1
    if (scenario == WRITE_BACK) begin
      core_write(ADDR_CTRL, CTRL_SCRUB);
      while (!scrub_reads(entry) && waited < WAIT_TIMEOUT) begin
        @(negedge clk);
        waited++;
      end
      if (!scrub_reads(entry)) fail($sformatf("no scrub read of 0x%03h", entry));
      access_edge = $realtime + CLK_PERIOD / 2 + 3 * CLK_PERIOD;
    end else begin
      @(negedge clk);
      while (u_xing_ctrl.cl_phase_now !== 2'(phase) && waited < WAIT_TIMEOUT) begin
        @(negedge clk);
        waited++;
      end
      if (u_xing_ctrl.cl_phase_now !== 2'(phase)) fail("the cluster phase does not run");
      core_req = 1'b1;
      core_we = 1'b1;
      core_addr = ADDR_TBL_CMD;
      core_wdata = command;
      access_edge = $realtime + CLK_PERIOD / 2 + SLOT_CYCLES[phase] * CLK_PERIOD;
    end

    fall = access_edge + offset_ps * 1ps;
    fork
      begin
        @(negedge clk);
        core_req = 1'b0;
      end
      begin
        #(fall - $realtime);
        pin_rst_n = 1'b0;
      end
    join

    repeat (RESET_CYCLES) @(negedge clk);
    pin_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    recording = 1'b0;
    copy_all();
    judge(scenario, set, lane, offset_ps, access_edge);

    // Every word goes back to its value before the trial, so that a wrong write shows in the
    // next trial too, and the scrub's entry is made clean, so that the next scrub meets no
    // error before its own.
    table_image = table_before;
    if (scenario == WRITE_BACK) begin
      for (int l = 0; l < N_LANES; l++) table_image[l][entry] = clean[l];
    end
    load_all();
  endtask

  // random clean words in every table
  task automatic fill_tables();
    foreach (table_image[l, address]) table_image[l][address] = encode(random_data());
    load_all();
  endtask

  initial begin
    int seed;
    int step;
    int first_ps [SETS];
    int last_ps [SETS];
    int total [4];

    $timeformat(-9, 3, " ns", 12);
    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("shown=%d", shown_errors));
    process::self().srandom(seed);

    foreach (first_ps[set]) begin
      first_ps[set] = -(LANE_PS[set][1] + MARGIN_PS);
      last_ps[set] = -(FILE_PS[set][0] - MARGIN_PS);
    end

    // power-up reset
    draw_delays(SLOW);
    repeat (RESET_CYCLES) @(negedge clk);
    pin_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    // sweeps
    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      fill_tables();
      step = 0;
      for (int set = 0; set < SETS; set++) begin
        for (int offset_ps = first_ps[set]; offset_ps <= last_ps[set]; offset_ps += STEP_PS) begin
          run_trial(scenario_t'(scenario), delay_set_t'(set), step, offset_ps);
          step++;
        end
      end
    end

    // summary
    total = '{0, 0, 0, 0};
    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      for (int set = 0; set < SETS; set++) begin
        $display("%s", $sformatf({"sweep %s, %s: %0d fall times, %.3f to %.3f ns from E, %0d split at E, ",
                                  "%0d made whole, %0d dropped, %0d wrong"}, SCENARIO_NAMES[scenario],
                                 SET_NAMES[set], tried[scenario][set], first_ps[set] / 1000.0, last_ps[set] / 1000.0,
                                 split[scenario][set], whole[scenario][set], dropped[scenario][set],
                                 wrong[scenario][set]));
        if (split[scenario][set] == 0 || whole[scenario][set] == 0 || dropped[scenario][set] == 0) begin
          fail($sformatf("%s at %s delays: the sweep did not cross the edge", SCENARIO_NAMES[scenario],
                         SET_NAMES[set]));
        end
        total[0] += tried[scenario][set];
        total[1] += whole[scenario][set];
        total[2] += dropped[scenario][set];
        total[3] += wrong[scenario][set];
      end
    end
    $display("fall times: %0d tried, %0d ps apart, seed %0d", total[0], STEP_PS, seed);
    $display("accesses: %0d made whole, %0d dropped, %0d wrong", total[1], total[2], total[3]);
    $display("errors: %0d", errors);
    if (errors != 0) begin
      $error("table accesses torn by a core reset");
      $display("LANE RESET TEAR FAIL: %0d fall times, %0d accesses made whole, %0d dropped, %0d wrong", total[0],
               total[1], total[2], total[3]);
    end else begin
      $display("LANE RESET TEAR PASS: %0d fall times, %0d accesses made whole, %0d dropped, %0d wrong", total[0],
               total[1], total[2], total[3]);
    end
    $finish;
  end

endmodule
