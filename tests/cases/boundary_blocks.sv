// Block boundaries for the boundary check: boundary_good must pass, and every net named bad_* of boundary_bad must fail

module boundary_reset (
  input  logic clk,
  input  logic rst_request,
  output logic rst
);
  logic [1:0] stage;

  always_ff @(posedge clk or posedge rst_request)
    if (rst_request)
      stage <= '1;
    else
      stage <= {stage[0], 1'b0};

  assign rst = stage[1];
endmodule

module boundary_sender (
  input  logic       clk,
  input  logic       rst,
  input  logic       load,
  input  logic [7:0] word,
  input  logic       ready,
  output logic       valid,
  output logic [7:0] data
);
  logic       loaded;
  logic [7:0] held;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      loaded <= 1'b0;
      held   <= '0;
    end else begin
      loaded <= load;
      held   <= word;
    end

  // valid from a flop, and ready through one LUT into it
  always_ff @(posedge clk or posedge rst)
    if (rst)
      valid <= 1'b0;
    else
      valid <= loaded | (valid & ~ready);

  always_ff @(posedge clk)
    if (loaded)
      data <= held;
endmodule

module boundary_receiver (
  input  logic       clk,
  input  logic       rst,
  input  logic       valid,
  input  logic [7:0] data,
  input  logic       drain,
  output logic       ready,
  output logic [7:0] captured
);
  always_ff @(posedge clk or posedge rst)
    if (rst)
      ready <= 1'b0;
    else
      ready <= drain;

  // capture enable valid & ready, one LUT
  always_ff @(posedge clk)
    if (valid & ready)
      captured <= data;
endmodule

module boundary_good (
  input  logic       clk,
  input  logic       rst_request,
  input  logic       load,
  input  logic       drain,
  input  logic [7:0] word,
  output logic [7:0] captured
);
  logic       rst, valid, ready;
  logic [7:0] data;

  boundary_reset resets (.clk, .rst_request, .rst);
  boundary_sender sender (.clk, .rst, .load, .word, .ready, .valid, .data);
  boundary_receiver receiver (.clk, .rst, .valid, .data, .drain, .ready, .captured);
endmodule

// Each bad_* output breaks the rule in one way: a second LUT level, a carry, a distributed-RAM read,
// a reset through more than one LUT, and a PLL lock that leaves its block without a flop
module boundary_bad_sender (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] word,
  input  logic [3:0]  address,
  input  logic        write,
  output logic [15:0] bad_two_levels,
  output logic [7:0]  bad_carry,
  output logic [3:0]  bad_ram_read,
  output logic        bad_reset,
  output logic        bad_lock
);
  logic [15:0] held;
  logic [7:0]  count;
  logic [3:0]  read_address;
  logic [3:0]  table_words [16];

  always_ff @(posedge clk) begin
    held <= word;
    count <= count + 8'd1;
    read_address <= address;
    if (write)
      table_words[address] <= word[3:0];
  end

  // one LUT here, and the receiver adds the second
  assign bad_two_levels = held ^ {held[14:0], held[15]};
  assign bad_carry = count + held[7:0];
  assign bad_ram_read = table_words[read_address];
  assign bad_reset = rst | (^held);

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(8), .CLKOP_CPHASE(7)) pll (
    .CLKI(clk), .CLKFB(), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0), .CLKOP(), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(bad_lock), .INTLOCK(), .REFCLK(),
    .CLKINTFB()
  );
endmodule

module boundary_bad_receiver (
  input  logic        clk,
  input  logic [15:0] bad_two_levels,
  input  logic [7:0]  bad_carry,
  input  logic [3:0]  bad_ram_read,
  input  logic        bad_reset,
  input  logic        bad_lock,
  output logic [15:0] captured
);
  always_ff @(posedge clk or posedge bad_reset)
    if (bad_reset)
      captured <= '0;
    else
      captured <= (bad_two_levels & {16{bad_two_levels[0]}}) ^ {bad_carry, bad_ram_read, 3'b0, bad_lock};
endmodule

module boundary_bad (
  input  logic        clk,
  input  logic        rst_request,
  input  logic [15:0] word,
  input  logic [3:0]  address,
  input  logic        write,
  output logic [15:0] captured
);
  logic        rst, bad_reset, bad_lock;
  logic [15:0] bad_two_levels;
  logic [7:0]  bad_carry;
  logic [3:0]  bad_ram_read;

  boundary_reset resets (.clk, .rst_request, .rst);
  boundary_bad_sender sender (.clk, .rst, .word, .address, .write, .bad_two_levels, .bad_carry, .bad_ram_read,
                              .bad_reset, .bad_lock);
  boundary_bad_receiver receiver (.clk, .bad_two_levels, .bad_carry, .bad_ram_read, .bad_reset, .bad_lock,
                                  .captured);
endmodule
