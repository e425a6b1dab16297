// ============================================================================
// sram_bist_monitor.sv    BIST access count and DLY tie at one macro
// ============================================================================

module sram_bist_monitor #(
  parameter int PORTS = 2,
  parameter int WORDS = 1024
) (
  input logic a_clock,
  input logic a_enable,
  input logic a_dly,
  input logic a_men,
  input logic a_wen,
  input logic a_ren,
  input logic b_clock,
  input logic b_enable,
  input logic b_dly,
  input logic b_men,
  input logic b_wen,
  input logic b_ren
);

  // March C- on two backgrounds: five reads and five writes an address
  localparam int OPERATIONS = 2 * 5 * WORDS;

  int  a_reads  = 0;
  int  a_writes = 0;
  int  b_reads  = 0;
  int  b_writes = 0;
  int  dly_low  = 0;
  bit  armed    = 1'b0;

  // --------------------------------------------------------------------------
  // Counts
  // --------------------------------------------------------------------------

  // The kit's model ignores A_DLY and B_DLY, so their tie to 1 is checked here
  always @(posedge a_clock) begin
    if (a_dly !== 1'b1) begin
      dly_low++;
    end
    if (armed && a_enable && a_men) begin
      if (a_wen) begin
        a_writes++;
      end else if (a_ren) begin
        a_reads++;
      end
    end
  end

  always @(posedge b_clock) begin
    if (PORTS == 2 && b_dly !== 1'b1) begin
      dly_low++;
    end
    if (armed && b_enable && b_men) begin
      if (b_wen) begin
        b_writes++;
      end else if (b_ren) begin
        b_reads++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Report at the end of a run
  // --------------------------------------------------------------------------

  // Counting starts at a rising BIST_EN, so a random start value of the
  // enable register does not produce a report at reset.
  always @(posedge a_enable) begin
    a_reads  = 0;
    a_writes = 0;
    b_reads  = 0;
    b_writes = 0;
    armed    = 1'b1;
  end

  always @(negedge a_enable) begin
    if (armed) begin
      bit counts_right;
      counts_right = (a_reads == OPERATIONS) && (a_writes == OPERATIONS);
      if (PORTS == 2) begin
        counts_right &= (b_reads == OPERATIONS) && (b_writes == OPERATIONS);
      end
      $display("%-23s  A reads %5d writes %5d  B reads %5d writes %5d  DLY low %0d  %s", macro_name(),
               a_reads, a_writes, b_reads, b_writes, dly_low, (counts_right && dly_low == 0) ? "pass" : "FAIL");
      if (!counts_right) begin
        $display("ERROR: %s made other than %0d reads and %0d writes a port", macro_name(),
                 OPERATIONS, OPERATIONS);
        bist_tb.monitor_errors++;
      end
      if (dly_low != 0) begin
        $display("ERROR: %s had A_DLY or B_DLY low at %0d clock edges", macro_name(), dly_low);
        bist_tb.monitor_errors++;
      end
      bist_tb.monitor_reports++;
      armed = 1'b0;
    end
  end

  // Wrapper path inside the netlist, from the monitor's own path
  function automatic string macro_name();
    string path;
    string prefix;
    path   = $sformatf("%m");
    prefix = "bist_tb.dut.";
    if (path.substr(0, prefix.len() - 1) == prefix) begin
      path = path.substr(prefix.len(), path.len() - 1);
    end
    for (int index = 0; index + 7 <= path.len(); index++) begin
      if (path.substr(index, index + 6) == ".u_sram") begin
        return path.substr(0, index - 1);
      end
    end
    return path;
  endfunction

endmodule
