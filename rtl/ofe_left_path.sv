module ofe_left_path
  import ofe_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_reset,
  input  logic                        scan_en,
  input  logic                        pix_valid,
  input  logic [1:0]                  pix_stream,
  input  logic [6:0]                  pix_column,
  input  logic [PATH_W-1:0]           pix_p1,
  input  logic [PATH_W-1:0]           pix_p2,
  input  logic [NUM_CAND*COST_W-1:0]  cost_epi,
  output logic [NUM_CAND*PATH_W-1:0]  out_cost
);

  localparam int VECTOR_W = NUM_CAND * PATH_W;
  localparam int GROUPS = 6;
  localparam int GROUP_SIZE = NUM_CAND / GROUPS;
  localparam int GROUP_W = GROUP_SIZE * PATH_W;

  // Index k of a pipeline array holds the pixel registered at edge A+k.
  logic [5:1]                valid_q;
  logic [1:0]                stream_q [1:5];
  logic                      column_zero_q;
  logic [PATH_W-1:0]         p1_q;
  logic [PATH_W-1:0]         p2_q;
  logic [NUM_CAND*COST_W-1:0] cost_q;
  logic [GROUPS-1:0]         group_start;
  logic [GROUPS*PATH_W-1:0]  group_p1;
  logic [GROUPS*PATH_W-1:0]  group_p2;
  logic [VECTOR_W-1:0]       path_cost_q [3:5];
  logic [GROUPS*PATH_W-1:0]  group_min_q;
  logic [PATH_W-1:0]         path_min_q;

  logic [VECTOR_W-1:0]       state [NUM_STREAMS];
  logic [NUM_STREAMS-1:0]    state_valid;

  logic [VECTOR_W-1:0]       prev;
  logic [VECTOR_W-1:0]       updated;
  logic [GROUPS*PATH_W-1:0]  group_min;
  logic [PATH_W-1:0]         path_min;
  logic [VECTOR_W-1:0]       normalized;

  // valid bits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:1], pix_valid};
    end
  end

  // pixel fields and distribution copy
  always_ff @(posedge clk) begin
    stream_q[1] <= pix_stream;
    column_zero_q <= (pix_column == '0);
    p1_q <= pix_p1;
    p2_q <= pix_p2;
    cost_q <= cost_epi;

    for (int k = 2; k <= 5; k++) begin
      stream_q[k] <= stream_q[k-1];
    end
  end

  // stage 1: state read and update
  // The controls are registered once per group of four path costs, because a
  // single stream select register drove every state mux bit. The select copy
  // is one-hot, so each of its bits drives 32 mux bits. keep stops synthesis
  // from merging the copies.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_control
    logic [NUM_STREAMS-1:0] select_copy_q;
    logic                   column_zero_copy_q;
    logic [PATH_W-1:0]      p1_copy_q;
    logic [PATH_W-1:0]      p2_copy_q;
    logic [GROUP_W-1:0]     group_prev;

    (* keep *)
    always_ff @(posedge clk) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        select_copy_q[s] <= (stream_q[1] == 2'(s));
      end
      column_zero_copy_q <= column_zero_q;
      p1_copy_q <= p1_q;
      p2_copy_q <= p2_q;
    end

    always_comb begin
      group_prev = '0;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        group_prev = group_prev | ({GROUP_W{select_copy_q[s]}} & state[s][GROUP_W*g +: GROUP_W]);
      end
    end

    assign prev[GROUP_W*g +: GROUP_W] = group_prev;
    assign group_start[g] = column_zero_copy_q | ~|(select_copy_q & state_valid);
    assign group_p1[PATH_W*g +: PATH_W] = p1_copy_q;
    assign group_p2[PATH_W*g +: PATH_W] = p2_copy_q;
  end

  ofe_path_update #(
    .GROUPS (GROUPS)
  ) u_update (
    .prev     (prev),
    .cost     (cost_q),
    .p1       (group_p1),
    .p2       (group_p2),
    .start    (group_start),
    .cost_sat (updated)
  );

  always_ff @(posedge clk) begin
    path_cost_q[3] <= updated;
  end

  // stage 2: group minima
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    ofe_min_tree #(
      .INPUTS (GROUP_SIZE),
      .WIDTH  (PATH_W)
    ) u_group_min (
      .values  (path_cost_q[3][GROUP_SIZE*PATH_W*g +: GROUP_SIZE*PATH_W]),
      .minimum (group_min[PATH_W*g +: PATH_W])
    );
  end

  always_ff @(posedge clk) begin
    path_cost_q[4] <= path_cost_q[3];
    group_min_q <= group_min;
  end

  // stage 3: path minimum
  ofe_min_tree #(
    .INPUTS (GROUPS),
    .WIDTH  (PATH_W)
  ) u_path_min (
    .values  (group_min_q),
    .minimum (path_min)
  );

  always_ff @(posedge clk) begin
    path_cost_q[5] <= path_cost_q[4];
    path_min_q <= path_min;
  end

  // stage 4: normalize and write back
  for (genvar d = 0; d < NUM_CAND; d++) begin : gen_normalize
    assign normalized[PATH_W*d +: PATH_W] = path_cost_q[5][PATH_W*d +: PATH_W] - path_min_q;
  end

  always_ff @(posedge clk) begin
    out_cost <= path_cost_q[5];
  end

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : gen_state
    logic state_clock;

    ofe_clock_gate u_state_gate (
      .clk     (clk),
      .enable  (valid_q[5] && stream_q[5] == 2'(s)),
      .scan_en (scan_en),
      .gclk    (state_clock)
    );

    logic [VECTOR_W-1:0] stored;

    always_ff @(posedge state_clock) begin
      stored <= normalized;
    end

    assign state[s] = stored;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state_valid <= '0;
    end else if (valid_q[5]) begin
      state_valid[stream_q[5]] <= 1'b1;
    end
  end

endmodule
