// SPI slave and register file. The SPI pins are oversampled in the core clock,
// and every rising edge of SCK shifts one bit in from MOSI and, during a read,
// one bit out to MISO. A transfer is a command byte and 32 data bits. Events
// from the rx domain are counted there by rx_event_counters, and we add the
// difference between its snapshots to the register, so no event is lost
// however close together they come.
module spi_regs #(
  parameter logic [31:0] ID = 32'h4D44_0A01
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,

  output logic        force_hold_off,
  output logic        lookup_enable,
  output logic [3:0]  soft_reset,

  input  logic        rx_clk,
  input  logic        rx_aligned,
  input  logic        rx_hold_off,
  input  logic [20:0] rx_event,

  input  logic        ready,
  input  logic        sdram_ready,
  input  logic        rx_clock_active,
  input  logic [2:0]  pll_lock,
  input  logic [7:0]  link_epoch,
  input  logic [31:0] next_seq,
  input  logic [20:0] core_event
);

  localparam int COUNTERS = 21;

  // Status and events from other blocks are registered before any use.
  logic                ready_seen, sdram_ready_seen, rx_clock_active_seen;
  logic [2:0]          pll_lock_seen;
  logic [7:0]          link_epoch_seen;
  logic [31:0]         next_seq_seen;
  logic [COUNTERS-1:0] core_event_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ready_seen           <= 1'b0;
      sdram_ready_seen     <= 1'b0;
      rx_clock_active_seen <= 1'b0;
      pll_lock_seen        <= '0;
      link_epoch_seen      <= '0;
      next_seq_seen        <= '0;
      core_event_seen      <= '0;
    end else begin
      ready_seen           <= ready;
      sdram_ready_seen     <= sdram_ready;
      rx_clock_active_seen <= rx_clock_active;
      pll_lock_seen        <= pll_lock;
      link_epoch_seen      <= link_epoch;
      next_seq_seen        <= next_seq;
      core_event_seen      <= core_event;
    end
  end

  // pin sampling
  logic sck, cs_n, mosi, sck_last;

  cdc_sync #(.WIDTH(3)) pin_sync (
    .clk (clk),
    .d   ({spi_sck, spi_cs_n, spi_mosi}),
    .q   ({sck, cs_n, mosi})
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      sck_last <= 1'b0;
    else
      sck_last <= sck;
  end

  // Transfer. After a reset we wait for CS_N high, so a transfer cut by the
  // reset is not taken up in the middle.
  logic        armed, sck_rise;
  logic [5:0]  bit_count;
  logic [7:0]  command;
  logic [2:0]  data_in;
  logic [31:0] data_out, read_value;
  logic [6:0]  read_address, write_address;
  logic [3:0]  write_data;
  logic        write_strobe;

  assign sck_rise     = armed && !cs_n && sck && !sck_last;
  assign read_address = {command[5:0], mosi};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      armed        <= 1'b0;
      bit_count    <= '0;
      command      <= '0;
      data_in      <= '0;
      data_out     <= '0;
      write_address <= '0;
      write_data   <= '0;
      write_strobe <= 1'b0;
    end else begin
      write_strobe <= 1'b0;

      if (cs_n) begin
        armed     <= 1'b1;
        bit_count <= '0;
        data_out  <= '0;
      end else if (sck_rise && bit_count != 6'd40) begin
        bit_count <= bit_count + 1'b1;

        if (bit_count < 6'd8)
          command <= {command[6:0], mosi};
        else
          data_in <= {data_in[1:0], mosi};

        // read data is taken when the command byte is complete
        if (bit_count == 6'd7)
          data_out <= command[6] ? read_value : '0;
        else
          data_out <= data_out << 1;

        if (bit_count == 6'd39) begin
          write_address <= command[6:0];
          write_data    <= {data_in[2:0], mosi};
          write_strobe  <= !command[7];
        end
      end
    end
  end

  assign spi_miso    = data_out[31];
  assign spi_miso_oe = armed && !cs_n;

  // writable registers
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      force_hold_off <= 1'b0;
      lookup_enable  <= 1'b1;
      soft_reset     <= '0;
    end else begin
      soft_reset <= '0;
      if (write_strobe && write_address == 7'h01) begin
        force_hold_off <= write_data[0];
        lookup_enable  <= write_data[1];
      end
      if (write_strobe && write_address == 7'h02)
        soft_reset <= write_data[3:0];
    end
  end

  // rx levels
  logic aligned, hold_off;

  cdc_sync #(.WIDTH(2)) rx_level_sync (
    .clk (clk),
    .d   ({rx_aligned, rx_hold_off}),
    .q   ({aligned, hold_off})
  );

  // Event counters. Each rx event steps an 8-bit counter in the rx domain.
  // The core keeps asking for a snapshot of all of them by a four-phase
  // handshake and adds the difference to the last snapshot, so rx events may
  // come on every rx cycle. A round trip takes about 12 rx cycles, far below
  // the 256 that would wrap. The handshake flops are not reset, because a
  // reset on one side would look like events to the other.
  localparam int RX_COUNT_BITS = 8;

  logic [COUNTERS-1:0][RX_COUNT_BITS-1:0] rx_snapshot, snapshot_seen;
  logic [COUNTERS-1:0][31:0]              counter;
  logic snapshot_request, snapshot_ack, snapshot_ack_core;
  logic snapshot_ack_last, snapshot_primed, snapshot_take;

  // Every rx_clk flop of the block is in here, kept as a module and placed
  // beside the receiver, so that no rx path crosses the device.
  rx_event_counters #(
    .COUNTERS   (COUNTERS),
    .COUNT_BITS (RX_COUNT_BITS)
  ) rx_counters (
    .rx_clk           (rx_clk),
    .rx_event         (rx_event),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .rx_snapshot      (rx_snapshot)
  );

  cdc_sync #(.WIDTH(1)) snapshot_ack_sync (
    .clk (clk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_core)
  );

  initial begin
    snapshot_request  = 1'b0;
    snapshot_ack_last = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (snapshot_request == snapshot_ack_core)
      snapshot_request <= !snapshot_request;
    snapshot_ack_last <= snapshot_ack_core;
  end

  assign snapshot_take = snapshot_ack_core && !snapshot_ack_last;

  // The snapshot crosses into a plain register first, so that the crossing's
  // delay bound covers a wire and no subtractor, and is counted a cycle later.
  logic [COUNTERS-1:0][RX_COUNT_BITS-1:0] snapshot_core;
  logic                                   snapshot_added;

  always_ff @(posedge clk)
    if (snapshot_take)
      snapshot_core <= rx_snapshot;

  // The first snapshot after a reset only sets the base.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      snapshot_added  <= 1'b0;
      snapshot_primed <= 1'b0;
      snapshot_seen   <= '0;
    end else begin
      snapshot_added <= snapshot_take;
      if (snapshot_added) begin
        snapshot_primed <= 1'b1;
        snapshot_seen   <= snapshot_core;
      end
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : event_counter
    logic [RX_COUNT_BITS-1:0] rx_steps;

    assign rx_steps = (snapshot_added && snapshot_primed) ? snapshot_core[i] - snapshot_seen[i] : '0;

    always_ff @(posedge clk or posedge rst) begin
      if (rst)
        counter[i] <= '0;
      else
        counter[i] <= counter[i] + {31'd0, core_event_seen[i]} + {{(32 - RX_COUNT_BITS){1'b0}}, rx_steps};
    end
  end

  // read mux
  logic [31:0] status_word;

  assign status_word = {16'h0000, link_epoch_seen, pll_lock_seen, rx_clock_active_seen, sdram_ready_seen,
                        ready_seen, hold_off || force_hold_off || !ready_seen, aligned};

  always_comb begin
    read_value = '0;
    case (read_address)
      7'h00:   read_value = ID;
      7'h01:   read_value = {30'd0, lookup_enable, force_hold_off};
      7'h03:   read_value = status_word;
      7'h04:   read_value = next_seq_seen;
      default:
        if (read_address >= 7'h10 && read_address < 7'h10 + 7'(COUNTERS))
          read_value = counter[read_address - 7'h10];
    endcase
  end

endmodule
