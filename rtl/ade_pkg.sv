package ade_pkg;

  // array size
  localparam int LANES = 5;

  // snapshot geometry
  localparam int ANTENNAS = 8;
  localparam int TONES = 16;
  localparam int SLOTS = 32;
  localparam int BINS = 32;
  localparam int BEAMS = 16;
  localparam int SUBARRAYS = 3;
  localparam int SUBARRAY_SIZE = 6;

  // outputs per pass
  localparam int DOPPLER_OUTPUTS = ANTENNAS * BINS;
  localparam int BEAM_OUTPUTS = BEAMS * SUBARRAYS;
  localparam int DOPPLER_GROUPS = (DOPPLER_OUTPUTS + LANES - 1) / LANES;
  localparam int BEAM_GROUPS = (BEAM_OUTPUTS + LANES - 1) / LANES;

  // widths
  localparam int SAMPLE_W = 16;
  localparam int COEF_W = 12;
  localparam int ACC_W = 36;
  localparam int WORD_W = ANTENNAS * 2 * SAMPLE_W;
  localparam int POWER_W = 32;
  localparam int CLUTTER_W = 24;

  // speed grade
  // The fast grade's design description defines ADE_FAST, which adds the
  // pipeline stages counted below. At the default every count is that of the
  // 1.12 GHz grade, and no stage is added.
`ifdef ADE_FAST
  localparam bit FAST_GRADE = 1'b1;
`else
  localparam bit FAST_GRADE = 1'b0;
`endif

  // lane complex products, stages after the operand stage
  localparam int LANE_PRODUCT_STAGES = FAST_GRADE ? 2 : 1;
  // power unit squares, stages after the read stage
  localparam int POWER_SQUARE_STAGES = FAST_GRADE ? 2 : 1;
  // two-entry output stage of the detection stream
  localparam bit DET_OUTPUT_STAGE = FAST_GRADE;

  // broadcast path, read address register to lane operand register
  localparam int BROADCAST_CYCLES = 4;

  // fixed latencies
  localparam int RESULT_STAGE = 7 + LANE_PRODUCT_STAGES;
  localparam int DS_DRAIN_CYCLES = 16;

  // ring
  localparam int RING_W = 48;
  localparam logic [5:0] RING_NODE_ID = 6'h15;

  // lane command, issued with each read
  typedef struct packed {
    logic                  valid;
    logic                  src;
    logic                  load;
    logic                  first;
    logic                  last;
    logic                  pass;
    logic [4:0]            shift;
    logic [3:0]            tone;
    logic [4:0]            bin;
    logic [5:0]            group;
    logic [LANES-1:0]      lane_en;
    logic [LANES-1:0][2:0] antenna;
    logic [LANES-1:0][4:0] coef;
  } command_t;

  // result tag, carried from the command to the lane results
  typedef struct packed {
    logic       pass;
    logic [3:0] tone;
    logic [4:0] bin;
    logic [5:0] group;
  } tag_t;

  // configuration word carried to the core
  typedef struct packed {
    logic       status_clear;
    logic       clutter_clear;
    logic [7:0] cfar_scale;
    logic [3:0] clutter_shift;
    logic [4:0] beam_shift;
    logic [4:0] doppler_shift;
    logic [5:0] cube_hop;
  } config_t;

  // status word carried to the ring
  typedef struct packed {
    logic [15:0] cube_count;
    logic [15:0] framing_errors;
    logic        framing_sticky;
    logic        cube_running;
    logic        config_held;
  } status_t;

endpackage
