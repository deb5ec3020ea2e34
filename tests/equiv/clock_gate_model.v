// Functional model of the kit's scan clock gate for the equivalence proof
// only: the gated clock is the clock while the enable or the test enable is
// high. Yosys's SAT solver treats each flop's clock as a plain signal, so the
// latch in the real cell plays no part in the proof.
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule
