// ----------------------------------------------------------------------------
// phase_cells.sv : flop and clock gate models with skewed inputs
// ----------------------------------------------------------------------------
// Each instance takes its own reset and data arrival times, drawn from its
// hierarchical name and +seed. The combinational cells stay at zero delay,
// so these times stand for the reset tree and the logic behind each pin.
`timescale 1ns/1ps

package phase_cell_pkg;

  // ================================================================ spreads
  // +reset_spread (ns): reset pins arrive 0 to this late, 0.444 by default
  // +data_spread (ns): data pins arrive 0 to this late, 0.25 by default
  // The plusargs are read at every draw, because instances start in no set
  // order and may start side by side.
  function automatic real spread_of(input int pin);
    real value;
    if (pin == 0) begin
      if (!$value$plusargs("data_spread=%f", value)) value = 0.25;
    end else begin
      if (!$value$plusargs("reset_spread=%f", value)) value = 0.444;
    end
    return value;
  endfunction

  // FNV-1a over the name, then the seed and the pin folded in
  function automatic real draw(input string name, input int pin);
    int unsigned hash = 32'h811c_9dc5;
    int          seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int n = 0; n < name.len(); n++) hash = (hash ^ name[n]) * 32'h0100_0193;
    hash = (hash ^ seed) * 32'h0100_0193;
    hash = (hash ^ pin) * 32'h0100_0193;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b_3c6d;
    hash = hash ^ (hash >> 12);
    return spread_of(pin) * real'(hash % 1000) / 1000.0;
  endfunction

  localparam real CLOCK_TO_OUTPUT = 0.01;

endpackage

// ================================================================ rising-edge flops
module DFFHQNx1_ASAP7_75t_R (output QN, input D, input CLK);
  import phase_cell_pkg::*;
  real  data_delay;
  logic data_late;
  logic state;

  // A change at time 0 can pass before the copies below wait for it, so
  // they are taken again once the time-0 settling is over.
  initial begin
    data_delay = draw($sformatf("%m"), 0);
    #0.001;
    data_late = D;
  end

  always @(D) data_late <= #(data_delay) D;

  always @(posedge CLK) state <= data_late;
  assign #(CLOCK_TO_OUTPUT) QN = ~state;
endmodule

module DFFHQNx2_ASAP7_75t_R (output QN, input D, input CLK);
  DFFHQNx1_ASAP7_75t_R u_flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx3_ASAP7_75t_R (output QN, input D, input CLK);
  DFFHQNx1_ASAP7_75t_R u_flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

// ================================================================ falling-edge flops
module DFFLQNx1_ASAP7_75t_R (output QN, input D, input CLK);
  DFFHQNx1_ASAP7_75t_R u_flop (.QN(QN), .D(D), .CLK(~CLK));
endmodule

module DFFLQNx2_ASAP7_75t_R (output QN, input D, input CLK);
  DFFHQNx1_ASAP7_75t_R u_flop (.QN(QN), .D(D), .CLK(~CLK));
endmodule

module DFFLQNx3_ASAP7_75t_R (output QN, input D, input CLK);
  DFFHQNx1_ASAP7_75t_R u_flop (.QN(QN), .D(D), .CLK(~CLK));
endmodule

// ================================================================ flop with set and reset
// The reset and set pins take a transport delay of their own, so that one
// edge of the reset reaches flops of the same clock before and after the
// clock edge.
module DFFASRHQNx1_ASAP7_75t_R (output QN, input D, input RESETN, input SETN, input CLK);
  import phase_cell_pkg::*;
  real  data_delay;
  real  reset_delay;
  real  set_delay;
  logic data_late;
  logic reset_late;
  logic set_late;
  logic state;

  initial begin
    data_delay  = draw($sformatf("%m"), 0);
    reset_delay = draw($sformatf("%m"), 1);
    set_delay   = draw($sformatf("%m"), 2);
    #0.001;
    data_late  = D;
    reset_late = RESETN;
    set_late   = SETN;
  end

  always @(D) data_late <= #(data_delay) D;
  always @(RESETN) reset_late <= #(reset_delay) RESETN;
  always @(SETN) set_late <= #(set_delay) SETN;

  always @(posedge CLK)
    if (reset_late === 1'b0) state <= 1'b0;
    else if (set_late === 1'b0) state <= 1'b1;
    else if (reset_late === 1'b1 && set_late === 1'b1) state <= data_late;
    else state <= 1'bx;

  always @(reset_late or set_late)
    if (reset_late === 1'b0) state <= 1'b0;
    else if (set_late === 1'b0) state <= 1'b1;
    else if (reset_late !== 1'b1 || set_late !== 1'b1) state <= 1'bx;

  assign #(CLOCK_TO_OUTPUT) QN = ~state;
endmodule

// ================================================================ clock gates
// The enable latch is open while CLK is low; ENA arrives late like a data pin.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  import phase_cell_pkg::*;
  real  enable_delay;
  logic enable_late;
  logic open_enable;

  initial begin
    enable_delay = draw($sformatf("%m"), 0);
    #0.001;
    enable_late = ENA;
  end

  always @(ENA) enable_late <= #(enable_delay) ENA;

  always_latch
    if (!CLK) open_enable = enable_late | SE;

  assign GCLK = CLK & open_enable;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
