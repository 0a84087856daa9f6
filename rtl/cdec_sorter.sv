// ============================================================================
// cdec_sorter.sv: 16-input bitonic sorter for list pruning
// ============================================================================

module cdec_sorter #(
  parameter int KEY_WIDTH = 17,
  parameter int TAG_WIDTH = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     sort_valid,
  input  logic [TAG_WIDTH-1:0]     sort_tag,
  input  logic [16*KEY_WIDTH-1:0]  sort_keys,
  output logic                     sort_out_valid,
  output logic [TAG_WIDTH-1:0]     sort_out_tag,
  output logic [8*KEY_WIDTH-1:0]   sort_out
);

  // Ten compare-exchange layers, registered after layers 3, 6, 8 and 10
  localparam int LAYERS = 10;

  function automatic int layer_block(input int layer);
    int count;
    count = 0;
    for (int block = 2; block <= 16; block = block * 2) begin
      for (int distance = block / 2; distance >= 1; distance = distance / 2) begin
        if (count == layer) begin
          return block;
        end
        count++;
      end
    end
    return 0;
  endfunction

  function automatic int layer_distance(input int layer);
    int count;
    count = 0;
    for (int block = 2; block <= 16; block = block * 2) begin
      for (int distance = block / 2; distance >= 1; distance = distance / 2) begin
        if (count == layer) begin
          return distance;
        end
        count++;
      end
    end
    return 0;
  endfunction

  function automatic bit layer_registered(input int layer);
    return layer == 2 || layer == 5 || layer == 7 || layer == 9;
  endfunction

  logic [16*KEY_WIDTH-1:0] layer_keys  [LAYERS+1];
  logic                    layer_valid [LAYERS+1];
  logic [TAG_WIDTH-1:0]    layer_tag   [LAYERS+1];

  assign layer_keys[0]  = sort_keys;
  assign layer_valid[0] = sort_valid;
  assign layer_tag[0]   = sort_tag;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer

    localparam int BLOCK    = layer_block(layer);
    localparam int DISTANCE = layer_distance(layer);

    logic [KEY_WIDTH-1:0]    key       [16];
    logic [KEY_WIDTH-1:0]    exchanged [16];
    logic [16*KEY_WIDTH-1:0] packed_keys;

    for (genvar lane = 0; lane < 16; lane++) begin : g_unpack
      assign key[lane] = layer_keys[layer][lane*KEY_WIDTH +: KEY_WIDTH];
      assign packed_keys[lane*KEY_WIDTH +: KEY_WIDTH] = exchanged[lane];
    end

    // Compare-exchange
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      if ((lane & DISTANCE) == 0) begin : g_pair
        localparam int PARTNER   = lane + DISTANCE;
        localparam bit ASCENDING = (lane & BLOCK) == 0;
        logic swap;
        assign swap = ASCENDING ? (key[lane] > key[PARTNER]) : (key[lane] < key[PARTNER]);
        assign exchanged[lane]    = swap ? key[PARTNER] : key[lane];
        assign exchanged[PARTNER] = swap ? key[lane] : key[PARTNER];
      end
    end

    if (layer_registered(layer)) begin : g_register
      always_ff @(posedge clk) begin
        layer_keys[layer+1] <= packed_keys;
        layer_tag[layer+1]  <= layer_tag[layer];
      end
      always_ff @(posedge clk) begin
        if (reset) begin
          layer_valid[layer+1] <= 1'b0;
        end else begin
          layer_valid[layer+1] <= layer_valid[layer];
        end
      end
    end else begin : g_wire
      assign layer_keys[layer+1]  = packed_keys;
      assign layer_valid[layer+1] = layer_valid[layer];
      assign layer_tag[layer+1]   = layer_tag[layer];
    end
  end

  // Lowest eight keys
  assign sort_out       = layer_keys[LAYERS][8*KEY_WIDTH-1:0];
  assign sort_out_valid = layer_valid[LAYERS];
  assign sort_out_tag   = layer_tag[LAYERS];

endmodule
