// Struma-BEV reference model
package bev_model_pkg;

  localparam int SWEEPS = 4;
  localparam int CELLS = 512;
  localparam int OUT_BEATS = 256;
  localparam int MAX_BEATS = 384;

  typedef struct packed {
    logic [15:0] cos;
    logic [15:0] sin;
    logic [17:0] tx;
    logic [17:0] ty;
  } coef_t;

  typedef coef_t [SWEEPS-1:0] coef_set_t;

  typedef logic [511:0] beat_t;

  typedef struct {
    beat_t beats [OUT_BEATS];
    int    dropped [SWEEPS];
    int    kept [SWEEPS];
    int    groups;
    bit    malformed;
  } tile_result_t;

  // Identity rotation, no translation
  function automatic coef_t coef_identity();
    coef_t c;
    c.cos = 16'h4000;
    c.sin = 16'h0000;
    c.tx = 18'h0;
    c.ty = 18'h0;
    return c;
  endfunction

  function automatic coef_set_t coef_set_identity();
    coef_set_t set;
    for (int s = 0; s < SWEEPS; s++) begin
      set[s] = coef_identity();
    end
    return set;
  endfunction

  // Rotate, translate and quantize one position. Returns -1 for a dropped
  // pillar. The sums fit 34 bits, so 64-bit arithmetic is exact.
  function automatic int pillar_cell(logic [31:0] position, coef_t c);
    longint x;
    longint y;
    longint u;
    longint v;
    longint col;
    longint row;

    x = longint'($signed(position[13:0]));
    y = longint'($signed(position[29:16]));
    u = longint'($signed(c.cos)) * x - longint'($signed(c.sin)) * y
        + (longint'($signed(c.tx)) <<< 14);
    v = longint'($signed(c.sin)) * x + longint'($signed(c.cos)) * y
        + (longint'($signed(c.ty)) <<< 14);
    col = u >>> 18;
    row = v >>> 18;

    if (!position[31]) return -1;
    if (col < 0 || col > 31 || row < 0 || row > 15) return -1;
    return int'(32 * row + col);
  endfunction

  // Position and features of pillar p of sweep s
  function automatic logic [31:0] pillar_position(const ref beat_t beats [$], int s, int p);
    return beats[3 * (p / 4)][128 * s + 32 * (p % 4) +: 32];
  endfunction

  function automatic logic [63:0] pillar_features(const ref beat_t beats [$], int s, int p);
    int beat;
    beat = 3 * (p / 4) + 1 + (p % 4) / 2;
    return beats[beat][128 * s + 64 * (p % 2) +: 64];
  endfunction

  function automatic logic [63:0] channel_max(logic [63:0] a, logic [63:0] b);
    logic [63:0] m;
    for (int k = 0; k < 8; k++) begin
      m[8 * k +: 8] = (a[8 * k +: 8] > b[8 * k +: 8]) ? a[8 * k +: 8] : b[8 * k +: 8];
    end
    return m;
  endfunction

  // Run one tile through the model
  function automatic void run_tile(const ref beat_t beats [$], input coef_set_t set,
                                   output tile_result_t result);
    logic [63:0] grid [CELLS][SWEEPS];
    int used_beats;
    int cell_index;

    used_beats = (beats.size() > MAX_BEATS) ? MAX_BEATS : beats.size();
    result.groups = used_beats / 3;
    result.malformed = (beats.size() > MAX_BEATS) || (beats.size() % 3 != 0);

    for (int c = 0; c < CELLS; c++) begin
      for (int s = 0; s < SWEEPS; s++) begin
        grid[c][s] = '0;
      end
    end

    // Scatter every pillar of the whole groups
    for (int s = 0; s < SWEEPS; s++) begin
      result.dropped[s] = 0;
      result.kept[s] = 0;
      for (int p = 0; p < 4 * result.groups; p++) begin
        cell_index = pillar_cell(pillar_position(beats, s, p), set[s]);
        if (cell_index < 0) begin
          result.dropped[s]++;
        end else begin
          result.kept[s]++;
          grid[cell_index][s] = channel_max(grid[cell_index][s], pillar_features(beats, s, p));
        end
      end
    end

    // Pack two cells a beat, slot 0 lowest
    for (int j = 0; j < OUT_BEATS; j++) begin
      for (int half = 0; half < 2; half++) begin
        for (int s = 0; s < SWEEPS; s++) begin
          result.beats[j][256 * half + 64 * s +: 64] = grid[2 * j + half][s];
        end
      end
    end
  endfunction

endpackage
