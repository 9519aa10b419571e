// Register ring node

module ring_node
  import sea_spike_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset_n,

  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  output config_t     active,
  input  status_t     status_snapshot,

  output logic        coefficient_push,
  output logic [6:0]  coefficient_tap,
  output logic [31:0] coefficient_data,
  input  logic        coefficient_space
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h02;
  localparam logic [7:0] ADDRESS_WIDTH_TEST = 8'h03;
  localparam logic [7:0] ADDRESS_BAND_TEST = 8'h04;
  localparam logic [7:0] ADDRESS_APPLY = 8'h0F;
  localparam logic [7:0] ADDRESS_SWEEP_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_EVENT_STATUS = 8'h11;
  localparam logic [7:0] ADDRESS_SPIKED = 8'h12;
  localparam logic [7:0] ADDRESS_COEFFICIENT_STATUS = 8'h13;

  localparam logic [31:0] BLOCK_ID = 32'h53534B33;
  localparam logic [7:0] IDLE_BYTE = 8'h00;
  localparam logic [7:0] TRAILER = 8'h5A;
  localparam logic [2:0] TRAILER_BYTE = 3'd6;
  localparam logic [2:0] IDLE_RUN = 3'd6;

  localparam config_t CONFIG_RESET = '{
    window_start:     16'h0000,
    window_length_m1: 9'h1FF,
    excise_enable:    1'b1,
    width_scale:      8'h30,
    band_offset:      16'h0D4A,
    band_limit:       5'd4
  };

  logic        synchronized;
  logic [2:0]  idle_run;
  logic [2:0]  frame_byte;
  logic        perform;
  logic        write;
  logic [7:0]  address;
  logic [31:0] data_word;
  logic [31:0] register_value;
  config_t     staging;
  logic        drop;
  logic [7:0]  dropped;

  logic        header;
  logic [4:0]  hop;
  logic        header_done;
  logic        here;
  logic        data_byte;
  logic        commit;
  logic        coefficient_write;
  logic [7:0]  out_next;

  // Decode the byte on the ring
  // frame_byte is the index of the byte now on ring_in, and 0 also between frames.
  assign header = synchronized && (frame_byte == 3'd0) && ring_in[7];
  assign header_done = ring_in[5];
  assign hop = ring_in[4:0];
  assign here = header && !header_done && (hop == 5'd0);
  assign data_byte = (frame_byte >= 3'd2) && (frame_byte <= 3'd5);
  assign commit = perform && write && (frame_byte == TRAILER_BYTE) && (ring_in == TRAILER);
  assign coefficient_write = commit && address[7];
  assign coefficient_push = coefficient_write && coefficient_space;
  assign coefficient_tap = address[6:0];
  assign coefficient_data = data_word;

  // Pass the byte on
  always_comb begin
    out_next = ring_in;
    if (!synchronized) begin
      out_next = IDLE_BYTE;
    end else if (here) begin
      out_next = ring_in | 8'h20;
    end else if (header && !header_done) begin
      out_next = {ring_in[7:5], hop - 5'd1};
    end else if (perform && !write && data_byte) begin
      out_next = data_word[31:24];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out <= IDLE_BYTE;
    end else begin
      ring_out <= out_next;
    end
  end

  // Resynchronize after reset
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      synchronized <= 1'b0;
      idle_run <= '0;
    end else if (!synchronized) begin
      if (ring_in != IDLE_BYTE) begin
        idle_run <= '0;
      end else if (idle_run == IDLE_RUN - 3'd1) begin
        synchronized <= 1'b1;
      end else begin
        idle_run <= idle_run + 3'd1;
      end
    end
  end

  // Follow the frame
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      frame_byte <= '0;
      perform <= 1'b0;
      write <= 1'b0;
      address <= '0;
    end else begin
      if (header) begin
        frame_byte <= 3'd1;
        perform <= here;
        write <= ring_in[6];
      end else if (frame_byte == TRAILER_BYTE) begin
        frame_byte <= '0;
        perform <= 1'b0;
      end else if (frame_byte != 3'd0) begin
        frame_byte <= frame_byte + 3'd1;
      end
      if (frame_byte == 3'd1) begin
        address <= ring_in;
      end
    end
  end

  // Read on the address byte
  always_comb begin
    register_value = '0;
    case (ring_in)
      ADDRESS_ID: begin
        register_value = BLOCK_ID;
      end
      ADDRESS_CONTROL: begin
        register_value[0] = staging.excise_enable;
      end
      ADDRESS_WINDOW: begin
        register_value[15:0] = staging.window_start;
        register_value[24:16] = staging.window_length_m1;
      end
      ADDRESS_WIDTH_TEST: begin
        register_value[7:0] = staging.width_scale;
      end
      ADDRESS_BAND_TEST: begin
        register_value[15:0] = staging.band_offset;
        register_value[20:16] = staging.band_limit;
      end
      ADDRESS_SWEEP_STATUS: begin
        register_value[31:16] = status_snapshot.sweeps;
        register_value[4:0] = status_snapshot.fill;
      end
      ADDRESS_EVENT_STATUS: begin
        register_value[31:16] = status_snapshot.short_sweeps;
        register_value[15:0] = status_snapshot.overruns;
      end
      ADDRESS_SPIKED: begin
        register_value = status_snapshot.excised;
      end
      ADDRESS_COEFFICIENT_STATUS: begin
        register_value[7:0] = dropped;
      end
      default: begin
        register_value = '0;
      end
    endcase
  end

  // Shift the data bytes
  // A read sends the word out byte by byte, and a write collects the incoming bytes in the same register.
  always_ff @(posedge ring_clk) begin
    if (frame_byte == 3'd1) begin
      data_word <= register_value;
    end else if (data_byte) begin
      data_word <= {data_word[23:0], ring_in};
    end
  end

  // Write on a good trailer
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      staging <= CONFIG_RESET;
      active <= CONFIG_RESET;
    end else if (commit) begin
      case (address)
        ADDRESS_CONTROL: begin
          staging.excise_enable <= data_word[0];
        end
        ADDRESS_WINDOW: begin
          staging.window_start <= data_word[15:0];
          staging.window_length_m1 <= data_word[24:16];
        end
        ADDRESS_WIDTH_TEST: begin
          staging.width_scale <= data_word[7:0];
        end
        ADDRESS_BAND_TEST: begin
          staging.band_offset <= data_word[15:0];
          staging.band_limit <= data_word[20:16];
        end
        ADDRESS_APPLY: begin
          active <= staging;
        end
        default: begin
        end
      endcase
    end
  end

  // Count dropped writes up to all ones
  // The decision goes through one register first, because space can settle late just after rst_n falls.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      drop <= 1'b0;
      dropped <= '0;
    end else begin
      drop <= coefficient_write && !coefficient_space;
      if (drop && (dropped != 8'hFF)) begin
        dropped <= dropped + 8'd1;
      end
    end
  end

endmodule
