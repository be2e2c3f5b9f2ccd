// Error value queue of one lane, four positions per cycle in

module rtmr_err_queue (
  input  logic        clk,
  input  logic        rst_n,

  // Search side: positions 4j .. 4j+3 of the codeword
  input  logic        err_valid,
  input  logic [31:0] err_value,

  // Data side: both symbols of word w, words in order from word 0, one
  // cycle after take
  input  logic        take,
  input  logic        take_first,
  output logic [15:0] error
);

  // Sixteen entries hold the last errors of one codeword and the first of the next
  localparam int ENTRIES = 16;

  logic [7:0] entry_pos [ENTRIES];
  logic [7:0] entry_val [ENTRIES];
  logic [4:0] write_ptr;
  logic [4:0] read_ptr;
  logic [5:0] search_index;
  logic [6:0] take_word;

  // Non-zero values and their slots after the write pointer
  logic [3:0] nonzero;
  logic [2:0] offset [4];

  assign nonzero[0] = |err_value[7:0];
  assign nonzero[1] = |err_value[15:8];
  assign nonzero[2] = |err_value[23:16];
  assign nonzero[3] = |err_value[31:24];
  assign offset[0] = 3'd0;
  assign offset[1] = {2'd0, nonzero[0]};
  assign offset[2] = offset[1] + {2'd0, nonzero[1]};
  assign offset[3] = offset[2] + {2'd0, nonzero[2]};

  // Count the search cycles of a codeword
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_index <= 6'd0;
    end else if (err_valid) begin
      search_index <= search_index + 6'd1;
    end else begin
      search_index <= 6'd0;
    end
  end

  // Append the non-zero values in position order
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int i = 0; i < 4; i++) begin
        if (err_valid && nonzero[i] && (4'(write_ptr[3:0] + 4'(offset[i])) == 4'(entry))) begin
          entry_pos[entry] <= {search_index, 2'(i)};
          entry_val[entry] <= err_value[i*8 +: 8];
        end
      end
    end
  end

  // Head and the entry behind it
  logic [3:0] head;
  logic [3:0] behind;
  logic       head_full;
  logic       behind_full;
  logic [7:0] symbol_even;
  logic [15:0] found;
  logic       hit_even;
  logic       hit_odd;
  logic [7:0] odd_pos;
  logic [7:0] odd_val;
  logic       odd_full;

  assign head = read_ptr[3:0];
  assign behind = read_ptr[3:0] + 4'd1;
  assign head_full = (write_ptr != read_ptr);
  assign behind_full = (write_ptr != (read_ptr + 5'd1)) && head_full;
  assign symbol_even = {take_first ? 7'd0 : take_word, 1'b0};

  assign hit_even = head_full && (entry_pos[head] == symbol_even);
  assign odd_pos = hit_even ? entry_pos[behind] : entry_pos[head];
  assign odd_val = hit_even ? entry_val[behind] : entry_val[head];
  assign odd_full = hit_even ? behind_full : head_full;
  assign hit_odd = odd_full && (odd_pos == {symbol_even[7:1], 1'b1});

  assign found[7:0] = hit_even ? entry_val[head] : 8'd0;
  assign found[15:8] = hit_odd ? odd_val : 8'd0;

  always_ff @(posedge clk) begin
    error <= found;
  end

  // Pointers and the word being corrected
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 5'd0;
      read_ptr <= 5'd0;
      take_word <= 7'd0;
    end else begin
      if (err_valid) begin
        write_ptr <= write_ptr + 5'(offset[3]) + 5'(nonzero[3]);
      end
      if (take) begin
        read_ptr <= read_ptr + 5'(hit_even) + 5'(hit_odd);
        take_word <= symbol_even[7:1] + 7'd1;
      end
    end
  end

endmodule
