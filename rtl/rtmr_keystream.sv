// Scrambler keystream, one word a cycle

module rtmr_keystream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        first,
  input  logic        advance,
  output logic [63:0] key
);

  localparam logic [14:0] SEED = 15'h7FFF;

  typedef logic [63:0][14:0] output_map_t;
  typedef logic [14:0][14:0] state_map_t;

  // Run the PRBS15 register 64 steps from each unit state. The register is
  // linear, so each key bit and each next-state bit is the XOR of the state
  // bits whose unit runs set it.
  function automatic output_map_t output_map();
    output_map_t map;
    logic [14:0] state;
    logic        bit_out;
    for (int column = 0; column < 15; column++) begin
      state = 15'd1 << column;
      for (int step = 0; step < 64; step++) begin
        bit_out = state[14] ^ state[13];
        map[step][column] = bit_out;
        state = {state[13:0], bit_out};
      end
    end
    return map;
  endfunction

  function automatic state_map_t state_map();
    state_map_t map;
    logic [14:0] state;
    logic        bit_out;
    for (int column = 0; column < 15; column++) begin
      state = 15'd1 << column;
      for (int step = 0; step < 64; step++) begin
        bit_out = state[14] ^ state[13];
        state = {state[13:0], bit_out};
      end
      for (int row = 0; row < 15; row++) begin
        map[row][column] = state[row];
      end
    end
    return map;
  endfunction

  localparam output_map_t OUTPUT_MAP = output_map();
  localparam state_map_t STATE_MAP = state_map();

  logic [14:0] state;
  logic [14:0] current;
  logic [14:0] state_next;
  logic [63:0] stream;

  // Restart from the seed at word 0
  assign current = first ? SEED : state;

  for (genvar index = 0; index < 64; index++) begin : g_key
    assign stream[index] = ^(current & OUTPUT_MAP[index]);
  end

  for (genvar index = 0; index < 15; index++) begin : g_state
    assign state_next[index] = ^(current & STATE_MAP[index]);
  end

  // Leave the sync field of word 0 clear
  assign key = {stream[63:32], stream[31:0] & {32{!first}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEED;
    end else if (advance) begin
      state <= state_next;
    end
  end

endmodule
