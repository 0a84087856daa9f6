// ============================================================================
// cdec_crossbar.sv: path-pointer select of LLR rows
// ============================================================================

module cdec_crossbar #(
  parameter int PATH_ELEMENTS = 8
) (
  input  logic                         clk,

  // Select, one source copy per row
  input  logic [15:0]                  crossbar_source,
  input  logic [23:0]                  row_pointer,
  input  logic                         node_view,
  input  logic [2:0]                   node_slot,

  // Physical rows
  input  logic [255:0]                 llr_ram_rd0,
  input  logic [255:0]                 llr_ram_rd1,
  input  logic [255:0]                 llr_ram_rd2,
  input  logic [255:0]                 llr_ram_rd3,
  input  logic [16*PATH_ELEMENTS*8-1:0] stage_row,
  input  logic [63:0]                  pch_rd_left,
  input  logic [63:0]                  pch_rd_right,

  // Pipeline register
  output logic [16*PATH_ELEMENTS*8-1:0] crossbar_row
);

  localparam int ROW_WIDTH = 2 * PATH_ELEMENTS * 8;

  localparam logic [1:0] SOURCE_STAGE   = 2'd1;
  localparam logic [1:0] SOURCE_CHANNEL = 2'd2;

  logic [ROW_WIDTH-1:0] physical_row [8];
  logic [ROW_WIDTH-1:0] ram_row      [8];
  logic [ROW_WIDTH-1:0] channel_row;

  // RAM m holds physical rows 2m and 2m + 1
  assign ram_row[0] = llr_ram_rd0[ROW_WIDTH-1:0];
  assign ram_row[1] = llr_ram_rd0[2*ROW_WIDTH-1:ROW_WIDTH];
  assign ram_row[2] = llr_ram_rd1[ROW_WIDTH-1:0];
  assign ram_row[3] = llr_ram_rd1[2*ROW_WIDTH-1:ROW_WIDTH];
  assign ram_row[4] = llr_ram_rd2[ROW_WIDTH-1:0];
  assign ram_row[5] = llr_ram_rd2[2*ROW_WIDTH-1:ROW_WIDTH];
  assign ram_row[6] = llr_ram_rd3[ROW_WIDTH-1:0];
  assign ram_row[7] = llr_ram_rd3[2*ROW_WIDTH-1:ROW_WIDTH];

  // Channel pair: left octet in the low lanes, right octet in the high lanes
  assign channel_row = {pch_rd_right, pch_rd_left};

  for (genvar row = 0; row < 8; row++) begin : g_physical
    logic stage_source;

    assign stage_source      = crossbar_source[2*row +: 2] == SOURCE_STAGE || node_view;
    assign physical_row[row] = stage_source ? stage_row[row*ROW_WIDTH +: ROW_WIDTH] : ram_row[row];
  end

  // One-hot AND-OR select. The register is loaded every cycle, because the
  // array reads it in the cycle after each load only. The node view shows
  // the stage rows of slots node_slot to node_slot + 3 on paths 0 to 3, so
  // path p takes row r when node_slot equals r - p.
  for (genvar path = 0; path < 8; path++) begin : g_path
    logic [1:0]           source;
    logic [8:0]           select;
    logic [ROW_WIDTH-1:0] selected;

    assign source = crossbar_source[2*path +: 2];

    always_comb begin
      for (int row = 0; row < 8; row++) begin
        if (path < 4 && node_view) begin
          select[row] = node_slot == 3'(row - path);
        end else begin
          select[row] = (source != SOURCE_CHANNEL || node_view) && row_pointer[path*3 +: 3] == 3'(row);
        end
      end
      select[8] = source == SOURCE_CHANNEL && !node_view;
      selected  = {ROW_WIDTH{select[8]}} & channel_row;
      for (int row = 0; row < 8; row++) begin
        selected = selected | ({ROW_WIDTH{select[row]}} & physical_row[row]);
      end
    end

    always_ff @(posedge clk) begin
      crossbar_row[path*ROW_WIDTH +: ROW_WIDTH] <= selected;
    end
  end

endmodule
