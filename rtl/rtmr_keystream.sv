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

  // Key and next state of word 0, from the seed, with the sync field clear
  function automatic logic [63:0] seed_key();
    logic [63:0] key_bits;
    key_bits = 64'd0;
    for (int index = 32; index < 64; index++) begin
      key_bits[index] = ^(SEED & OUTPUT_MAP[index]);
    end
    return key_bits;
  endfunction

  function automatic logic [14:0] seed_next();
    logic [14:0] state_bits;
    for (int index = 0; index < 15; index++) begin
      state_bits[index] = ^(SEED & STATE_MAP[index]);
    end
    return state_bits;
  endfunction

  localparam logic [63:0] SEED_KEY = seed_key();
  localparam logic [14:0] SEED_NEXT = seed_next();

  logic [14:0] state;
  logic [14:0] state_next;
  logic [63:0] stream;

  // Run the maps from the state register alone and pick word 0's
  // constants after them, so that first only drives the last mux
  for (genvar index = 0; index < 64; index++) begin : g_key
    assign stream[index] = ^(state & OUTPUT_MAP[index]);
  end

  for (genvar index = 0; index < 15; index++) begin : g_state
    assign state_next[index] = ^(state & STATE_MAP[index]);
  end

  assign key = first ? SEED_KEY : stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEED;
    end else if (advance) begin
      state <= first ? SEED_NEXT : state_next;
    end
  end

endmodule
