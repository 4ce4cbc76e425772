// Self-check of satipo_round's result and saturate outputs
module round_check;

  reg  [71:0] accumulator;
  reg  [1:0]  shift;
  wire [31:0] result;
  wire        saturate;

  satipo_round dut (
    .accumulator(accumulator),
    .shift(shift),
    .result(result),
    .saturate(saturate)
  );

  integer errors = 0;
  integer checked = 0;
  integer saturated = 0;

  // reference from the exact sum, as the specification states it
  reg signed [75:0] exact;
  reg signed [75:0] quotient;
  reg        [31:0] expected_result;
  reg               expected_saturate;

  task reference;
    begin
      exact = $signed(accumulator) + (76'sd1 <<< (30 - shift));
      quotient = exact >>> (31 - shift);
      expected_saturate = (quotient > 76'sh7FFFFFFF) || (quotient < -76'sh80000000);
      if (quotient > 76'sh7FFFFFFF)
        expected_result = 32'h7FFFFFFF;
      else if (quotient < -76'sh80000000)
        expected_result = 32'h80000000;
      else
        expected_result = quotient[31:0];
    end
  endtask

  task compare;
    input [31:0] want_result;
    input        want_saturate;
    input [8*24-1:0] name;
    begin
      #1;
      checked = checked + 1;
      saturated = saturated + want_saturate;
      if (result !== want_result || saturate !== want_saturate) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("round_check: MISMATCH %0s accumulator %h shift %0d: result %h saturate %b, expected %h %b",
                   name, accumulator, shift, result, saturate, want_result, want_saturate);
      end
    end
  endtask

  task directed;
    input [71:0] value;
    input [1:0]  amount;
    input [31:0] want_result;
    input        want_saturate;
    input [8*24-1:0] name;
    begin
      accumulator = value;
      shift = amount;
      compare(want_result, want_saturate, name);
    end
  endtask

  task against_reference;
    input [71:0] value;
    input [1:0]  amount;
    begin
      accumulator = value;
      shift = amount;
      reference;
      compare(expected_result, expected_saturate, "reference");
    end
  endtask

  localparam [71:0] TOP = 72'h7FFFFFFF << 31;
  localparam [71:0] HALF = 72'd1 << 30;
  localparam [71:0] BOTTOM = -(72'd1 << 62);

  integer n;
  integer amount;
  integer offset;
  reg [71:0] edge_value;
  reg signed [71:0] delta;
  reg [71:0] near;
  reg [31:0] word;
  reg [31:0] top;
  reg [31:0] low;

  initial begin
    // exact largest result against the first saturated one, shift 0
    directed(TOP, 2'd0, 32'h7FFFFFFF, 1'b0, "top");
    directed(TOP + HALF - 72'd1, 2'd0, 32'h7FFFFFFF, 1'b0, "top below half");
    directed(TOP + HALF, 2'd0, 32'h7FFFFFFF, 1'b1, "top plus half");
    directed(72'h80000000 << 31, 2'd0, 32'h7FFFFFFF, 1'b1, "one result past top");

    // most negative result
    directed(BOTTOM, 2'd0, 32'h80000000, 1'b0, "bottom");
    directed(BOTTOM - HALF, 2'd0, 32'h80000000, 1'b0, "bottom less half");
    directed(BOTTOM - HALF - 72'd1, 2'd0, 32'h80000000, 1'b1, "bottom past half");

    // accumulator limits and zero
    directed({1'b0, {71{1'b1}}}, 2'd0, 32'h7FFFFFFF, 1'b1, "largest");
    directed({1'b1, {71{1'b0}}}, 2'd3, 32'h80000000, 1'b1, "smallest");
    directed(72'd0, 2'd2, 32'h00000000, 1'b0, "zero");

    // both limits at every shift, with the rounding edges around them
    for (amount = 0; amount < 4; amount = amount + 1) begin
      for (offset = -3; offset <= 3; offset = offset + 1) begin
        edge_value = (72'h7FFFFFFF << (31 - amount)) + (72'd1 << (30 - amount));
        delta = offset;
        against_reference(edge_value + delta, amount);
        against_reference(edge_value - (72'd1 << (31 - amount)) + delta, amount);
        edge_value = -(72'h80000000 << (31 - amount)) - (72'd1 << (30 - amount));
        against_reference(edge_value + delta, amount);
        against_reference(edge_value + (72'd1 << (31 - amount)) + delta, amount);
      end
    end

    // random words, and random results up to four times the range
    for (n = 0; n < 20000; n = n + 1) begin
      against_reference({$random, $random, $random}, $random);
      word = $random;
      top = $random;
      low = $random;
      amount = $random & 3;
      near = {{38{top[1]}}, top[1:0], word};
      against_reference((near << (31 - amount)) + {41'd0, low[30:0]}, amount);
    end

    if (errors == 0)
      $display("ROUND CHECK PASS, %0d vectors, %0d of them saturated", checked, saturated);
    else
      $display("ROUND CHECK FAIL, %0d of %0d vectors", errors, checked);
    $finish;
  end

endmodule
