`timescale 1ns / 1ps

module sram_port_activity #(
  parameter string PORT = "clk",
  parameter string MACRO = "",      // full path, or empty to take the bound scope
  parameter string MACRO_LEAF = "u_macro",
  parameter string GATE = "",
  parameter string GATE_LEAF = "",
  parameter bit    GATED = 1'b1     // 0: the macro pin is the ungated clock
) (
  input logic clk,
  input logic gclk,
  input logic access
);

  localparam int REPORTED_FAULTS = 5;

  longint cycles = 0;
  longint accesses = 0;
  longint pulses = 0;
  longint faults = 0;
  bit     known = 1'b0;
  logic   expected = 1'b0;
  bit     pulse_seen = 1'b0;
  string  macro_name;
  string  gate_name;

  function automatic string parent(string path);
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return path;
  endfunction

  string  scope = parent($sformatf("%m"));

  initial begin
    macro_name = (MACRO != "") ? MACRO : {scope, ".", MACRO_LEAF};
    gate_name = (GATE != "") ? GATE : ((GATE_LEAF != "") ? {scope, ".", GATE_LEAF} : "-");
  end

  task automatic fault(string what);
    faults++;
    if (faults <= REPORTED_FAULTS)
      $display("activity: %s %s (gate %s): %s at %0.3f ns", macro_name, PORT, gate_name, what, $realtime);
  endtask

  // EDGE SAMPLING
  // The access is taken as the ungated clock edge sees it, before the
  // station flops move in the same time step.
  clocking edge_sample @(posedge clk);
    input access;
  endclocking

  always @(edge_sample) begin
    cycles++;
    expected = edge_sample.access;
    if (!$isunknown(expected))
      known = 1'b1;
    else if (known)
      fault("access unknown");
    if (expected === 1'b1)
      accesses++;
  end

  // GATED PULSES
  always @(posedge gclk) begin
    if (gclk === 1'b1) begin
      pulses++;
      pulse_seen = 1'b1;
    end else if (known && GATED)
      fault("gated clock unknown");
  end

  // The gated clock falls with clk, so each cycle is judged at the falling
  // edge, after every pulse of its high phase.
  always @(negedge clk) begin
    if (GATED) begin
      if (pulse_seen && expected !== 1'b1)
        fault("pulse without access");
      else if (!pulse_seen && expected === 1'b1)
        fault("access without pulse");
    end
    pulse_seen = 1'b0;
  end

  final
    $display("activity: %s %s gate %s cycles %0d accesses %0d pulses %0d faults %0d gated %0d",
             macro_name, PORT, gate_name, cycles, accesses, pulses, faults, GATED);

endmodule
