module dfu_parity_check (
  input  logic [127:0] data,
  input  logic [13:0]  predicted,
  input  logic         fmt,
  output logic         mismatch
);

  // declets 0 to 4, both formats
  logic [4:0] low_declets;
  for (genvar index = 0; index < 5; index++) begin : g_low
    assign low_declets[index] = ^data[10 * index + 9:10 * index];
  end

  // decimal64 groups
  logic [8:0] d64;
  assign d64[4:0] = low_declets;
  assign d64[5] = ^data[57:50];
  assign d64[6] = ^data[62:58];
  assign d64[7] = data[63];
  assign d64[8] = ^data[127:64];

  // decimal128 groups
  logic [13:0] d128;
  assign d128[4:0] = low_declets;
  for (genvar index = 5; index < 11; index++) begin : g_high
    assign d128[index] = ^data[10 * index + 9:10 * index];
  end
  assign d128[11] = ^data[121:110];
  assign d128[12] = ^data[126:122];
  assign d128[13] = data[127];

  // a decimal64 result predicts its unused groups 0
  logic [13:0] groups;
  assign groups = fmt ? d128 : {5'd0, d64};
  assign mismatch = |(groups ^ predicted);

endmodule
