// ============================================================================
// reg_file.sv
// Configuration registers and APB address decode
// ============================================================================

module reg_file
  import girasol_det_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // Bridge, addr is the word address
  input  logic                                 access,
  input  logic                                 write,
  input  logic [11:0]                          addr,
  input  logic [31:0]                          wdata,
  output logic                                 done,
  output logic [31:0]                          rdata,
  output logic                                 error,

  // Zone memory port
  output logic                                 zone_request,
  input  logic                                 zone_done,
  input  logic [31:0]                          zone_rdata,

  // Zone status
  input  logic                                 loaded,
  input  logic                                 load_busy,
  input  logic                                 swap_busy,
  input  logic                                 swapped,
  input  logic [ZONE_BITS-1:0]                 load_zone,
  input  logic [ZONE_BITS-1:0]                 swap_zone,

  // Reader offsets
  input  logic                                 sector_start,
  output logic                                 apply,
  output logic [READERS-1:0][OFFSET_BITS-1:0]  delay_next,
  input  logic [READERS-1:0][OFFSET_BITS-1:0]  delay
);

  localparam logic [31:0] ID_VALUE = 32'h4744_0100 + 32'(FUSION_WIDTH);

  // Register word index within 0x2000 to 0x3FFF
  localparam logic [10:0] ID_INDEX     = 11'd0;
  localparam logic [10:0] OFFSET_INDEX = 11'd1;
  localparam logic [10:0] COMMIT_INDEX = 11'd4;
  localparam logic [10:0] STATUS_INDEX = 11'd5;
  localparam logic [10:0] DELAY_INDEX  = 11'd6;
  localparam logic [10:0] LAST_INDEX   = 11'd8;

  // --------------------------------------------------------------------------
  // Address decode and errors
  // --------------------------------------------------------------------------

  logic        zone_hit;
  logic        zone_bad;
  logic [10:0] index;
  logic        offset_hit;
  logic        commit_hit;
  logic        read_only;
  logic        unmapped;
  logic        too_large;
  logic        register_write;

  assign zone_hit = ~addr[11];
  assign zone_bad = zone_hit & (addr[4:3] == 2'd3);
  assign index    = addr[10:0];

  assign offset_hit = ~zone_hit & (index >= OFFSET_INDEX) & (index < COMMIT_INDEX);
  assign commit_hit = ~zone_hit & (index == COMMIT_INDEX);
  assign read_only  = ~zone_hit & ((index == ID_INDEX) | (index == STATUS_INDEX) | (index >= DELAY_INDEX));
  assign unmapped   = ~zone_hit & (index > LAST_INDEX);
  assign too_large  = wdata > 32'(MAX_OFFSET);

  assign error          = access & (zone_bad | unmapped | (write & read_only) | (write & offset_hit & too_large));
  assign zone_request   = access & zone_hit & ~zone_bad;
  assign register_write = access & write & ~error;

  // Zone accesses answer when the port is done, all others at once
  assign done = (access & ~zone_request) | zone_done;

  // --------------------------------------------------------------------------
  // Staged offsets
  // --------------------------------------------------------------------------

  logic [READERS-1:0][OFFSET_BITS-1:0] offset;

  for (genvar r = 0; r < READERS; r++) begin : g_offset
    logic                   offset_write;
    logic                   clk_offset;
    logic [OFFSET_BITS-1:0] value;

    assign offset_write = register_write & offset_hit & (index == OFFSET_INDEX + 11'(r));

    clock_gate u_gate_offset (
      .clk         (clk),
      .enable      (offset_write | rst),
      .test_enable (scan_en),
      .gated_clk   (clk_offset)
    );

    always_ff @(posedge clk_offset) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= wdata[OFFSET_BITS-1:0];
      end
    end

    assign offset[r] = value;
  end

  // --------------------------------------------------------------------------
  // Commit and apply
  // --------------------------------------------------------------------------

  logic                                commit;
  logic                                commit_late;
  logic                                commit_later;
  logic                                armed;
  logic                                clk_armed_set;
  logic [OFFSET_BITS-1:0]              smallest;
  logic [READERS-1:0][OFFSET_BITS-1:0] normalized;

  assign commit = register_write & commit_hit & wdata[0];

  always_comb begin
    smallest = offset[0];
    for (int r = 1; r < READERS; r++) begin
      if (offset[r] < smallest) begin
        smallest = offset[r];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      normalized[r] = offset[r] - smallest;
    end
  end

  clock_gate u_gate_armed_set (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (clk_armed_set)
  );

  always_ff @(posedge clk_armed_set) begin
    delay_next <= normalized;
  end

  // A sector_start applies the set only from the second edge after the commit
  assign apply = sector_start & armed & ~commit_late & ~commit_later;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed        <= 1'b0;
      commit_late  <= 1'b0;
      commit_later <= 1'b0;
    end else begin
      armed        <= commit | (armed & ~apply);
      commit_late  <= commit;
      commit_later <= commit_late;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] status;
  logic [31:0] register_rdata;

  always_comb begin
    status        = '0;
    status[0]     = armed;
    status[1]     = loaded;
    status[2]     = load_busy;
    status[3]     = swap_busy;
    status[4]     = swapped;
    status[13:8]  = load_zone;
    status[21:16] = swap_zone;
  end

  always_comb begin
    case (index)
      ID_INDEX:         register_rdata = ID_VALUE;
      OFFSET_INDEX:     register_rdata = 32'(offset[0]);
      OFFSET_INDEX + 1: register_rdata = 32'(offset[1]);
      OFFSET_INDEX + 2: register_rdata = 32'(offset[2]);
      COMMIT_INDEX:     register_rdata = 32'(armed);
      STATUS_INDEX:     register_rdata = status;
      DELAY_INDEX:      register_rdata = 32'(delay[0]);
      DELAY_INDEX + 1:  register_rdata = 32'(delay[1]);
      DELAY_INDEX + 2:  register_rdata = 32'(delay[2]);
      default:          register_rdata = '0;
    endcase
  end

  assign rdata = zone_done ? zone_rdata : register_rdata;

endmodule
