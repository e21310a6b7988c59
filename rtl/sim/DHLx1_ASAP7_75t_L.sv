module DHLx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  // Transparent while the clock is high. Q is assigned nonblocking, so that registers on the edge that opens the
  // latch still sample the value that it held, as in the chip, whatever order the simulator runs the processes in.
  always_latch begin
    if (CLK) begin
      Q <= D;
    end
  end

endmodule
