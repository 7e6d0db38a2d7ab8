// Register map and command decode of the core clock side
module pse_register_file (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  output logic        start_solve,
  output logic        start_refill,
  output logic        config_write,
  output logic        wall,

  output logic        table_write,
  output logic [1:0]  table_select,
  output logic [4:0]  table_index,
  output logic [15:0] table_wdata,
  input  logic [15:0] table_rdata,

  input  logic [7:0]  status,
  input  logic [31:0] solve_cycles,
  input  logic [31:0] solve_count
);

  localparam logic [31:0] ID_VALUE = 32'h5053_4501;

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CTRL         = 16'h0001;
  localparam logic [15:0] ADDR_WALL         = 16'h0002;
  localparam logic [15:0] ADDR_STATUS       = 16'h0003;
  localparam logic [15:0] ADDR_SOLVE_CYCLES = 16'h0004;
  localparam logic [15:0] ADDR_SOLVE_COUNT  = 16'h0005;

  logic write_access;
  logic table_hit;

  logic        read_id;
  logic        read_wall;
  logic        read_status;
  logic [1:0]  read_cycles;
  logic [1:0]  read_count;
  logic        read_table_hit;
  logic [31:0] read_cycles_data;
  logic [31:0] read_count_data;

  // An access that meets the first reset cycle writes nothing, not even the tables, which have no reset.
  assign write_access = access_valid && access_write && rst_n;

  // EIG_X 0x100 to 0x11f, EIG_Y 0x200 to 0x21f, EIG_Z 0x300 to 0x30f
  assign table_hit = access_addr[15:10] == '0
                  && access_addr[9:8] != '0
                  && access_addr[7:5] == '0
                  && !(access_addr[9:8] == 2'd3 && access_addr[4]);

  assign table_select = access_addr[9:8];
  assign table_index = access_addr[4:0];
  assign table_wdata = access_wdata[15:0];
  assign table_write = write_access && table_hit;

  // commands
  assign start_solve = write_access && access_addr == ADDR_CTRL && access_wdata[0];
  assign start_refill = write_access && access_addr == ADDR_CTRL && access_wdata[1];
  assign config_write = table_write || (write_access && access_addr == ADDR_WALL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wall <= 1'b0;
    end else if (write_access && access_addr == ADDR_WALL) begin
      wall <= access_wdata[0];
    end
  end

  // read select
  // We register the decoded address and select the data in the next cycle. Each 32-bit counter gets one
  // select register per 16-bit half, and keep stops synthesis from merging the two again.
  always_ff @(posedge clk) begin
    read_id <= access_addr == ADDR_ID;
    read_wall <= access_addr == ADDR_WALL;
    read_status <= access_addr == ADDR_STATUS;
    read_table_hit <= table_hit;
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    (* keep *) always_ff @(posedge clk) begin
      read_cycles[half] <= access_addr == ADDR_SOLVE_CYCLES;
    end

    (* keep *) always_ff @(posedge clk) begin
      read_count[half] <= access_addr == ADDR_SOLVE_COUNT;
    end

    assign read_cycles_data[16*half +: 16] = {16{read_cycles[half]}} & solve_cycles[16*half +: 16];
    assign read_count_data[16*half +: 16] = {16{read_count[half]}} & solve_count[16*half +: 16];
  end

  // read data
  assign access_rdata = ({32{read_id}} & ID_VALUE)
                      | {31'd0, read_wall && wall}
                      | ({32{read_status}} & {24'd0, status})
                      | read_cycles_data
                      | read_count_data
                      | {16'd0, {16{read_table_hit}} & table_rdata};

endmodule
