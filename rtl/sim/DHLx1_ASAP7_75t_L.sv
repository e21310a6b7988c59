module DHLx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  // transparent while the clock is high
  always_latch begin
    if (CLK) begin
      Q = D;
    end
  end

endmodule
