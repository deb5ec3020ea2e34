// Crochet-ORU release ports

module oru_release
  import oru_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // grants and granted heads
  input  logic [NUM_PORTS-1:0]               port_grant_valid,
  input  logic [NUM_PORTS-1:0][BANK_W-1:0]   port_grant_bank,
  input  logic [NUM_BANKS-1:0][HANDLE_W-1:0] bank_rel_handle,
  input  logic [NUM_BANKS-1:0][LEN_W-1:0]    bank_rel_len,
  input  logic [NUM_BANKS-1:0][CLASS_W-1:0]  bank_rel_class,
  input  logic [NUM_BANKS-1:0][STREAM_W-1:0] bank_rel_stream,

  // release ports
  output logic [NUM_PORTS-1:0]               rel_valid,
  output logic [NUM_PORTS*REL_W-1:0]         rel_data
);

  logic [NUM_PORTS-1:0][REL_W-1:0] release_q;

  // Hold each port's data between releases to keep the output pins quiet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid <= '0;
      release_q <= '0;
    end else begin
      rel_valid <= port_grant_valid;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (port_grant_valid[p]) begin
          release_q[p] <= {bank_rel_stream[port_grant_bank[p]],
                           bank_rel_class[port_grant_bank[p]],
                           bank_rel_len[port_grant_bank[p]],
                           bank_rel_handle[port_grant_bank[p]]};
        end
      end
    end
  end

  assign rel_data = release_q;

endmodule
