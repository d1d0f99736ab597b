// SRAM wrappers that plant one fault in front of the kit's model, in place of rtl/sram_256x64.sv and rtl/sram_512x64.sv
`timescale 1ns/1ps

package sram_fault_pkg;
  import tof_ref_pkg::*;

  typedef enum int {NONE, STUCK, RISE, FALL, DECODER, INVERT, SET} fault_kind_t;

  // +faultN=SRAM:CLASS:ADDRESS:BIT:OTHER:VALUE, N from 0. SRAM is bankL or
  // tableL. OTHER is the decoder's second address or the coupling's victim,
  // VALUE the stuck value or the value an idempotent coupling sets.
  typedef struct {
    bit          is_table;
    int          lane;
    fault_kind_t kind;
    int          address;
    int          bit_index;
    int          other;
    bit          value;
  } fault_t;

  localparam int FAULTS_MAX = 4;

  function automatic string field(string text, int index);
    int start;
    int count;
    start = 0;
    count = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == ":") begin
        if (count == index)
          return text.substr(start, i - 1);
        count++;
        start = i + 1;
      end
    return "";
  endfunction

  function automatic int number(string text);
    int value;
    if ($sscanf(text, "%d", value) != 1)
      $fatal(1, "fault field '%s' is not a number", text);
    return value;
  endfunction

  function automatic fault_t parse(string text);
    fault_t f;
    string sram;
    string kind;
    sram = field(text, 0);
    kind = field(text, 1);
    if (sram.len() == 5 && sram.substr(0, 3) == "bank")
      f.is_table = 1'b0;
    else if (sram.len() == 6 && sram.substr(0, 4) == "table")
      f.is_table = 1'b1;
    else
      $fatal(1, "fault '%s': no SRAM named %s", text, sram);
    f.lane = int'(sram.getc(sram.len() - 1)) - 48;
    case (kind)
      "stuck": f.kind = STUCK;
      "rise": f.kind = RISE;
      "fall": f.kind = FALL;
      "decoder": f.kind = DECODER;
      "invert": f.kind = INVERT;
      "set": f.kind = SET;
      default: $fatal(1, "fault '%s': no class %s", text, kind);
    endcase
    f.address = number(field(text, 2));
    f.bit_index = number(field(text, 3));
    f.other = number(field(text, 4));
    f.value = number(field(text, 5)) != 0;
    if (f.lane < 0 || f.lane >= LANES || f.bit_index < 0 || f.bit_index > 63 || f.address <= 0
        || f.address >= (f.is_table ? MARCH_ADDRESSES : BANK_WORDS))
      $fatal(1, "fault '%s' out of range", text);
    if ((f.kind == DECODER || f.kind == INVERT || f.kind == SET)
        && (f.other < 0 || f.other >= (f.is_table ? MARCH_ADDRESSES : BANK_WORDS) || f.other == f.address))
      $fatal(1, "fault '%s': second address out of range", text);
    if ((f.kind == INVERT || f.kind == SET) && f.other != f.address + 1 && f.other != f.address - 1)
      $fatal(1, "fault '%s': the victim must neighbour the aggressor", text);
    return f;
  endfunction

  function automatic int planted(output fault_t list[$]);
    string text;
    list.delete();
    for (int n = 0; n < FAULTS_MAX; n++)
      if ($value$plusargs($sformatf("fault%0d=%%s", n), text))
        list.push_back(parse(text));
    return list.size();
  endfunction

  function automatic string describe(fault_t f);
    return $sformatf("%s%0d %s at %0d bit %0d (%0d, %0d)", f.is_table ? "table" : "bank", f.lane, f.kind.name(),
                     f.address, f.bit_index, f.other, f.value);
  endfunction

  // The faulty word after a write of new over old, and the victim's bit
  // after it, as the wrapper makes them
  function automatic bit [63:0] written(fault_t f, bit [63:0] old, bit [63:0] new_word);
    bit [63:0] w;
    w = new_word;
    case (f.kind)
      STUCK: w[f.bit_index] = f.value;
      RISE: if (!old[f.bit_index] && new_word[f.bit_index]) w[f.bit_index] = 1'b0;
      FALL: if (old[f.bit_index] && !new_word[f.bit_index]) w[f.bit_index] = 1'b1;
      default: ;
    endcase
    return w;
  endfunction

  function automatic bit coupled(fault_t f, bit victim, bit [63:0] old, bit [63:0] stored);
    if (!old[f.bit_index] && stored[f.bit_index])
      return (f.kind == INVERT) ? !victim : f.value;
    return victim;
  endfunction

  // The March run on the fault, from words the wrapper clears at time 0:
  // the index of the first access that reads a word other than expected,
  // or -1.
  function automatic int first_detection(fault_t f);
    bit [63:0] memory[MARCH_ADDRESSES];
    bit [63:0] expected;
    bit [63:0] old;
    int depth;
    int step;
    bit write;
    int address;
    int reached;
    bit inverse;
    depth = f.is_table ? MARCH_ADDRESSES : BANK_WORDS;
    foreach (memory[a])
      memory[a] = '0;
    if (f.kind == STUCK)
      memory[f.address][f.bit_index] = f.value;
    for (int i = 0; i < MARCH_ACCESSES; i++) begin
      march_access(i, step, write, address, inverse);
      if (address >= depth)
        continue;
      expected = march_word(inverse);
      reached = (f.kind == DECODER && address == f.address) ? f.other : address;
      if (write) begin
        old = memory[reached];
        memory[reached] = (reached == f.address) ? written(f, old, expected) : expected;
        if ((f.kind == INVERT || f.kind == SET) && reached == f.address)
          memory[f.other][f.bit_index] = coupled(f, memory[f.other][f.bit_index], old, memory[reached]);
      end else if (memory[reached] !== expected)
        return i;
    end
    return -1;
  endfunction

endpackage

// One SRAM with its fault. The fault's effect on the array is made at the
// falling edge after the write, past the model's own update at the rising
// edge, and the words a fault involves are cleared at time 0 so that its
// first detection does not depend on power-up contents. +sram_zero clears
// every word at time 0.
module sram_fault_wrap #(
  parameter int ADDR_W = 8
) (
  input  logic              clk,
  input  logic              men,
  input  logic              wen,
  input  logic              ren,
  input  logic [ADDR_W-1:0] addr,
  input  logic [63:0]       din,
  output logic [63:0]       dout
);
  import sram_fault_pkg::*;

  sram_fault_pkg::fault_t f;
  bit          armed;
  string       path;
  int          lane;
  logic [ADDR_W-1:0] macro_addr;
  logic [63:0] macro_dout;
  logic        read_made;
  logic        fix_due;
  logic [63:0] fix_old;
  logic [63:0] fix_new;

  if (ADDR_W == 8) begin : g_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(macro_addr), .A_DIN(din),
      .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM({64{1'b1}}),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
      .A_BIST_ADDR('0), .A_BIST_DIN(64'd0), .A_BIST_BM(64'd0)
    );
  end else begin : g_macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(macro_addr), .A_DIN(din),
      .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM({64{1'b1}}),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
      .A_BIST_ADDR('0), .A_BIST_DIN(64'd0), .A_BIST_BM(64'd0)
    );
  end

  initial begin
    sram_fault_pkg::fault_t list[$];
    path = $sformatf("%m");
    lane = -1;
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_lane[")
        lane = int'(path.getc(i + 7)) - 48;
    if (lane < 0)
      $fatal(1, "no lane in the instance path %s", path);
    armed = 1'b0;
    if ($test$plusargs("sram_zero"))
      for (int a = 0; a < 2 ** ADDR_W; a++)
        g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = '0;
    void'(planted(list));
    foreach (list[i])
      if (list[i].is_table == (ADDR_W == 9) && list[i].lane == lane) begin
        if (armed)
          $fatal(1, "two faults in %s", path);
        f = list[i];
        armed = 1'b1;
      end
    if (armed) begin
      $display("FAULT %s in %s", describe(f), path);
      g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[f.address] = '0;
      if (f.kind == DECODER || f.kind == INVERT || f.kind == SET)
        g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[f.other] = '0;
      if (f.kind == STUCK)
        g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[f.address][f.bit_index] = f.value;
    end
  end

  always_comb
    if (armed && f.kind == DECODER && addr == ADDR_W'(f.address))
      macro_addr = ADDR_W'(f.other);
    else
      macro_addr = addr;

  // read data only in the cycle after a read
  always @(posedge clk)
    read_made <= (men === 1'b1 && ren === 1'b1 && wen !== 1'b1);

  assign dout = (read_made === 1'b1) ? macro_dout : 'x;

  always @(posedge clk) begin
    fix_due <= 1'b0;
    if (armed && f.kind != DECODER && men === 1'b1 && wen === 1'b1 && macro_addr == ADDR_W'(f.address)) begin
      fix_due <= 1'b1;
      fix_old <= g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[f.address];
      fix_new <= din;
    end
  end

  always @(negedge clk)
    if (fix_due === 1'b1) begin
      g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[f.address] = written(f, fix_old, fix_new);
      if (f.kind == INVERT || f.kind == SET)
        g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[f.other][f.bit_index] =
          coupled(f, g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[f.other][f.bit_index], fix_old,
                  written(f, fix_old, fix_new));
    end
endmodule

module sram_256x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);
  sram_fault_wrap #(.ADDR_W(8)) u_fault (.*);
endmodule

module sram_512x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);
  sram_fault_wrap #(.ADDR_W(9)) u_fault (.*);
endmodule
