// Shared constants and address functions of the solver engine
package pse_pkg;

  // phase commands on seq_phase
  localparam logic [3:0] PH_IDLE   = 4'd0;
  localparam logic [3:0] PH_LOAD   = 4'd1;
  localparam logic [3:0] PH_XFWD   = 4'd2;
  localparam logic [3:0] PH_YFWD   = 4'd3;
  localparam logic [3:0] PH_SPLIT  = 4'd4;
  localparam logic [3:0] PH_EXFWD  = 4'd5;
  localparam logic [3:0] PH_ZFWD   = 4'd6;
  localparam logic [3:0] PH_ZMUL   = 4'd7;
  localparam logic [3:0] PH_ZINV   = 4'd8;
  localparam logic [3:0] PH_EXBWD  = 4'd9;
  localparam logic [3:0] PH_REPACK = 4'd10;
  localparam logic [3:0] PH_YINV   = 4'd11;
  localparam logic [3:0] PH_XINV   = 4'd12;
  localparam logic [3:0] PH_UNLOAD = 4'd13;

  // crossbar destination of the potential port
  localparam logic [3:0] DEST_PORT = 4'd8;

  // butterfly pipeline depth, input register to output register
  localparam int BUTTERFLY_LATENCY = 5;

  // exchange latency from bank read to bank write
  localparam int EXCHANGE_LATENCY = 6;

  // Bank hash: each address bit adds a fixed 3-bit vector, so two addresses that differ in one
  // bit never share a bank. Bits 2:0 add the unit vectors, so the row is simply bits 10:3.
  function automatic logic [2:0] bank_of(input logic [10:0] addr);
    bank_of[0] = addr[0] ^ addr[8];
    bank_of[1] = addr[1] ^ addr[4] ^ addr[5] ^ addr[7] ^ addr[10];
    bank_of[2] = addr[2] ^ addr[3] ^ addr[6] ^ addr[9];
  endfunction

  function automatic logic [7:0] row_of(input logic [10:0] addr);
    row_of = addr[10:3];
  endfunction

  // Exchange read order: eight rounds of 256 words in Gray order, destination = round XOR part_id.
  // Bits 2:0 are solved so that the bank is {t[2], t[1], t[1] ^ t[0]} XOR a per-round constant, which
  // keeps the read at t and the landing write from t-6 in different banks. With the plain count t[2:0]
  // the two would meet after each round boundary that flips destination bit 0.
  function automatic logic [10:0] exchange_addr(input logic [10:0] t, input logic [2:0] part_id);
    logic [2:0] gray;
    logic [2:0] dest;
    logic [10:0] addr;
    gray = t[10:8] ^ {1'b0, t[10:9]};
    dest = gray ^ part_id;
    addr = {t[7], dest, t[6:3], 3'b000};
    addr[2:0] = bank_of(addr) ^ {t[2], t[1], t[1] ^ t[0]} ^ bank_of({1'b0, dest, 7'd0});
    exchange_addr = addr;
  endfunction

  // Radix-4 Booth digits of a 17-bit signed w, digit i = {negative, two, one} of
  // {w[2i+1], w[2i], w[2i-1]} at bits 3i+2:3i
  function automatic logic [26:0] booth_digits(input logic [16:0] w);
    logic [18:0] padded;
    logic [2:0] bits;
    padded = {w[16], w, 1'b0};
    for (int i = 0; i < 9; i++) begin
      bits = padded[2 * i +: 3];
      booth_digits[3 * i] = bits[1] ^ bits[0];
      booth_digits[3 * i + 1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      booth_digits[3 * i + 2] = bits[2];
    end
  endfunction

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    bitrev5 = {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  function automatic logic [3:0] bitrev4(input logic [3:0] value);
    bitrev4 = {value[0], value[1], value[2], value[3]};
  endfunction

  // mirror reorder: physical z of logical index m of the 16-point transform
  function automatic logic [3:0] mirror_z(input logic [3:0] m);
    mirror_z = m[3] ? (4'd15 - {m[2:0], 1'b0}) : {m[2:0], 1'b0};
  endfunction

  // slot of z-pencil r, plane z, after the forward exchange
  function automatic logic [10:0] zaddr(input logic [6:0] pencil, input logic [3:0] z);
    zaddr = {z[0], z[3:1], pencil[6:0]};
  endfunction

endpackage
