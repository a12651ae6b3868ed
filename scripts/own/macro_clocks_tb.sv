// Macro clock monitor: runs the design's bench unchanged and prints every rising edge at a table macro's clk pin
`timescale 1ns/1ps

module macro_clocks_tb;
  localparam int RAMS = 8;

  wire [RAMS-1:0] ram_clk;
  string ram_name [RAMS] = '{"a00", "a01", "a10", "a11", "b00", "b01", "b10", "b11"};
  int unsigned clock_edges [RAMS] = '{default: 0};

  // Bench instance and the macro clk pins by hierarchical name
  `include "macro_clocks.svh"

  for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
    always @(posedge ram_clk[ram]) begin
      clock_edges[ram]++;
      $display("MACRO_CLOCK %s %0.3f", ram_name[ram], $realtime);
    end
  end

  // Totals let the script tell a cut log from a quiet macro
  final begin
    for (int ram = 0; ram < RAMS; ram++)
      $display("MACRO_CLOCKS_TOTAL %s %0d", ram_name[ram], clock_edges[ram]);
  end
endmodule
