// -----------------------------------------------------------------------------
// tau_tb_slice_ports.sv : slice commands held low during slice reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// The slice ports lie inside the top, where the signoff bench may not look,
// so tb/latency/latency.sh binds this probe into the bench beside the latency
// probe.
bind tau_tb tau_tb_slice_ports u_slice_ports ();

module tau_tb_slice_ports;

  localparam int SLICES       = 4;
  localparam int REPORT_LIMIT = 12;

  // ---------------------------------------------------------------------------
  // Reset pins and commands of the slices
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0] reset_pin;
  logic [SLICES-1:0] command;

  assign reset_pin = {tau_tb.dut.u_slice3.rst_n, tau_tb.dut.u_slice2.rst_n, tau_tb.dut.u_slice1.rst_n,
                      tau_tb.dut.u_slice0.rst_n};

  assign command[0] = |{tau_tb.dut.u_slice0.issue_read, tau_tb.dut.u_slice0.issue_write,
                        tau_tb.dut.u_slice0.issue_blend, tau_tb.dut.u_slice0.fill_valid};
  assign command[1] = |{tau_tb.dut.u_slice1.issue_read, tau_tb.dut.u_slice1.issue_write,
                        tau_tb.dut.u_slice1.issue_blend, tau_tb.dut.u_slice1.fill_valid};
  assign command[2] = |{tau_tb.dut.u_slice2.issue_read, tau_tb.dut.u_slice2.issue_write,
                        tau_tb.dut.u_slice2.issue_blend, tau_tb.dut.u_slice2.fill_valid};
  assign command[3] = |{tau_tb.dut.u_slice3.issue_read, tau_tb.dut.u_slice3.issue_write,
                        tau_tb.dut.u_slice3.issue_blend, tau_tb.dut.u_slice3.fill_valid};

  // ---------------------------------------------------------------------------
  // Commands during the slice reset
  // ---------------------------------------------------------------------------

  // A command issued just before a slice's reset pin fell can still be on
  // the ports at the first two edges that sample the pin low, where the slice
  // takes it with its reset register still high or drops it in reset. From
  // the third such edge on, and while the pin stays low, issue_read,
  // issue_write, issue_blend and fill_valid must all be low.
  logic [SLICES-1:0] low_once      = '0;
  logic [SLICES-1:0] low_twice     = '0;
  longint            edges_checked = 0;
  longint            edges_high    = 0;

  always @(posedge tau_tb.clk_core) begin
    if (tau_tb.reset_acted) begin
      for (int k = 0; k < SLICES; k++) begin
        if (!low_twice[k]) continue;
        edges_checked = edges_checked + 1;
        if (command[k]) begin
          edges_high = edges_high + 1;
          if (edges_high <= REPORT_LIMIT) begin
            $display("SLICE PORTS FAIL: u_slice%0d has a command high during its reset at cycle %0d", k,
                     tau_tb.cycle);
          end
        end
      end
    end
    low_twice = low_once & ~reset_pin;
    low_once  = ~reset_pin;
  end

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------

  final begin
    $display("SLICE PORTS %0d slice edges in reset, %0d with a command high", edges_checked, edges_high);
    if (edges_high == 0 && edges_checked > 0) $display("SLICE PORTS PASS");
    else $display("SLICE PORTS FAIL: %0d of %0d slice edges in reset with a command high", edges_high, edges_checked);
  end

endmodule
