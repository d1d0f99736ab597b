// Release 2.8's reg_file (commit b11fe82), the fault copy of the lanes' tear bench; make lane-tear-copies writes it
// Core-domain register file
//
// Each access from the bridge is decoded in the cycle of core_req and answered
// with core_done one cycle later, except a table command, which is passed to the
// lane memories and answered once they report it done. The registers of the map
// are held in three copies that load the voted next value every cycle, so an
// upset in one copy is corrected at the next edge, and the configuration outputs
// are the voted values. The SRAM self-test's running bit, results and first
// failure are fields of the same copies.
module reg_file
  import tof_pkg::*;
#(
  parameter bit DELAYED_VETO = DELAYED_VETO_DEFAULT
)
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic                    core_req,
  input  logic                    core_we,
  input  logic [REG_ADDR_W-1:0]   core_addr,
  input  logic [REG_DATA_W-1:0]   core_wdata,
  output logic                    core_done,
  output logic [REG_DATA_W-1:0]   core_rdata,

  output logic                    cfg_run,
  output logic                    cfg_scrub,
  output logic                    cfg_veto,
  output logic [BANK_ADDR_W-1:0]  cfg_d,
  output logic [W_W-1:0]          cfg_wt,
  output logic [W_W-1:0]          cfg_wz,
  output logic [SHIFT_W-1:0]      cfg_shift,
  output logic [CHI2_W-1:0]       cfg_thr_chi2,
  output logic [RESID_W-1:0]      cfg_thr_dt,

  output logic                    tbl_req,
  output logic [1:0]              tbl_op,
  output logic [1:0]              tbl_lane,
  output logic [TABLE_ADDR_W-1:0] tbl_addr,
  output logic [ECC_CODE_W-1:0]   tbl_wdata,
  input  logic                    tbl_done,
  input  logic [ECC_CODE_W-1:0]   tbl_rdata,

  input  logic                    ev_cl_disagree,
  input  logic                    ev_vx_disagree,
  input  logic                    ev_cl_realign,
  input  logic                    ev_vx_realign,
  input  logic [3:0]              ev_corr_n,
  input  logic [3:0]              ev_uncorr_n,

  // self-test
  output logic                    bist_run,
  input  logic                    bist_test_end,
  input  logic                    bist_march_end,
  input  logic [N_LANES-1:0]      bank_mismatch,
  input  logic [N_LANES-1:0]      table_mismatch,
  input  logic [TABLE_ADDR_W-1:0] compare_addr,
  input  logic [BIST_STEP_W-1:0]  compare_step
);

  // register map
  localparam logic [REG_ADDR_W-1:0] ADDR_ID = 8'h00;
  localparam logic [REG_ADDR_W-1:0] ADDR_CTRL = 8'h01;
  localparam logic [REG_ADDR_W-1:0] ADDR_WEIGHTS = 8'h02;
  localparam logic [REG_ADDR_W-1:0] ADDR_THR_CHI2 = 8'h03;
  localparam logic [REG_ADDR_W-1:0] ADDR_THR_DT = 8'h04;
  localparam logic [REG_ADDR_W-1:0] ADDR_OFFSET = 8'h05;
  localparam logic [REG_ADDR_W-1:0] ADDR_STATUS = 8'h06;
  localparam logic [REG_ADDR_W-1:0] ADDR_ERR_CORR = 8'h07;
  localparam logic [REG_ADDR_W-1:0] ADDR_ERR_UNCORR = 8'h08;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_SEL = 8'h10;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_ADDR = 8'h11;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_DATA0 = 8'h12;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_DATA1 = 8'h13;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_CMD = 8'h14;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_RDATA0 = 8'h15;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_RDATA1 = 8'h16;
  localparam logic [REG_ADDR_W-1:0] ADDR_BIST_CMD = 8'h18;
  localparam logic [REG_ADDR_W-1:0] ADDR_BIST_STATUS = 8'h19;
  localparam logic [REG_ADDR_W-1:0] ADDR_BIST_FAIL = 8'h1A;

  localparam logic [23:0] ID_NAME = 24'h544F46;
  localparam logic [3:0] ID_VERSION = 4'd2;

  localparam logic [REG_DATA_W-1:0] BIST_START = 32'h4D425401;

  // table operations
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_RAW = 2'd2;
  localparam logic [1:0] OP_READ = 2'd3;

  localparam int COUNT_W = 16;

  // The self-test fields come first, so that every older field keeps its bit
  // index in the copies.
  typedef struct packed {
    logic                    bist_run;
    logic                    bist_done;
    logic                    bist_sequence_error;
    logic [N_LANES-1:0]      bank_failed;
    logic [N_LANES-1:0]      table_failed;
    logic                    fail_recorded;
    logic [1:0]              fail_lane;
    logic                    fail_table;
    logic [TABLE_ADDR_W-1:0] fail_addr;
    logic [BIST_STEP_W-1:0]  fail_step;
    logic                    run;
    logic                    scrub;
    logic [W_W-1:0]          wt;
    logic [W_W-1:0]          wz;
    logic [SHIFT_W-1:0]      shift;
    logic [CHI2_W-1:0]       thr_chi2;
    logic [RESID_W-1:0]      thr_dt;
    logic [BANK_ADDR_W-1:0]  offset;
    logic [7:0]              status;
    logic [COUNT_W-1:0]      corr_count;
    logic [COUNT_W-1:0]      uncorr_count;
    logic [1:0]              table_lane;
    logic [TABLE_ADDR_W-1:0] table_addr;
    logic [31:0]             table_data0;
    logic [31:0]             table_data1;
    logic                    lane_written;
    logic                    addr_written;
    logic                    data0_written;
    logic                    data1_written;
  } regs_t;

  localparam regs_t REGS_RESET = '{
    run: 1'b0,
    scrub: 1'b0,
    wt: 8'd1,
    wz: 8'd1,
    shift: 5'd0,
    thr_chi2: 16'hFFFF,
    thr_dt: 14'h1FFF,
    offset: 8'(D_RESET),
    default: '0
  };

  (* keep *) regs_t copy [3];
  regs_t voted;
  regs_t next;

  logic                  write;
  logic [2:0]            command;
  logic                  command_single;
  logic                  lane_ok;
  logic                  staged;
  logic [1:0]            command_op;
  logic                  table_command;
  logic                  table_start;
  logic                  table_rejected;
  logic                  offset_rejected;
  logic [7:0]            status_set;
  logic [7:0]            status_clear;
  logic [COUNT_W:0]      corr_sum;
  logic [COUNT_W:0]      uncorr_sum;
  logic [REG_DATA_W-1:0] read_value;
  logic                  table_busy;
  logic [31:0]           readback0;
  logic [31:0]           readback1;
  logic                  rdata_clk;
  logic                  readback_clk;
  logic                  bist_start;
  logic [2*N_LANES-1:0]  mismatch;
  logic [1:0]            first_lane;
  logic                  first_table;
  logic [REG_DATA_W-1:0] bist_status;
  logic [REG_DATA_W-1:0] bist_fail;

  // triplicated registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        copy[i] <= REGS_RESET;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        copy[i] <= next;
      end
    end
  end

  assign voted = (copy[0] & copy[1]) | (copy[0] & copy[2]) | (copy[1] & copy[2]);

  // delayed veto, in three copies like the map
  // It is kept apart from the map so that release 1.0, built without it, keeps its netlist.
  if (DELAYED_VETO) begin : g_veto
    (* keep *) logic veto_copy [3];
    logic veto_voted;
    logic veto_next;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < 3; i++) begin
          veto_copy[i] <= 1'b0;
        end
      end else begin
        for (int i = 0; i < 3; i++) begin
          veto_copy[i] <= veto_next;
        end
      end
    end

    assign veto_voted = (veto_copy[0] & veto_copy[1]) | (veto_copy[0] & veto_copy[2]) | (veto_copy[1] & veto_copy[2]);
    assign veto_next = (write & (core_addr == ADDR_CTRL)) ? core_wdata[2] : veto_voted;
    assign cfg_veto = veto_voted;
  end else begin : g_no_veto
    assign cfg_veto = 1'b0;
  end

  // access decode
  assign write = core_req & core_we;
  assign command = core_wdata[2:0];
  assign command_single = (command == 3'b001) | (command == 3'b010) | (command == 3'b100);
  assign command_op = command[0] ? OP_WRITE : (command[1] ? OP_RAW : OP_READ);
  assign lane_ok = 32'(voted.table_lane) < N_LANES;
  assign staged = lane_ok & voted.lane_written & voted.addr_written & (command[2] | (voted.data0_written & voted.data1_written));
  assign table_command = write & (core_addr == ADDR_TBL_CMD) & (command != 3'b000);
  assign table_start = table_command & command_single & staged & ~voted.bist_run;
  assign table_rejected = table_command & ~table_start;
  assign offset_rejected = write & (core_addr == ADDR_OFFSET) & ((core_wdata[7:0] < 8'(D_MIN)) | (core_wdata[7:0] > 8'(D_MAX)));

  // self-test start and first failure, bank of lane 0 to 2 before table of lane 0 to 2
  assign bist_start = write & (core_addr == ADDR_BIST_CMD) & (core_wdata == BIST_START) & ~voted.bist_run;
  assign mismatch = {table_mismatch, bank_mismatch};

  always_comb begin
    first_lane = '0;
    first_table = 1'b0;
    for (int i = 2*N_LANES-1; i >= 0; i--) begin
      if (mismatch[i]) begin
        first_lane = 2'(i % N_LANES);
        first_table = i >= N_LANES;
      end
    end
  end

  // sticky status, set wins over clear
  assign status_set = {
    ev_uncorr_n != 4'd0,
    ev_corr_n != 4'd0,
    table_rejected,
    offset_rejected,
    ev_vx_realign,
    ev_cl_realign,
    ev_vx_disagree,
    ev_cl_disagree
  };
  assign status_clear = (write & (core_addr == ADDR_STATUS)) ? core_wdata[7:0] : 8'd0;

  // error counters restart from this cycle's count on a write
  always_comb begin
    if (write & (core_addr == ADDR_ERR_CORR)) begin
      corr_sum = (COUNT_W+1)'(ev_corr_n);
    end else begin
      corr_sum = {1'b0, voted.corr_count} + (COUNT_W+1)'(ev_corr_n);
    end

    if (write & (core_addr == ADDR_ERR_UNCORR)) begin
      uncorr_sum = (COUNT_W+1)'(ev_uncorr_n);
    end else begin
      uncorr_sum = {1'b0, voted.uncorr_count} + (COUNT_W+1)'(ev_uncorr_n);
    end
  end

  // next register values
  always_comb begin
    next = voted;

    if (write) begin
      case (core_addr)
        ADDR_CTRL: begin
          next.run = core_wdata[0];
          next.scrub = core_wdata[1];
        end
        ADDR_WEIGHTS: begin
          next.wt = core_wdata[7:0];
          next.wz = core_wdata[15:8];
          next.shift = core_wdata[20:16];
        end
        ADDR_THR_CHI2: begin
          next.thr_chi2 = core_wdata[15:0];
        end
        ADDR_THR_DT: begin
          next.thr_dt = core_wdata[13:0];
        end
        ADDR_OFFSET: begin
          if (!offset_rejected) begin
            next.offset = core_wdata[7:0];
          end
        end
        ADDR_TBL_SEL: begin
          next.table_lane = core_wdata[1:0];
          next.lane_written = 1'b1;
        end
        ADDR_TBL_ADDR: begin
          next.table_addr = core_wdata[8:0];
          next.addr_written = 1'b1;
        end
        ADDR_TBL_DATA0: begin
          next.table_data0 = core_wdata;
          next.data0_written = 1'b1;
        end
        ADDR_TBL_DATA1: begin
          next.table_data1 = core_wdata;
          next.data1_written = 1'b1;
        end
        default: begin
        end
      endcase
    end

    next.status = (voted.status & ~status_clear) | status_set;
    next.corr_count = corr_sum[COUNT_W] ? '1 : corr_sum[COUNT_W-1:0];
    next.uncorr_count = uncorr_sum[COUNT_W] ? '1 : uncorr_sum[COUNT_W-1:0];

    // self-test
    if (bist_start) begin
      next.bist_run = 1'b1;
      next.bist_done = 1'b0;
      next.bist_sequence_error = 1'b0;
      next.bank_failed = '0;
      next.table_failed = '0;
      next.fail_recorded = 1'b0;
      next.fail_lane = '0;
      next.fail_table = 1'b0;
      next.fail_addr = '0;
      next.fail_step = '0;
    end else begin
      if (bist_test_end) begin
        next.bist_run = 1'b0;
        next.bist_done = 1'b1;
      end

      // The March must end in the last cycle of the test, and only there.
      if (bist_march_end != bist_test_end) begin
        next.bist_sequence_error = 1'b1;
      end

      next.bank_failed = voted.bank_failed | bank_mismatch;
      next.table_failed = voted.table_failed | table_mismatch;
      if (!voted.fail_recorded && (mismatch != '0)) begin
        next.fail_recorded = 1'b1;
        next.fail_lane = first_lane;
        next.fail_table = first_table;
        next.fail_addr = compare_addr;
        next.fail_step = compare_step;
      end
    end
  end

  // configuration outputs
  assign cfg_run = voted.run;
  assign cfg_scrub = voted.scrub;
  assign cfg_d = voted.offset;
  assign cfg_wt = voted.wt;
  assign cfg_wz = voted.wz;
  assign cfg_shift = voted.shift;
  assign cfg_thr_chi2 = voted.thr_chi2;
  assign cfg_thr_dt = voted.thr_dt;
  assign bist_run = voted.bist_run;

  // self-test registers
  always_comb begin
    bist_status = '0;
    bist_status[0] = voted.bist_run;
    bist_status[1] = voted.bist_done;
    bist_status[2] = voted.bist_done & ~voted.bist_sequence_error & (voted.bank_failed == '0) & (voted.table_failed == '0);
    bist_status[3] = voted.bist_sequence_error;
    bist_status[8 +: N_LANES] = voted.bank_failed;
    bist_status[12 +: N_LANES] = voted.table_failed;

    bist_fail = '0;
    bist_fail[0 +: TABLE_ADDR_W] = voted.fail_addr;
    bist_fail[13:12] = voted.fail_lane;
    bist_fail[14] = voted.fail_table;
    bist_fail[16 +: BIST_STEP_W] = voted.fail_step;
    bist_fail[31] = voted.fail_recorded;
  end

  // read data
  always_comb begin
    case (core_addr)
      ADDR_ID:         read_value = {ID_NAME, ID_VERSION, 4'(N_LANES)};
      ADDR_CTRL:       read_value = {29'd0, cfg_veto, voted.scrub, voted.run};
      ADDR_WEIGHTS:    read_value = {11'd0, voted.shift, voted.wz, voted.wt};
      ADDR_THR_CHI2:   read_value = {16'd0, voted.thr_chi2};
      ADDR_THR_DT:     read_value = {18'd0, voted.thr_dt};
      ADDR_OFFSET:     read_value = {24'd0, voted.offset};
      ADDR_STATUS:     read_value = {24'd0, voted.status};
      ADDR_ERR_CORR:   read_value = {16'd0, voted.corr_count};
      ADDR_ERR_UNCORR: read_value = {16'd0, voted.uncorr_count};
      ADDR_TBL_SEL:    read_value = {30'd0, voted.table_lane};
      ADDR_TBL_ADDR:   read_value = {23'd0, voted.table_addr};
      ADDR_TBL_DATA0:  read_value = voted.table_data0;
      ADDR_TBL_DATA1:  read_value = voted.table_data1;
      ADDR_TBL_RDATA0: read_value = readback0;
      ADDR_TBL_RDATA1: read_value = readback1;
      ADDR_BIST_STATUS: read_value = bist_status;
      ADDR_BIST_FAIL:  read_value = bist_fail;
      default:         read_value = '0;
    endcase
  end

  // access and table handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_done <= 1'b0;
      tbl_req <= 1'b0;
      tbl_op <= OP_WRITE;
      table_busy <= 1'b0;
    end else begin
      core_done <= (core_req & ~table_start) | (table_busy & tbl_done);
      tbl_req <= table_start;

      if (table_start) begin
        tbl_op <= command_op;
        table_busy <= 1'b1;
      end else if (tbl_done) begin
        table_busy <= 1'b0;
      end
    end
  end

  // read data of the access
  // Both gates below stay open while the core reset is held, as the flag gates of xing_ctrl.
  clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (core_req | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rdata <= '0;
    end else begin
      core_rdata <= core_we ? '0 : read_value;
    end
  end

  // The read-back copy is not triplicated, because it holds a raw codeword
  // whose own check bits show an upset.
  clock_gate u_readback_gate (
    .clk        (clk),
    .enable     ((table_busy & tbl_done & (tbl_op == OP_READ)) | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (readback_clk)
  );

  always_ff @(posedge readback_clk or negedge rst_n) begin
    if (!rst_n) begin
      readback0 <= '0;
      readback1 <= '0;
    end else begin
      readback0 <= tbl_rdata[31:0];
      readback1 <= tbl_rdata[63:32];
    end
  end

  // table access
  assign tbl_lane = voted.table_lane;
  assign tbl_addr = voted.table_addr;
  assign tbl_wdata = (tbl_op == OP_WRITE) ? {7'd0, voted.table_data1[24:0], voted.table_data0} : {voted.table_data1, voted.table_data0};

endmodule
