// -----------------------------------------------------------------------------
// xcheck_gates.sv : known clock gate enables after reset
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

// A derivative's top is named on the command line.
`ifndef DUT_TOP
`define DUT_TOP otter_cre
`endif

package xcheck_gate_totals;

  // failures printed, over all gates
  localparam int SHOWN = 8;

  int     masters    [string];
  longint gate_edges [string];
  int     failing    = 0;
  longint edges      = 0;
  longint unknown    = 0;
  int     reported   = 0;

endpackage

// Bound into every clock gate cell of a run, by a bind line for each master
// that the run holds. The enable is taken as sampled just before the rising
// edge, the value on which the cell's latch closes, so the check does not race
// the registers that drive it. Edges count from the point at which the bench
// starts checking its control outputs.
module xcheck_gate_check #(
  parameter string MASTER = "ICG"
) (
  input wire CLK,
  input wire ENA
);

  import xcheck_gate_totals::*;

  string gate         = $sformatf("%m");
  int    unknown_seen = 0;

  initial begin
    gate_edges[gate] = 0;
    if (masters.exists(MASTER))
      masters[MASTER]++;
    else
      masters[MASTER] = 1;
  end

  always @(posedge CLK) begin
    if ($sampled(xcheck_tb.checks_armed)) begin
      gate_edges[gate]++;
      edges++;
      if ($isunknown($sampled(ENA))) begin
        if (unknown_seen == 0)
          failing++;
        unknown_seen++;
        unknown++;
        if (reported < SHOWN)
          $error("%s enable %b at a rising edge of its clock", MASTER, $sampled(ENA));
        reported++;
      end
    end
  end

endmodule

// Totals of all gates. A netlist run gives the number of gate instances in
// its netlist (+xcheck_gates=N), which every bind together must reach.
module xcheck_gate_summary;

  import xcheck_gate_totals::*;

  final begin : summary
    string listed;
    int    gates;
    int    unclocked;
    int    expected;

    gates     = gate_edges.num();
    unclocked = 0;
    foreach (masters[name])
      listed = {listed, (listed.len() > 0) ? ", " : "", $sformatf("%s %0d", name, masters[name])};

    // a gate without an edge after reset had its enable left unchecked
    foreach (gate_edges[name]) begin
      if (gate_edges[name] == 0) begin
        if (unclocked < SHOWN)
          $display("%s: no rising clock edge after reset", name);
        unclocked++;
      end
    end

    $display("xcheck gates: %0d clock gates checked (%s), %0d rising edges after reset, %0d unknown enables",
             gates, listed, edges, unknown);

    if (gates == 0)
      $error("no clock gate cell was bound");
    if ($value$plusargs("xcheck_gates=%d", expected) && expected != gates)
      $error("%0d clock gates bound, the netlist holds %0d", gates, expected);
    if (unclocked != 0)
      $error("%0d clock gates never clocked after reset", unclocked);
    if (unknown != 0)
      $error("%0d unknown enables at %0d clock %s", unknown, failing, (failing == 1) ? "gate" : "gates");
  end

endmodule

bind `DUT_TOP xcheck_gate_summary u_xcheck_gate_summary ();
