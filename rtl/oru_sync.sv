// Flop synchronizer

module oru_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int               STAGES      = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-2:0][WIDTH-1:0] meta_q;

  // sample and settle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= {(STAGES - 1){RESET_VALUE}};
      q <= RESET_VALUE;
    end else begin
      meta_q[0] <= d;
      for (int stage = 1; stage < STAGES - 1; stage++) begin
        meta_q[stage] <= meta_q[stage - 1];
      end
      q <= meta_q[STAGES - 2];
    end
  end

endmodule
