module ofe_path_update
  import ofe_pkg::*;
#(
  parameter int GROUPS = 1
) (
  input  logic [NUM_CAND*PATH_W-1:0] prev,
  input  logic [NUM_CAND*COST_W-1:0] cost,
  input  logic [GROUPS*PATH_W-1:0]   p1,
  input  logic [GROUPS*PATH_W-1:0]   p2,
  input  logic [GROUPS-1:0]          start,
  output logic [NUM_CAND*PATH_W-1:0] cost_sat
);

  localparam int TERM_W = PATH_W + 2;
  localparam int GROUP_SIZE = NUM_CAND / GROUPS;

  // x + y < z with one carry-save level and a single carry chain
  function automatic logic sum_below(input logic [PATH_W-1:0] x,
                                     input logic [PATH_W-1:0] y,
                                     input logic [PATH_W-1:0] z);
    logic [TERM_W-1:0] wide_x;
    logic [TERM_W-1:0] wide_y;
    logic [TERM_W-1:0] inverse_z;
    logic [TERM_W-1:0] partial_sum;
    logic [TERM_W-2:0] partial_carry;
    logic [TERM_W-1:0] difference;

    wide_x = TERM_W'(x);
    wide_y = TERM_W'(y);
    inverse_z = ~TERM_W'(z);
    partial_sum = wide_x ^ wide_y ^ inverse_z;
    partial_carry = (wide_x[TERM_W-2:0] & wide_y[TERM_W-2:0])
                  | (wide_x[TERM_W-2:0] & inverse_z[TERM_W-2:0])
                  | (wide_y[TERM_W-2:0] & inverse_z[TERM_W-2:0]);
    difference = partial_sum + {partial_carry, 1'b1};
    return difference[TERM_W-1];
  endfunction

  function automatic logic [PATH_W-1:0] saturate(input logic [TERM_W-1:0] value);
    return (value[TERM_W-1:PATH_W] != '0) ? '1 : value[PATH_W-1:0];
  endfunction

  // lower + p1 < p2 is tested as lower < p2 - p1, which needs no state
  logic signed [PATH_W:0] gap [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : gen_gap
    assign gap[g] = $signed({1'b0, p2[PATH_W*g +: PATH_W]}) - $signed({1'b0, p1[PATH_W*g +: PATH_W]});
  end

  for (genvar d = 0; d < NUM_CAND; d++) begin : gen_cand
    localparam int GROUP = d / GROUP_SIZE;

    logic [PATH_W-1:0] group_p1;
    logic [PATH_W-1:0] group_p2;
    logic [COST_W-1:0] cost_here;
    logic [PATH_W-1:0] here;
    logic [PATH_W-1:0] lower;
    logic [PATH_W-1:0] upper;
    logic [TERM_W-1:0] cost_p1;
    logic [PATH_W-1:0] flat_term;
    logic [PATH_W-1:0] jump_term;
    logic [PATH_W-1:0] lower_term;
    logic [PATH_W-1:0] upper_term;

    logic              jump_below_flat;
    logic              lower_below_flat;
    logic              upper_below_flat;
    logic              lower_below_jump;
    logic              upper_below_jump;
    logic              upper_below_lower;
    logic              pick_flat;
    logic              pick_jump;
    logic              pick_lower;
    logic              pick_upper;
    logic [PATH_W-1:0] best;

    // controls of the candidate's group
    assign group_p1 = p1[PATH_W*GROUP +: PATH_W];
    assign group_p2 = p2[PATH_W*GROUP +: PATH_W];

    assign cost_here = cost[COST_W*d +: COST_W];
    assign here = prev[PATH_W*d +: PATH_W];

    // neighbours
    if (d == 0) begin : gen_first
      assign lower = '0;
      assign lower_below_flat = 1'b0;
      assign lower_below_jump = 1'b0;
      assign upper_below_lower = 1'b1;
    end else begin : gen_lower
      assign lower = prev[PATH_W*(d-1) +: PATH_W];
      assign lower_below_flat = sum_below(lower, group_p1, here);
      assign lower_below_jump = $signed({1'b0, lower}) < gap[GROUP];
    end

    if (d == NUM_CAND - 1) begin : gen_last
      assign upper = '0;
      assign upper_below_flat = 1'b0;
      assign upper_below_jump = 1'b0;
      assign upper_below_lower = 1'b0;
    end else begin : gen_upper
      assign upper = prev[PATH_W*(d+1) +: PATH_W];
      assign upper_below_flat = sum_below(upper, group_p1, here);
      assign upper_below_jump = $signed({1'b0, upper}) < gap[GROUP];
      if (d != 0) begin : gen_both
        assign upper_below_lower = upper < lower;
      end
    end

    assign jump_below_flat = group_p2 < here;

    // terms with C(d), saturated
    assign cost_p1 = TERM_W'(cost_here) + TERM_W'(group_p1);
    assign flat_term = saturate(TERM_W'(cost_here) + TERM_W'(here));
    assign jump_term = saturate(TERM_W'(cost_here) + TERM_W'(group_p2));
    assign lower_term = saturate(cost_p1 + TERM_W'(lower));
    assign upper_term = saturate(cost_p1 + TERM_W'(upper));

    // All six comparisons run in parallel, so the minimum of the four terms
    // costs one carry chain after the state read instead of three.
    assign pick_flat = !jump_below_flat && !lower_below_flat && !upper_below_flat;
    assign pick_jump = jump_below_flat && !lower_below_jump && !upper_below_jump;
    assign pick_lower = lower_below_flat && lower_below_jump && !upper_below_lower;
    assign pick_upper = upper_below_flat && upper_below_jump && upper_below_lower;

    assign best = ({PATH_W{pick_flat}} & flat_term)
                | ({PATH_W{pick_jump}} & jump_term)
                | ({PATH_W{pick_lower}} & lower_term)
                | ({PATH_W{pick_upper}} & upper_term);

    // A started path must not see prev, which may be unwritten.
    assign cost_sat[PATH_W*d +: PATH_W] = start[GROUP] ? PATH_W'(cost_here) : best;
  end

endmodule
