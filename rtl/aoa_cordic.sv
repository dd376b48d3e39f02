// Vectoring CORDIC that turns the normalized cross product into a 16-bit
// binary angle. A vector in the left half-plane is negated and starts at half
// a turn, then 16 iterations drive y to zero on 20-bit x, y and z, one
// iteration to a pipeline stage. The angle z counts 2^-20 turn and wraps,
// and the phase is z rounded to 2^-16 turn. The tag rides along unchanged.
module aoa_cordic #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [17:0]         in_x,
  input  logic [17:0]         in_y,

  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [15:0]         out_phase
);

  localparam int STAGES = 16;

  typedef struct packed {
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic [19:0]        z;
  } vector_t;

  // atan(2^-i) in 2^-20 turn
  function automatic logic [19:0] arctangent(input int i);
    case (i)
      0:       return 20'd131072;
      1:       return 20'd77376;
      2:       return 20'd40884;
      3:       return 20'd20753;
      4:       return 20'd10417;
      5:       return 20'd5213;
      6:       return 20'd2607;
      7:       return 20'd1304;
      8:       return 20'd652;
      9:       return 20'd326;
      10:      return 20'd163;
      11:      return 20'd81;
      12:      return 20'd41;
      13:      return 20'd20;
      14:      return 20'd10;
      default: return 20'd5;
    endcase
  endfunction

  // one vectoring iteration
  function automatic vector_t iterate(input vector_t v, input int i);
    vector_t r;
    if (!v.y[19]) begin
      r.x = v.x + (v.y >>> i);
      r.y = v.y - (v.x >>> i);
      r.z = v.z + arctangent(i);
    end else begin
      r.x = v.x - (v.y >>> i);
      r.y = v.y + (v.x >>> i);
      r.z = v.z - arctangent(i);
    end
    return r;
  endfunction

  logic                valid [STAGES];
  // tag and vector are packed: each stage has its own gated clock, so as
  // unpacked arrays a reader would take them for memories with several
  // write clocks.
  logic [STAGES-1:0][TAG_BITS-1:0] tag;
  vector_t [STAGES-2:0]  vector;

  // pipeline valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[0] <= in_valid;
      for (int s = 1; s < STAGES; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  // stage 0: pre-rotation and iteration 0
  // With the negation folded in, iteration 0 gives x = |x0| + |y0| and y as
  // one of four sums of x0 and y0, so we form all four in parallel and pick
  // by the input signs instead of negating ahead of an adder.
  logic signed [19:0] x0;
  logic signed [19:0] y0;
  logic signed [19:0] sum_plus_plus;
  logic signed [19:0] sum_plus_minus;
  logic signed [19:0] sum_minus_plus;
  logic signed [19:0] sum_minus_minus;
  logic               x_negative;
  logic               y_negative;
  logic               y_positive;
  vector_t            first;

  assign x0              = 20'(signed'(in_x));
  assign y0              = 20'(signed'(in_y));
  assign sum_plus_plus   = x0 + y0;
  assign sum_plus_minus  = x0 - y0;
  assign sum_minus_plus  = y0 - x0;
  assign sum_minus_minus = -x0 - y0;
  assign x_negative      = in_x[17];
  assign y_negative      = in_y[17];
  assign y_positive      = ~in_y[17] & (in_y != 18'd0);

  always_comb begin
    case ({x_negative, y_negative})
      2'b00:   first.x = sum_plus_plus;
      2'b01:   first.x = sum_plus_minus;
      2'b10:   first.x = sum_minus_plus;
      default: first.x = sum_minus_minus;
    endcase
    if (!x_negative) begin
      first.y = y_negative ? sum_plus_plus : sum_minus_plus;
      first.z = y_negative ? 20'd0 - arctangent(0) : arctangent(0);
    end else begin
      first.y = y_positive ? sum_minus_minus : sum_plus_minus;
      first.z = y_positive ? 20'h80000 - arctangent(0) : 20'h80000 + arctangent(0);
    end
  end

  logic gclk_first;

  aoa_clock_gate u_cg_first (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (gclk_first)
  );

  always_ff @(posedge gclk_first) begin
    vector[0] <= first;
    tag[0]    <= in_tag;
  end

  // stages 1 to 14: one iteration each
  for (genvar s = 1; s < STAGES - 1; s++) begin : g_stage
    logic gclk_stage;

    aoa_clock_gate u_cg_stage (
      .clk         (clk),
      .enable      (valid[s-1]),
      .test_enable (scan_en),
      .gclk        (gclk_stage)
    );

    always_ff @(posedge gclk_stage) begin
      vector[s] <= iterate(vector[s-1], s);
      tag[s]    <= tag[s-1];
    end
  end

  // stage 15: iteration 15 on z alone and the rounding
  // The last iteration and the half-LSB fold into one constant, A_15 + 8 or
  // 8 - A_15, so a single add gives round_4(z).
  logic        gclk_last;
  logic [19:0] rounded;

  assign rounded = vector[STAGES-2].z + (vector[STAGES-2].y[19] ? 20'd8 - arctangent(15) : 20'd8 + arctangent(15));

  aoa_clock_gate u_cg_last (
    .clk         (clk),
    .enable      (valid[STAGES-2]),
    .test_enable (scan_en),
    .gclk        (gclk_last)
  );

  always_ff @(posedge gclk_last) begin
    out_phase     <= rounded[19:4];
    tag[STAGES-1] <= tag[STAGES-2];
  end

  assign out_valid = valid[STAGES-1];
  assign out_tag   = tag[STAGES-1];

endmodule
