// Sea-spike common types

package sea_spike_pkg;

  // Active configuration, as the register ring hands it to clk
  typedef struct packed {
    logic [15:0] window_start;
    logic [8:0]  window_length_m1;
    logic        excise_enable;
    logic [7:0]  width_scale;
    logic [15:0] band_offset;
    logic [4:0]  band_limit;
  } config_t;

  // Sweep context that travels with a cell through the stages
  typedef struct packed {
    logic [3:0]  newest_slot;
    logic [4:0]  fill;
    logic        excise_enable;
    logic [7:0]  width_scale;
    logic [15:0] band_offset;
    logic [4:0]  band_limit;
  } context_t;

  // Status counters of the clk domain
  typedef struct packed {
    logic [15:0] sweeps;
    logic [4:0]  fill;
    logic [15:0] short_sweeps;
    logic [15:0] overruns;
    logic [31:0] excised;
  } status_t;

  localparam int unsigned CELL_BITS = 9;
  localparam int unsigned WINDOW_BITS = 512;

  // Position 11 is the test pulse
  localparam int unsigned TEST_POSITION = 11;

  // Log code margin of a spiked newer position over Lmean
  localparam int unsigned SPIKE_MARGIN = 3402;

  // Fill counts at which a sweep is warm and seeded
  localparam int unsigned FILL_WARM = 16;
  localparam int unsigned FILL_SEEDED = 17;

  function automatic int unsigned slot_cycles(input int unsigned lanes);
    return 960 / lanes;
  endfunction

  // Pick position n of a window whose newest pulse is in slot newest
  function automatic logic [31:0] window_sample(input logic [511:0] window,
                                                input logic [3:0] newest,
                                                input logic [3:0] position);
    logic [3:0] slot;
    slot = newest + 4'd1 + position;
    return window[slot*32 +: 32];
  endfunction

endpackage
