// ============================================================================
// tb_drivers.sv    Clock, reset and TAP drivers of the testbenches
// ============================================================================

`timescale 1ns/1ps

module tb_drivers #(
  parameter real  CLK_START   = 1.371,
  parameter real  RING_START  = 4.113,
  parameter real  TCK_START   = 13.577,
  parameter logic RESET_START = 1'b1
) (
  output logic clk        = 1'b0,
  output logic ring_clk   = 1'b0,
  output logic tck        = 1'b0,
  output logic rst_n      = RESET_START,
  output logic ring_rst_n = RESET_START,
  output logic trst_n     = RESET_START,
  output logic tms        = 1'b1,
  output logic tdi        = 1'b0,
  input  logic tdo,
  input  logic tdo_enable
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Read in the declaration, ahead of every initial procedure, so that a
  // testbench can print it at time 0
  function automatic real period_plusarg();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 9.434;
    return period;
  endfunction

  real clk_period = period_plusarg();

  // The start times keep the edges of the three clocks apart
  initial begin
    #(CLK_START);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_START);
    forever #10.0 ring_clk = ~ring_clk;
  end

  // A stopped tck holds its level and restarts on its own 25 ns grid
  bit tck_running = 1'b1;

  initial begin
    #(TCK_START);
    forever begin
      #25.0;
      if (tck_running)
        tck = ~tck;
    end
  end

  task automatic stop_tck();
    tck_running = 1'b0;
  endtask

  task automatic start_tck();
    tck_running = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic drive_resets(input logic level);
    rst_n      = level;
    ring_rst_n = level;
    trst_n     = level;
  endtask

  task automatic drive_rst_n(input logic level);
    rst_n = level;
  endtask

  task automatic drive_ring_rst_n(input logic level);
    ring_rst_n = level;
  endtask

  task automatic drive_trst_n(input logic level);
    trst_n = level;
  endtask

  // Each release follows the given number of falling edges of its own clock
  // by a fraction of a nanosecond, so that the next rising edge is the first
  // one out of reset
  task automatic release_clk_reset(input int edges);
    repeat (edges) @(negedge clk);
    #0.5;
    rst_n = 1'b1;
  endtask

  task automatic release_ring_reset(input int edges);
    repeat (edges) @(negedge ring_clk);
    #0.7;
    ring_rst_n = 1'b1;
  endtask

  task automatic release_tap_reset(input int edges);
    repeat (edges) @(negedge tck);
    #1.1;
    trst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // TAP
  // --------------------------------------------------------------------------

  // TMS and TDI change on the falling edge of tck. TDO, launched on the
  // falling edge, is sampled on the rising one.
  task automatic tap_drive(input logic mode, input logic data_in);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
  endtask

  task automatic tap_cycle(input logic mode, input logic data_in, output logic data_out);
    tap_drive(mode, data_in);
    @(posedge tck);
    data_out = tdo;
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle
  task automatic tap_reset(input int cycles);
    logic unused;
    repeat (cycles) tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through one instruction or data scan and back to
  // Run-Test/Idle. enabled is low if tdo_enable was low for any shifted bit.
  task automatic tap_scan(input logic instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out, output logic enabled);
    logic bit_out;
    data_out = '0;
    enabled  = 1'b1;
    tap_cycle(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int b = 0; b < length; b++) begin
      tap_cycle(b == length - 1, data_in[b], bit_out);
      data_out[b] = bit_out;
      enabled &= tdo_enable;
    end
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
  endtask

endmodule
