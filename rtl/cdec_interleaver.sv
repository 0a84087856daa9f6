// ============================================================================
// cdec_interleaver.sv: QPP interleaver addresses by incremental recursion
// ============================================================================

module cdec_interleaver (
  input  logic        clk,

  // Block setup; interleaved-order constants settle within ten cycles
  input  logic        setup,
  input  logic [11:0] block_k,
  output logic [9:0]  width,
  output logic [1:0]  lane_factor,

  // Forward walk, pi(x) from restart onwards, one step per cycle
  input  logic        forward_decoder,
  input  logic        forward_restart,
  input  logic        forward_step,
  output logic [8:0]  forward_offset,
  output logic [1:0]  forward_window
);

  // ==========================================================================
  // QPP table
  // ==========================================================================

  function automatic logic [17:0] qpp_entry(input logic [11:0] k);
    case (k)
      12'd40  : qpp_entry = {8'd3  , 10'd10 };
      12'd48  : qpp_entry = {8'd7  , 10'd12 };
      12'd56  : qpp_entry = {8'd19 , 10'd42 };
      12'd64  : qpp_entry = {8'd7  , 10'd16 };
      12'd72  : qpp_entry = {8'd7  , 10'd18 };
      12'd80  : qpp_entry = {8'd11 , 10'd20 };
      12'd88  : qpp_entry = {8'd5  , 10'd22 };
      12'd96  : qpp_entry = {8'd11 , 10'd24 };
      12'd104 : qpp_entry = {8'd7  , 10'd26 };
      12'd112 : qpp_entry = {8'd41 , 10'd84 };
      12'd120 : qpp_entry = {8'd103, 10'd90 };
      12'd128 : qpp_entry = {8'd15 , 10'd32 };
      12'd136 : qpp_entry = {8'd9  , 10'd34 };
      12'd144 : qpp_entry = {8'd17 , 10'd108};
      12'd152 : qpp_entry = {8'd9  , 10'd38 };
      12'd160 : qpp_entry = {8'd21 , 10'd120};
      12'd168 : qpp_entry = {8'd101, 10'd84 };
      12'd176 : qpp_entry = {8'd21 , 10'd44 };
      12'd184 : qpp_entry = {8'd57 , 10'd46 };
      12'd192 : qpp_entry = {8'd23 , 10'd48 };
      12'd200 : qpp_entry = {8'd13 , 10'd50 };
      12'd208 : qpp_entry = {8'd27 , 10'd52 };
      12'd216 : qpp_entry = {8'd11 , 10'd36 };
      12'd224 : qpp_entry = {8'd27 , 10'd56 };
      12'd232 : qpp_entry = {8'd85 , 10'd58 };
      12'd240 : qpp_entry = {8'd29 , 10'd60 };
      12'd248 : qpp_entry = {8'd33 , 10'd62 };
      12'd256 : qpp_entry = {8'd15 , 10'd32 };
      12'd264 : qpp_entry = {8'd17 , 10'd198};
      12'd272 : qpp_entry = {8'd33 , 10'd68 };
      12'd280 : qpp_entry = {8'd103, 10'd210};
      12'd288 : qpp_entry = {8'd19 , 10'd36 };
      12'd296 : qpp_entry = {8'd19 , 10'd74 };
      12'd304 : qpp_entry = {8'd37 , 10'd76 };
      12'd312 : qpp_entry = {8'd19 , 10'd78 };
      12'd320 : qpp_entry = {8'd21 , 10'd120};
      12'd328 : qpp_entry = {8'd21 , 10'd82 };
      12'd336 : qpp_entry = {8'd115, 10'd84 };
      12'd344 : qpp_entry = {8'd193, 10'd86 };
      12'd352 : qpp_entry = {8'd21 , 10'd44 };
      12'd360 : qpp_entry = {8'd133, 10'd90 };
      12'd368 : qpp_entry = {8'd81 , 10'd46 };
      12'd376 : qpp_entry = {8'd45 , 10'd94 };
      12'd384 : qpp_entry = {8'd23 , 10'd48 };
      12'd392 : qpp_entry = {8'd243, 10'd98 };
      12'd400 : qpp_entry = {8'd151, 10'd40 };
      12'd408 : qpp_entry = {8'd155, 10'd102};
      12'd416 : qpp_entry = {8'd25 , 10'd52 };
      12'd424 : qpp_entry = {8'd51 , 10'd106};
      12'd432 : qpp_entry = {8'd47 , 10'd72 };
      12'd440 : qpp_entry = {8'd91 , 10'd110};
      12'd448 : qpp_entry = {8'd29 , 10'd168};
      12'd456 : qpp_entry = {8'd29 , 10'd114};
      12'd464 : qpp_entry = {8'd247, 10'd58 };
      12'd472 : qpp_entry = {8'd29 , 10'd118};
      12'd480 : qpp_entry = {8'd89 , 10'd180};
      12'd488 : qpp_entry = {8'd91 , 10'd122};
      12'd496 : qpp_entry = {8'd157, 10'd62 };
      12'd504 : qpp_entry = {8'd55 , 10'd84 };
      12'd512 : qpp_entry = {8'd31 , 10'd64 };
      12'd528 : qpp_entry = {8'd17 , 10'd66 };
      12'd544 : qpp_entry = {8'd35 , 10'd68 };
      12'd560 : qpp_entry = {8'd227, 10'd420};
      12'd576 : qpp_entry = {8'd65 , 10'd96 };
      12'd592 : qpp_entry = {8'd19 , 10'd74 };
      12'd608 : qpp_entry = {8'd37 , 10'd76 };
      12'd624 : qpp_entry = {8'd41 , 10'd234};
      12'd640 : qpp_entry = {8'd39 , 10'd80 };
      12'd656 : qpp_entry = {8'd185, 10'd82 };
      12'd672 : qpp_entry = {8'd43 , 10'd252};
      12'd688 : qpp_entry = {8'd21 , 10'd86 };
      12'd704 : qpp_entry = {8'd155, 10'd44 };
      12'd720 : qpp_entry = {8'd79 , 10'd120};
      12'd736 : qpp_entry = {8'd139, 10'd92 };
      12'd752 : qpp_entry = {8'd23 , 10'd94 };
      12'd768 : qpp_entry = {8'd217, 10'd48 };
      12'd784 : qpp_entry = {8'd25 , 10'd98 };
      12'd800 : qpp_entry = {8'd17 , 10'd80 };
      12'd816 : qpp_entry = {8'd127, 10'd102};
      12'd832 : qpp_entry = {8'd25 , 10'd52 };
      12'd848 : qpp_entry = {8'd239, 10'd106};
      12'd864 : qpp_entry = {8'd17 , 10'd48 };
      12'd880 : qpp_entry = {8'd137, 10'd110};
      12'd896 : qpp_entry = {8'd215, 10'd112};
      12'd912 : qpp_entry = {8'd29 , 10'd114};
      12'd928 : qpp_entry = {8'd15 , 10'd58 };
      12'd944 : qpp_entry = {8'd147, 10'd118};
      12'd960 : qpp_entry = {8'd29 , 10'd60 };
      12'd976 : qpp_entry = {8'd59 , 10'd122};
      12'd992 : qpp_entry = {8'd65 , 10'd124};
      12'd1008: qpp_entry = {8'd55 , 10'd84 };
      12'd1024: qpp_entry = {8'd31 , 10'd64 };
      12'd1056: qpp_entry = {8'd17 , 10'd66 };
      12'd1088: qpp_entry = {8'd171, 10'd204};
      12'd1120: qpp_entry = {8'd67 , 10'd140};
      12'd1152: qpp_entry = {8'd35 , 10'd72 };
      12'd1184: qpp_entry = {8'd19 , 10'd74 };
      12'd1216: qpp_entry = {8'd39 , 10'd76 };
      12'd1248: qpp_entry = {8'd19 , 10'd78 };
      12'd1280: qpp_entry = {8'd199, 10'd240};
      12'd1312: qpp_entry = {8'd21 , 10'd82 };
      12'd1344: qpp_entry = {8'd211, 10'd252};
      12'd1376: qpp_entry = {8'd21 , 10'd86 };
      12'd1408: qpp_entry = {8'd43 , 10'd88 };
      12'd1440: qpp_entry = {8'd149, 10'd60 };
      12'd1472: qpp_entry = {8'd45 , 10'd92 };
      12'd1504: qpp_entry = {8'd49 , 10'd846};
      12'd1536: qpp_entry = {8'd71 , 10'd48 };
      12'd1568: qpp_entry = {8'd13 , 10'd28 };
      12'd1600: qpp_entry = {8'd17 , 10'd80 };
      12'd1632: qpp_entry = {8'd25 , 10'd102};
      12'd1664: qpp_entry = {8'd183, 10'd104};
      12'd1696: qpp_entry = {8'd55 , 10'd954};
      12'd1728: qpp_entry = {8'd127, 10'd96 };
      12'd1760: qpp_entry = {8'd27 , 10'd110};
      12'd1792: qpp_entry = {8'd29 , 10'd112};
      12'd1824: qpp_entry = {8'd29 , 10'd114};
      12'd1856: qpp_entry = {8'd57 , 10'd116};
      12'd1888: qpp_entry = {8'd45 , 10'd354};
      12'd1920: qpp_entry = {8'd31 , 10'd120};
      12'd1952: qpp_entry = {8'd59 , 10'd610};
      12'd1984: qpp_entry = {8'd185, 10'd124};
      12'd2016: qpp_entry = {8'd113, 10'd420};
      12'd2048: qpp_entry = {8'd31 , 10'd64 };
      default:  qpp_entry = {8'd1  , 10'd0  };
    endcase
  endfunction

  // ==========================================================================
  // Mixed-radix arithmetic, value = window x W + offset
  // ==========================================================================

  function automatic logic [10:0] mixed_add(input logic [10:0] a, input logic [10:0] b,
                                            input logic [9:0] w);
    logic [9:0] sum;
    logic [9:0] wrapped;
    logic       carry;
    sum     = {1'b0, a[8:0]} + {1'b0, b[8:0]};
    wrapped = sum - w;
    carry   = sum >= w;
    mixed_add = {a[10:9] + b[10:9] + {1'b0, carry}, carry ? wrapped[8:0] : sum[8:0]};
  endfunction

  // ==========================================================================
  // Block constants: g(0) = f1 + f2 and 2 f2, reduced by repeated subtraction
  // of W, which also reduces them mod K = 4W
  // ==========================================================================

  // Every f1 of the table is odd, so its bit 0 is not stored
  logic [11:0] size;
  logic [17:0] entry;
  logic [7:1]  f1;
  logic [9:0]  f2;
  logic [1:0]  setup_step;
  logic [11:0] gap_value;
  logic [1:0]  gap_window;
  logic [11:0] step_value;
  logic [1:0]  step_window;
  logic [10:0] mixed_gap;
  logic [10:0] mixed_step;

  assign entry = qpp_entry(size);

  always_ff @(posedge clk) begin
    if (setup) begin
      size       <= block_k;
      width      <= block_k[11:2];
      setup_step <= 2'd0;
    end else if (setup_step != 2'd3) begin
      setup_step <= setup_step + 2'd1;
    end
    if (setup_step == 2'd0) begin
      f1 <= entry[17:11];
      f2 <= entry[9:0];
    end
    if (setup_step == 2'd1) begin
      gap_value   <= {4'd0, f1, 1'b1} + {2'd0, f2};
      gap_window  <= 2'd0;
      step_value  <= {1'b0, f2, 1'b0};
      step_window <= 2'd0;
    end else begin
      if (gap_value >= {2'd0, width}) begin
        gap_value  <= gap_value - {2'd0, width};
        gap_window <= gap_window + 2'd1;
      end
      if (step_value >= {2'd0, width}) begin
        step_value  <= step_value - {2'd0, width};
        step_window <= step_window + 2'd1;
      end
    end
  end

  assign mixed_gap  = {gap_window, gap_value[8:0]};
  assign mixed_step = {step_window, step_value[8:0]};

  assign lane_factor = {f1[1], 1'b1};

  // Natural order is the same recursion with f1 = 1 and f2 = 0
  logic [10:0] forward_gap_start;
  logic [10:0] forward_increment;

  assign forward_gap_start = forward_decoder ? mixed_gap : 11'd1;
  assign forward_increment = forward_decoder ? mixed_step : 11'd0;

  // ==========================================================================
  // Forward walk
  // ==========================================================================

  logic [10:0] position;
  logic [10:0] gap;

  always_ff @(posedge clk) begin
    if (forward_restart) begin
      position <= 11'd0;
      gap      <= forward_gap_start;
    end else if (forward_step) begin
      position <= mixed_add(position, gap, width);
      gap      <= mixed_add(gap, forward_increment, width);
    end
  end

  assign forward_offset = position[8:0];
  assign forward_window = position[10:9];

endmodule
