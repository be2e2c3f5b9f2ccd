// March C- memory BIST controller

module rtmr_mbist #(
  parameter int MACROS = 4,
  parameter bit TWO_PORTS = 1,
  parameter bit DOUT_REGISTERED = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 busy,
  output logic                 done,
  output logic [MACROS-1:0]    fail,
  output logic                 port_b,
  output logic                 bist_en,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [7:0]           bist_addr,
  output logic [15:0]          bist_din,
  input  logic [MACROS*16-1:0] bist_dout
);

  // Sequencer states. LEAD gives the enclosing unit two cycles of busy to
  // close its functional port, and ENTER and LEAVE keep the edges on both
  // sides of a BIST_EN change free of any access, as the macro requires.
  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] LEAD  = 3'd1;
  localparam logic [2:0] ENTER = 3'd2;
  localparam logic [2:0] MARCH = 3'd3;
  localparam logic [2:0] LEAVE = 3'd4;
  localparam logic [2:0] EXIT  = 3'd5;

  // March elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0] state;
  logic [2:0] state_next;
  logic       wait_count;
  logic [2:0] element;
  logic [2:0] element_next;
  logic       second_op;
  logic       second_op_next;
  logic [7:0] addr_next;
  logic       access_next;
  logic       write_next;
  logic       read_next;
  logic       data_next;
  logic       write_data;
  logic       expect_value;
  logic       paired;
  logic       descending;
  logic       descending_next;
  logic       element_end;
  logic       port_end;
  logic       address_terminal;
  logic       terminal_next;

  // Element properties
  assign paired = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_end = (!paired || second_op) && address_terminal;
  assign port_end = element_end && (element == LAST_ELEMENT);
  assign descending_next = (element == 3'd2) || (element == 3'd3);

  // Step through the elements. The last address of an element is flagged
  // a cycle ahead, from the current address, to keep the compare short.
  always_comb begin
    state_next = state;
    element_next = element;
    second_op_next = 1'b0;
    addr_next = bist_addr;
    access_next = 1'b0;
    terminal_next = 1'b0;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = LEAD;
        end
      end
      LEAD: begin
        if (wait_count) begin
          state_next = ENTER;
        end
      end
      ENTER: begin
        if (wait_count) begin
          state_next = MARCH;
          element_next = 3'd0;
          addr_next = 8'd0;
          access_next = 1'b1;
        end
      end
      MARCH: begin
        access_next = 1'b1;
        if (paired && !second_op) begin
          second_op_next = 1'b1;
          terminal_next = address_terminal;
        end else if (port_end) begin
          state_next = LEAVE;
          access_next = 1'b0;
        end else if (element_end) begin
          element_next = element + 3'd1;
          addr_next = descending_next ? 8'hFF : 8'd0;
        end else if (descending) begin
          addr_next = bist_addr - 8'd1;
          terminal_next = (bist_addr == 8'd1);
        end else begin
          addr_next = bist_addr + 8'd1;
          terminal_next = (bist_addr == 8'hFE);
        end
      end
      LEAVE: begin
        state_next = EXIT;
      end
      EXIT: begin
        if (TWO_PORTS && !port_b) begin
          state_next = LEAD;
        end else begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Decode the next access
  assign write_next = access_next && ((element_next == 3'd0) || second_op_next);
  assign read_next = access_next && !write_next;
  assign data_next = (element_next == 3'd1) || (element_next == 3'd3);

  // Sequencer and access registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 8'd0;
      address_terminal <= 1'b0;
      write_data <= 1'b0;
    end else begin
      state <= state_next;
      wait_count <= ((state == LEAD) || (state == ENTER)) && !wait_count;
      element <= element_next;
      second_op <= second_op_next;
      bist_addr <= addr_next;
      address_terminal <= terminal_next;
      bist_men <= access_next;
      bist_wen <= write_next;
      bist_ren <= read_next;
      write_data <= data_next;
      bist_en <= (state_next == ENTER) || (state_next == MARCH) || (state_next == LEAVE);
      if (state == IDLE && start) begin
        busy <= 1'b1;
        done <= 1'b0;
      end
      if (state == EXIT && (!TWO_PORTS || port_b)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Port under test, port B after port A
  if (TWO_PORTS) begin : g_two_ports
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_b <= 1'b0;
      end else if (state == IDLE && start) begin
        port_b <= 1'b0;
      end else if (state == EXIT && !port_b) begin
        port_b <= 1'b1;
      end
    end
  end else begin : g_one_port
    assign port_b = 1'b0;
  end

  // Drive every data bit from one flop
  assign bist_din = {16{write_data}};

  // Expected read value by element
  assign expect_value = (element == 3'd2) || (element == 3'd4);

  // Track each read until its data is registered
  logic read_issued;
  logic read_expect;
  logic check;
  logic check_expect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_expect <= 1'b0;
      check <= 1'b0;
      check_expect <= 1'b0;
    end else begin
      read_issued <= bist_men && bist_ren;
      read_expect <= expect_value;
      check <= read_issued;
      check_expect <= read_expect;
    end
  end

  // Register read data straight at the macro outputs, since clock to data
  // out leaves no time for logic in front of the flop. A unit that selects
  // between two ports registers each port's pins itself and passes the
  // registered data on, with DOUT_REGISTERED set.
  logic [MACROS*16-1:0] dout_q;

  if (DOUT_REGISTERED) begin : g_registered
    assign dout_q = bist_dout;
  end else begin : g_register
    always_ff @(posedge clk) begin
      dout_q <= bist_dout;
    end
  end

  // Compare with the background and keep failures
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_compare
    logic mismatch;

    assign mismatch = check_expect ? !(&dout_q[macro*16 +: 16]) : (|dout_q[macro*16 +: 16]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail[macro] <= 1'b0;
      end else if (state == IDLE && start) begin
        fail[macro] <= 1'b0;
      end else if (check && mismatch) begin
        fail[macro] <= 1'b1;
      end
    end
  end

endmodule
