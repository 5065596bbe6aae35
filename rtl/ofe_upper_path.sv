module ofe_upper_path
  import ofe_pkg::*;
#(
  parameter int KIND = 1
) (
  input  logic                        clk,
  input  logic                        core_reset,
  input  logic                        scan_en,
  input  logic                        pix_valid,
  input  logic [1:0]                  pix_stream,
  input  logic [6:0]                  pix_column,
  input  logic                        pix_first_row,
  input  logic [PATH_W-1:0]           pix_p1,
  input  logic [PATH_W-1:0]           pix_p2,
  input  logic [NUM_CAND*COST_W-1:0]  cost_epi,
  output logic [NUM_CAND*PATH_W-1:0]  out_cost
);

  localparam int VECTOR_W = NUM_CAND * PATH_W;
  localparam int WIDE_W = 128;
  localparam int GROUPS = 6;
  localparam int GROUP_SIZE = NUM_CAND / GROUPS;
  localparam int NUM_BANKS = 2;
  localparam int SELECTS = 2 * GROUPS;
  localparam int SELECT_SPAN = VECTOR_W / SELECTS;
  localparam int SELECT_W = (KIND == 0) ? 2 : 1;

  localparam logic [6:0] LAST_COLUMN = 7'(NUM_COLUMNS - 1);

  // Index k of a pipeline array holds the pixel registered at edge A+k.
  logic [6:1]                 valid_q;
  logic [1:0]                 stream_q [1:6];
  logic [6:0]                 column_q [1:6];
  logic                       start_q;
  logic [PATH_W-1:0]          p1_q;
  logic [PATH_W-1:0]          p2_q;
  logic [NUM_CAND*COST_W-1:0] cost_q;
  logic [SELECT_W-1:0]        select [SELECTS];
  logic [GROUPS-1:0]          group_start;
  logic [GROUPS*PATH_W-1:0]   group_p1;
  logic [GROUPS*PATH_W-1:0]   group_p2;
  logic [VECTOR_W-1:0]        path_cost_q [3:5];
  logic [GROUPS*PATH_W-1:0]   group_min_q;
  logic [PATH_W-1:0]          path_min_q;
  logic [VECTOR_W-1:0]        write_data;

  logic [NUM_STREAMS-1:0]     row_started;
  logic [NUM_STREAMS-1:0]     row_valid;

  logic                       start_now;
  logic [6:0]                 read_column;
  logic [7:0]                 read_address;
  logic [NUM_BANKS-1:0]       bank_read;

  logic [VECTOR_W-1:0]        bank_data [NUM_BANKS];
  logic [VECTOR_W-1:0]        read_data;
  logic [VECTOR_W-1:0]        prev;
  logic [VECTOR_W-1:0]        updated;
  logic [GROUPS*PATH_W-1:0]   group_min;
  logic [PATH_W-1:0]          path_min;
  logic [VECTOR_W-1:0]        normalized;

  logic                       write_bank;
  logic [7:0]                 write_address;
  logic                       defer;
  logic                       pending;
  logic                       pending_bank;
  logic [7:0]                 pending_address;
  logic [VECTOR_W-1:0]        pending_data;
  logic                       pending_clock;

  logic [NUM_BANKS-1:0]       memory_read;
  logic [NUM_BANKS-1:0]       memory_write;
  logic [7:0]                 memory_address [NUM_BANKS];
  logic [VECTOR_W-1:0]        memory_data [NUM_BANKS];

  // path start, from the input register
  always_comb begin
    start_now = pix_first_row | ~row_valid[pix_stream];
    if (KIND == 0) begin
      start_now = start_now | (pix_column == '0);
    end
    if (KIND == 2) begin
      start_now = start_now | (pix_column == LAST_COLUMN);
    end
  end

  // At column 127 the UR read wraps to column 0. Its data is ignored,
  // because the path starts there.
  assign read_column = (KIND == 2) ? pix_column + 7'd1 : pix_column;
  assign read_address = {pix_stream[1], read_column};

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank_read
    assign bank_read[b] = pix_valid && pix_stream[0] == 1'(b);
  end

  // previous row tracking
  always_ff @(posedge clk) begin
    if (core_reset) begin
      row_started <= '0;
      row_valid <= '0;
    end else if (pix_valid) begin
      if (pix_column == '0) begin
        row_started[pix_stream] <= 1'b1;
      end
      if (pix_column == LAST_COLUMN) begin
        row_valid[pix_stream] <= row_started[pix_stream];
      end
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[5:1], pix_valid};
    end
  end

  // pixel fields and distribution copy
  always_ff @(posedge clk) begin
    stream_q[1] <= pix_stream;
    column_q[1] <= pix_column;
    start_q <= start_now;
    p1_q <= pix_p1;
    p2_q <= pix_p2;
    cost_q <= cost_epi;

    for (int k = 2; k <= 6; k++) begin
      stream_q[k] <= stream_q[k-1];
      column_q[k] <= column_q[k-1];
    end
  end

  // The bank select is registered once per pair of path costs and the other
  // stage 1 controls once per group of four, because a single select register
  // drove all 192 read data mux bits through five buffer levels. A select copy
  // drives 16 mux bits (32 pins). keep stops synthesis from merging the copies.
  for (genvar h = 0; h < SELECTS; h++) begin : gen_select
    logic [SELECT_W-1:0] select_copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      select_copy_q <= stream_q[1][SELECT_W-1:0];
    end

    assign select[h] = select_copy_q;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_control
    logic              start_copy_q;
    logic [PATH_W-1:0] p1_copy_q;
    logic [PATH_W-1:0] p2_copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      start_copy_q <= start_q;
      p1_copy_q <= p1_q;
      p2_copy_q <= p2_q;
    end

    assign group_start[g] = start_copy_q;
    assign group_p1[PATH_W*g +: PATH_W] = p1_copy_q;
    assign group_p2[PATH_W*g +: PATH_W] = p2_copy_q;
  end

  // stage 1: read data and update
  for (genvar h = 0; h < SELECTS; h++) begin : gen_read
    assign read_data[SELECT_SPAN*h +: SELECT_SPAN] = bank_data[select[h][0]][SELECT_SPAN*h +: SELECT_SPAN];
  end

  if (KIND == 0) begin : gen_hold
    // UL keeps the word read at column x for the stream's next pixel, which
    // uses it as column x-1.
    logic [VECTOR_W-1:0] hold [NUM_STREAMS];

    for (genvar h = 0; h < SELECTS; h++) begin : gen_prev
      assign prev[SELECT_SPAN*h +: SELECT_SPAN] = hold[select[h]][SELECT_SPAN*h +: SELECT_SPAN];
    end

    for (genvar s = 0; s < NUM_STREAMS; s++) begin : gen_stream
      logic hold_clock;

      ofe_clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (valid_q[2] && stream_q[2] == 2'(s)),
        .scan_en (scan_en),
        .gclk    (hold_clock)
      );

      logic [VECTOR_W-1:0] stored;

      always_ff @(posedge hold_clock) begin
        stored <= read_data;
      end

      assign hold[s] = stored;
    end
  end else begin : gen_direct
    assign prev = read_data;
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

  // stage 4: normalize
  for (genvar d = 0; d < NUM_CAND; d++) begin : gen_normalize
    assign normalized[PATH_W*d +: PATH_W] = path_cost_q[5][PATH_W*d +: PATH_W] - path_min_q;
  end

  always_ff @(posedge clk) begin
    out_cost <= path_cost_q[5];
    write_data <= normalized;
  end

  // write back
  assign write_bank = stream_q[6][0];
  assign write_address = {stream_q[6][1], column_q[6]};

  // A write that meets a read of its bank waits one cycle. Pixels of one
  // bank are two cycles apart, so the buffered write never meets a read.
  assign defer = valid_q[6] && bank_read[write_bank];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending <= 1'b0;
    end else begin
      pending <= defer;
    end
  end

  ofe_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (defer),
    .scan_en (scan_en),
    .gclk    (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_bank <= write_bank;
    pending_address <= write_address;
    pending_data <= write_data;
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank_port
    logic buffered_write;
    logic direct_write;

    assign buffered_write = pending && pending_bank == 1'(b);
    assign direct_write = valid_q[6] && write_bank == 1'(b) && !bank_read[b];

    assign memory_read[b] = bank_read[b];
    assign memory_write[b] = buffered_write || direct_write;

    assign memory_address[b] = bank_read[b] ? read_address
                             : buffered_write ? pending_address
                             : write_address;

    assign memory_data[b] = buffered_write ? pending_data : write_data;
  end

  // banks
  ofe_sram_256x128 u_bank0_wide (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (memory_read[0]),
    .write   (memory_write[0]),
    .addr    (memory_address[0]),
    .wdata   (memory_data[0][WIDE_W-1:0]),
    .rdata   (bank_data[0][WIDE_W-1:0])
  );

  ofe_sram_256x64 u_bank0_narrow (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (memory_read[0]),
    .write   (memory_write[0]),
    .addr    (memory_address[0]),
    .wdata   (memory_data[0][VECTOR_W-1:WIDE_W]),
    .rdata   (bank_data[0][VECTOR_W-1:WIDE_W])
  );

  ofe_sram_256x128 u_bank1_wide (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (memory_read[1]),
    .write   (memory_write[1]),
    .addr    (memory_address[1]),
    .wdata   (memory_data[1][WIDE_W-1:0]),
    .rdata   (bank_data[1][WIDE_W-1:0])
  );

  ofe_sram_256x64 u_bank1_narrow (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (memory_read[1]),
    .write   (memory_write[1]),
    .addr    (memory_address[1]),
    .wdata   (memory_data[1][VECTOR_W-1:WIDE_W]),
    .rdata   (bank_data[1][VECTOR_W-1:WIDE_W])
  );

endmodule
