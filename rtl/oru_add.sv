// Adder split in two halves with the upper half's sum taken for both carries
//
// sum = a + b + cin, modulo 2^W, and cout the carry out. The lower LOW bits and
// the upper half for a carry in of 0 and of 1 are formed side by side, and the
// lower half's carry selects the upper sum. Each partial sum is kept as a net of
// its own, so that technology mapping keeps the halves apart: mapped as one
// network, a 32-bit sum of the list search came out as a carry chain through
// every bit, 6.4 ns at the slow corner, and missed setup after routing.
module oru_add #(
  parameter int W = 32,
  parameter int LOW = W / 2
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic         cin,
  output logic [W-1:0] sum,
  output logic         cout
);

  (* keep *) logic [LOW:0]     low_sum;
  (* keep *) logic [W-LOW-1:0] high_sum0;
  (* keep *) logic [W-LOW-1:0] high_sum1;
  logic                        high_carry0;
  logic                        high_carry1;
  logic                        carry;

  // The upper carries are not kept. With the upper half of b at zero the first
  // is constant, and a kept constant net is given a buffer from the shared tie
  // cell whose place in the netlist changed with the synthesis folder's path.
  assign low_sum = {1'b0, a[LOW-1:0]} + {1'b0, b[LOW-1:0]} + {{LOW{1'b0}}, cin};
  assign {high_carry0, high_sum0} = {1'b0, a[W-1:LOW]} + {1'b0, b[W-1:LOW]};
  assign {high_carry1, high_sum1} = {1'b0, a[W-1:LOW]} + {1'b0, b[W-1:LOW]} + {{(W-LOW){1'b0}}, 1'b1};
  assign carry = low_sum[LOW];

  // an AND-OR select, so that no pass folds the two sums back into one
  assign {cout, sum[W-1:LOW]} = ({high_carry1, high_sum1} & {(W-LOW+1){carry}}) |
                                ({high_carry0, high_sum0} & {(W-LOW+1){~carry}});
  assign sum[LOW-1:0] = low_sum[LOW-1:0];

endmodule
