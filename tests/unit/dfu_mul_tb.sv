module dfu_mul_tb;

  localparam int DIGITS = 16;
  localparam int LATENCY = 6;
  localparam int RANDOM_COUNT = 20000;
  localparam int PATTERN_COUNT = 10000;

  logic clk;
  logic reset;
  logic scan_en;
  logic s2_mul_valid;
  logic [4*DIGITS-1:0] s2_a_coef;
  logic [4*DIGITS-1:0] s2_b_coef;

  logic s3_mul_valid;
  logic [4*DIGITS-1:0] s3_times1;
  logic [4*DIGITS:0] s3_times2;
  logic [4*DIGITS+1:0] s3_times3;
  logic [4*DIGITS+1:0] s3_times4;
  logic [4*DIGITS+2:0] s3_times5;
  logic [DIGITS-1:0] s3_negative;
  logic [5*DIGITS-1:0] s3_select;
  logic s3_top_select;
  logic s6_mul_valid;
  logic [8*DIGITS-1:0] s6_sum_row;
  logic [8*DIGITS-1:0] s6_carry_row;
  logic s8_mul_valid;
  logic [8*DIGITS-1:0] s8_mul_prod;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  dfu_mul_multiples #(.DIGITS(DIGITS)) u_multiples (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .s2_mul_valid  (s2_mul_valid),
    .s2_a_coef     (s2_a_coef),
    .s2_b_coef     (s2_b_coef),
    .s3_mul_valid  (s3_mul_valid),
    .s3_times1     (s3_times1),
    .s3_times2     (s3_times2),
    .s3_times3     (s3_times3),
    .s3_times4     (s3_times4),
    .s3_times5     (s3_times5),
    .s3_negative   (s3_negative),
    .s3_select     (s3_select),
    .s3_top_select (s3_top_select)
  );

  dfu_mul_tree #(.DIGITS(DIGITS)) u_tree (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .s3_mul_valid  (s3_mul_valid),
    .s3_times1     (s3_times1),
    .s3_times2     (s3_times2),
    .s3_times3     (s3_times3),
    .s3_times4     (s3_times4),
    .s3_times5     (s3_times5),
    .s3_negative   (s3_negative),
    .s3_select     (s3_select),
    .s3_top_select (s3_top_select),
    .s6_mul_valid  (s6_mul_valid),
    .s6_sum_row    (s6_sum_row),
    .s6_carry_row  (s6_carry_row)
  );

  dfu_mul_final #(.DIGITS(DIGITS)) u_final (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .s6_mul_valid (s6_mul_valid),
    .s6_sum_row   (s6_sum_row),
    .s6_carry_row (s6_carry_row),
    .s8_mul_valid (s8_mul_valid),
    .s8_mul_prod  (s8_mul_prod)
  );

  // reference arithmetic
  function automatic logic [63:0] bcd_to_binary(input logic [4*DIGITS-1:0] bcd);
    logic [63:0] value;
    value = '0;
    for (int k = DIGITS - 1; k >= 0; k--) begin
      value = value * 64'd10 + 64'(bcd[4*k +: 4]);
    end
    return value;
  endfunction

  function automatic logic [8*DIGITS-1:0] expected_product(input logic [4*DIGITS-1:0] a,
                                                           input logic [4*DIGITS-1:0] b);
    logic [127:0] product;
    logic [8*DIGITS-1:0] bcd;
    product = 128'(bcd_to_binary(a)) * 128'(bcd_to_binary(b));
    for (int k = 0; k < 2 * DIGITS; k++) begin
      bcd[4*k +: 4] = 4'(product % 128'd10);
      product = product / 128'd10;
    end
    return bcd;
  endfunction

  // expected pipeline, same latency and reset as the unit
  logic expected_valid [LATENCY];
  logic [8*DIGITS-1:0] expected_prod [LATENCY];
  logic [4*DIGITS-1:0] expected_a [LATENCY];
  logic [4*DIGITS-1:0] expected_b [LATENCY];

  always_ff @(posedge clk) begin
    expected_valid[0] <= s2_mul_valid & ~reset;
    expected_prod[0] <= expected_product(s2_a_coef, s2_b_coef);
    expected_a[0] <= s2_a_coef;
    expected_b[0] <= s2_b_coef;
    for (int i = 1; i < LATENCY; i++) begin
      expected_valid[i] <= expected_valid[i-1] & ~reset;
      expected_prod[i] <= expected_prod[i-1];
      expected_a[i] <= expected_a[i-1];
      expected_b[i] <= expected_b[i-1];
    end
  end

  // checker, sampling half a cycle after each edge
  int checked;
  int errors;

  initial begin
    checked = 0;
    errors = 0;
    forever begin
      @(negedge clk);
      if (s8_mul_valid !== expected_valid[LATENCY-1]) begin
        errors++;
        if (errors <= 10) begin
          $error("valid mismatch: got %b, expected %b", s8_mul_valid, expected_valid[LATENCY-1]);
        end
      end else if (expected_valid[LATENCY-1]) begin
        checked++;
        if (s8_mul_prod !== expected_prod[LATENCY-1]) begin
          errors++;
          if (errors <= 10) begin
            $error("%h x %h: got %h, expected %h", expected_a[LATENCY-1], expected_b[LATENCY-1],
                   s8_mul_prod, expected_prod[LATENCY-1]);
          end
        end
      end
    end
  end

  // stimulus, driven at the falling edge
  int bubble_percent;

  function automatic logic [4*DIGITS-1:0] random_coef();
    logic [4*DIGITS-1:0] coef;
    for (int k = 0; k < DIGITS; k++) begin
      coef[4*k +: 4] = 4'($urandom_range(9));
    end
    return coef;
  endfunction

  function automatic logic [4*DIGITS-1:0] pattern_coef(input int set);
    logic [4*DIGITS-1:0] coef;
    int pick;
    for (int k = 0; k < DIGITS; k++) begin
      pick = $urandom_range(3);
      case (set)
        0: coef[4*k +: 4] = (pick < 2) ? 4'd0 : 4'd9;
        1: coef[4*k +: 4] = (pick < 2) ? 4'd4 : 4'd5;
        2: coef[4*k +: 4] = 4'(9 - pick);
        3: coef[4*k +: 4] = 4'(pick);
        default: coef[4*k +: 4] = (pick == 0) ? 4'($urandom_range(9)) : 4'd0;
      endcase
    end
    return coef;
  endfunction

  function automatic logic [4*DIGITS-1:0] repeated(input logic [3:0] digit);
    return {DIGITS{digit}};
  endfunction

  function automatic logic [4*DIGITS-1:0] single(input logic [3:0] digit, input int position);
    return (4*DIGITS)'(digit) << (4 * position);
  endfunction

  task automatic issue(input logic [4*DIGITS-1:0] a, input logic [4*DIGITS-1:0] b);
    while ($urandom_range(99) < bubble_percent) begin
      @(negedge clk);
      s2_mul_valid = 1'b0;
      s2_a_coef = random_coef();
      s2_b_coef = random_coef();
    end
    @(negedge clk);
    s2_mul_valid = 1'b1;
    s2_a_coef = a;
    s2_b_coef = b;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      s2_mul_valid = 1'b0;
    end
  endtask

  int corner_count;

  initial begin
    reset = 1'b1;
    scan_en = 1'b0;
    s2_mul_valid = 1'b0;
    s2_a_coef = '0;
    s2_b_coef = '0;
    bubble_percent = 0;
    corner_count = 0;
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // corners
    issue(repeated(4'd9), repeated(4'd9));
    issue('0, '0);
    issue('0, repeated(4'd9));
    issue(repeated(4'd9), '0);
    issue(single(4'd1, 0), repeated(4'd9));
    issue(repeated(4'd9), single(4'd1, 0));
    issue(single(4'd9, DIGITS - 1), single(4'd9, DIGITS - 1));
    issue(repeated(4'd5), repeated(4'd5));
    issue(repeated(4'd4), repeated(4'd5));
    issue(repeated(4'd5), repeated(4'd4));
    corner_count += 10;

    // single digits against single digits in every pair of positions
    for (int pa = 0; pa < DIGITS; pa++) begin
      for (int pb = 0; pb < DIGITS; pb++) begin
        issue(single(4'($urandom_range(1, 9)), pa), single(4'($urandom_range(1, 9)), pb));
        corner_count++;
      end
    end

    // every digit value in every position of either operand
    for (int position = 0; position < DIGITS; position++) begin
      for (int value = 0; value <= 9; value++) begin
        issue(single(4'(value), position), repeated(4'd9));
        issue(repeated(4'd9), single(4'(value), position));
        issue(random_coef() & ~single(4'hf, position) | single(4'(value), position), random_coef());
        issue(random_coef(), random_coef() & ~single(4'hf, position) | single(4'(value), position));
        corner_count += 4;
      end
    end

    // every pair of adjacent multiplier digits in every position (the recoding transfers)
    for (int position = 0; position < DIGITS; position++) begin
      for (int upper = 0; upper <= 9; upper++) begin
        for (int lower = 0; lower <= 9; lower++) begin
          logic [4*DIGITS-1:0] b;
          b = random_coef();
          b[4*position +: 4] = 4'(upper);
          if (position > 0) begin
            b[4*(position-1) +: 4] = 4'(lower);
          end
          issue((lower % 2 == 0) ? repeated(4'd9) : random_coef(), b);
          corner_count++;
        end
      end
    end

    // uniform random, back to back
    for (int n = 0; n < RANDOM_COUNT; n++) begin
      issue(random_coef(), random_coef());
    end

    // digit patterns, with bubbles
    bubble_percent = 30;
    for (int n = 0; n < PATTERN_COUNT; n++) begin
      issue(pattern_coef($urandom_range(4)), pattern_coef($urandom_range(4)));
    end
    bubble_percent = 0;

    // a reset with multiplies in flight discards them
    idle(LATENCY + 2);
    for (int n = 0; n < 4; n++) begin
      issue(random_coef(), random_coef());
    end
    @(negedge clk);
    reset = 1'b1;
    s2_mul_valid = 1'b1;
    @(negedge clk);
    reset = 1'b0;
    s2_mul_valid = 1'b0;
    for (int n = 0; n < 20; n++) begin
      issue(random_coef(), random_coef());
    end

    idle(LATENCY + 2);
    $display("corner products: %0d, random and pattern products: %0d", corner_count, RANDOM_COUNT + PATTERN_COUNT + 20);
    $display("products checked: %0d, errors: %0d", checked, errors);
    if (errors == 0 && checked == corner_count + RANDOM_COUNT + PATTERN_COUNT + 20) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
      $error("dfu_mul_tb failed");
    end
    $finish;
  end

endmodule
