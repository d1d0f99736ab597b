// Self-test controller of the six SRAMs
//
// While the voted running bit is 1 the controller waits 16 cycles, then takes
// the SRAM-facing flops of every lane through their selects and runs March C-
// on all six SRAMs at once, one access a cycle. Each lane compares its own read
// data three cycles after the read, and we carry the read's address and step
// along to that compare for the failure record. A cycle count kept apart from
// the March ends every test after exactly BIST_CYCLES cycles.
module mbist
  import tof_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    bist_run,

  // accesses, to every lane
  output logic                    test_select,
  output logic [TABLE_ADDR_W-1:0] test_addr,
  output logic                    test_bank_men,
  output logic                    test_bank_wen,
  output logic                    test_bank_ren,
  output logic                    test_table_men,
  output logic                    test_table_wen,
  output logic                    test_table_ren,
  output logic                    test_polarity,

  // compares, to every lane
  output logic                    test_bank_compare,
  output logic                    test_table_compare,
  output logic                    test_expect,

  // to the register file
  output logic [TABLE_ADDR_W-1:0] compare_addr,
  output logic [BIST_STEP_W-1:0]  compare_step,
  output logic                    march_end,
  output logic                    test_end
);

  localparam int COUNT_W = $clog2(BIST_CYCLES);
  localparam int COMPARE_STAGES = 3;
  localparam logic [TABLE_ADDR_W-1:0] LAST_ADDR = TABLE_ADDR_W'(TABLE_DEPTH - 1);
  // The wait counts on the address, which then wraps to 0 for step 0.
  localparam logic [TABLE_ADDR_W-1:0] WAIT_ADDR = TABLE_ADDR_W'(TABLE_DEPTH - BIST_WAIT);
  localparam logic [BIST_STEP_W-1:0] LAST_STEP = BIST_STEP_W'(5);

  // test length
  logic [COUNT_W-1:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (!bist_run) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  assign test_end = bist_run & (cycle_count == COUNT_W'(BIST_CYCLES - 1));

  // March state
  // Step 6 and above make no access and wait for the end of the test.
  logic                    active;
  logic [BIST_STEP_W-1:0]  step;
  logic [TABLE_ADDR_W-1:0] address;
  logic                    second;
  logic                    paired;
  logic                    upward;
  logic                    element_done;
  logic                    march_read;
  logic                    march_write;

  assign paired = (step >= 3'd1) & (step <= 3'd4);
  assign upward = (step <= 3'd2) | (step == 3'd5);
  assign element_done = (upward ? (address == LAST_ADDR) : (address == '0)) & (second | ~paired);
  assign march_read = active & (step != 3'd0) & (step <= LAST_STEP) & ~second;
  assign march_write = active & ((step == 3'd0) | (paired & second));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      address <= WAIT_ADDR;
      second <= 1'b0;
    end else if (!bist_run) begin
      active <= 1'b0;
      step <= '0;
      address <= WAIT_ADDR;
      second <= 1'b0;
    end else if (!active) begin
      address <= address + 1'b1;
      active <= address == LAST_ADDR;
    end else if (step <= LAST_STEP) begin
      if (paired & ~second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (element_done) begin
          step <= step + 1'b1;
        end

        // the address stays where the next element turns round
        if (!(element_done & ((step == 3'd2) | (step == 3'd4)))) begin
          address <= upward ? address + 1'b1 : address - 1'b1;
        end
      end
    end
  end

  // broadcast access
  assign test_select = bist_run & active;
  assign test_addr = address;
  assign test_table_men = march_read | march_write;
  assign test_table_wen = march_write;
  assign test_table_ren = march_read;
  assign test_bank_men = (march_read | march_write) & ~address[TABLE_ADDR_W-1];
  assign test_bank_wen = march_write & ~address[TABLE_ADDR_W-1];
  assign test_bank_ren = march_read & ~address[TABLE_ADDR_W-1];

  // Steps 0 to 4 write ~B in the odd steps, and every read expects the word of
  // the step before.
  assign test_polarity = step[0] ^ march_read;

  // reads on their way to the compare
  logic [COMPARE_STAGES:1] read_live;
  logic [TABLE_ADDR_W-1:0] read_addr [1:COMPARE_STAGES];
  logic [BIST_STEP_W-1:0]  read_step [1:COMPARE_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_live <= '0;
    end else if (!bist_run) begin
      read_live <= '0;
    end else begin
      read_live <= {read_live[COMPARE_STAGES-1:1], march_read};
    end
  end

  always_ff @(posedge clk) begin
    read_addr[1] <= address;
    read_step[1] <= step;
    for (int s = 2; s <= COMPARE_STAGES; s++) begin
      read_addr[s] <= read_addr[s-1];
      read_step[s] <= read_step[s-1];
    end
  end

  assign compare_addr = read_addr[COMPARE_STAGES];
  assign compare_step = read_step[COMPARE_STAGES];
  assign test_table_compare = bist_run & read_live[COMPARE_STAGES];
  assign test_bank_compare = test_table_compare & ~compare_addr[TABLE_ADDR_W-1];
  assign test_expect = ~compare_step[0];

  // end of the March, the cycle after its last compare
  logic march_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      march_done <= 1'b0;
    end else if (!bist_run) begin
      march_done <= 1'b0;
    end else begin
      march_done <= read_live[COMPARE_STAGES] & (compare_step == LAST_STEP) & (compare_addr == LAST_ADDR);
    end
  end

  assign march_end = bist_run & march_done;

endmodule
