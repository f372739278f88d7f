// Add-compare-select array

module sova_acs_array (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0][6:0] metric,
  output logic [7:0]       decision,
  output logic [7:0][3:0]  difference
);

  logic [7:0][9:0] path_metric;
  logic [7:0][9:0] next_path_metric;

  // A ripple carry through two 10-bit adders does not close the loop at
  // the slow corner, so the sums use a Kogge-Stone carry tree and the
  // compare adds its four terms in carry-save form.
  function automatic logic [9:0] fast_add(logic [9:0] a, logic [9:0] b, logic carry_in);
    logic [9:0] propagate;
    logic [9:0] group_generate;
    logic [9:0] group_propagate;

    propagate = a ^ b;
    group_generate = a & b;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;

    for (int span = 1; span < 10; span = span * 2) begin
      for (int position = 9; position >= span; position--) begin
        group_generate[position] = group_generate[position] | (group_propagate[position] & group_generate[position - span]);
        group_propagate[position] = group_propagate[position] & group_propagate[position - span];
      end
    end

    return propagate ^ {group_generate[8:0], carry_in};
  endfunction

  // (plus_a + plus_b) - (minus_a + minus_b) in two carry-save steps. The +1
  // of each negation goes into the empty low bit of a shifted carry.
  function automatic logic [9:0] sum_difference(logic [9:0] plus_a, logic [9:0] plus_b, logic [9:0] minus_a, logic [9:0] minus_b);
    logic [9:0] first_sum;
    logic [8:0] first_carry;
    logic [9:0] shifted_carry;
    logic [9:0] second_sum;
    logic [8:0] second_carry;

    first_sum = plus_a ^ plus_b ^ ~minus_a;
    first_carry = (plus_a[8:0] & plus_b[8:0]) | (plus_a[8:0] & ~minus_a[8:0]) | (plus_b[8:0] & ~minus_a[8:0]);
    shifted_carry = {first_carry, 1'b1};

    second_sum = first_sum ^ shifted_carry ^ ~minus_b;
    second_carry = (first_sum[8:0] & shifted_carry[8:0]) | (first_sum[8:0] & ~minus_b[8:0]) | (shifted_carry[8:0] & ~minus_b[8:0]);

    return fast_add(second_sum, {second_carry, 1'b1}, 1'b0);
  endfunction

  // one radix-2 cell per state, wrapping 10-bit metrics
  for (genvar state = 0; state < 8; state++) begin : g_state
    localparam int P0 = 2 * (state % 4);
    localparam int P1 = P0 + 1;

    logic [9:0] metric0;
    logic [9:0] metric1;
    logic [9:0] candidate0;
    logic [9:0] candidate1;
    logic [9:0] compare;
    logic [9:0] reverse;
    logic [9:0] magnitude;
    logic [7:0] quarter;

    assign metric0 = 10'(metric[2 * state]);
    assign metric1 = 10'(metric[2 * state + 1]);
    assign candidate0 = fast_add(path_metric[P0], metric0, 1'b0);
    assign candidate1 = fast_add(path_metric[P1], metric1, 1'b0);

    // A tie keeps p0, so the decision is the sign of c1 - c0 and no zero
    // test sits in the loop.
    assign compare = sum_difference(path_metric[P1], metric1, path_metric[P0], metric0);
    assign decision[state] = compare[9];
    assign next_path_metric[state] = compare[9] ? candidate1 : candidate0;

    // saturate |c0 - c1| / 4 at 15. The reverse difference c0 - c1 is
    // summed beside the compare rather than negated after it, which takes
    // a 10-bit carry tree off the path to the difference registers: that
    // path was the worst at the slow corner after global route.
    assign reverse = sum_difference(path_metric[P0], metric0, path_metric[P1], metric1);
    assign magnitude = compare[9] ? reverse : compare;
    assign quarter = 8'(magnitude >> 2);
    assign difference[state] = (quarter > 8'd15) ? 4'd15 : quarter[3:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_metric <= '0;
    end else begin
      path_metric <= next_path_metric;
    end
  end

endmodule
