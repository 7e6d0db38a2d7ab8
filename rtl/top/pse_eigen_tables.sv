// Eigenvalue tables of the x, y and z axes
module pse_eigen_tables (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        write_enable,
  input  logic [1:0]  write_table,
  input  logic [4:0]  write_index,
  input  logic [15:0] write_data,

  input  logic [1:0]  read_table,
  input  logic [4:0]  read_index,
  output logic [15:0] read_data,

  input  logic [4:0]  x_index,
  input  logic [4:0]  y_index,
  input  logic [3:0]  z_index,
  output logic [15:0] x_value,
  output logic [15:0] y_value,
  output logic [15:0] z_value
);

  localparam logic [1:0] TABLE_X = 2'd1;
  localparam logic [1:0] TABLE_Y = 2'd2;
  localparam logic [1:0] TABLE_Z = 2'd3;

  logic [15:0] x_table [32];
  logic [15:0] y_table [32];
  logic [15:0] z_table [16];
  logic [31:0] x_read;
  logic [31:0] y_read;
  logic [15:0] z_read;

  // One gate for each entry replaces the 16 enable muxes of its flops. Nothing but data sits behind
  // these gates, so the reset does not open them and the tables keep their values through rst_n.
  for (genvar i = 0; i < 32; i++) begin : g_x
    logic        entry_clk;
    logic [15:0] entry;

    pse_clock_gate u_clock_gate (
      .clk         (clk),
      .rst_n       (1'b1),
      .enable      (write_enable && write_table == TABLE_X && write_index == 5'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    always_ff @(posedge clk) begin
      x_read[i] <= read_table == TABLE_X && read_index == 5'(i);
    end

    assign x_table[i] = entry;
  end

  for (genvar i = 0; i < 32; i++) begin : g_y
    logic        entry_clk;
    logic [15:0] entry;

    pse_clock_gate u_clock_gate (
      .clk         (clk),
      .rst_n       (1'b1),
      .enable      (write_enable && write_table == TABLE_Y && write_index == 5'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    always_ff @(posedge clk) begin
      y_read[i] <= read_table == TABLE_Y && read_index == 5'(i);
    end

    assign y_table[i] = entry;
  end

  for (genvar i = 0; i < 16; i++) begin : g_z
    logic        entry_clk;
    logic [15:0] entry;

    pse_clock_gate u_clock_gate (
      .clk         (clk),
      .rst_n       (1'b1),
      .enable      (write_enable && write_table == TABLE_Z && write_index == 5'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    always_ff @(posedge clk) begin
      z_read[i] <= read_table == TABLE_Z && read_index[3:0] == 4'(i);
    end

    assign z_table[i] = entry;
  end

  // register port read
  // read_data follows read_index and read_table by one cycle. Every entry registers its own decoded
  // select, so each select register drives only the 16 gates of its entry.
  always_comb begin
    read_data = '0;
    for (int i = 0; i < 32; i++) begin
      read_data |= {16{x_read[i]}} & x_table[i];
      read_data |= {16{y_read[i]}} & y_table[i];
    end
    for (int i = 0; i < 16; i++) begin
      read_data |= {16{z_read[i]}} & z_table[i];
    end
  end

  // refill reads
  assign x_value = x_table[x_index];
  assign y_value = y_table[y_index];
  assign z_value = z_table[z_index];

endmodule
