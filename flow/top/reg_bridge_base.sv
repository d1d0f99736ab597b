// Register bridge of release 2.7, from which the top's netlist is synthesized and then edited (flow/top/bridge_edit.py)
// Register port bridge from cfg_clk to the core clock
//
// A request registered at the pin is accepted when the bridge is idle, the core
// is out of reset and the core is seen idle, and acceptance latches write enable,
// address and data into held flops. A level request crosses into the core through
// a synchronizer, and its rise starts exactly one access there. The core's
// acknowledge brings its held read data back to the port, and its idle flag gates
// the next acceptance, so an access cut short by the configuration reset never
// overlaps a new one. The read data is loaded at the core's first completion of a
// request and held until the configuration side has dropped that request, through
// flops outside the core reset, so a core reset that makes the core repeat the
// access never changes the word that the configuration side copies.
module reg_bridge
  import tof_pkg::*;
(
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic                  reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  input  logic                  clk,
  // also the data input of the core-ready synchronizer on cfg_clk
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic                  core_req,
  output logic                  core_we,
  output logic [REG_ADDR_W-1:0] core_addr,
  output logic [REG_DATA_W-1:0] core_wdata,
  input  logic                  core_done,
  input  logic [REG_DATA_W-1:0] core_rdata
);

  logic                  req_pin;
  logic                  request;
  logic                  accept;
  logic                  complete;
  logic                  held_we;
  logic [REG_ADDR_W-1:0] held_addr;
  logic [REG_DATA_W-1:0] held_wdata;
  logic                  ack_seen;
  logic                  idle_seen;
  logic                  core_ready;

  logic                  request_seen;
  logic                  request_last;
  logic                  busy;
  logic                  ack;
  logic                  idle;
  logic                  request_held;
  logic                  answered;
  logic [REG_DATA_W-1:0] read_data;

  // configuration side

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  assign accept = req_pin & ~request & ~reg_ack & idle_seen & core_ready;
  assign complete = request & ack_seen;

  // The held flops have no reset. A configuration reset in mid-access must not
  // change what the core may still be sampling.
  always_ff @(posedge cfg_clk) begin
    if (accept) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (complete) begin
      reg_ack <= 1'b1;
      reg_rdata <= read_data;
    end else if (!req_pin) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
  end

  // The idle flag is taken through a synchronizer that clears to 0, so after a
  // configuration reset nothing is accepted until the core is seen idle.
  sync_2ff u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  sync_2ff u_idle_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (idle),
    .q     (idle_seen)
  );

  // The core reset enters as data, not as a clear, so that acceptance never
  // changes between cfg_clk edges.
  sync_2ff u_ready_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (rst_n),
    .q     (core_ready)
  );

  // core side

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b0;
    end else begin
      request_last <= request_seen;
    end
  end

  assign core_req = request_seen & ~request_last;
  assign core_we = held_we;
  assign core_addr = held_addr;
  assign core_wdata = held_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (core_req) begin
      busy <= 1'b1;
    end else if (core_done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end else if (core_done) begin
      ack <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= ~(request_seen | busy | ack);
    end
  end

  // A second synchronizer of the request, outside the core reset, tells the core
  // side when the configuration side has taken the answer and dropped the request.
  // Its clear is tied off; the request is 0 while the configuration reset is
  // asserted and for two cfg_clk edges after, so it reads 0 from then on.
  sync_2ff u_request_held_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_held)
  );

  // Set at the core's first completion of a request and cleared once the request
  // is seen dropped. It has no reset: a core reset between the completion and the
  // copy must not let the repeated access reload the read data. The set comes
  // first, since the two synchronizers of the request may resolve a cycle apart.
  always_ff @(posedge clk) begin
    if (core_done) begin
      answered <= 1'b1;
    end else if (!request_held) begin
      answered <= 1'b0;
    end
  end

  // No reset here either, because cfg_clk may be copying it when the core
  // reset asserts. It is loaded once per request.
  always_ff @(posedge clk) begin
    if (core_done && !answered) begin
      read_data <= core_rdata;
    end
  end

endmodule
